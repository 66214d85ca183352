// ============================================================================
// ifu_reset_sync.sv
// Reset synchronizer, active-high output
// ============================================================================

module ifu_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic sync;

  // No asynchronous set is used because no ASAP7 scan flop has one. The
  // reset pin must therefore be held for more than two clock cycles.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_async;
    sync <= meta;
  end

  // Scan mode gives test direct control of the reset
  assign rst = scan_mode ? ~rst_n_async : sync;

endmodule
