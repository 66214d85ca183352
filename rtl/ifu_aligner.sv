// ============================================================================
// ifu_aligner.sv
// Execute packet search and packet register
// ============================================================================

module ifu_aligner
  import ifu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,
  input  logic          head0_valid,
  input  fetch_packet_t head0,
  input  logic          head1_valid,
  // Loop state is taken from head0 alone
  // verilator lint_off UNUSEDSIGNAL
  input  fetch_packet_t head1,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]    pop,
  output logic          pkt_valid,
  output ep_packet_t    pkt,
  input  logic          pkt_ready,
  input  logic          drained,
  output logic          realign_valid,
  output logic [30:0]   realign_pc,
  output logic [26:0]   realign_fp_addr,
  output logic          realign_way,
  output logic          realign_is_btb,
  output logic          realign_loop_active,
  output logic [15:0]   realign_loop_remaining
);

  // --------------------------------------------------------------------------
  // Instruction count
  // --------------------------------------------------------------------------

  // Counts are thermometer codes that saturate at 8: bit i set means more
  // than i. Saturating thermometer sums keep the prefix network to AND-OR
  // gates, which matters because the count sits in the pointer loop.
  function automatic logic [7:0] add_count(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] sum;
    for (int i = 0; i < 8; i++) begin
      sum[i] = a[i] | b[i];
      for (int j = 0; j < i; j++) begin
        sum[i] = sum[i] | (a[j] & b[i-1-j]);
      end
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Window over head0 (halfwords 0 to 15) and head1 (16 to 31)
  // --------------------------------------------------------------------------

  logic [3:0]        pointer;
  logic              wait_flush;

  logic [31:0][15:0] halfword;
  logic [31:0]       start_bits;
  logic [31:0]       compact_bits;
  logic [31:0]       parallel_bits;
  logic [31:0]       in_stream;
  logic [31:0]       starts;
  logic [30:0]       ends;

  assign halfword      = {head1.data, head0.data};
  assign start_bits    = {head1.pre.start, head0.pre.start};
  assign compact_bits  = {head1.pre.compact, head0.pre.compact};
  assign parallel_bits = {head1.pre.parallel, head0.pre.parallel};

  // Stream masks
  // The buffer keeps only the start bits that lie in the stream, from
  // first_hw to the exit, so the pointer and the valid flags are all that
  // apply here. The pointer is 0 while head0 is fresh.
  assign in_stream[15:0]  = {16{head0_valid}} & (16'hffff << pointer);
  assign in_stream[31:16] = {16{head1_valid}};

  assign starts = start_bits & in_stream;
  assign ends   = starts[30:0] & ~parallel_bits[30:0];

  // Starts before each halfword, summed per word then by a Sklansky prefix
  logic [4:0][15:0][7:0] word_sum;
  logic [31:0][7:0]      count_before;

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign word_sum[0][w] = {6'd0, starts[2*w] & starts[2*w+1], starts[2*w] | starts[2*w+1]};
  end

  for (genvar level = 1; level < 5; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar w = 0; w < 16; w++) begin : g_node
      if ((w & SPAN) != 0) begin : g_add
        assign word_sum[level][w] = add_count(word_sum[level-1][w], word_sum[level-1][(w & ~(2*SPAN-1)) | (SPAN-1)]);
      end else begin : g_pass
        assign word_sum[level][w] = word_sum[level-1][w];
      end
    end
  end

  assign count_before[0] = 8'd0;
  assign count_before[1] = {7'd0, starts[0]};
  for (genvar w = 1; w < 16; w++) begin : g_before
    assign count_before[2*w]   = word_sum[4][w-1];
    assign count_before[2*w+1] = add_count(word_sum[4][w-1], {7'd0, starts[2*w]});
  end

  // --------------------------------------------------------------------------
  // Packet end
  // --------------------------------------------------------------------------

  logic [31:0] ended_before;
  logic [31:0] starts_after;
  logic [31:0] in_packet;
  logic [31:0] packet_end;

  // Earlier end and later start in the same entry
  assign ended_before[0] = 1'b0;
  assign starts_after[15] = 1'b0;
  assign starts_after[31] = 1'b0;

  for (genvar h = 1; h < 32; h++) begin : g_ended
    assign ended_before[h] = ended_before[h-1] | ends[h-1];
  end

  for (genvar h = 0; h < 15; h++) begin : g_after
    assign starts_after[h]    = starts_after[h+1] | starts[h+1];
    assign starts_after[16+h] = starts_after[17+h] | starts[17+h];
  end

  // An instruction belongs to the packet when no end came before it and fewer
  // than eight instructions did. The packet ends at a clear parallel bit or at
  // the eighth instruction.
  for (genvar h = 0; h < 32; h++) begin : g_end
    assign in_packet[h]  = starts[h] && !ended_before[h] && !count_before[h][7];
    assign packet_end[h] = in_packet[h] && (!parallel_bits[h] || count_before[h][6]);
  end

  // End position
  // The end is one-hot, so the compares of each halfword with exit_hw and
  // btb_hw are made on the head flops, ahead of the end search, and the end
  // selects the result at one AND-OR. With no end the last halfword reads 0.
  function automatic logic [15:0] ends_on(input logic [15:0] compact, input logic [3:0] hw);
    logic [15:0] found;
    for (int h = 0; h < 16; h++) begin
      found[h] = (4'(h) | {3'd0, !compact[h]}) == hw;
    end
    return found;
  endfunction

  logic        end_in_head0;
  logic        end_in_head1;
  logic        end_none;
  logic        end_has_rest;
  logic        end_chained;
  logic [4:0]  end_hw;
  logic [31:0] exit_match;
  logic [31:0] btb_match;
  logic        exit_hit0;
  logic        exit_hit1;
  logic        btb_hit0;
  logic        btb_hit1;

  always_comb begin
    end_hw      = {4'd0, end_none};
    end_chained = 1'b0;
    for (int h = 0; h < 32; h++) begin
      if (packet_end[h]) begin
        end_hw      = end_hw | (5'(4'(h) | {3'd0, !compact_bits[h]}) + 5'd1);
        end_chained = end_chained | parallel_bits[h];
      end
    end
  end

  assign end_in_head0 = |packet_end[15:0];
  assign end_in_head1 = |packet_end[31:16];
  assign end_none     = ~|packet_end;
  assign end_has_rest = |(packet_end & starts_after);

  assign exit_match = {ends_on(compact_bits[31:16], head1.exit_hw), ends_on(compact_bits[15:0], head0.exit_hw)};
  assign btb_match  = {ends_on(compact_bits[31:16], head1.btb_hw), ends_on(compact_bits[15:0], head0.btb_hw)};
  assign exit_hit0  = |(packet_end[15:0] & exit_match[15:0]);
  assign exit_hit1  = |(packet_end[31:16] & exit_match[31:16]);
  assign btb_hit0   = |(packet_end[15:0] & btb_match[15:0]);
  assign btb_hit1   = |(packet_end[31:16] & btb_match[31:16]);

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------

  // An entry with an exit must see the packet that reaches its last stream
  // instruction end exactly on exit_hw. Anything else is a wrong prediction
  // and the packet is refetched instead of being emitted. An entry with an
  // exit and no instruction on the stream is refetched too, because the
  // entry behind it holds the predicted target.
  logic mismatch0;
  logic mismatch1;
  logic empty0;
  logic need_head1;
  logic active;
  logic skip;
  logic bad0;
  logic bad1;
  logic error0;
  logic error1;
  logic good;
  logic slot_free;
  logic load;
  logic fire_realign;
  logic [1:0] pop_good;
  logic [3:0] pointer_good;

  assign mismatch0 = head0.exit_valid && !(exit_hit0 || (end_in_head0 && end_has_rest));
  assign mismatch1 = head1.exit_valid && !(exit_hit1 || (end_in_head1 && end_has_rest));
  assign empty0     = ~|starts[15:0];
  assign need_head1 = !end_in_head0;

  assign active = head0_valid && !wait_flush;
  assign error0 = active && head0.bus_error;
  assign skip   = active && !head0.bus_error && empty0 && !head0.exit_valid;
  assign bad0   = active && !head0.bus_error && mismatch0;
  assign error1 = active && !head0.bus_error && !empty0 && !mismatch0 && need_head1 && head1_valid && head1.bus_error;
  assign bad1   = active && !head0.bus_error && !empty0 && !mismatch0 && need_head1 && head1_valid && !head1.bus_error && mismatch1;
  assign good   = active && !head0.bus_error && !empty0 && !mismatch0
               && (end_in_head0 || (head1_valid && !head1.bus_error && !mismatch1 && end_in_head1));

  // Entries released and the pointer into the next head0
  assign pop_good[1]  = end_in_head1 && !end_has_rest;
  assign pop_good[0]  = end_in_head1 == end_has_rest;
  assign pointer_good = end_has_rest ? end_hw[3:0] : 4'd0;

  assign slot_free    = !pkt_valid || pkt_ready;
  assign load         = slot_free && (good || error0 || error1);
  assign fire_realign = !pkt_valid && drained && (bad0 || bad1);

  always_comb begin
    if (skip) begin
      pop = 2'd1;
    end else if (slot_free && good) begin
      pop = pop_good;
    end else begin
      pop = 2'd0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pointer       <= '0;
      wait_flush    <= 1'b0;
      pkt_valid     <= 1'b0;
      realign_valid <= 1'b0;
    end else begin
      if (skip) begin
        pointer <= '0;
      end else if (slot_free && good) begin
        pointer <= pointer_good;
      end
      wait_flush    <= wait_flush || fire_realign || (slot_free && (error0 || error1));
      pkt_valid     <= slot_free ? (good || error0 || error1) : 1'b1;
      realign_valid <= fire_realign;
    end
  end

  // --------------------------------------------------------------------------
  // Packet contents
  // --------------------------------------------------------------------------

  // Instruction k lies between halfwords k and 2k+15 of the window, because a
  // packet starts by halfword 15 of head0, or by 13 when a header must be
  // stepped over. Positions outside that range are left out of the select.
  logic [7:0][31:0] select;
  logic [7:0][31:0] instr;
  logic [7:0]       valid_bits;
  logic [7:0]       compact;
  logic [7:0]       parallel;
  logic [7:0]       from_head1;

  for (genvar k = 0; k < 8; k++) begin : g_select
    for (genvar h = 0; h < 32; h++) begin : g_position
      if (h < k || h > 2 * k + 15) begin : g_never
        assign select[k][h] = 1'b0;
      end else if (k == 0) begin : g_first
        assign select[k][h] = in_packet[h] && !count_before[h][0];
      end else begin : g_later
        assign select[k][h] = in_packet[h] && count_before[h][k-1] && !count_before[h][k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      instr[k]      = '0;
      compact[k]    = 1'b0;
      parallel[k]   = 1'b0;
      valid_bits[k] = |select[k];
      from_head1[k] = |select[k][31:16];
      for (int h = 0; h < 32; h++) begin
        instr[k][15:0] = instr[k][15:0] | ({16{select[k][h]}} & halfword[h]);
        compact[k]     = compact[k] | (select[k][h] & compact_bits[h]);
        parallel[k]    = parallel[k] | (select[k][h] & parallel_bits[h]);
      end
      for (int h = 0; h < 31; h += 2) begin
        instr[k][31:16] = instr[k][31:16] | ({16{select[k][h] & !compact_bits[h]}} & halfword[h+1]);
      end
    end
  end

  // First instruction
  logic [3:0] first_hw;
  logic [3:0] resume_hw;

  always_comb begin
    first_hw = '0;
    for (int h = 15; h >= 0; h--) begin
      if (starts[h]) begin
        first_hw = 4'(h);
      end
    end
  end

  assign resume_hw = pointer > head0.first_hw ? pointer : head0.first_hw;

  // Entry holding the last halfword
  logic                  last_exit_valid;
  logic                  last_exit_hit;
  logic [PC_W-1:0]       last_exit_target;
  logic                  last_exit_is_btb;
  logic                  last_btb_hit;
  logic                  last_btb_way;
  logic                  last_btb_end;
  logic [1:0]            last_counter;
  logic [FP_ADDR_W-1:0]  last_fp_addr;
  logic [FP_ADDR_W-1:0]  end_fp_addr;
  logic                  taken;

  assign last_exit_valid  = end_in_head1 ? head1.exit_valid  : head0.exit_valid;
  assign last_exit_target = end_in_head1 ? head1.exit_target : head0.exit_target;
  assign last_exit_is_btb = end_in_head1 ? head1.exit_is_btb : head0.exit_is_btb;
  assign last_btb_hit     = end_in_head1 ? head1.btb_hit     : head0.btb_hit;
  assign last_btb_way     = end_in_head1 ? head1.btb_way     : head0.btb_way;
  assign last_counter     = end_in_head1 ? head1.counter     : head0.counter;
  assign last_fp_addr     = end_in_head1 ? head1.fp_addr     : head0.fp_addr;

  // Both increments start from the entry flops to keep the carry chain off
  // the end search. They are written as carry masks because synthesis merges
  // two muxed adders into one adder behind the mux.
  function automatic logic [FP_ADDR_W-1:0] increment(input logic [FP_ADDR_W-1:0] value);
    logic [FP_ADDR_W-1:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < FP_ADDR_W; i++) begin
      carry[i] = carry[i-1] & value[i-1];
    end
    return value ^ carry;
  endfunction

  logic [FP_ADDR_W-1:0]  head0_fp_next;
  logic [FP_ADDR_W-1:0]  head1_fp_next;

  assign head0_fp_next = increment(head0.fp_addr);
  assign head1_fp_next = increment(head1.fp_addr);

  // Exit to the sequential address
  // A target-buffer entry may name the address that follows its own exit,
  // which is not a taken prediction. The check runs on the entry flops and
  // joins the exit valid ahead of the head select, so the end search sees no
  // extra gate.
  function automatic logic exit_stays(input logic                 header,
                                      input logic [FP_ADDR_W-1:0] fp_addr,
                                      input logic [FP_ADDR_W-1:0] fp_next,
                                      input logic [3:0]           exit_hw,
                                      input logic [PC_W-1:0]      exit_target);
    logic [PC_W-1:0] literal_end;
    literal_end = exit_hw == 4'd15 ? {fp_next, 4'd0} : {fp_addr, exit_hw + 4'd1};
    return exit_target == literal_end
        || (header && exit_hw == 4'd13 && exit_target == {fp_next, 4'd0});
  endfunction

  logic head0_stays;
  logic head1_stays;
  logic last_exit_leaves;

  assign head0_stays = exit_stays(head0.data[FP_BITS-1 -: 4] == HEADER_MARK, head0.fp_addr, head0_fp_next,
                                  head0.exit_hw, head0.exit_target);
  assign head1_stays = exit_stays(head1.data[FP_BITS-1 -: 4] == HEADER_MARK, head1.fp_addr, head1_fp_next,
                                  head1.exit_hw, head1.exit_target);
  assign last_exit_leaves = end_in_head1 ? head1.exit_valid && !head1_stays : head0.exit_valid && !head0_stays;

  assign last_exit_hit = end_in_head1 ? exit_hit1 : exit_hit0 || (end_none && head0.exit_hw == 4'd0);
  assign last_btb_end  = end_in_head1 ? btb_hit1 : btb_hit0 || (end_none && head0.btb_hw == 4'd0);

  assign taken       = last_exit_valid && last_exit_hit;
  assign end_fp_addr = !end_hw[4]   ? last_fp_addr
                     : end_in_head1 ? head1_fp_next
                     :                head0_fp_next;

  // Loop end inside head0
  // After the final iteration the loop can end part way through head0, and
  // a packet that starts beyond that halfword is no longer in the loop.
  logic [15:0] loop_end_mask;
  logic        after_loop;
  logic        ep_loop_active;

  assign loop_end_mask  = 16'hffff >> (4'd15 - head0.loop_end_hw);
  assign after_loop     = head0.bus_error ? resume_hw > head0.loop_end_hw : ~|(starts[15:0] & loop_end_mask);
  assign ep_loop_active = head0.loop_active && !(head0.loop_end_valid && after_loop);

  // Next packet register value
  logic       bus_error;
  ep_packet_t next_pkt;

  assign bus_error = head0.bus_error || (need_head1 && head1.bus_error);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_pkt.fields[k] = from_head1[k] ? head1.pre.fields : head0.pre.fields;
    end
    next_pkt.valid          = bus_error ? 8'd0 : valid_bits;
    next_pkt.instr          = instr;
    next_pkt.compact        = compact;
    next_pkt.parallel       = parallel;
    next_pkt.pc             = {head0.fp_addr, head0.bus_error ? resume_hw : first_hw};
    next_pkt.next_pc        = taken ? last_exit_target : {end_fp_addr, end_hw[3:0]};
    next_pkt.pred_taken     = last_exit_leaves && last_exit_hit;
    next_pkt.pred_hit       = last_btb_hit && last_btb_end;
    next_pkt.pred_way       = last_btb_way;
    next_pkt.counter        = last_counter;
    next_pkt.loop_active    = ep_loop_active;
    next_pkt.loop_remaining = head0.loop_remaining;
    next_pkt.loop_wrap      = taken && !last_exit_is_btb;
    next_pkt.chain_error    = !bus_error && end_chained;
    next_pkt.bus_error      = bus_error;
  end

  // Packet register
  logic pkt_clk;

  ifu_clock_gate u_pkt_gate (
    .clk         (clk),
    .enable      (rst || load),
    .test_enable (scan_en),
    .gclk        (pkt_clk)
  );

  always_ff @(posedge pkt_clk) begin
    pkt <= next_pkt;
  end

  // --------------------------------------------------------------------------
  // Realign request
  // --------------------------------------------------------------------------

  // The request is registered to keep the packet search off the fetch address
  // path. It is raised only when the packet register is empty and dispatch
  // drains at this edge, because the flush that answers it also empties the
  // dispatch registers, and an older packet still held there would be lost.
  // The fields load in every cycle until the request and hold after it, which
  // keeps the late fire condition off their enables.
  always_ff @(posedge clk) begin
    if (!wait_flush) begin
      realign_pc             <= {head0.fp_addr, empty0 ? resume_hw : first_hw};
      realign_fp_addr        <= bad0 ? head0.fp_addr : head1.fp_addr;
      realign_way            <= bad0 ? head0.btb_way : head1.btb_way;
      realign_is_btb         <= bad0 ? head0.exit_is_btb : head1.exit_is_btb;
      realign_loop_active    <= ep_loop_active;
      realign_loop_remaining <= head0.loop_remaining;
    end
  end

endmodule
