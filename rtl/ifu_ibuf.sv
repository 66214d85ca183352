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

  localparam int SLOT_W = $clog2(DEPTH);

  typedef logic [SLOT_W-1:0] slot_t;
  typedef logic [DEPTH-1:0]  slot_mask_t;

  function automatic slot_t ring_step(input slot_t slot, input logic [1:0] amount);
    logic [SLOT_W+1:0] sum;
    sum = (SLOT_W+2)'(slot) + (SLOT_W+2)'(amount);
    if (sum >= (SLOT_W+2)'(DEPTH)) begin
      sum = sum - (SLOT_W+2)'(DEPTH);
    end
    if (sum >= (SLOT_W+2)'(DEPTH)) begin
      sum = sum - (SLOT_W+2)'(DEPTH);
    end
    return sum[SLOT_W-1:0];
  endfunction

  function automatic slot_mask_t rotate(input slot_mask_t mask, input int amount);
    slot_mask_t moved;
    for (int j = 0; j < DEPTH; j++) begin
      moved[(j + amount) % DEPTH] = mask[j];
    end
    return moved;
  endfunction

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // The queue lives in a ring of DEPTH slots. Packet k of the queue is held
  // in slot read + k, so writes follow the write count alone and the late
  // pop only moves the read position, the count and the valid flags.
  logic [3:0] count;
  logic [3:0] count_next;
  logic       valid_first;
  logic       valid_second;
  slot_t      write_slot;
  slot_t      write_slot_second;
  logic [1:0] write_count;

  assign write_count       = 2'(wr_valid[0]) + 2'(wr_valid[1]);
  assign write_slot_second = ring_step(write_slot, 2'd1);

  // Every count that the cycle can end with is formed from the flops, and the
  // late pop and the write count pick one at a single AND-OR, so that no
  // adder sits behind the end search. The picks are written as gates because
  // synthesis merges muxed adders into one adder behind the mux.
  logic [2:0]      pop_is;
  logic [2:0]      write_is;
  logic [4:0]      change_is;
  logic [4:0][3:0] count_after;
  logic [4:0]      first_after;
  logic [4:0]      second_after;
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

  assign clear = rst || flush;

  // The clear is the last select, so that the flush (from redirect_valid)
  // does not pass through the change picks.
  always_comb begin
    count_next = '0;
    for (int c = 0; c < 5; c++) begin
      count_next = count_next | (count_after[c] & {4{change_is[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_slot <= '0;
    end else begin
      write_slot <= ring_step(write_slot, write_count);
    end
  end

  // The valid flags are separate flops, so that the aligner's end search
  // does not start behind a compare of count.
  always_ff @(posedge clk) begin
    count        <= clear ? 4'd0 : count_next;
    valid_first  <= !clear && |(first_after & change_is);
    valid_second <= !clear && |(second_after & change_is);
  end

  assign free_count = 4'(DEPTH) - count;

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  // A write lands whether or not it turns out valid, which keeps the cache
  // hit off the slot enables. An invalid one fills a free slot that the
  // write position has not passed, so it is overwritten before it is read.
  // The two slots read first after reset load zeros, so that the aligner
  // sees known fields before the first write.
  localparam int PACKET_W = $bits(fetch_packet_t);

  // Start bits outside the stream, before first_hw or after the exit, are
  // cleared as the packet is written, which takes both limits out of the
  // aligner's end search.
  //
  // An exit after halfword 15 of a header FP is stored as one after halfword
  // 13, because both are the end at halfword 14 and the aligner compares one
  // form. The raw predecode starts an instruction at halfword 14 only when
  // word 7 is not a header.
  function automatic fetch_packet_t in_stream(input fetch_packet_t packet);
    fetch_packet_t kept;
    logic [15:0]   exit_mask;
    logic          header;
    exit_mask          = packet.exit_valid ? 16'hffff >> (4'd15 - packet.exit_hw) : 16'hffff;
    header             = !packet.pre.start[14];
    kept               = packet;
    kept.pre.start     = packet.pre.start & (16'hffff << packet.first_hw) & exit_mask;
    kept.exit_hw[1]    = packet.exit_hw[1] && !(header && packet.exit_hw == 4'd15);
    kept.btb_hw[1]     = packet.btb_hw[1] && !(header && packet.btb_hw == 4'd15);
    return kept;
  endfunction

  logic [PACKET_W-1:0] stored_bits [DEPTH];
  fetch_packet_t       ring [DEPTH];
  fetch_packet_t       written [2];

  assign written[0] = in_stream(wr_packet[0]);
  assign written[1] = in_stream(wr_packet[1]);

  for (genvar j = 0; j < DEPTH; j++) begin : g_ring
    logic          take_first;
    logic          take_second;
    logic          cleared;
    logic          slot_clk;
    fetch_packet_t stored;

    assign take_first  = wr_possible[0] && write_slot == slot_t'(j) && count < 4'(DEPTH);
    assign take_second = wr_possible[1] && write_slot_second == slot_t'(j) && count + 4'd1 < 4'(DEPTH);
    assign cleared     = j < 2 && rst;

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cleared || take_first || take_second),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (cleared) begin
        stored <= '0;
      end else begin
        stored <= take_first ? written[0] : written[1];
      end
    end

    assign ring[j]        = stored;
    assign stored_bits[j] = stored;
  end

  // --------------------------------------------------------------------------
  // Read window
  // --------------------------------------------------------------------------

  // The read position is a one-hot flop set, kept in copies that each step
  // from their own outputs so that synthesis does not merge them. The bulk
  // copies share out the window's data selects, and the last four select
  // the fields of the end search alone, so that neither waits for a long
  // buffer tree. A pop only rotates the copies, at one AND-OR each, which
  // keeps the aligner's pointer loop clear of the wide data selects.
  localparam int BULK_COPIES = 16;
  localparam int READ_COPIES = BULK_COPIES + 4;

  slot_mask_t [READ_COPIES-1:0] read_at;

  always_ff @(posedge clk) begin
    for (int c = 0; c < READ_COPIES; c++) begin
      if (clear) begin
        read_at[c] <= slot_mask_t'(1);
      end else begin
        read_at[c] <= (read_at[c] & {DEPTH{pop_is[0]}})
                    | (rotate(read_at[c], 1) & {DEPTH{pop_is[1]}})
                    | (rotate(read_at[c], 2) & {DEPTH{pop_is[2]}});
      end
    end
  end

  function automatic fetch_packet_t read_slot(input slot_mask_t at, input fetch_packet_t slots [DEPTH]);
    fetch_packet_t found;
    found = '0;
    for (int j = 0; j < DEPTH; j++) begin
      found = found | (slots[j] & {PACKET_W{at[j]}});
    end
    return found;
  endfunction

  logic [PACKET_W-1:0] window0;
  logic [PACKET_W-1:0] window1;
  fetch_packet_t       field_first  [4];
  fetch_packet_t       field_second [4];

  always_comb begin
    for (int i = 0; i < PACKET_W; i++) begin
      window0[i] = 1'b0;
      window1[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        window0[i] = window0[i] | (read_at[i % BULK_COPIES][j] & stored_bits[j][i]);
        window1[i] = window1[i] | (read_at[i % BULK_COPIES][j] & stored_bits[(j + 1) % DEPTH][i]);
      end
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_field
    assign field_first[f]  = read_slot(read_at[BULK_COPIES+f], ring);
    assign field_second[f] = read_slot(rotate(read_at[BULK_COPIES+f], 1), ring);
  end

  always_comb begin
    head0              = window0;
    head1              = window1;
    head0.pre.start    = field_first[0].pre.start;
    head1.pre.start    = field_second[0].pre.start;
    head0.pre.parallel = field_first[1].pre.parallel;
    head1.pre.parallel = field_second[1].pre.parallel;
    head0.pre.compact  = field_first[2].pre.compact;
    head1.pre.compact  = field_second[2].pre.compact;
    head0.first_hw     = field_first[3].first_hw;
    head1.first_hw     = field_second[3].first_hw;
    head0.exit_valid   = field_first[3].exit_valid;
    head1.exit_valid   = field_second[3].exit_valid;
    head0.exit_hw      = field_first[3].exit_hw;
    head1.exit_hw      = field_second[3].exit_hw;
    head0.bus_error    = field_first[3].bus_error;
    head1.bus_error    = field_second[3].bus_error;
  end

  assign head0_valid = valid_first;
  assign head1_valid = valid_second;

endmodule
