// ============================================================================
// ifu_bimodal.sv
// Two-bit direction counters in the register file
// ============================================================================

module ifu_bimodal
  import ifu_pkg::*;
(
  input  logic                 clk,

  // F1 read
  input  logic                 read_enable,
  input  logic [6:0]           read_row,
  input  logic                 redirect_valid,
  input  logic                 redirect_ready,
  input  logic [6:0]           redirect_row,

  // F2 select
  input  logic [4:0]           f2_column,
  output logic [1:0]           counter,

  // Update from a registered resolve
  input  logic                 update_valid,
  input  logic [11:0]          update_index,
  input  logic                 update_taken,
  input  logic [1:0]           update_counter,
  output logic [1:0]           written_counter,

  // Clearing sweep
  input  logic                 sweep_active,
  input  logic [6:0]           sweep_row
);

  logic        redirect_taken;
  logic        array_read_enable;
  logic [6:0]  array_read_addr;
  logic [63:0] row_data;
  logic        array_write_enable;
  logic [6:0]  array_write_addr;
  logic [63:0] array_write_data;
  logic [63:0] array_write_mask;
  logic [1:0]  new_counter;

  // The redirect is taken here and not in the fetch address unit, so the
  // pin sees a small local fan-out on its way to the array address.
  assign redirect_taken = redirect_valid & redirect_ready;

  // Read port, redirect pins through the last mux
  assign array_read_enable = redirect_taken | read_enable;
  assign array_read_addr   = redirect_taken ? redirect_row : read_row;

  assign counter = row_data[2*f2_column +: 2];

  // Saturating step towards the outcome
  always_comb begin
    new_counter = update_counter;
    if (update_taken && update_counter != 2'd3) begin
      new_counter = update_counter + 2'd1;
    end else if (!update_taken && update_counter != 2'd0) begin
      new_counter = update_counter - 2'd1;
    end
  end

  // Write port, the sweep sets every counter to weakly not-taken
  assign array_write_enable = sweep_active | update_valid;
  assign array_write_addr   = sweep_active ? sweep_row : update_index[11:5];
  assign array_write_data   = sweep_active ? {32{2'b01}} : {32{new_counter}};
  assign array_write_mask   = sweep_active ? '1 : (64'd3 << (2 * update_index[4:0]));
  assign written_counter    = new_counter;

  ifu_regfile_128x64 u_counters (
    .clk          (clk),
    .read_enable  (array_read_enable),
    .read_addr    (array_read_addr),
    .read_data    (row_data),
    .write_enable (array_write_enable),
    .write_addr   (array_write_addr),
    .write_data   (array_write_data),
    .write_mask   (array_write_mask)
  );

endmodule
