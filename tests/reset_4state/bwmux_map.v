// ============================================================================
// bwmux_map.v
// Bitwise multiplexers as per-bit conditional assigns
// ============================================================================

(* techmap_celltype = "$bwmux" *)
module _90_bwmux (A, B, S, Y);

  parameter WIDTH = 0;

  input  [WIDTH-1:0] A;
  input  [WIDTH-1:0] B;
  input  [WIDTH-1:0] S;
  output [WIDTH-1:0] Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate

endmodule
