// ============================================================================
// ifu_load_return.sv
// Load-return pass-through register
// ============================================================================

module ifu_load_return (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_sideband,
  output logic [511:0] out_data,
  output logic [31:0]  out_sideband
);

  always_ff @(posedge clk) begin
    out_data     <= in_data;
    out_sideband <= in_sideband;
  end

endmodule
