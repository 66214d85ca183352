// ============================================================================
// ifu_dispatch.sv
// Slot crossbar and dispatch register
// ============================================================================

module ifu_dispatch
  import ifu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             pkt_valid,
  // Instructions arrive expanded on instr
  // verilator lint_off UNUSEDSIGNAL
  input  ep_packet_t       pkt,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0][31:0] instr,
  output logic             pkt_ready,
  output logic             dispatch_valid,
  input  logic             dispatch_ready,
  output logic [7:0]       dispatch_slot_valid,
  output logic [255:0]     dispatch_instr,
  output logic [30:0]      dispatch_pc,
  output logic [30:0]      dispatch_next_pc,
  output logic             dispatch_pred_taken,
  output logic             dispatch_pred_hit,
  output logic             dispatch_pred_way,
  output logic [1:0]       dispatch_pred_counter,
  output logic             dispatch_loop_active,
  output logic [15:0]      dispatch_loop_remaining,
  output logic             dispatch_illegal,
  output logic             dispatch_bus_error,
  output logic             accept_valid,
  output logic [30:0]      accept_next_pc,
  output logic             accept_loop_active,
  output logic [15:0]      accept_loop_remaining,
  output logic             accept_loop_wrap,
  output logic             stall
);

  // --------------------------------------------------------------------------
  // Unit decode and crossbar
  // --------------------------------------------------------------------------

  logic [7:0][7:0]  names;
  logic [7:0][31:0] slot_instr;
  logic [7:0]       slot_taken;
  logic             duplicate;
  logic             illegal;
  logic             pass;

  // names[k][s]: instruction k goes to slot s
  for (genvar k = 0; k < 8; k++) begin : g_decode
    assign names[k] = pkt.valid[k] ? 8'(1) << instr[k][3:1] : 8'd0;
  end

  always_comb begin
    duplicate  = 1'b0;
    slot_taken = '0;
    slot_instr = '0;
    for (int k = 0; k < 8; k++) begin
      duplicate  = duplicate | |(slot_taken & names[k]);
      slot_taken = slot_taken | names[k];
      for (int s = 0; s < 8; s++) begin
        slot_instr[s] = slot_instr[s] | ({32{names[k][s]}} & instr[k]);
      end
    end
  end

  // Illegal and failed packets dispatch with no slot
  assign illegal = pkt.chain_error || duplicate;
  assign pass    = !illegal && !pkt.bus_error;

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------

  logic loop_wrap;
  logic load;
  logic dispatch_clk;

  assign pkt_ready = !dispatch_valid || dispatch_ready;
  assign load      = pkt_valid && pkt_ready;

  // A flush empties the register at the edge. An accept at that edge still
  // counts, because accept_valid does not look at flush.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      dispatch_valid <= 1'b0;
    end else if (pkt_ready) begin
      dispatch_valid <= pkt_valid;
    end
  end

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (scan_en),
    .gclk        (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_slot_valid     <= pass ? slot_taken : 8'd0;
    dispatch_instr          <= pass ? slot_instr : 256'd0;
    dispatch_pc             <= pkt.pc;
    dispatch_next_pc        <= pkt.next_pc;
    dispatch_pred_taken     <= pkt.pred_taken;
    dispatch_pred_hit       <= pkt.pred_hit;
    dispatch_pred_way       <= pkt.pred_way;
    dispatch_pred_counter   <= pkt.counter;
    dispatch_loop_active    <= pkt.loop_active;
    dispatch_loop_remaining <= pkt.loop_remaining;
    dispatch_illegal        <= illegal;
    dispatch_bus_error      <= pkt.bus_error;
    loop_wrap               <= pkt.loop_wrap;
  end

  // Accepted packet
  assign accept_valid          = dispatch_valid && dispatch_ready;
  assign accept_next_pc        = dispatch_next_pc;
  assign accept_loop_active    = dispatch_loop_active;
  assign accept_loop_remaining = dispatch_loop_remaining;
  assign accept_loop_wrap      = loop_wrap;
  assign stall                 = dispatch_valid && !dispatch_ready;

endmodule
