// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Behavioural clock gate for the project's own simulations
// ============================================================================

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
