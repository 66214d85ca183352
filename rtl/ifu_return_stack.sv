// ============================================================================
// ifu_return_stack.sv
// Predicted and committed return stacks
// ============================================================================

module ifu_return_stack
  import ifu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Committed stack, from resolves
  input  logic            commit_push,
  input  logic            commit_pop,
  input  logic [PC_W-1:0] commit_value,

  // Predicted stack, from fetch
  input  logic            restore,
  input  logic            predict_push,
  input  logic            predict_pop,
  input  logic [PC_W-1:0] predict_value,
  output logic [PC_W-1:0] top,
  output logic            top_valid
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0][PC_W-1:0] commit_entry;
  logic [2:0]                   commit_pointer;
  logic [3:0]                   commit_count;
  logic [ENTRIES-1:0][PC_W-1:0] spec_entry;
  logic [2:0]                   spec_pointer;
  logic [3:0]                   spec_count;

  logic [ENTRIES-1:0][PC_W-1:0] after_entry;
  logic [2:0]                   after_pointer;
  logic [3:0]                   after_count;
  logic [ENTRIES-1:0][PC_W-1:0] base_entry;
  logic [2:0]                   base_pointer;
  logic [3:0]                   base_count;
  logic [ENTRIES-1:0][PC_W-1:0] next_entry;
  logic [2:0]                   next_pointer;
  logic [3:0]                   next_count;

  logic                         commit_enable;
  logic                         spec_enable;
  logic                         commit_clk;
  logic                         spec_clk;

  // Committed stack after this cycle's resolve
  always_comb begin
    after_entry   = commit_entry;
    after_pointer = commit_pointer;
    after_count   = commit_count;
    if (commit_push) begin
      after_entry[commit_pointer] = commit_value;
      after_pointer               = commit_pointer + 3'd1;
      after_count                 = (commit_count == 4'd8) ? 4'd8 : commit_count + 4'd1;
    end else if (commit_pop && commit_count != 4'd0) begin
      after_pointer = commit_pointer - 3'd1;
      after_count   = commit_count - 4'd1;
    end
  end

  // A restore takes the committed stack including a resolve of the same
  // cycle, so that a resolve presented with a redirect is seen by the copy.
  always_comb begin
    if (restore) begin
      base_entry   = after_entry;
      base_pointer = after_pointer;
      base_count   = after_count;
    end else begin
      base_entry   = spec_entry;
      base_pointer = spec_pointer;
      base_count   = spec_count;
    end
  end

  assign top       = base_entry[base_pointer - 3'd1];
  assign top_valid = base_count != 4'd0;

  // Predicted push and pop
  always_comb begin
    next_entry   = base_entry;
    next_pointer = base_pointer;
    next_count   = base_count;
    if (predict_push) begin
      next_entry[base_pointer] = predict_value;
      next_pointer             = base_pointer + 3'd1;
      next_count               = (base_count == 4'd8) ? 4'd8 : base_count + 4'd1;
    end else if (predict_pop && base_count != 4'd0) begin
      next_pointer = base_pointer - 3'd1;
      next_count   = base_count - 4'd1;
    end
  end

  // Clock gates
  assign commit_enable = commit_push | commit_pop | rst;
  assign spec_enable   = restore | predict_push | predict_pop | rst;

  ifu_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  ifu_clock_gate u_spec_gate (
    .clk         (clk),
    .enable      (spec_enable),
    .test_enable (scan_en),
    .gclk        (spec_clk)
  );

  // Committed stack
  always_ff @(posedge commit_clk) begin
    if (rst) begin
      commit_pointer <= '0;
      commit_count   <= '0;
    end else begin
      commit_pointer <= after_pointer;
      commit_count   <= after_count;
    end
  end

  always_ff @(posedge commit_clk) begin
    commit_entry <= after_entry;
  end

  // Predicted stack
  always_ff @(posedge spec_clk) begin
    if (rst) begin
      spec_pointer <= '0;
      spec_count   <= '0;
    end else begin
      spec_pointer <= next_pointer;
      spec_count   <= next_count;
    end
  end

  always_ff @(posedge spec_clk) begin
    spec_entry <= next_entry;
  end

endmodule
