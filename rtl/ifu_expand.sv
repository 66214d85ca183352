// ============================================================================
// ifu_expand.sv
// Compact instruction expansion to 32 bits
// ============================================================================

module ifu_expand
  import ifu_pkg::*;
(
  // verilator lint_off UNUSEDSIGNAL
  input  ep_packet_t       pkt,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0][31:0] instr
);

  for (genvar k = 0; k < 8; k++) begin : g_instr
    logic [15:0]    code;
    logic [31:0]    expanded;
    header_fields_t fields;

    assign code   = pkt.instr[k][15:0];
    assign fields = pkt.fields[k];

    assign expanded = {2'b10,
                       fields.cond,
                       fields.sat,
                       fields.rbank, code[15:13],
                       fields.rbank, code[12:10],
                       fields.rbank, code[9:7],
                       fields.opset, 2'b01, code[6:3],
                       code[2:0],
                       pkt.parallel[k]};

    assign instr[k] = pkt.compact[k] ? expanded : pkt.instr[k];
  end

endmodule
