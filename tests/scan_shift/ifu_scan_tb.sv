// ============================================================================
// ifu_scan_tb.sv
// Scan shift testbench of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module ifu_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  CORE_CHAINS = 7;
  localparam int  MAX_SHIFTS  = 4096;
  localparam int  MARGIN      = 256;
  localparam real PERIOD_NS   = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       clk = 1'b0;
  logic       ahb_hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs are held at 0, and the resets are held inactive
  ifu dut (
    .clk                     (clk),
    .rst_n                   (1'b1),
    .ahb_hclk                (ahb_hclk),
    .ahb_hresetn             (1'b1),
    .scan_en                 (1'b1),
    .scan_mode               (1'b1),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .redirect_valid          (1'b0),
    .redirect_kind           (2'b0),
    .redirect_pc             (31'b0),
    .redirect_loop_start     (31'b0),
    .redirect_loop_end       (31'b0),
    .redirect_loop_count     (16'b0),
    .dispatch_ready          (1'b0),
    .resolve_valid           (1'b0),
    .resolve_kind            (2'b0),
    .resolve_taken           (1'b0),
    .resolve_exit_pc         (31'b0),
    .resolve_target          (31'b0),
    .resolve_counter         (2'b0),
    .resolve_way             (1'b0),
    .resolve_hit             (1'b0),
    .axi_arready             (1'b0),
    .axi_rvalid              (1'b0),
    .axi_rdata               (128'b0),
    .axi_rresp               (2'b0),
    .axi_rlast               (1'b0),
    .axi_rid                 (4'b0),
    .ahb_hsel                (1'b0),
    .ahb_haddr               (12'b0),
    .ahb_htrans              (2'b0),
    .ahb_hwrite              (1'b0),
    .ahb_hsize               (3'b0),
    .ahb_hwdata              (32'b0),
    .ahb_hready              (1'b1),
    .load_return_in_data     (512'b0),
    .load_return_in_sideband (32'b0)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int                    length [CHAINS];
  int                    shifts;
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  logic [MAX_SHIFTS-1:0] observed [CHAINS];

  // Each chain gets its own 32-bit Galois LFSR stream
  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    for (int i = 0; i < MAX_SHIFTS; i++) begin
      pattern[chain][i] = state[0];
      state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Edges are counted at the rising edge. Inputs are driven and outputs
  // sampled at the falling edge, half a period away from any flop update.
  bit running;
  int core_edges;
  int ahb_edges;

  always begin
    #(PERIOD_NS / 2) clk = ~clk;
  end

  // The AHB clock runs at the same rate with an unrelated phase
  initial begin
    #3.0;
    forever #(PERIOD_NS / 2) ahb_hclk = ~ahb_hclk;
  end

  always @(posedge clk) begin
    if (running && core_edges < shifts) begin
      core_edges++;
    end
  end

  always @(posedge ahb_hclk) begin
    if (running && ahb_edges < shifts) begin
      ahb_edges++;
    end
  end

  always @(negedge clk) begin
    if (running && core_edges <= shifts) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        observed[chain][core_edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][core_edges];
      end
    end
  end

  always @(negedge ahb_hclk) begin
    if (running && ahb_edges <= shifts) begin
      observed[7][ahb_edges] = scan_out[7];
      scan_in[7] = pattern[7][ahb_edges];
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // After delay edges the chain shows the bit that entered delay edges
  // earlier, inverted or not. Before that it shows its unknown start state.
  function automatic int mismatches(input int chain, input int delay, input bit invert);
    int count = 0;
    for (int edge_index = delay; edge_index <= shifts; edge_index++) begin
      if (observed[chain][edge_index] !== (pattern[chain][edge_index - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int toggles(input int chain, input int delay);
    int count = 0;
    for (int edge_index = delay + 1; edge_index <= shifts; edge_index++) begin
      if (observed[chain][edge_index] !== observed[chain][edge_index - 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int measured;
    int copy_errors;
    int inverse_errors;
    bit inverted;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), measured)) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = measured;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      make_pattern(chain);
    end
    shifts = longest + MARGIN;
    if (shifts >= MAX_SHIFTS) begin
      $display("SCAN ERROR chains longer than %0d flops", MAX_SHIFTS - MARGIN);
      $finish;
    end

    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    running = 1'b1;
    wait (core_edges == shifts && ahb_edges == shifts);
    #(PERIOD_NS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      copy_errors    = mismatches(chain, length[chain], 1'b0);
      inverse_errors = mismatches(chain, length[chain], 1'b1);
      measured = length[chain];
      inverted = inverse_errors < copy_errors;

      // Search for the delay at which the output does repeat the input
      if (copy_errors != 0 && inverse_errors != 0) begin
        measured = -1;
        for (int delay = 0; delay < shifts - MARGIN / 2 && measured < 0; delay++) begin
          if (mismatches(chain, delay, 1'b0) == 0) begin
            measured = delay;
            inverted = 1'b0;
          end else if (mismatches(chain, delay, 1'b1) == 0) begin
            measured = delay;
            inverted = 1'b1;
          end
        end
      end

      $display("SCAN chain %0d clock %s expected %0d measured %0d polarity %s mismatches %0d toggles %0d",
               chain, chain < CORE_CHAINS ? "clk" : "ahb_hclk", length[chain], measured,
               inverted ? "inverted" : "copy", inverted ? inverse_errors : copy_errors,
               toggles(chain, length[chain]));
    end
    $display("SCAN END shifts %0d", shifts);
    $finish;
  end

endmodule
