// ============================================================================
// ifu_ibuf.sv
// Instruction buffer of fetch packets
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

  localparam int RING   = DEPTH - 2;
  localparam int SLOT_W = RING > 1 ? $clog2(RING) : 1;

  typedef logic [SLOT_W-1:0] slot_t;

  localparam slot_t RING_START = slot_t'((2 * RING - 2) % RING);

  function automatic slot_t ring_step(input slot_t slot, input logic [1:0] amount);
    logic [SLOT_W+1:0] sum;
    sum = (SLOT_W+2)'(slot) + (SLOT_W+2)'(amount);
    if (sum >= (SLOT_W+2)'(RING)) begin
      sum = sum - (SLOT_W+2)'(RING);
    end
    if (sum >= (SLOT_W+2)'(RING)) begin
      sum = sum - (SLOT_W+2)'(RING);
    end
    return sum[SLOT_W-1:0];
  endfunction

  logic [3:0]    count;
  slot_t         read_slot;
  slot_t         write_slot;
  slot_t         write_slot_second;
  logic [1:0]    write_count;
  logic [2:0]    pop_is;
  fetch_packet_t ring [RING];
  fetch_packet_t ring_first;
  fetch_packet_t ring_second;

  // --------------------------------------------------------------------------
  // Occupancy and ring pointers
  // --------------------------------------------------------------------------

  // Packets past the two heads sit in a ring. Packet k of the queue (k >= 2)
  // is held in slot read_slot + k - 2, so writes follow write_count alone and
  // the late pop only moves read_slot and the two head registers.
  assign write_count       = 2'(wr_valid[0]) + 2'(wr_valid[1]);
  assign write_slot_second = ring_step(write_slot, 2'd1);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count      <= '0;
      read_slot  <= '0;
      write_slot <= RING_START;
    end else begin
      count      <= count - 4'(pop) + 4'(write_count);
      read_slot  <= ring_step(read_slot, pop);
      write_slot <= ring_step(write_slot, write_count);
    end
  end

  assign free_count  = 4'(DEPTH) - count;
  assign head0_valid = count != 4'd0;
  assign head1_valid = count > 4'd1;

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  // Every write lands in the ring, also one that goes straight to a head.
  // Its slot is then behind read_slot and is never read.
  for (genvar j = 0; j < RING; j++) begin : g_ring
    logic          take_first;
    logic          take_second;
    logic          slot_clk;
    fetch_packet_t stored;

    assign take_first  = wr_possible[0] && write_slot == slot_t'(j) && count < 4'(DEPTH);
    assign take_second = wr_possible[1] && write_slot_second == slot_t'(j) && count + 4'd1 < 4'(DEPTH);

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= take_first ? wr_packet[0] : wr_packet[1];
    end

    assign ring[j] = stored;
  end

  assign ring_first  = ring[read_slot];
  assign ring_second = ring[ring_step(read_slot, 2'd1)];

  // --------------------------------------------------------------------------
  // Heads
  // --------------------------------------------------------------------------

  // The next value of each head is formed for every pop value from count,
  // and the pop picks one of the three at the last AND-OR. Reset loads zeros.
  // The write packets are loaded whether or not they are valid, which keeps
  // the cache hit off the selects, and wr_possible opens the gates.
  assign pop_is[0] = !rst && pop == 2'd0;
  assign pop_is[1] = !rst && pop == 2'd1;
  assign pop_is[2] = !rst && pop == 2'd2;

  fetch_packet_t head0_for [3];
  fetch_packet_t head1_for [3];
  fetch_packet_t head0_next;
  fetch_packet_t head1_next;
  fetch_packet_t head0_stored;
  fetch_packet_t head1_stored;
  logic          head0_enable;
  logic          head1_enable;
  logic          head0_clk;
  logic          head1_clk;

  assign head0_for[0] = wr_packet[0];
  assign head0_for[1] = count > 4'd1 ? head1 : wr_packet[0];
  assign head0_for[2] = count > 4'd2 ? ring_first : wr_packet[0];

  assign head1_for[0] = count == 4'd0 ? wr_packet[1] : wr_packet[0];
  assign head1_for[1] = count > 4'd2 ? ring_first
                      : count == 4'd2 ? wr_packet[0] : wr_packet[1];
  assign head1_for[2] = count > 4'd3 ? ring_second
                      : count == 4'd3 ? wr_packet[0] : wr_packet[1];

  always_comb begin
    head0_next = '0;
    head1_next = '0;
    for (int p = 0; p < 3; p++) begin
      head0_next = head0_next | (head0_for[p] & {$bits(fetch_packet_t){pop_is[p]}});
      head1_next = head1_next | (head1_for[p] & {$bits(fetch_packet_t){pop_is[p]}});
    end
  end

  // A head that stays in place keeps its clock off
  assign head0_enable = rst
                     || (pop != 2'd0 && count != 4'd0)
                     || (wr_possible[0] && count == 4'd0);
  assign head1_enable = rst
                     || (pop != 2'd0 && count > 4'd1)
                     || (wr_possible[0] && count == 4'd1)
                     || (wr_possible[1] && count == 4'd0);

  ifu_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head0_enable),
    .test_enable (scan_en),
    .gclk        (head0_clk)
  );

  ifu_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head1_enable),
    .test_enable (scan_en),
    .gclk        (head1_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0_stored <= head0_next;
  end

  always_ff @(posedge head1_clk) begin
    head1_stored <= head1_next;
  end

  assign head0 = head0_stored;
  assign head1 = head1_stored;

endmodule
