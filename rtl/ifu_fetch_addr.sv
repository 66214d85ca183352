// ============================================================================
// ifu_fetch_addr.sv
// Fetch address select, F2 control and array arbitration
// ============================================================================

module ifu_fetch_addr
  import ifu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Redirect pins
  input  logic                  redirect_valid,
  input  logic [1:0]            redirect_kind,
  input  logic [PC_W-1:0]       redirect_pc,
  input  logic [PC_W-1:0]       redirect_loop_start,
  input  logic [PC_W-1:0]       redirect_loop_end,
  input  logic [LOOP_CNT_W-1:0] redirect_loop_count,
  output logic                  redirect_ready,
  output logic                  redirect_taken,

  // Control registers
  input  logic                  cache_enable,
  input  logic                  predict_enable,
  input  logic                  loop_enable,
  input  logic                  invalidate_start,
  output logic                  invalidate_busy,
  output logic                  sweep_busy,
  output logic                  loop_status,
  output logic [LOOP_CNT_W-1:0] loop_count_status,

  // Instruction buffer
  input  logic [3:0]            free_count,
  output logic                  flush,
  output logic [1:0]            wr_valid,
  output logic [1:0]            wr_possible,
  output fetch_packet_t         wr_packet [2],

  // Aligner
  input  logic                  realign_valid,
  input  logic [PC_W-1:0]       realign_pc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FP_ADDR_W-1:0]  realign_fp_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  realign_way,
  input  logic                  realign_is_btb,
  input  logic                  realign_loop_active,
  input  logic [LOOP_CNT_W-1:0] realign_loop_remaining,

  // Dispatch
  input  logic                  accept_valid,
  input  logic [PC_W-1:0]       accept_next_pc,
  input  logic                  accept_loop_active,
  input  logic [LOOP_CNT_W-1:0] accept_loop_remaining,
  input  logic                  accept_loop_wrap,
  input  logic                  accept_bus_error,

  // F1 array reads and arbitration
  output logic                  read_cache,
  output logic                  read_predict,
  output logic [FP_ADDR_W-1:0]  read_fp_addr,
  output logic                  array_free,
  output logic                  sweep_active,
  output logic [7:0]            sweep_index,
  output logic                  sweep_counters,

  // F2 state seen by the arrays
  output logic                  f2_lookup,
  output logic [FP_ADDR_W-1:0]  f2_fp_addr,
  output logic [3:0]            f2_first_hw,
  output logic                  f2_predict,

  // F2 results of the arrays
  input  logic                  cache_hit,
  input  logic                  cache_hit_way0,
  input  logic [1:0][255:0]     cache_way_data,
  input  logic [1:0][3:0]       btb_exit_hw,
  input  logic [1:0][PC_W-1:0]  btb_target,
  input  logic [1:0]            btb_is_call,
  input  logic [1:0]            btb_is_return,
  input  logic                  btb_hit,
  input  logic [1:0]            btb_hit_way,
  input  logic [1:0][3:0]       btb_hit_hw,
  input  logic [1:0][1:0]       btb_pick,
  input  logic [1:0][3:0]       btb_pick_exit_hw,
  input  logic [1:0][PC_W-1:0]  btb_pick_target,
  input  logic [1:0]            counter,

  // Counter and target-buffer writes
  input  logic                  counter_write_valid,
  input  logic [11:0]           counter_write_index,
  input  logic [1:0]            counter_write_value,
  input  logic                  btb_written,
  input  logic [FP_ADDR_W-1:0]  btb_written_fp,
  input  logic [3:0]            btb_written_hw,

  // Target-buffer clear after a realign
  output logic                  btb_clear_valid,
  output logic [7:0]            btb_clear_index,
  output logic                  btb_clear_way,

  // Return stack
  output logic                  stack_restore,
  output logic                  stack_push,
  output logic                  stack_pop,
  output logic [PC_W-1:0]       stack_value,

  // Loop buffer
  output logic                  loop_clear,
  output logic                  loop_clear_late,
  output logic                  head_capture,
  output logic                  head_btb_write,
  output logic [11:0]           head_index,
  output logic                  row_write,
  output logic [5:0]            row_write_index,
  output logic                  row_set_valid,
  output logic                  row_read,
  output logic [5:0]            row_read_index,
  input  logic                  head_valid,
  input  logic [FP_BITS-1:0]    head_data,
  input  predecode_t            head_pre,
  input  logic [1:0]            head_counter,
  input  logic                  head_btb_hit,
  input  logic [FP_BITS-1:0]    row_data,
  input  logic [63:0]           row_valid,

  // Fill unit
  output logic                  req_valid,
  output logic [FP_ADDR_W-1:0]  req_fp_addr,
  input  logic                  req_ready,
  output logic                  cancel,
  output logic                  discard,
  input  logic                  resp_valid,
  input  logic [FP_BITS-1:0]    resp_data,
  input  logic                  resp_error,
  input  logic                  fill_write_valid,
  output logic                  fill_write_slot,
  output logic                  fill_write_grant,

  // Events
  output logic                  ev_hit,
  output logic                  ev_miss,
  output logic                  ev_loop
);

  function automatic logic [LOOP_CNT_W-1:0] count_less(input logic [LOOP_CNT_W-1:0] count);
    return count == '0 ? '0 : count - LOOP_CNT_W'(1);
  endfunction

  // True when value + 1 equals target, without a carry chain: the carry into
  // each bit that the sum needs follows from that bit alone, and each carry
  // must be the one that the bit below produces.
  function automatic logic plus_one_equal(input logic [FP_ADDR_W-1:0] value,
                                          input logic [FP_ADDR_W-1:0] target);
    logic [FP_ADDR_W-1:0] carry;
    logic                 equal;
    carry = value ^ target;
    equal = carry[0];
    for (int bit_index = 0; bit_index < FP_ADDR_W - 1; bit_index++) begin
      equal = equal & (carry[bit_index + 1] == (value[bit_index] & carry[bit_index]));
    end
    return equal;
  endfunction

  typedef enum logic [1:0] {
    SOURCE_CACHE = 2'd0,
    SOURCE_ROWS  = 2'd1,
    SOURCE_HEAD  = 2'd2
  } source_t;

  // One FP to fetch, with the loop state of the stream at that FP
  typedef struct packed {
    logic [FP_ADDR_W-1:0]  fp_addr;
    logic [3:0]            first_hw;
    source_t               source;
    logic [5:0]            row;
    logic                  predict;
    logic                  first;
    logic                  loop_active;
    logic [LOOP_CNT_W-1:0] loop_remaining;
    logic                  loop_count_raw;  // loop_remaining holds a redirect count, one too high
  } slot_t;

  // Exit decision of the FP in F2, kept while a miss is outstanding
  typedef struct packed {
    logic                  exit_valid;
    logic                  exit_is_btb;
    logic [3:0]            exit_hw;
    logic [PC_W-1:0]       exit_target;
    logic                  push;
    logic                  pop;
    logic                  loop_over;
    logic                  btb_hit;
    logic                  btb_way;
    logic [3:0]            btb_hw;
    logic [1:0]            counter;
  } decision_t;

  // Control
  logic                  sweep_next;
  logic                  invalidating;
  logic                  invalidating_next;
  logic                  redirect_taken_q;

  // Loop registers
  logic [PC_W-1:0]       loop_start;
  logic [PC_W-1:0]       loop_end;
  logic [FP_ADDR_W-1:0]  loop_end_fp;
  logic                  loop_end_aligned;
  logic [FP_ADDR_W-1:0]  loop_start_fp;
  logic [3:0]            loop_last_hw;
  logic                  loop_last_plain;
  logic [FP_ADDR_W-1:0]  loop_span;
  logic                  loop_single;
  logic                  loop_fits;
  logic                  redirect_loop;
  logic                  new_loop;
  logic [63:0]           rows_valid;
  logic                  head_kept;

  // Events
  logic                  realign_q;
  logic [PC_W-1:0]       realign_pc_q;
  logic [7:0]            realign_index_q;
  logic                  realign_way_q;
  logic                  realign_is_btb_q;
  logic                  realign_loop_active_q;
  logic [LOOP_CNT_W-1:0] realign_loop_remaining_q;
  logic                  resume_q;
  logic                  event_valid;

  // Oldest EP not yet accepted
  logic                  commit_valid;
  logic [PC_W-1:0]       commit_pc;
  logic                  commit_loop_active;
  logic [LOOP_CNT_W-1:0] commit_loop_remaining;
  logic                  commit_count_raw;
  logic                  accept_loop_end;
  logic                  accept_loop_done;

  // Stages
  // The row of a slot is needed only until its read is issued
  // verilator lint_off UNUSEDSIGNAL
  slot_t                 f2;
  // verilator lint_on UNUSEDSIGNAL
  logic                  f2_valid;
  logic                  f2_wait;
  logic                  f2_requested;
  logic                  f2_cache_on;
  slot_t                 pending;
  logic                  pending_valid;
  decision_t             saved [2][2];
  logic [1:0]            saved_counter;
  logic [1:0]            wait_counter;
  logic                  f2_blocked;

  // F2 position in the loop
  logic [FP_ADDR_W-1:0]  f2_offset;
  logic                  f2_is_last;
  logic                  f2_is_head;
  logic                  f2_in_rows;
  logic [5:0]            f2_row;
  logic                  next_in_rows;
  logic                  loop_hw_reached;
  logic                  wrap_here;
  logic                  end_here;
  logic                  f2_may_pair;
  logic                  f2_remaining_nonzero;
  logic [LOOP_CNT_W-1:0] f2_remaining;
  logic [LOOP_CNT_W-1:0] f2_remaining_less;

  // F2 outcome
  logic [1:0]            btb_first_way;
  logic [1:0]            btb_plain_way;
  logic [1:0]            use_way_form [2][2];
  logic [1:0]            jump_form [2][2];
  logic                  other_header;
  decision_t             live_form [2][2];
  decision_t             live;
  logic                  resp_header;
  logic [1:0]            cache_header;
  decision_t             saved_decision;
  logic [1:0]            f2_counter;
  logic                  counter_write_now;
  logic                  counter_write_before;
  logic                  counter_write_q;
  logic [11:0]           counter_write_index_q;
  logic [1:0]            counter_write_value_q;
  decision_t             live_quiet;
  decision_t             decision;
  decision_t             quiet;
  logic                  from_cache;
  logic                  miss;
  logic                  resp_kept;
  logic                  deliver;
  logic                  advance;
  logic                  bus_error;
  logic                  wrap_taken;
  logic                  pair;
  logic [FP_BITS-1:0]    f2_data;
  predecode_t            f2_pre;
  logic [2:0][FP_BITS-1:0] source_data;
  predecode_t [2:0]      source_pre;
  logic [3:0]            take_source;
  logic [PC_W-1:0]       exit_end;

  // F1
  slot_t                 redirect_slot;
  slot_t                 event_slot;
  slot_t                 next_slot;
  slot_t                 quiet_slot;
  slot_t                 internal_slot;
  // Only the index bits of the quiet address reach the arrays
  // verilator lint_off UNUSEDSIGNAL
  slot_t                 internal_quiet;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]            jump;
  logic                  read_go;
  slot_t                 cand;
  logic                  internal_valid;
  logic                  fetch_go;
  logic                  internal_go;
  logic [1:0]            inflight;
  logic                  room;
  logic                  row_wait;
  logic                  row_filling;
  logic                  may_read;

  // ==========================================================================
  // Redirect, sweep and invalidate
  // ==========================================================================

  assign redirect_taken = redirect_valid & redirect_ready;
  assign flush          = redirect_taken | event_valid | invalidate_start;
  assign cancel         = flush;
  assign discard        = invalidate_start;

  assign sweep_next = invalidate_start | (sweep_active & (sweep_index != 8'd255));

  // Only the sweep after a core reset sets the direction counters. It stays
  // marked when an invalidate restarts it, so every row is still written.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active   <= 1'b1;
      sweep_counters <= 1'b1;
      sweep_index    <= '0;
    end else begin
      sweep_active   <= sweep_next;
      sweep_counters <= sweep_counters & sweep_next;
      sweep_index    <= invalidate_start ? 8'd0 : sweep_index + 8'(sweep_active);
    end
  end

  // The refetch after an invalidate is issued as soon as the sweep ends
  assign invalidating_next = invalidate_start | (invalidating & ~resume_q & (sweep_active | commit_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidating     <= 1'b0;
      resume_q         <= 1'b0;
      redirect_ready   <= 1'b0;
      redirect_taken_q <= 1'b0;
    end else begin
      invalidating     <= invalidating_next;
      resume_q         <= invalidating & ~resume_q & ~sweep_active & commit_valid & ~invalidate_start;
      redirect_ready   <= ~sweep_next & ~invalidating_next;
      redirect_taken_q <= redirect_taken;
    end
  end

  assign invalidate_busy = invalidating;
  assign sweep_busy      = sweep_active;

  // ==========================================================================
  // Loop registers
  // ==========================================================================

  assign redirect_loop = (redirect_kind == REDIRECT_LOOP) | (redirect_kind == REDIRECT_RESUME);

  // Rows and head are kept for a resume of the same loop. The compare of a
  // resume is registered and clears the buffer one cycle later, because the
  // loop pins arrive too late to fan out to every row. In that cycle the old
  // rows and head are masked here, and a capture for the new loop wins.
  assign new_loop   = redirect_taken & (redirect_kind == REDIRECT_LOOP);
  assign loop_clear = new_loop | invalidate_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_clear_late <= 1'b0;
    end else begin
      loop_clear_late <= redirect_taken & (redirect_kind == REDIRECT_RESUME)
                       & ((redirect_loop_start != loop_start) | (redirect_loop_end != loop_end));
    end
  end

  assign rows_valid = row_valid & ~{64{loop_clear_late}};
  assign head_kept  = head_valid & ~loop_clear_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_start <= '0;
      loop_end   <= '0;
    end else if (redirect_taken && redirect_loop) begin
      loop_start <= (redirect_kind == REDIRECT_LOOP) ? redirect_pc : redirect_loop_start;
      loop_end   <= redirect_loop_end;
    end
  end

  // The last halfword of the body is loop_end - 1. Its FP is found without
  // subtracting, since a borrow chain there sat in series with the loop-end
  // compare and the next fetch address (r04: -89.8 ps at a tag macro), and
  // from the redirect_loop_end port it missed by 139 ps.
  assign loop_end_fp      = loop_end[PC_W-1:4];
  assign loop_end_aligned = loop_end[3:0] == 4'd0;
  assign loop_last_hw     = loop_end[3:0] - 4'd1;
  assign loop_start_fp = loop_start[PC_W-1:4];
  assign loop_span     = loop_end_fp - loop_start_fp - FP_ADDR_W'(loop_end_aligned);
  assign loop_single   = loop_span == '0;
  assign loop_fits     = loop_span <= FP_ADDR_W'(64);

  // Header of the last FP
  // A loop end at halfword 0 of an FP is also halfword 14 of the FP before it
  // when that FP has a header. The accept compare below learns the header
  // from the first delivery of the last FP, which always comes before the
  // accept of its EPs.
  always_ff @(posedge clk) begin
    if (rst || loop_clear) begin
      loop_last_plain <= 1'b0;
    end else if (deliver && f2_is_last && !bus_error) begin
      loop_last_plain <= f2_pre.start[14];
    end else if (loop_clear_late) begin
      loop_last_plain <= 1'b0;
    end
  end

  // ==========================================================================
  // Realign and accept tracking
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      realign_q <= 1'b0;
    end else begin
      realign_q <= realign_valid & ~flush & ~invalidating;
    end
  end

  always_ff @(posedge clk) begin
    if (realign_valid) begin
      realign_pc_q             <= realign_pc;
      realign_index_q          <= realign_fp_addr[7:0];
      realign_way_q            <= realign_way;
      realign_is_btb_q         <= realign_is_btb;
      realign_loop_active_q    <= realign_loop_active;
      realign_loop_remaining_q <= realign_loop_remaining;
    end
  end

  assign btb_clear_valid = realign_q & realign_is_btb_q;
  assign btb_clear_index = realign_index_q;
  assign btb_clear_way   = realign_way_q;

  assign event_valid = realign_q | resume_q;

  // The last EP of the final iteration ends the loop. Its end is reported at
  // halfword 14 when its FP has a header.
  assign accept_loop_end  = (accept_next_pc == loop_end)
                          | (loop_end_aligned & ~loop_last_plain & (accept_next_pc[3:0] == 4'd14)
                             & plus_one_equal(accept_next_pc[PC_W-1:4], loop_end_fp));
  assign accept_loop_done = (accept_loop_remaining == '0) & ~accept_loop_wrap & accept_loop_end;

  // A redirect loads its raw loop count, which is decremented in the next
  // cycle. No accept or event can fall in that cycle, because the redirect
  // flushed the dispatch register.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count_raw <= 1'b0;
    end else begin
      commit_count_raw <= redirect_taken;
    end
  end

  // Nothing follows a bus-error EP until the next redirect, so once it is
  // accepted an invalidate has nothing to refetch.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid          <= 1'b0;
      commit_loop_active    <= 1'b0;
      commit_loop_remaining <= '0;
    end else if (redirect_taken) begin
      commit_valid          <= 1'b1;
      commit_loop_active    <= redirect_loop;
      commit_loop_remaining <= redirect_slot.loop_remaining;
    end else if (commit_count_raw) begin
      commit_loop_remaining <= count_less(commit_loop_remaining);
    end else if (accept_valid) begin
      commit_valid          <= ~accept_bus_error;
      commit_loop_active    <= accept_loop_active & ~accept_loop_done;
      commit_loop_remaining <= accept_loop_wrap ? accept_loop_remaining - LOOP_CNT_W'(1) : accept_loop_remaining;
    end
  end

  // Kept apart from the commit registers, whose redirect branch would hide
  // an EP accepted at the redirect's edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_count_status <= '0;
    end else if (accept_valid) begin
      loop_count_status <= accept_loop_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_taken) begin
      commit_pc <= redirect_pc;
    end else if (accept_valid) begin
      commit_pc <= accept_next_pc;
    end
  end

  assign loop_status = commit_loop_active;

  // ==========================================================================
  // F2 position in the loop
  // ==========================================================================

  assign f2_offset       = f2.fp_addr - loop_start_fp;
  assign f2_is_head      = f2_offset == '0;
  assign f2_is_last      = loop_end_aligned ? plus_one_equal(f2.fp_addr, loop_end_fp)
                                          : (f2.fp_addr == loop_end_fp);
  assign f2_in_rows      = f2.loop_active & loop_fits & ~f2_is_head & (f2_offset <= loop_span);
  assign f2_row          = 6'(f2_offset - FP_ADDR_W'(1));
  assign next_in_rows    = f2.loop_active & loop_fits & (f2_offset < loop_span);
  assign loop_hw_reached = loop_last_hw >= f2.first_hw;

  // Remaining iterations of the F2 stream, from a raw redirect count too
  assign f2_remaining_nonzero = f2.loop_count_raw ? |f2.loop_remaining[LOOP_CNT_W-1:1] : |f2.loop_remaining;
  assign f2_remaining         = f2.loop_count_raw ? count_less(f2.loop_remaining) : f2.loop_remaining;
  assign f2_remaining_less    = f2.loop_remaining - (f2.loop_count_raw ? LOOP_CNT_W'(2) : LOOP_CNT_W'(1));

  assign wrap_here       = f2.loop_active & f2_is_last & loop_hw_reached & f2_remaining_nonzero;
  assign end_here        = f2.loop_active & f2_is_last & loop_hw_reached & ~f2_remaining_nonzero;

  // F2 is the only writer of the buffer, so its free count now is exact
  assign f2_may_pair = (free_count >= 4'd2) & f2.loop_active & f2_is_last & f2_remaining_nonzero
                     & head_kept & ~head_btb_hit & ~loop_single & loop_enable;

  // ==========================================================================
  // F2 exit decision
  // ==========================================================================

  // Each way's exit is compared with the loop end straight from the array,
  // so the late taken bits meet only an AND-OR. Against a loop end at
  // halfword 0, exits at halfwords 13 and 14 come first only in a plain FP.
  // Both outcomes are formed and the FP's own header picks one, because
  // the header is known only from the data in F2.
  for (genvar w = 0; w < 2; w++) begin : g_first
    assign btb_first_way[w] = btb_pick_exit_hw[w] < (loop_end_aligned ? 4'd13 : loop_last_hw);
    assign btb_plain_way[w] = loop_end_aligned & (btb_pick_exit_hw[w] >= 4'd13) & (btb_pick_exit_hw[w] <= 4'd14);
  end

  // Counter writes since the F1 read
  // The counter array returns the old word when a write lands at its read
  // edge, and a write in F2 lands with the delivery, so both are taken here.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_write_q <= 1'b0;
    end else begin
      counter_write_q <= counter_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    counter_write_index_q <= counter_write_index;
    counter_write_value_q <= counter_write_value;
  end

  assign counter_write_now    = counter_write_valid & (counter_write_index == f2.fp_addr[11:0]);
  assign counter_write_before = counter_write_q & (counter_write_index_q == f2.fp_addr[11:0]);
  assign f2_counter           = counter_write_now    ? counter_write_value
                              : counter_write_before ? counter_write_value_q
                              : counter;

  // An FP with a header holds no instruction at halfwords 14 and 15, so a
  // stream that enters it there is already past every exit in it. Each
  // header form is formed for both directions of a conditional entry.
  for (genvar h = 0; h < 2; h++) begin : g_form
    logic entry_past;

    assign entry_past = (h == 1) && (f2.first_hw >= 4'd14);

    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic [1:0] first_way;
      logic       first;
      logic       taken;

      for (genvar w = 0; w < 2; w++) begin : g_way
        assign first_way[w]          = btb_first_way[w] | ((h == 0) & btb_plain_way[w]);
        assign use_way_form[h][d][w] = btb_pick[d][w] & ~entry_past & (~wrap_here | first_way[w]);
      end

      assign first = |(btb_pick[d] & first_way) & ~entry_past;
      assign taken = |use_way_form[h][d];

      assign live_form[h][d].exit_valid  = taken | wrap_here;
      assign live_form[h][d].exit_is_btb = taken;
      assign live_form[h][d].exit_hw     = taken ? btb_exit_hw[d] : loop_last_hw;
      assign live_form[h][d].exit_target = taken ? btb_target[d] : loop_start;
      assign live_form[h][d].push        = taken & btb_is_call[d];
      assign live_form[h][d].pop         = taken & btb_is_return[d];
      assign live_form[h][d].loop_over   = end_here & ~first;
      assign live_form[h][d].btb_hit     = btb_hit;
      assign live_form[h][d].btb_way     = btb_hit_way[d];
      assign live_form[h][d].btb_hw      = btb_hit_hw[d];
      assign live_form[h][d].counter     = f2_counter;
    end
  end

  // Header of the FP in F2, from each source's own data so that the fill
  // reply's header does not wait for the cache tags
  for (genvar w = 0; w < 2; w++) begin : g_header
    assign cache_header[w] = cache_way_data[w][255:252] == HEADER_MARK;
  end

  assign resp_header  = resp_data[255:252] == HEADER_MARK;
  assign other_header = f2.source == SOURCE_ROWS ? (row_data[255:252] == HEADER_MARK) : ~head_pre.start[14];

  for (genvar h = 0; h < 2; h++) begin : g_jump_form
    for (genvar d = 0; d < 2; d++) begin : g_direction
      assign jump_form[h][d] = {2{~event_valid & f2_valid & ~f2_wait & ~f2_blocked}} & use_way_form[h][d];
    end
  end

  ifu_header_select #(
    .WIDTH ($bits(decision_t) + 2)
  ) u_header_select (
    .from_cache     (from_cache),
    .cache_hit_way0 (cache_hit_way0),
    .cache_header   (cache_header),
    .other_header   (other_header),
    .taken          (f2_counter[1]),
    .plain_form     ({jump_form[0][1], live_form[0][1], jump_form[0][0], live_form[0][0]}),
    .header_form    ({jump_form[1][1], live_form[1][1], jump_form[1][0], live_form[1][0]}),
    .form           ({jump, live})
  );

  // A waiting FP takes its direction from the counter at the reply
  assign wait_counter = counter_write_now ? counter_write_value : saved_counter;

  always_comb begin
    saved_decision         = saved[resp_header][wait_counter[1]];
    saved_decision.counter = wait_counter;
  end

  assign decision = f2_wait ? saved_decision : live;

  // The same decision with no live target-buffer exit, for the array reads
  always_comb begin
    live_quiet             = live;
    live_quiet.exit_valid  = wrap_here;
    live_quiet.exit_is_btb = 1'b0;
    live_quiet.exit_hw     = loop_last_hw;
    live_quiet.exit_target = loop_start;
    live_quiet.push        = 1'b0;
    live_quiet.pop         = 1'b0;
    live_quiet.loop_over   = end_here;
  end

  assign quiet = f2_wait ? saved_decision : live_quiet;

  // ==========================================================================
  // F2 data and delivery
  // ==========================================================================

  assign from_cache = f2.source == SOURCE_CACHE;
  assign f2_blocked = f2_valid & ~f2_wait & (free_count == 4'd0);
  assign miss       = f2_valid & ~f2_wait & from_cache & ~(cache_hit & f2_cache_on) & ~f2_blocked;
  assign resp_kept  = resp_valid & ~flush;
  assign deliver    = f2_valid & (f2_wait ? resp_kept : ~miss & ~f2_blocked);
  assign bus_error  = f2_wait & resp_error;
  assign wrap_taken = decision.exit_valid & ~decision.exit_is_btb;
  assign pair       = wrap_taken & f2_may_pair & ~bus_error;

  // Every source is predecoded ahead of the select, and the way hit only
  // meets the last AND-OR. The head register keeps its own predecode.
  assign source_data[0] = cache_way_data[0];
  assign source_data[1] = cache_way_data[1];
  assign source_data[2] = f2_wait ? resp_data : row_data;

  for (genvar v = 0; v < 3; v++) begin : g_predecode
    ifu_predecode u_predecode (
      .data (source_data[v]),
      .pre  (source_pre[v])
    );
  end

  assign take_source[0] = ~f2_wait & from_cache & cache_hit_way0;
  assign take_source[1] = ~f2_wait & from_cache & ~cache_hit_way0;
  assign take_source[2] = f2_wait | (f2.source == SOURCE_ROWS);
  assign take_source[3] = ~f2_wait & (f2.source == SOURCE_HEAD);

  always_comb begin
    f2_data = '0;
    f2_pre  = '0;
    for (int v = 0; v < 3; v++) begin
      f2_data = f2_data | (source_data[v] & {FP_BITS{take_source[v]}});
      f2_pre  = f2_pre | (source_pre[v] & {$bits(predecode_t){take_source[v]}});
    end
    f2_data = f2_data | (head_data & {FP_BITS{take_source[3]}});
    f2_pre  = f2_pre | (head_pre & {$bits(predecode_t){take_source[3]}});
  end

  // The buffer clears on the flush ahead of any write, so the write valids
  // leave the flush out and redirect_valid reaches the buffer count only
  // through its clear.
  assign wr_valid[0]    = advance;
  assign wr_valid[1]    = advance & pair;
  assign wr_possible[0] = f2_valid;
  assign wr_possible[1] = f2_valid & f2_may_pair;

  always_comb begin
    wr_packet[0]                = '0;
    wr_packet[0].data           = f2_data;
    wr_packet[0].fp_addr        = f2.fp_addr;
    wr_packet[0].pre            = f2_pre;
    wr_packet[0].first_hw       = f2.first_hw;
    wr_packet[0].exit_valid     = decision.exit_valid & ~bus_error;
    wr_packet[0].exit_hw        = decision.exit_hw;
    wr_packet[0].exit_target    = decision.exit_target;
    wr_packet[0].exit_is_btb    = decision.exit_is_btb;
    wr_packet[0].btb_hit        = decision.btb_hit;
    wr_packet[0].btb_way        = decision.btb_way;
    wr_packet[0].btb_hw         = decision.btb_hw;
    wr_packet[0].counter        = decision.counter;
    wr_packet[0].loop_active    = f2.loop_active;
    wr_packet[0].loop_remaining = f2_remaining;
    wr_packet[0].loop_end_valid = decision.loop_over;
    wr_packet[0].loop_end_hw    = loop_last_hw;
    wr_packet[0].bus_error      = bus_error;
  end

  // The head copy carries no target-buffer exit, and pairing is not used
  // when its FP had one.
  always_comb begin
    wr_packet[1]                = '0;
    wr_packet[1].data           = head_data;
    wr_packet[1].fp_addr        = loop_start_fp;
    wr_packet[1].pre            = head_pre;
    wr_packet[1].first_hw       = loop_start[3:0];
    wr_packet[1].counter        = head_counter;
    wr_packet[1].loop_active    = 1'b1;
    wr_packet[1].loop_remaining = f2_remaining_less;
  end

  // ==========================================================================
  // Miss
  // ==========================================================================

  // Both header forms wait for the reply, which carries the header, and
  // both directions wait for the counter, which can be written meanwhile.
  always_ff @(posedge clk) begin
    if (miss) begin
      saved <= live_form;
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      saved_counter <= f2_counter;
    end else if (f2_wait && counter_write_now) begin
      saved_counter <= counter_write_value;
    end
  end

  assign req_valid   = f2_valid & f2_wait & ~f2_requested;
  assign req_fp_addr = f2.fp_addr;

  // ==========================================================================
  // Loop capture
  // ==========================================================================

  // A row is written whenever a cache read or a fill reply passes it, and
  // only an error-free delivery marks it valid.
  assign row_write       = f2_valid & (~f2_wait | resp_valid) & from_cache & f2_in_rows
                         & ~rows_valid[f2_row] & loop_enable & ~f2_blocked;
  assign row_write_index = f2_row;
  assign row_set_valid   = row_write & deliver & ~bus_error;

  assign head_capture = deliver & from_cache & f2.loop_active & f2_is_head & ~head_kept
                      & loop_enable & ~bus_error;
  assign head_index   = loop_start_fp[11:0];

  // An entry written for the head FP after its lookup is not in the head
  // copy, which then stops pairing so that the head is looked up again.
  // Only an exit that the head's own lookup would show counts.
  assign head_btb_write = btb_written & (btb_written_fp == loop_start_fp)
                        & (btb_written_hw >= loop_start[3:0]);

  // ==========================================================================
  // Return stack
  // ==========================================================================

  assign exit_end      = {f2.fp_addr, decision.exit_hw} + PC_W'(1);
  assign stack_restore = f2_valid & f2.first;
  // Push and pop are not gated by the flush, which put redirect_valid in
  // front of the stack's pointer and count (r04: -40.3 ps). A push or pop in
  // a flush cycle is undone: every flush is followed by a slot marked first
  // (redirect, realign, resume or the refetch after an invalidate) before
  // the next delivery, and its restore replaces the whole predicted stack.
  assign stack_push    = advance & decision.push;
  assign stack_pop     = advance & decision.pop;
  assign stack_value   = exit_end;

  // ==========================================================================
  // F1 candidates
  // ==========================================================================

  always_comb begin
    redirect_slot                = '0;
    redirect_slot.fp_addr        = redirect_pc[PC_W-1:4];
    redirect_slot.first_hw       = redirect_pc[3:0];
    redirect_slot.source         = SOURCE_CACHE;
    redirect_slot.predict        = 1'b1;
    redirect_slot.first          = 1'b1;
    redirect_slot.loop_active    = redirect_loop;
    redirect_slot.loop_remaining = redirect_loop ? redirect_loop_count : '0;
    redirect_slot.loop_count_raw = 1'b1;
  end

  // Prediction is dropped on the first FP after a realign
  always_comb begin
    event_slot        = '0;
    event_slot.source = SOURCE_CACHE;
    event_slot.first  = 1'b1;
    if (realign_q) begin
      event_slot.fp_addr        = realign_pc_q[PC_W-1:4];
      event_slot.first_hw       = realign_pc_q[3:0];
      event_slot.loop_active    = realign_is_btb_q & realign_loop_active_q;
      event_slot.loop_remaining = realign_is_btb_q ? realign_loop_remaining_q : '0;
    end else begin
      event_slot.fp_addr        = commit_pc[PC_W-1:4];
      event_slot.first_hw       = commit_pc[3:0];
      event_slot.predict        = 1'b1;
      event_slot.loop_active    = commit_loop_active;
      event_slot.loop_remaining = commit_loop_remaining;
    end
  end

  // Next FP after the one delivered in F2, once with the full decision for
  // the F2 flops and once without a live target-buffer exit for the arrays
  decision_t view_decision [2];
  slot_t     view_slot [2];

  assign view_decision[0] = decision;
  assign view_decision[1] = quiet;

  for (genvar v = 0; v < 2; v++) begin : g_next
    logic view_wrap;
    logic view_pair;

    assign view_wrap = view_decision[v].exit_valid & ~view_decision[v].exit_is_btb;
    assign view_pair = view_wrap & f2_may_pair & ~bus_error;

    always_comb begin
      view_slot[v]                = '0;
      view_slot[v].source         = SOURCE_CACHE;
      view_slot[v].predict        = 1'b1;
      view_slot[v].loop_active    = f2.loop_active & ~view_decision[v].loop_over;
      view_slot[v].loop_remaining = view_decision[v].loop_over ? '0 : f2_remaining;
      if (view_wrap) begin
        view_slot[v].loop_active    = 1'b1;
        view_slot[v].loop_remaining = f2_remaining_less;
        if (view_pair) begin
          view_slot[v].fp_addr = loop_start_fp + FP_ADDR_W'(1);
          if ((rows_valid[0] || (row_filling && f2_row == 6'd0)) && loop_fits) begin
            view_slot[v].source = SOURCE_ROWS;
          end
        end else begin
          view_slot[v].fp_addr  = loop_start_fp;
          view_slot[v].first_hw = loop_start[3:0];
          if (head_kept && loop_enable) begin
            view_slot[v].source = SOURCE_HEAD;
          end
        end
      end else if (view_decision[v].exit_valid) begin
        view_slot[v].fp_addr  = view_decision[v].exit_target[PC_W-1:4];
        view_slot[v].first_hw = view_decision[v].exit_target[3:0];
      end else begin
        view_slot[v].fp_addr = f2.fp_addr + FP_ADDR_W'(1);
        view_slot[v].row     = f2_offset[5:0];
        if (next_in_rows && rows_valid[f2_offset[5:0]] && !row_write && loop_enable) begin
          view_slot[v].source = SOURCE_ROWS;
        end
      end
    end
  end

  assign next_slot  = view_slot[0];
  assign quiet_slot = view_slot[1];

  // ==========================================================================
  // F1 select and issue
  // ==========================================================================

  always_comb begin
    if (event_valid) begin
      internal_slot  = event_slot;
      internal_quiet = event_slot;
      internal_valid = 1'b1;
    end else if (f2_blocked) begin
      internal_slot  = f2;
      internal_quiet = f2;
      internal_valid = 1'b1;
    end else if (f2_valid) begin
      internal_slot  = next_slot;
      internal_quiet = quiet_slot;
      internal_valid = advance & ~bus_error;
    end else begin
      internal_slot  = pending;
      internal_quiet = pending;
      internal_valid = pending_valid;
    end
  end

  // The fetch path reads the fill reply without the flush. In a redirect
  // cycle the redirect wins the arrays, and in the other flush cycles the
  // reply is already held off or the F2 result is not used.
  assign advance = f2_valid & (f2_wait ? resp_valid : ~miss & ~f2_blocked);

  // A read is issued when the buffer has room for it once F2 has written,
  // or exactly fills then, in which case a pop in this cycle will make the
  // room. Without the pop, F2 finds the buffer full, writes nothing and
  // issues its own read again. A reply always finds room, because its F2
  // had it in its first cycle and nothing else writes the buffer.
  assign inflight  = f2_valid & ~f2_blocked ? 2'd1 + 2'(f2_may_pair) : 2'd0;
  assign room      = (free_count >= 4'(inflight)) & (free_count != 4'd0);

  // A wrap that pairs reads row 0 next, but the single-port rows are busy
  // while F2 writes its own row. The slot then waits a cycle in pending
  // rather than going to the cache, whose fill write may not have landed.
  // The wait is decided from F2's registers alone, without the tag compare
  // or the fill reply, to keep the SRAM read off the enable path.
  assign row_filling = f2_valid & from_cache & f2_in_rows & ~row_valid[f2_row] & loop_enable;
  assign row_wait    = row_filling & wrap_here & f2_may_pair;
  assign internal_go = event_valid | (internal_valid & room & ~row_wait);
  assign fetch_go    = redirect_taken | internal_go;
  assign cand        = redirect_taken ? redirect_slot : internal_slot;

  // Array reads are formed without the cache hit and the live target-buffer
  // exit, which then pick a target at the last AND-OR. A read is issued
  // while F2 may still miss, because its result is used only after a go.
  // The arrays put the redirect pins through their last mux.
  assign read_go = event_valid
                 | ((f2_valid ? (~f2_wait | (resp_valid & ~resp_error)) : pending_valid) & room);

  assign read_fp_addr   = (btb_pick_target[0][PC_W-1:4] & {FP_ADDR_W{jump[0]}})
                        | (btb_pick_target[1][PC_W-1:4] & {FP_ADDR_W{jump[1]}})
                        | (internal_quiet.fp_addr & {FP_ADDR_W{~|jump}});
  assign read_cache     = read_go & cache_enable & ((|jump) | (internal_quiet.source == SOURCE_CACHE));
  assign read_predict   = read_go;
  assign row_read       = read_go & ~|jump & (internal_quiet.source == SOURCE_ROWS);
  assign row_read_index = internal_quiet.row;

  // Writes take a cycle in which no fetch read can happen, never in the
  // redirect cycle or the one after it. The arrays drop a write slot when a
  // redirect takes their pins.
  assign may_read         = event_valid | ((f2_valid & (~f2_wait | resp_valid)) | pending_valid) & room;
  assign array_free       = ~may_read & ~redirect_taken_q & ~sweep_active;
  assign fill_write_slot  = fill_write_valid & array_free;
  assign fill_write_grant = fill_write_slot & ~redirect_taken;

  always_ff @(posedge clk) begin
    if (rst || invalidate_start) begin
      f2_valid      <= 1'b0;
      f2_wait       <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= ~fetch_go & internal_valid;
      if (fetch_go) begin
        f2_valid <= 1'b1;
        f2_wait  <= 1'b0;
      end else if (miss) begin
        f2_wait <= 1'b1;
      end else if (!(f2_wait && !resp_valid)) begin
        f2_valid <= 1'b0;
        f2_wait  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      f2                <= cand;
      f2.predict        <= cand.predict & predict_enable;
      f2_cache_on       <= cache_enable;
      f2_requested      <= 1'b0;
    end else if (req_valid && req_ready) begin
      f2_requested <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_go && internal_valid) begin
      pending <= internal_slot;
    end
  end

  // ==========================================================================
  // Outputs to the arrays and events
  // ==========================================================================

  assign f2_lookup   = f2_valid & ~f2_wait & from_cache & f2_cache_on;
  assign f2_fp_addr  = f2.fp_addr;
  assign f2_first_hw = f2.first_hw;
  assign f2_predict  = f2.predict;

  assign ev_hit  = deliver & ~f2_wait & from_cache;
  assign ev_miss = miss;
  assign ev_loop = deliver & (~from_cache | pair);

endmodule
