// ============================================================================
// ifu_predecode.sv
// Instruction starts and parallel bits of one fetch packet
// ============================================================================

module ifu_predecode
  import ifu_pkg::*;
(
  input  logic [FP_BITS-1:0] data,
  output predecode_t         pre
);

  logic        has_header;
  logic [31:0] header;
  logic [6:0]  layout;
  logic [13:0] compact_parallel;

  assign header           = data[255:224];
  assign has_header       = header[31:28] == HEADER_MARK;
  assign layout           = has_header ? header[27:21] : 7'd0;
  assign compact_parallel = header[13:0];

  assign pre.fields.opset = header[20:19];
  assign pre.fields.rbank = header[18:17];
  assign pre.fields.sat   = header[16];
  assign pre.fields.cond  = header[15:14];

  // Words 0 to 6
  for (genvar word = 0; word < 7; word++) begin : g_word
    assign pre.start[2*word]      = 1'b1;
    assign pre.start[2*word+1]    = layout[word];
    assign pre.compact[2*word]    = layout[word];
    assign pre.compact[2*word+1]  = layout[word];
    assign pre.parallel[2*word]   = layout[word] ? compact_parallel[2*word] : data[32*word];
    assign pre.parallel[2*word+1] = layout[word] & compact_parallel[2*word+1];
  end

  // Word 7 holds an instruction only when it is not a header
  assign pre.start[14]    = ~has_header;
  assign pre.start[15]    = 1'b0;
  assign pre.compact[14]  = 1'b0;
  assign pre.compact[15]  = 1'b0;
  assign pre.parallel[14] = ~has_header & data[224];
  assign pre.parallel[15] = 1'b0;

endmodule
