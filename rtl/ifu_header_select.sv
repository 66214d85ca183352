// ============================================================================
// ifu_header_select.sv
// F2 outcome picked by header and direction
// ============================================================================

// Kept as a module of its own, so that synthesis leaves the cache way select
// and the direction counter two levels from the outputs. Inside the fetch
// address unit they were spread over the whole exit decision.
module ifu_header_select #(
  parameter int WIDTH = 1
) (
  input  logic                  from_cache,
  input  logic                  cache_hit_way0,
  input  logic [1:0]            cache_header,
  input  logic                  other_header,
  input  logic                  taken,
  input  logic [1:0][WIDTH-1:0] plain_form,
  input  logic [1:0][WIDTH-1:0] header_form,
  output logic [WIDTH-1:0]      form
);

  logic             header;
  logic [WIDTH-1:0] plain;
  logic [WIDTH-1:0] headed;

  assign plain  = taken ? plain_form[1] : plain_form[0];
  assign headed = taken ? header_form[1] : header_form[0];
  assign header = from_cache ? (cache_hit_way0 ? cache_header[0] : cache_header[1]) : other_header;
  assign form   = header ? headed : plain;

endmodule
