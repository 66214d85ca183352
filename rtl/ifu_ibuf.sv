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
  logic [3:0]    count_next;
  logic          valid_first;
  logic          valid_second;
  slot_t         read_slot;
  slot_t         write_slot;
  slot_t         write_slot_second;
  logic [1:0]    write_count;
  fetch_packet_t ring [RING];
  fetch_packet_t ring_first;
  fetch_packet_t ring_second;

  // --------------------------------------------------------------------------
  // Occupancy and ring pointers
  // --------------------------------------------------------------------------

  // Packets past the two heads sit in a ring. Packet k of the queue (k >= 2)
  // is held in slot read_slot + k - 2, so writes follow write_count alone and
  // the late pop only moves read_slot, count and the head order.
  assign write_count       = 2'(wr_valid[0]) + 2'(wr_valid[1]);
  assign write_slot_second = ring_step(write_slot, 2'd1);

  // Occupancy after the pop
  // Every count and read slot that the cycle can end with is formed from the
  // flops, and the late pop and write count pick one at a single AND-OR, so
  // that no adder sits behind the end search. The picks are written as gates
  // because synthesis merges muxed adders into one adder behind the mux.
  logic [2:0]      pop_is;
  logic [2:0]      write_is;
  logic [4:0]      change_is;
  logic [4:0][3:0] count_after;
  logic [4:0]      first_after;
  logic [4:0]      second_after;
  slot_t [2:0]     read_slot_after;
  slot_t           read_slot_next;
  logic            clear;

  assign pop_is[0]   = pop == 2'd0;
  assign pop_is[1]   = pop == 2'd1;
  assign pop_is[2]   = pop == 2'd2;
  assign write_is[0] = !wr_valid[0] && !wr_valid[1];
  assign write_is[1] = wr_valid[0] != wr_valid[1];
  assign write_is[2] = wr_valid[0] && wr_valid[1];

  // Change of count, -2 to +2
  assign change_is[0] = pop_is[2] && write_is[0];
  assign change_is[1] = (pop_is[1] && write_is[0]) || (pop_is[2] && write_is[1]);
  assign change_is[2] = (pop_is[0] && write_is[0]) || (pop_is[1] && write_is[1]) || (pop_is[2] && write_is[2]);
  assign change_is[3] = (pop_is[0] && write_is[1]) || (pop_is[1] && write_is[2]);
  assign change_is[4] = pop_is[0] && write_is[2];

  for (genvar c = 0; c < 5; c++) begin : g_change
    assign count_after[c]  = count + 4'(c) - 4'd2;
    assign first_after[c]  = count_after[c] != 4'd0;
    assign second_after[c] = count_after[c] > 4'd1;
  end

  for (genvar p = 0; p < 3; p++) begin : g_read
    assign read_slot_after[p] = ring_step(read_slot, 2'(p));
  end

  assign clear = rst || flush;

  always_comb begin
    count_next     = '0;
    read_slot_next = '0;
    for (int c = 0; c < 5; c++) begin
      count_next = count_next | (count_after[c] & {4{change_is[c] && !clear}});
    end
    for (int p = 0; p < 3; p++) begin
      read_slot_next = read_slot_next | (read_slot_after[p] & {SLOT_W{pop_is[p] && !clear}});
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_slot <= RING_START;
    end else begin
      write_slot <= ring_step(write_slot, write_count);
    end
  end

  // The head valid flags are separate flops, so that the aligner's end
  // search does not start behind a compare of count.
  always_ff @(posedge clk) begin
    count        <= count_next;
    read_slot    <= read_slot_next;
    valid_first  <= !clear && |(first_after & change_is);
    valid_second <= !clear && |(second_after & change_is);
  end

  assign free_count = 4'(DEPTH) - count;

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

  // The two head registers never exchange data. The order flop names the one
  // that holds the oldest packet, and a pop of one flips it, so the late pop
  // only reaches the head data selects and the order flop. The register
  // that holds the oldest packet is called first below, the other second.
  // Their next data depend on count alone: a pop of one refills the first
  // with the packet after the second, and a pop of two refills both in place.
  // The write packets are loaded whether or not they are valid, which keeps
  // the cache hit off the selects.
  // The clock gates open whenever a head may load, from count and
  // wr_possible alone, because a gate's clock leads the registers behind it
  // and its enable would lose that lead. The late pop picks at each data
  // input between the new packet and the one held, written as gates so that
  // synthesis does not turn the pick into another clock gate.
  localparam int PACKET_W     = $bits(fetch_packet_t);
  localparam int BULK_COPIES  = 16;
  localparam int ORDER_COPIES = BULK_COPIES + 4;

  logic [ORDER_COPIES-1:0] order;
  logic                    load_first;
  logic                    load_second;
  logic [3:0]              a_takes;
  logic [3:0]              b_takes;
  fetch_packet_t           sources [4];
  fetch_packet_t           head_a_new;
  fetch_packet_t           head_b_new;
  fetch_packet_t           head_a_next;
  fetch_packet_t           head_b_next;
  logic                    may_load;
  logic                    a_load;
  logic                    b_load;
  fetch_packet_t           head_a;
  fetch_packet_t           head_b;
  logic                    head_a_clk;
  logic                    head_b_clk;

  assign load_first  = pop != 2'd0
                    || (wr_possible[0] && count == 4'd0);
  assign load_second = pop == 2'd2
                    || (count == 4'd1 && (pop == 2'd1 || wr_possible[0]))
                    || (wr_possible[1] && count == 4'd0);

  // Sources by count: the first takes ring_first, or the write that follows
  // the second. The second takes ring_second or the write after the first.
  assign sources[0] = ring_first;
  assign sources[1] = ring_second;
  assign sources[2] = wr_packet[0];
  assign sources[3] = wr_packet[1];

  function automatic logic [3:0] first_takes(input logic [3:0] occupancy);
    return {occupancy == 4'd1, occupancy == 4'd0 || occupancy == 4'd2, 1'b0, occupancy > 4'd2};
  endfunction

  function automatic logic [3:0] second_takes(input logic [3:0] occupancy);
    return {occupancy == 4'd0 || occupancy == 4'd2, occupancy == 4'd1 || occupancy == 4'd3,
            occupancy > 4'd3, 1'b0};
  endfunction

  // Reset loads zeros
  assign a_takes = rst ? 4'd0 : order[0] ? second_takes(count) : first_takes(count);
  assign b_takes = rst ? 4'd0 : order[0] ? first_takes(count) : second_takes(count);

  always_comb begin
    head_a_new = '0;
    head_b_new = '0;
    for (int i = 0; i < 4; i++) begin
      head_a_new = head_a_new | (sources[i] & {PACKET_W{a_takes[i]}});
      head_b_new = head_b_new | (sources[i] & {PACKET_W{b_takes[i]}});
    end
  end

  // A pop needs a valid first head, so may_load covers every load
  assign may_load = rst || count != 4'd0 || wr_possible != 2'd0;
  assign a_load   = rst || (order[0] ? load_second : load_first);
  assign b_load   = rst || (order[0] ? load_first : load_second);

  assign head_a_next = (head_a_new & {PACKET_W{a_load}}) | (head_a & {PACKET_W{!a_load}});
  assign head_b_next = (head_b_new & {PACKET_W{b_load}}) | (head_b & {PACKET_W{!b_load}});

  ifu_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gclk        (head_a_clk)
  );

  ifu_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gclk        (head_b_clk)
  );

  always_ff @(posedge head_a_clk) begin
    head_a <= head_a_next;
  end

  always_ff @(posedge head_b_clk) begin
    head_b <= head_b_next;
  end

  // Order
  // The order flop is kept in copies, each toggling from its own output so
  // that synthesis does not merge them. The bulk copies share out the 820
  // read selects, and the last four select the fields of the end search
  // alone, so that neither waits for a long buffer tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      order <= '0;
    end else if (pop_is[1]) begin
      order <= ~order;
    end
  end

  always_comb begin
    for (int i = 0; i < PACKET_W; i++) begin
      head0[i] = order[i % BULK_COPIES] ? head_b[i] : head_a[i];
      head1[i] = order[i % BULK_COPIES] ? head_a[i] : head_b[i];
    end
    head0.pre.start    = order[BULK_COPIES] ? head_b.pre.start : head_a.pre.start;
    head1.pre.start    = order[BULK_COPIES] ? head_a.pre.start : head_b.pre.start;
    head0.pre.parallel = order[BULK_COPIES+1] ? head_b.pre.parallel : head_a.pre.parallel;
    head1.pre.parallel = order[BULK_COPIES+1] ? head_a.pre.parallel : head_b.pre.parallel;
    head0.pre.compact  = order[BULK_COPIES+2] ? head_b.pre.compact : head_a.pre.compact;
    head1.pre.compact  = order[BULK_COPIES+2] ? head_a.pre.compact : head_b.pre.compact;
    head0.first_hw     = order[BULK_COPIES+3] ? head_b.first_hw : head_a.first_hw;
    head1.first_hw     = order[BULK_COPIES+3] ? head_a.first_hw : head_b.first_hw;
    head0.exit_valid   = order[BULK_COPIES+3] ? head_b.exit_valid : head_a.exit_valid;
    head1.exit_valid   = order[BULK_COPIES+3] ? head_a.exit_valid : head_b.exit_valid;
    head0.exit_hw      = order[BULK_COPIES+3] ? head_b.exit_hw : head_a.exit_hw;
    head1.exit_hw      = order[BULK_COPIES+3] ? head_a.exit_hw : head_b.exit_hw;
    head0.bus_error    = order[BULK_COPIES+3] ? head_b.bus_error : head_a.bus_error;
    head1.bus_error    = order[BULK_COPIES+3] ? head_a.bus_error : head_b.bus_error;
  end

  assign head0_valid = valid_first;
  assign head1_valid = valid_second;

endmodule
