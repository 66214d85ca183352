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
  output logic             drained,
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
  output logic             accept_bus_error,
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
  // Dispatch and skid registers
  // --------------------------------------------------------------------------

  // The skid register takes the packet that arrives while the core stalls,
  // so pkt_ready is a flop and dispatch_ready reaches only the two register
  // loads and the valid flops.
  typedef struct packed {
    logic [7:0]   slot_valid;
    logic [255:0] instr;
    logic [30:0]  pc;
    logic [30:0]  next_pc;
    logic         pred_taken;
    logic         pred_hit;
    logic         pred_way;
    logic [1:0]   pred_counter;
    logic         loop_active;
    logic [15:0]  loop_remaining;
    logic         illegal;
    logic         bus_error;
    logic         loop_wrap;
  } dispatch_t;

  dispatch_t incoming;
  dispatch_t skid;
  dispatch_t held;
  logic      skid_valid;
  logic      take;
  logic      output_free;
  logic      load;
  logic      skid_load;
  logic      dispatch_clk;
  logic      skid_clk;

  assign incoming.slot_valid     = pass ? slot_taken : 8'd0;
  assign incoming.instr          = pass ? slot_instr : 256'd0;
  assign incoming.pc             = pkt.pc;
  assign incoming.next_pc        = pkt.next_pc;
  assign incoming.pred_taken     = pkt.pred_taken;
  assign incoming.pred_hit       = pkt.pred_hit;
  assign incoming.pred_way       = pkt.pred_way;
  assign incoming.pred_counter   = pkt.counter;
  assign incoming.loop_active    = pkt.loop_active;
  assign incoming.loop_remaining = pkt.loop_remaining;
  assign incoming.illegal        = illegal;
  assign incoming.bus_error      = pkt.bus_error;
  assign incoming.loop_wrap      = pkt.loop_wrap;

  assign pkt_ready   = !skid_valid;
  assign take        = pkt_valid && !skid_valid;
  assign output_free = !dispatch_valid || dispatch_ready;
  assign load        = output_free && (skid_valid || take);
  assign skid_load   = take && !output_free;
  assign drained     = !skid_valid && output_free;

  // A flush empties both registers at the edge. An accept at that edge still
  // counts, because accept_valid does not look at flush.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      dispatch_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      dispatch_valid <= !output_free || skid_valid || take;
      skid_valid     <= skid_valid ? !output_free : skid_load;
    end
  end

  ifu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (rst || skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (scan_en),
    .gclk        (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    held <= skid_valid ? skid : incoming;
  end

  assign dispatch_slot_valid     = held.slot_valid;
  assign dispatch_instr          = held.instr;
  assign dispatch_pc             = held.pc;
  assign dispatch_next_pc        = held.next_pc;
  assign dispatch_pred_taken     = held.pred_taken;
  assign dispatch_pred_hit       = held.pred_hit;
  assign dispatch_pred_way       = held.pred_way;
  assign dispatch_pred_counter   = held.pred_counter;
  assign dispatch_loop_active    = held.loop_active;
  assign dispatch_loop_remaining = held.loop_remaining;
  assign dispatch_illegal        = held.illegal;
  assign dispatch_bus_error      = held.bus_error;

  // Accepted packet
  assign accept_valid          = dispatch_valid && dispatch_ready;
  assign accept_next_pc        = dispatch_next_pc;
  assign accept_loop_active    = dispatch_loop_active;
  assign accept_loop_remaining = dispatch_loop_remaining;
  assign accept_loop_wrap      = held.loop_wrap;
  assign accept_bus_error      = held.bus_error;
  assign stall                 = dispatch_valid && !dispatch_ready;

endmodule
