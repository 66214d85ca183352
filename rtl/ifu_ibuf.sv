// ============================================================================
// ifu_ibuf.sv
// Shifting instruction buffer of fetch packets
// ============================================================================

module ifu_ibuf
  import ifu_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,
  input  logic [1:0]    wr_valid,
  input  logic [1:0]    wr_possible,
  input  fetch_packet_t wr_packet [2],
  output logic [3:0]    free_count,
  output logic          head0_valid,
  output fetch_packet_t head0,
  output logic          head1_valid,
  output fetch_packet_t head1,
  input  logic [1:0]    pop
);

  logic [3:0]    count;
  fetch_packet_t entry [DEPTH];
  logic [2:0]    pop_is;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= '0;
    end else begin
      count <= count - 4'(pop) + 4'(wr_valid[0]) + 4'(wr_valid[1]);
    end
  end

  assign free_count  = 4'(DEPTH) - count;
  assign head0_valid = count != 4'd0;
  assign head1_valid = count > 4'd1;
  assign head0       = entry[0];
  assign head1       = entry[1];

  assign pop_is[0] = pop == 2'd0;
  assign pop_is[1] = pop == 2'd1;
  assign pop_is[2] = pop == 2'd2;

  // Entries
  // Entry i takes entry i+pop while it stays valid, else the write that lands
  // on it. The selects are exclusive, so the next value is a plain AND-OR and
  // the late pop only meets the last gate level. Reset loads zeros.
  // The first free places load the write packets whether or not they are
  // valid, which keeps the cache hit off the selects. An entry beyond count
  // is never read, and wr_possible covers every wr_valid on the gates.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic          shift_one;
    logic          shift_two;
    logic          take_first;
    logic          take_second;
    logic          enable;
    logic          entry_clk;
    fetch_packet_t mask_one;
    fetch_packet_t mask_two;
    fetch_packet_t mask_first;
    fetch_packet_t mask_second;
    fetch_packet_t from_one;
    fetch_packet_t from_two;
    fetch_packet_t next_entry;
    fetch_packet_t stored;
    logic [2:0]    first_at;
    logic [2:0]    second_at;

    // Places are decoded from count for each pop value, so the late pop
    // does not pass through an adder.
    for (genvar p = 0; p < 3; p++) begin : g_place
      assign first_at[p]  = count == 4'(i + p);
      assign second_at[p] = count + 4'd1 == 4'(i + p);
    end

    assign take_first  = !rst && |(pop_is & first_at);
    assign take_second = !rst && |(pop_is & second_at);

    if (i + 1 < DEPTH) begin : g_one
      assign shift_one = !rst && pop == 2'd1 && 4'(i + 1) < count;
      assign from_one  = entry[i+1];
    end else begin : g_one_none
      assign shift_one = 1'b0;
      assign from_one  = '0;
    end

    if (i + 2 < DEPTH) begin : g_two
      assign shift_two = !rst && pop == 2'd2 && 4'(i + 2) < count;
      assign from_two  = entry[i+2];
    end else begin : g_two_none
      assign shift_two = 1'b0;
      assign from_two  = '0;
    end

    assign mask_one    = shift_one ? '1 : '0;
    assign mask_two    = shift_two ? '1 : '0;
    assign mask_first  = take_first ? '1 : '0;
    assign mask_second = take_second ? '1 : '0;

    assign next_entry = (from_one & mask_one)
                      | (from_two & mask_two)
                      | (wr_packet[0] & mask_first)
                      | (wr_packet[1] & mask_second);

    // Clock gate
    assign enable = rst
                  || (pop != 2'd0 && 4'(i) < count)
                  || (wr_possible[0] && 4'(i) == count)
                  || (wr_possible[1] && 4'(i) == count + 4'd1);

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next_entry;
    end

    assign entry[i] = stored;
  end

endmodule
