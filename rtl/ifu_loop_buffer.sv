// ============================================================================
// ifu_loop_buffer.sv
// Loop head register and 64-row loop buffer
// ============================================================================

module ifu_loop_buffer
  import ifu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               clear_late,

  // Head register
  input  logic               head_capture,
  input  logic [FP_BITS-1:0] head_data_in,
  input  predecode_t         head_pre_in,
  input  logic [1:0]         head_counter_in,
  input  logic               head_btb_hit_in,
  input  logic               head_btb_write,
  input  logic               head_counter_write,
  input  logic [1:0]         head_counter_value,
  output logic               head_valid,
  output logic [FP_BITS-1:0] head_data,
  output predecode_t         head_pre,
  output logic [1:0]         head_counter,
  output logic               head_btb_hit,

  // Rows
  input  logic               row_write,
  input  logic [5:0]         row_write_index,
  input  logic [FP_BITS-1:0] row_write_data,
  input  logic               row_set_valid,
  input  logic               row_read,
  input  logic [5:0]         row_read_index,
  output logic [FP_BITS-1:0] row_data,
  output logic [63:0]        row_valid
);

  logic head_enable;
  logic head_clk;
  logic head_btb_captured;
  logic head_btb_written;

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      head_valid <= 1'b0;
    end else if (head_capture) begin
      head_valid <= 1'b1;
    end else if (clear_late) begin
      head_valid <= 1'b0;
    end
  end

  assign head_enable = head_capture | rst;

  ifu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data    <= head_data_in;
    head_pre     <= head_pre_in;
    head_btb_captured <= head_btb_hit_in;
  end

  // An entry for the head FP written after its lookup counts as a hit. A
  // write in the cycle of a late clear belongs to the new loop.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      head_btb_written <= 1'b0;
    end else if (head_btb_write) begin
      head_btb_written <= 1'b1;
    end else if (clear_late) begin
      head_btb_written <= 1'b0;
    end
  end

  assign head_btb_hit = head_btb_captured | head_btb_written;

  // The head copy is replayed without a counter read, so every counter write
  // to the head FP's index is taken here too. A write wins over a capture in
  // the same cycle, since the capture carries the value read before it.
  always_ff @(posedge clk) begin
    if (head_counter_write) begin
      head_counter <= head_counter_value;
    end else if (head_capture) begin
      head_counter <= head_counter_in;
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  // A clear in the same cycle as a capture wins, because the capture
  // belongs to the loop being replaced. A late clear comes a cycle after the
  // redirect, so a capture with it belongs to the new loop and wins.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      row_valid <= '0;
    end else begin
      if (clear_late) begin
        row_valid <= '0;
      end
      if (row_set_valid) begin
        row_valid[row_write_index] <= 1'b1;
      end
    end
  end

  ifu_sram_64x256 u_rows (
    .clk   (clk),
    .ce    (row_write | row_read),
    .we    (row_write),
    .addr  (row_write ? row_write_index : row_read_index),
    .wdata (row_write_data),
    .rdata (row_data)
  );

endmodule
