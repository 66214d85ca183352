// ============================================================================
// ifu_header_select.sv
// F2 outcome picked by the fetch packet's header
// ============================================================================

// Kept as a module of its own, so that synthesis leaves the cache way select
// two levels from the outputs. Inside the fetch address unit it was spread
// over the whole exit decision.
module ifu_header_select #(
  parameter int WIDTH = 1
) (
  input  logic             from_cache,
  input  logic             cache_hit_way0,
  input  logic [1:0]       cache_header,
  input  logic             other_header,
  input  logic [WIDTH-1:0] plain_form,
  input  logic [WIDTH-1:0] header_form,
  output logic [WIDTH-1:0] form
);

  logic header;

  assign header = from_cache ? (cache_hit_way0 ? cache_header[0] : cache_header[1]) : other_header;
  assign form   = header ? header_form : plain_form;

endmodule
