// ============================================================================
// ifu_tb.sv
// Self-checking top-level testbench of the IFU
// ============================================================================

`timescale 1ns/1ps

package ifu_tb_pkg;

  import ifu_model::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator so that a seed gives the same program on every simulator.
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 8; i++) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int range(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Shared state
  // ==========================================================================

  real    period_ns = 1.111;
  real    ahb_period_ns = 2.5;
  longint cycle = '0;
  longint ahb_cycle = '0;

  // L2 behaviour
  int  l2_latency_min   = 3;
  int  l2_latency_max   = 8;
  int  l2_arready_pct   = 100;
  int  l2_rvalid_pct    = 100;
  bit  l2_hold_beats    = 1'b0;
  bit  l2_hold_arready  = 1'b0;
  bit  l2_error_beat1   = 1'b0;
  int  l2_requests = '0;
  int  l2_beats_out = '0;
  int  l2_outstanding = '0;
  bit  l2_beat0_pending = '0;          // beat 0 of the head burst sent, beat 1 not yet
  longint l2_epoch = '0;               // reads asked for before this cycle may be dropped
  int     l2_reset_arvalid = '0;       // edges in core reset with axi_arvalid not low
  longint l2_last_serve   [IMAGE_FPS];
  longint l2_last_request [IMAGE_FPS];
  int     l2_request_count [IMAGE_FPS];

  // Fetch stop after a bus-error FP. An error burst asked for and returned
  // since the last redirect or invalidate opens a window in which no AXI
  // read may be accepted. Prefetch must be disabled while it is armed,
  // since a prefetched FP with an error need not be the one fetch waits for.
  bit     fetch_stop_armed = 1'b0;
  longint fetch_stop_cleared = '0;
  longint l2_error_done = -1;
  longint l2_error_asked = -1;
  int     l2_error_fp = '0;
  int     fetch_stop_windows = '0;

  // Counts that the AHB run compares with the PERF registers
  longint count_ep = '0;
  longint count_redirect = '0;
  longint count_stall = '0;

  int error_count = '0;
  int fail_limit = 20;
  bit run_over = '0;

  function automatic void fail(string message);
    if (run_over) return;
    error_count++;
    if (error_count <= fail_limit)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Program table
  // ==========================================================================

  localparam int SITE_NONE    = 0;
  localparam int SITE_COND    = 1;
  localparam int SITE_JUMP    = 2;
  localparam int SITE_CALL    = 3;
  localparam int SITE_RETURN  = 4;
  localparam int SITE_RTI     = 5;
  localparam int SITE_LOOPSET = 6;

  localparam int PATTERN_NEVER   = 0;
  localparam int PATTERN_ALWAYS  = 1;
  localparam int PATTERN_MOSTLY  = 2;   // not taken every eighth time
  localparam int PATTERN_RARELY  = 3;   // taken every eighth time
  localparam int PATTERN_FIRST   = 4;   // taken for the first param times
  localparam int PATTERN_AFTER   = 5;   // taken after the first param times

  logic [30:0] ep_pc       [$];
  logic [30:0] ep_end      [$];
  logic [30:0] ep_seq      [$];
  int          ep_length   [$];
  int          ep_fps      [$];
  int          site_kind   [$];
  int          site_target [$];
  int          site_pattern[$];
  int          site_param  [$];
  int          site_last   [$];   // loop setup: index of the loop's last EP
  int          site_count  [$];   // loop setup: iterations
  int          site_runs   [$];
  int          ep_index    [logic [30:0]];

  // Gate-level runs start every variable at random, so the image and the
  // L2 bookkeeping are cleared before any program is built
  function automatic void clear_memory();
    foreach (image[i]) begin
      image[i]           = '0;
      previous_image[i]  = '0;
      error_mark[i]      = 1'b0;
      error_served[i]    = 1'b0;
      l2_last_serve[i]   = -1000;
      l2_last_request[i] = -1000;
      l2_request_count[i] = 0;
    end
  endfunction

  function automatic void clear_program();
    ep_pc.delete();
    ep_end.delete();
    ep_seq.delete();
    ep_length.delete();
    ep_fps.delete();
    site_kind.delete();
    site_target.delete();
    site_pattern.delete();
    site_param.delete();
    site_last.delete();
    site_count.delete();
    site_runs.delete();
    ep_index.delete();
  endfunction

  function automatic void set_site(int ep, int kind, int target = 0, int pattern = PATTERN_ALWAYS,
                                   int param = 0);
    site_kind[ep]    = kind;
    site_target[ep]  = target;
    site_pattern[ep] = pattern;
    site_param[ep]   = param;
    site_runs[ep]    = 0;
  endfunction

  function automatic void set_loop_site(int ep, int first, int last, int count);
    set_site(ep, SITE_LOOPSET, first);
    site_last[ep]  = last;
    site_count[ep] = count;
  endfunction

  function automatic bit site_taken(int ep);
    int n = '0;
    n = site_runs[ep];
    site_runs[ep] = n + 1;
    case (site_pattern[ep])
      PATTERN_NEVER:  return 1'b0;
      PATTERN_ALWAYS: return 1'b1;
      PATTERN_MOSTLY: return (n % 8) != 7;
      PATTERN_RARELY: return (n % 8) == 7;
      PATTERN_FIRST:  return n < site_param[ep];
      PATTERN_AFTER:  return n >= site_param[ep];
      default:        return 1'b1;
    endcase
  endfunction

  // A site needs an EP whose end is also the next instruction, because the
  // return stack and the loop end compare against the EP end.
  function automatic bit site_allowed(int ep);
    ep_t decoded;
    decoded = decode_ep(ep_pc[ep]);
    return ep_end[ep] == ep_seq[ep] && site_kind[ep] == SITE_NONE && !decoded.illegal;
  endfunction

  function automatic int pick_allowed(int from, int to);
    for (int e = from; e <= to; e++) if (site_allowed(e)) return e;
    fail($sformatf("builder: no EP from %0d to %0d can hold a site", from, to));
    return from;
  endfunction

  function automatic int pick_allowed_back(int from, int to);
    for (int e = to; e >= from; e--) if (site_allowed(e)) return e;
    fail($sformatf("builder: no EP from %0d to %0d can hold a site", from, to));
    return to;
  endfunction

  // New instruction bits in the same layout, so that every EP keeps its
  // address and length
  function automatic void mutate_fp(int fp);
    logic [255:0] data = '0;
    bit           header = '0;
    data = image[fp % IMAGE_FPS];
    header = is_header(data[255:224]);
    for (int w = 0; w < (header ? 7 : 8); w++) begin
      if (header && data[224+21+w]) begin
        data[32*w+3 +: 13]  = ~data[32*w+3 +: 13];
        data[32*w+19 +: 13] = ~data[32*w+19 +: 13];
      end else begin
        data[32*w+4 +: 24] = ~data[32*w+4 +: 24];
      end
    end
    image[fp % IMAGE_FPS] = data;
  endfunction

  // ==========================================================================
  // Layout of execute packets into fetch packets
  // ==========================================================================

  typedef struct {
    int compact_pct;    // FPs that carry a header
    int pair_pct;       // header words that hold two compact instructions
    int fixed_length;   // 0 for the workload mix of one to eight
    int illegal_pct;    // EPs that name a slot twice
    int overflow_pct;   // EPs of eight with the last parallel bit set
    int overflow_lead;  // leading EPs of eight with every parallel bit set
  } layout_t;

  function automatic layout_t default_layout();
    layout_t layout;
    layout.compact_pct  = 40;
    layout.pair_pct     = 60;
    layout.fixed_length = 0;
    layout.illegal_pct  = 0;
    layout.overflow_pct = 0;
    layout.overflow_lead = 0;
    return layout;
  endfunction

  // Mean near four instructions
  function automatic int draw_length();
    int r = '0;
    r = range(0, 99);
    if (r < 10) return 1;
    if (r < 25) return 2;
    if (r < 45) return 3;
    if (r < 65) return 4;
    if (r < 78) return 5;
    if (r < 88) return 6;
    if (r < 94) return 7;
    return 8;
  endfunction

  // Fetch packet under construction
  logic [31:0] build_words [8];
  logic [6:0]  build_layout = '0;
  logic [13:0] build_pbits = '0;
  logic [6:0]  build_fields = '0;
  bit          build_header = '0;
  int          build_fp = '0;
  int          build_hw [16];
  bit          build_compact [16];
  int          build_positions = '0;
  int          build_next = '0;

  function automatic logic [31:0] filler_word(int word, bit header);
    logic [31:0] value = '0;
    value = next_random();
    value[0] = 1'b0;
    if (!header && word == 7 && value[31:28] == 4'b1110) value[28] = 1'b1;
    return value;
  endfunction

  function automatic void open_fp(int fp, int first_hw, int compact_pct, int pair_pct);
    if (first_hw == 15) first_hw = 14;
    build_fp     = fp;
    build_header = chance(compact_pct);
    build_layout = '0;
    build_pbits  = '0;
    build_fields = 7'(next_random());
    if (first_hw >= 14) build_header = 1'b0;
    if (first_hw[0]) build_header = 1'b1;
    if (build_header)
      for (int w = 0; w < 7; w++) build_layout[w] = chance(pair_pct);
    if (first_hw[0]) build_layout[first_hw / 2] = 1'b1;

    build_positions = 0;
    build_next      = 0;
    for (int w = 0; w < (build_header ? 7 : 8); w++) begin
      if (build_header && build_layout[w]) begin
        build_hw[build_positions] = 2*w;     build_compact[build_positions++] = 1'b1;
        build_hw[build_positions] = 2*w + 1; build_compact[build_positions++] = 1'b1;
      end else begin
        build_hw[build_positions] = 2*w;     build_compact[build_positions++] = 1'b0;
      end
    end
    for (int w = 0; w < 8; w++) build_words[w] = filler_word(w, build_header);
    while (build_next < build_positions && build_hw[build_next] < first_hw) build_next++;
  endfunction

  function automatic void close_fp();
    logic [31:0] header = '0;
    header = {4'b1110, build_layout, build_fields, build_pbits};
    if (build_header) build_words[7] = header;
    for (int w = 0; w < 8; w++) image[build_fp % IMAGE_FPS][32*w +: 32] = build_words[w];
  endfunction

  function automatic int place(logic [2:0] slot, bit parallel);
    int h = '0;
    int w = '0;
    h = build_hw[build_next];
    w = h / 2;
    if (build_compact[build_next]) begin
      logic [15:0] c = '0;
      c = 16'(next_random());
      c[2:0] = slot;
      build_words[w][16*(h % 2) +: 16] = c;
      build_pbits[h] = parallel;
    end else begin
      logic [31:0] value = '0;
      value = next_random();
      value[3:1] = slot;
      value[0]   = parallel;
      if (!build_header && w == 7 && value[31:28] == 4'b1110) value[28] = 1'b1;
      build_words[w] = value;
    end
    build_next++;
    return h;
  endfunction

  // Lays out count EPs from the first instruction at or after start and
  // returns the index of the first. next_free is the FP after the last one.
  function automatic int build_region(logic [30:0] start, int count, layout_t layout,
                                      output int next_free);
    int first = '0;
    int fp = '0;
    first = ep_pc.size();
    fp = int'(start[30:4]);
    open_fp(fp, int'(start[3:0]), layout.compact_pct, layout.pair_pct);
    if (build_next >= build_positions) begin
      close_fp();
      fp++;
      open_fp(fp, 0, layout.compact_pct, layout.pair_pct);
    end

    for (int e = 0; e < count; e++) begin
      int          length = '0;
      logic [2:0]  slots [8];
      bit          overflow = '0;
      logic [30:0] pc = '0;
      length = layout.fixed_length != 0 ? layout.fixed_length : draw_length();
      overflow = chance(layout.overflow_pct) || e < layout.overflow_lead;
      if (overflow) length = 8;
      for (int i = 0; i < 8; i++) slots[i] = 3'(i);
      for (int i = 7; i > 0; i--) begin
        int j = '0;
        logic [2:0] t = '0;
        j = range(0, i);
        t = slots[i];
        slots[i] = slots[j];
        slots[j] = t;
      end
      if (length >= 2 && chance(layout.illegal_pct)) slots[length-1] = slots[range(0, length-2)];

      for (int k = 0; k < length; k++) begin
        int h = '0;
        if (build_next >= build_positions) begin
          close_fp();
          fp++;
          open_fp(fp, 0, layout.compact_pct, layout.pair_pct);
        end
        h = place(slots[k], overflow || k < length - 1);
        if (k == 0) pc = {27'(fp), 4'(h)};
      end
      ep_pc.push_back(pc);
    end
    close_fp();
    next_free = fp + 1;

    for (int e = first; e < ep_pc.size(); e++) begin
      add_ep(e);
      if (e > first && ep_seq[e-1] != ep_pc[e])
        fail($sformatf("builder: EP %0d at %h does not follow %h", e, ep_pc[e], ep_seq[e-1]));
    end
    return first;
  endfunction

  function automatic void add_ep(int e);
    ep_t ep;
    ep = decode_ep(ep_pc[e]);
    ep_end.push_back(ep.end_pc);
    ep_seq.push_back(ep.seq_pc);
    ep_length.push_back(int'(ep.length));
    ep_fps.push_back(int'(ep.fp_count));
    site_kind.push_back(SITE_NONE);
    site_target.push_back(0);
    site_pattern.push_back(0);
    site_param.push_back(0);
    site_last.push_back(0);
    site_count.push_back(0);
    site_runs.push_back(0);
    ep_index[ep_pc[e]] = e;
  endfunction

  // An EP of 32-bit instructions from word 0 of a plain FP whose region
  // starts after it. The words it takes held filler.
  function automatic int build_lead(int fp, int length);
    logic [255:0] data = '0;
    data = image[fp % IMAGE_FPS];
    for (int k = 0; k < length; k++) begin
      logic [31:0] value = '0;
      value = next_random();
      value[3:1] = 3'(k);
      value[0]   = k < length - 1;
      data[32*k +: 32] = value;
    end
    image[fp % IMAGE_FPS] = data;
    ep_pc.push_back({27'(fp), 4'd0});
    add_ep(ep_pc.size() - 1);
    return ep_pc.size() - 1;
  endfunction

  // Ends a region with an EP that jumps to itself, so that a stream which
  // runs past the code under test stays on known EPs.
  function automatic int build_spin(int fp, output int next_free);
    layout_t layout;
    int      ep = '0;
    layout = default_layout();
    layout.compact_pct = 0;
    layout.fixed_length = 1;
    ep = build_region({27'(fp), 4'd0}, 1, layout, next_free);
    set_site(ep, SITE_JUMP, ep);
    return ep;
  endfunction

endpackage

module ifu_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arid,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rid
);

  import ifu_model::*;
  import ifu_tb_pkg::*;

  typedef struct packed {
    int           fp;
    logic [255:0] data;
    logic         error;
    longint       due;
    longint       asked;
  } burst_t;

  burst_t bursts [$];
  int     beat = '0;
  bit     beat_taken = '0;

  // Sampled just before each rising edge
  logic         s_rst_n = '0;
  logic         s_arvalid = '0;
  logic [31:0]  s_araddr = '0;
  logic [7:0]   s_arlen = '0;
  logic [2:0]   s_arsize = '0;
  logic [1:0]   s_arburst = '0;
  logic [3:0]   s_arid = '0;
  logic [3:0]   s_arcache = '0;
  logic [2:0]   s_arprot = '0;
  logic         s_rready = '0;
  logic         p_arvalid = '0;
  logic [31:0]  p_araddr = '0;
  logic [18:0]  p_arcontrol = '0;
  logic         p_accepted = '0;
  int           reset_cycles = '0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rid     = '0;
    beat        = 0;
    beat_taken  = 1'b0;
    p_arvalid   = 1'b0;
    p_accepted  = 1'b0;
    reset_cycles = 0;
  end

  // ==========================================================================
  // Drive at the falling edge
  // ==========================================================================

  task automatic drive();
    if (!rst_n) begin
      axi_arready = 1'b0;
      axi_rvalid  = 1'b0;
      axi_rlast   = 1'b0;
      bursts.delete();
      beat = 0;
      beat_taken = 1'b0;
      l2_outstanding = 0;
      l2_beat0_pending = 1'b0;
      return;
    end

    // More than two outstanding is accepted so that the check below sees it
    axi_arready = bursts.size() < 4 && chance(l2_arready_pct) && !l2_hold_arready;

    if (beat_taken) axi_rvalid = 1'b0;
    beat_taken = 1'b0;
    if (!axi_rvalid) begin
      if (bursts.size() != 0 && bursts[0].due <= cycle + 1 && !l2_hold_beats && chance(l2_rvalid_pct)) begin
        bit error_here = '0;
        error_here = bursts[0].error && (beat == (l2_error_beat1 ? 1 : 0));
        axi_rvalid = 1'b1;
        axi_rlast  = beat == 1;
        axi_rid    = '0;
        axi_rresp  = error_here ? 2'b10 : 2'b00;
        axi_rdata  = bursts[0].error ? {next_random(), next_random(), next_random(), next_random()}
                                     : bursts[0].data[128*beat +: 128];
      end
    end
  endtask

  // ==========================================================================
  // Handshakes at the rising edge
  // ==========================================================================

  task automatic edge_events();
    if (!s_rst_n) begin
      reset_cycles++;
      if (s_arvalid !== 1'b0) begin
        l2_reset_arvalid++;
        fail($sformatf("axi_arvalid %b at edge %0d of a core reset", s_arvalid, reset_cycles));
      end
      p_arvalid = 1'b0;
      return;
    end
    reset_cycles = 0;

    if ($isunknown(s_arvalid) || $isunknown(s_rready)) fail("AXI control output unknown");

    // Address channel stability
    if (p_arvalid && !p_accepted) begin
      if (!s_arvalid) fail("axi_arvalid dropped before axi_arready");
      else if (s_araddr != p_araddr || {s_arlen, s_arsize, s_arburst, s_arid, s_arcache, s_arprot} != p_arcontrol)
        fail("AXI read address changed while waiting for axi_arready");
    end
    p_arvalid   = s_arvalid;
    p_araddr    = s_araddr;
    p_arcontrol = {s_arlen, s_arsize, s_arburst, s_arid, s_arcache, s_arprot};
    p_accepted  = s_arvalid && axi_arready;

    if (s_arvalid && axi_arready) begin
      burst_t b;
      if (s_arlen != 8'd1 || s_arsize != 3'd4 || s_arburst != 2'd1 || s_arid != 4'd0)
        fail($sformatf("AXI burst len %0d size %0d burst %0d id %0d", s_arlen, s_arsize, s_arburst, s_arid));
      if (s_araddr[4:0] != 5'd0) fail($sformatf("AXI address %h not 32-byte aligned", s_araddr));
      if (s_arcache != 4'b0010 || s_arprot != 3'b100)
        fail($sformatf("AXI arcache %b arprot %b", s_arcache, s_arprot));
      if (bursts.size() >= 2) fail("more than two AXI reads outstanding");
      b.fp    = int'(s_araddr[31:5]) % IMAGE_FPS;
      b.data  = image[b.fp];
      b.error = error_mark[b.fp];
      b.due   = cycle + longint'(range(l2_latency_min, l2_latency_max));
      b.asked = cycle;

      // The two reads in flight are a demand and its next line, so an FP
      // is never asked for while its own read is outstanding. A read that
      // an invalidate dropped may still drain.
      foreach (bursts[k])
        if (bursts[k].fp == b.fp && bursts[k].asked >= l2_epoch)
          fail($sformatf("AXI read of FP %h while its read from cycle %0d is outstanding", b.fp,
                         bursts[k].asked));
      if (fetch_stop_armed && l2_error_asked > fetch_stop_cleared && l2_error_done < cycle)
        fail($sformatf("AXI read of FP %h after the bus-error FP %h returned at cycle %0d, before the next redirect",
                       b.fp, l2_error_fp, l2_error_done));
      bursts.push_back(b);
      l2_requests++;
      l2_last_request[b.fp] = cycle;
      l2_request_count[b.fp]++;
    end

    if (axi_rvalid && s_rready) begin
      l2_beats_out++;
      beat_taken = 1'b1;
      if (beat == 1) begin
        record_serve(bursts[0].fp, bursts[0].error);
        if (bursts[0].error && bursts[0].asked > fetch_stop_cleared) begin
          l2_error_done  = cycle;
          l2_error_asked = bursts[0].asked;
          l2_error_fp    = bursts[0].fp;
          if (fetch_stop_armed) fetch_stop_windows++;
        end
        l2_last_serve[bursts[0].fp] = cycle;
        void'(bursts.pop_front());
        beat = 0;
      end else begin
        beat = 1;
      end
    end
    l2_outstanding   = bursts.size();
    l2_beat0_pending = beat == 1;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      drive();
      #(period_ns / 2.0 - 0.05);
      s_rst_n   = rst_n;
      s_arvalid = axi_arvalid;
      s_araddr  = axi_araddr;
      s_arlen   = axi_arlen;
      s_arsize  = axi_arsize;
      s_arburst = axi_arburst;
      s_arid    = axi_arid;
      s_arcache = axi_arcache;
      s_arprot  = axi_arprot;
      s_rready  = axi_rready;
      @(posedge clk);
      edge_events();
    end
  end

endmodule

module ifu_tb;

  import ifu_pkg::*;
  import ifu_model::*;
  import ifu_tb_pkg::*;

  // ==========================================================================
  // Clocks and run selection
  // ==========================================================================

  logic  clk         = 1'b0;
  logic  ahb_hclk    = 1'b0;
  logic  rst_n       = 1'b0;
  logic  ahb_hresetn = 1'b0;
  string test_name   = "workload";
  int    seed        = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    #0.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The AHB clock is asynchronous, so it starts at an odd offset
  initial begin
    #0.737;
    forever #(ahb_period_ns / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         redirect_valid;
  logic [1:0]   redirect_kind;
  logic [30:0]  redirect_pc;
  logic [30:0]  redirect_loop_start;
  logic [30:0]  redirect_loop_end;
  logic [15:0]  redirect_loop_count;

  logic         dispatch_valid;
  logic         dispatch_ready;
  logic [7:0]   dispatch_slot_valid;
  logic [255:0] dispatch_instr;
  logic [30:0]  dispatch_pc;
  logic [30:0]  dispatch_next_pc;
  logic         dispatch_pred_taken;
  logic         dispatch_pred_hit;
  logic         dispatch_pred_way;
  logic [1:0]   dispatch_pred_counter;
  logic         dispatch_loop_active;
  logic [15:0]  dispatch_loop_remaining;
  logic         dispatch_illegal;
  logic         dispatch_bus_error;
  logic         dispatch_redirect_ready;

  logic         resolve_valid;
  logic [1:0]   resolve_kind;
  logic         resolve_taken;
  logic [30:0]  resolve_exit_pc;
  logic [30:0]  resolve_target;
  logic [1:0]   resolve_counter;
  logic         resolve_way;
  logic         resolve_hit;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [511:0] load_return_in_data;
  logic [31:0]  load_return_in_sideband;
  logic [511:0] load_return_out_data;
  logic [31:0]  load_return_out_sideband;

  assign ahb_hready = ahb_hreadyout;

  ifu dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ahb_hclk                 (ahb_hclk),
    .ahb_hresetn              (ahb_hresetn),
    .scan_en                  (scan_en),
    .scan_mode                (scan_mode),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .redirect_valid           (redirect_valid),
    .redirect_kind            (redirect_kind),
    .redirect_pc              (redirect_pc),
    .redirect_loop_start      (redirect_loop_start),
    .redirect_loop_end        (redirect_loop_end),
    .redirect_loop_count      (redirect_loop_count),
    .dispatch_valid           (dispatch_valid),
    .dispatch_ready           (dispatch_ready),
    .dispatch_slot_valid      (dispatch_slot_valid),
    .dispatch_instr           (dispatch_instr),
    .dispatch_pc              (dispatch_pc),
    .dispatch_next_pc         (dispatch_next_pc),
    .dispatch_pred_taken      (dispatch_pred_taken),
    .dispatch_pred_hit        (dispatch_pred_hit),
    .dispatch_pred_way        (dispatch_pred_way),
    .dispatch_pred_counter    (dispatch_pred_counter),
    .dispatch_loop_active     (dispatch_loop_active),
    .dispatch_loop_remaining  (dispatch_loop_remaining),
    .dispatch_illegal         (dispatch_illegal),
    .dispatch_bus_error       (dispatch_bus_error),
    .dispatch_redirect_ready  (dispatch_redirect_ready),
    .resolve_valid            (resolve_valid),
    .resolve_kind             (resolve_kind),
    .resolve_taken            (resolve_taken),
    .resolve_exit_pc          (resolve_exit_pc),
    .resolve_target           (resolve_target),
    .resolve_counter          (resolve_counter),
    .resolve_way              (resolve_way),
    .resolve_hit              (resolve_hit),
    .axi_arvalid              (axi_arvalid),
    .axi_arready              (axi_arready),
    .axi_araddr               (axi_araddr),
    .axi_arlen                (axi_arlen),
    .axi_arsize               (axi_arsize),
    .axi_arburst              (axi_arburst),
    .axi_arid                 (axi_arid),
    .axi_arcache              (axi_arcache),
    .axi_arprot               (axi_arprot),
    .axi_rvalid               (axi_rvalid),
    .axi_rready               (axi_rready),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp),
    .axi_rlast                (axi_rlast),
    .axi_rid                  (axi_rid),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hresp                (ahb_hresp),
    .load_return_in_data      (load_return_in_data),
    .load_return_in_sideband  (load_return_in_sideband),
    .load_return_out_data     (load_return_out_data),
    .load_return_out_sideband (load_return_out_sideband)
  );

  ifu_tb_l2 l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid)
  );

  // ==========================================================================
  // Core model: state
  // ==========================================================================

  localparam int REASON_CORRECTION = 0;
  localparam int REASON_INTERRUPT  = 1;
  localparam int REASON_FORCED     = 2;
  localparam int REASON_TEST       = 3;
  localparam int REASON_BOOT       = 4;

  typedef struct packed {
    logic [1:0]  kind;
    logic [30:0] pc;
    logic [30:0] loop_start;
    logic [30:0] loop_end;
    logic [15:0] count;
    loop_t       loop_after;
    int          reason;
    longint      due;
  } redirect_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        taken;
    logic [30:0] exit_pc;
    logic [30:0] target;
    logic [1:0]  counter;
    logic        way;
    logic        hit;
    longint      due;
  } resolve_t;

  // Run controls
  int        ready_stall_pct   = 0;
  int        ready_stall_max   = 1;
  bit        ready_force_low   = 1'b0;
  int        resolve_delay     = 3;
  int        bus_error_retry   = 16;
  bit        virus_resolves    = 1'b0;
  bit        virus_load_return = 1'b0;
  bit        fallthrough_entries = 1'b0;   // target-buffer entries whose target is the EP end
  bit        expect_no_prediction = 1'b0;
  bit        predict_check = 1'b0;
  bit        test_redirect_pending = 1'b0;
  redirect_t test_redirect;
  int        interrupt_ep      = -1;
  longint    interrupt_cycle = '0;
  bit        boot_pending      = 1'b0;
  int        boot_ep = '0;
  bit        release_core      = 1'b0;
  bit        resolve_next_form = 1'b0;   // an end at word 6 of a header FP is resolved as the next FP
  bit        resolve_both_forms = 1'b0;  // each resolve twice, as the next FP and then literally
  bit        stall_at_loop_end = 1'b0;   // dispatch_ready falls after the last EP of a loop

  // A plain redirect taken at the edge that accepts the EP at edge_redirect_pc
  // with edge_redirect_remaining iterations to go, after which the core stalls
  bit          edge_redirect_armed = 1'b0;
  bit          edge_redirect_fired = 1'b0;
  logic [30:0] edge_redirect_pc = '0;
  logic [15:0] edge_redirect_remaining = '0;
  int          edge_redirect_target = '0;
  longint      edge_redirect_cycle = -1;

  // Flow state
  bit          started = '0;
  bit          wrong_path = '0;
  bit          quiet = '0;                  // a bus-error EP was accepted
  logic [30:0] expect_pc = '0;
  logic [30:0] true_pc = '0;
  loop_t       true_loop;
  bit          true_from_accept = '0;
  logic [15:0] last_remaining = '0;
  bit          last_wrapped = '0;
  logic [30:0] call_stack [$];
  int          return_entries = '0;      // entries of the IFU's stack that match call_stack
  bit          return_check = '0;
  int          return_checks = '0;
  loop_t       loop_stack [$];
  redirect_t   frames [$];
  int          frame_base [$];
  redirect_t   held;
  bit          held_valid = '0;
  redirect_t   scheduled;
  bit          scheduled_valid = '0;
  resolve_t    resolves [$];
  longint      since_reset = '0;
  longint      reset_low = '0;
  longint      boot_presented = '0;

  // Results
  longint correct_eps = '0;
  longint accepted_eps = '0;
  longint mispredicts = '0;
  longint redirect_resolve_same = '0;
  longint loop_iterations = '0;
  bit     loop_finished = '0;
  longint last_redirect_cycle = '0;
  longint last_accept_cycle = '0;
  int     redirect_worst = '0;
  int     redirect_worst_two = '0;
  int     redirect_worst_recent = -1;
  int     redirect_worst_one = -1;
  logic [15:0] last_any_remaining = '0;
  longint last_invalidate = -1;
  int     redirect_hits = '0;
  int     bus_error_eps = '0;
  int     illegal_eps = '0;
  int     stale_checks = '0;
  logic [30:0] stale_exit = '0;
  bit     stale_armed = 1'b0;

  longint iterations_at [logic [30:0]];

  // Correct-path EPs accepted while the log is on, for the directed cases
  typedef struct packed {
    logic [30:0] pc;
    logic [30:0] next_pc;
    logic        pred_taken;
    logic        pred_hit;
    logic        pred_way;
    logic [1:0]  pred_counter;
    logic        loop_active;
    logic [15:0] loop_remaining;
    longint      cycle;
  } sighting_t;

  bit        sighting_log = 1'b0;
  sighting_t sightings [$];
  longint    offered_cycles = '0;

  // EPs that the core resolves once, at their first acceptance, as a taken
  // jump to their own end
  bit        jump_once [logic [30:0]];

  // Direction counters, with the last four values of each and the cycle from
  // which each was in the array
  logic [1:0] counter_value [4096][4];
  longint     counter_from  [4096][4];
  bit         counter_check = 1'b1;
  longint     last_flush = '0;

  function automatic void counters_reset();
    for (int i = 0; i < 4096; i++) begin
      for (int k = 0; k < 4; k++) begin
        counter_value[i][k] = 2'd1;
        counter_from[i][k]  = -1;
      end
      counter_from[i][3] = 0;
    end
  endfunction

  function automatic void counter_write(logic [30:0] exit_pc, logic [1:0] value, bit taken);
    int          index;
    logic [30:0] last;
    logic [1:0]  next_value;
    last = exit_pc - 31'd1;
    index = int'(last[15:4]);
    next_value = taken ? (value == 2'd3 ? 2'd3 : value + 2'd1) : (value == 2'd0 ? 2'd0 : value - 2'd1);
    for (int k = 0; k < 3; k++) begin
      counter_value[index][k] = counter_value[index][k+1];
      counter_from[index][k]  = counter_from[index][k+1];
    end
    counter_value[index][3] = next_value;
    counter_from[index][3]  = cycle + 1;
  endfunction

  // The counter of an EP may be any value held since the last flush, since
  // its FP can have been read at any time after that
  function automatic void check_counter_of(ep_t m);
    int          index;
    logic [30:0] last;
    bit          seen;
    if (!counter_check) return;
    last = m.end_pc - 31'd1;
    index = int'(last[15:4]);
    seen = 1'b0;
    for (int k = 0; k < 4; k++) begin
      longint valid_until;
      valid_until = k == 3 ? cycle + 1 : counter_from[index][k+1];
      if (counter_from[index][k] >= 0 && valid_until > last_flush && counter_value[index][k] == s_pred_counter) seen = 1'b1;
    end
    if (counter_from[index][0] >= 0 && counter_from[index][0] > last_flush) seen = 1'b1;
    if (!seen)
      fail($sformatf("EP at %h: pred_counter %0d, counter %h holds %0d since cycle %0d (FP last returned by L2 at %0d, last redirect or invalidate at %0d)",
                     s_pc, s_pred_counter, index, counter_value[index][3], counter_from[index][3],
                     l2_last_serve[int'(last[30:4]) % IMAGE_FPS], last_flush));
  endfunction

  // Exits named by a taken resolve since reset. An entry can only hit at
  // one of them, and every prediction outside a loop comes from an entry.
  longint taken_exits [logic [30:0]];

  // An invalidate clears the target buffer. Exits resolved shortly before it
  // are kept, because their writes can still wait in the queue.
  function automatic void forget_exits(longint invalidate_start);
    logic [30:0] stale [$];
    foreach (taken_exits[exit]) if (taken_exits[exit] + 64 < invalidate_start) stale.push_back(exit);
    foreach (stale[k]) taken_exits.delete(stale[k]);
  endfunction

  // Exits at which every taken resolve so far was conditional, to a target
  // other than the exit. An entry that hits there is conditional and follows
  // the counter shown with its EP. Marks are kept through resets and
  // invalidates, which can only skip checks.
  bit conditional_exit [logic [30:0]];

  function automatic void note_conditional(resolve_t r);
    logic [30:0] exit_pc;
    bit          conditional;
    exit_pc = normal(r.exit_pc);
    conditional = r.kind == KIND_COND && !same(r.target, r.exit_pc);
    if (conditional_exit.exists(exit_pc)) conditional_exit[exit_pc] &= conditional;
    else conditional_exit[exit_pc] = conditional;
  endfunction

  function automatic void check_prediction_of(ep_t m);
    bit wraps;
    if (s_pred_hit && !taken_exits.exists(normal(m.end_pc)))
      fail($sformatf("EP at %h: pred_hit with no taken resolve at its end %h", s_pc, m.end_pc));
    if (s_pred_taken && !s_loop_active && !s_pred_hit)
      fail($sformatf("EP at %h: predicted taken to %h outside a loop without a target-buffer hit", s_pc, s_next_pc));
    if (s_pred_hit) check_way_of(m);
    if (expect_entry.exists(normal(m.end_pc))) check_expected_entry(m);

    // A loop wrap overrides the entry, and off the correct path the loop
    // end is not known
    wraps = s_loop_active && (wrong_path || same(m.end_pc, true_loop.last_end));
    if (s_pred_hit && !wraps && conditional_exit.exists(normal(m.end_pc)) && conditional_exit[normal(m.end_pc)] &&
        s_pred_taken !== s_pred_counter[1])
      fail($sformatf("EP at %h: conditional entry at its end %h with pred_counter %0d, but pred_taken %b next %h, expected taken exactly when the counter's upper bit is set",
                     s_pc, m.end_pc, s_pred_counter, s_pred_taken, s_next_pc));
  endfunction

  // An entry stays in its way until a write reaches its set. The write of a
  // resolve can wait in the queue, so writes up to 64 cycles before the
  // previous sighting count too.
  bit          way_seen  [logic [30:0]];
  longint      way_since [logic [30:0]];
  longint      set_written [256];

  function automatic void forget_ways();
    way_seen.delete();
    way_since.delete();
    foreach (set_written[i]) set_written[i] = -1000;
  endfunction

  function automatic void note_set_write(logic [30:0] exit_pc);
    logic [30:0] last;
    last = exit_pc - 31'd1;
    set_written[int'(last[11:4])] = cycle;
  endfunction

  function automatic void check_way_of(ep_t m);
    logic [30:0] last;
    last = m.end_pc - 31'd1;
    if (way_seen.exists(m.end_pc) && way_seen[m.end_pc] != s_pred_way &&
        set_written[int'(last[11:4])] + 64 < way_since[m.end_pc])
      fail($sformatf("EP at %h: pred_way %0d, but its entry was seen in way %0d at cycle %0d and no write reached set %h since",
                     s_pc, s_pred_way, way_seen[m.end_pc], way_since[m.end_pc], last[11:4]));
    way_seen[m.end_pc]  = s_pred_way;
    way_since[m.end_pc] = cycle;
  endfunction

  // Directed expectations by EP end: no hit (-1), a hit in way 0 or 1, or a
  // hit in either way (2), each with the predicted next address
  typedef struct packed {
    int          way;
    logic [30:0] target;
  } expect_entry_t;

  expect_entry_t expect_entry [logic [30:0]];
  int            expect_checks = '0;

  function automatic void check_expected_entry(ep_t m);
    expect_entry_t e;
    e = expect_entry[normal(m.end_pc)];
    expect_checks++;
    if (e.way < 0) begin
      if (s_pred_hit)
        fail($sformatf("EP at %h: pred_hit in way %0d, expected no entry", s_pc, s_pred_way));
    end else if (!s_pred_hit || !s_pred_taken || !same(s_next_pc, e.target) || (e.way < 2 && s_pred_way != e.way[0])) begin
      fail($sformatf("EP at %h: pred_hit %b way %0d taken %b next %h, expected a hit%s to %h", s_pc, s_pred_hit,
                     s_pred_way, s_pred_taken, s_next_pc, e.way < 2 ? $sformatf(" in way %0d", e.way) : "", e.target));
    end
  endfunction

  function automatic void expect_hit(logic [30:0] exit_pc, int way, logic [30:0] target = '0);
    expect_entry_t e;
    e.way    = way;
    e.target = target;
    expect_entry[normal(exit_pc)] = e;
  endfunction

  // Redirect latency measurement. A line counts as cached once L2 returned it
  // at least HIT_SETTLE cycles before the redirect, because a fill can wait
  // in the line buffer while fetch reads win the arrays.
  localparam int HIT_SETTLE = 32;
  bit          latency_active = '0;
  bit          latency_clean = '0;
  longint      latency_start = '0;
  logic [30:0] latency_target = '0;

  // Loop replay measurement
  bit     loop_measure = '0;
  longint loop_measure_first = '0;
  longint loop_measure_last = '0;
  longint loop_measure_eps = '0;
  int     loop_measure_from = 2;   // first iteration counted
  real    loop_figure = 2.0;
  int     loop_figures = '0;

  // Drive values, as applied at the coming edge
  logic         d_ready = '0;
  logic         d_redirect_valid = '0;
  logic         d_resolve_valid = '0;
  resolve_t     d_resolve;
  logic [511:0] d_lr_data = '0;
  logic [31:0]  d_lr_side = '0;
  int           stall_left = '0;

  // Samples just before the edge, and those of the edge before
  logic         s_rst_n = '0;
  logic         s_valid = '0;
  logic [7:0]   s_slot_valid = '0;
  logic [255:0] s_instr = '0;
  logic [30:0]  s_pc = '0;
  logic [30:0]  s_next_pc = '0;
  logic         s_pred_taken = '0;
  logic         s_pred_hit = '0;
  logic         s_pred_way = '0;
  logic [1:0]   s_pred_counter = '0;
  logic         s_loop_active = '0;
  logic [15:0]  s_loop_remaining = '0;
  logic         s_illegal = '0;
  logic         s_bus_error = '0;
  logic         s_redirect_ready = '0;
  logic [543:0] s_lr_in = '0;
  logic [543:0] s_lr_out = '0;
  logic [543:0] p_lr_in = '0;
  bit           p_lr_known = '0;
  logic [343:0] s_port = '0;
  logic [343:0] p_port = '0;
  logic [30:0]  p_pc = '0;
  bit           p_hold = '0;

  initial begin
    dispatch_ready          = 1'b0;
    redirect_valid          = 1'b0;
    redirect_kind           = '0;
    redirect_pc             = '0;
    redirect_loop_start     = '0;
    redirect_loop_end       = '0;
    redirect_loop_count     = '0;
    resolve_valid           = 1'b0;
    resolve_kind            = '0;
    resolve_taken           = 1'b0;
    resolve_exit_pc         = '0;
    resolve_target          = '0;
    resolve_counter         = '0;
    resolve_way             = 1'b0;
    resolve_hit             = 1'b0;
    load_return_in_data     = '0;
    load_return_in_sideband = '0;
    d_ready                 = 1'b0;
    d_redirect_valid        = 1'b0;
    d_resolve_valid         = 1'b0;
    d_lr_data               = '0;
    d_lr_side               = '0;
    stall_left              = 0;
    p_lr_known              = 1'b0;
    p_hold                  = 1'b0;
    redirect_worst          = -1;
    redirect_worst_two      = -1;
    held                    = '0;
    scheduled               = '0;
    test_redirect           = '0;
    d_resolve               = '0;
    core_clear();
  end

  function automatic void core_clear();
    started          = 1'b0;
    wrong_path       = 1'b0;
    quiet            = 1'b0;
    held_valid       = 1'b0;
    scheduled_valid  = 1'b0;
    true_loop        = '0;
    true_from_accept = 1'b0;
    latency_active   = 1'b0;
    return_entries   = 0;
    call_stack.delete();
    loop_stack.delete();
    frames.delete();
    frame_base.delete();
    resolves.delete();
  endfunction

  // The literal end of an EP that stops at word 6 of a header FP is
  // halfword 14, and the next EP starts at the following FP. Both forms are
  // taken as the same address.
  function automatic logic [30:0] normal(logic [30:0] pc);
    return stream_position(pc);
  endfunction

  function automatic bit same(logic [30:0] a, logic [30:0] b);
    return normal(a) == normal(b);
  endfunction

  function automatic int index_of(logic [30:0] pc);
    if (ep_index.exists(pc)) return ep_index[pc];
    return -1;
  endfunction

  function automatic redirect_t flow_redirect(logic [30:0] pc, loop_t loop, int reason);
    redirect_t r;
    r.kind       = loop.active ? REDIRECT_RESUME : REDIRECT_PLAIN;
    r.pc         = pc;
    r.loop_start = loop.start;
    r.loop_end   = loop.last_end;
    r.count      = loop.remaining + 16'd1;
    r.loop_after = loop;
    r.reason     = reason;
    r.due        = cycle + longint'(resolve_delay);
    return r;
  endfunction

  function automatic redirect_t loop_redirect(logic [30:0] start, logic [30:0] last_end, int count,
                                              int reason);
    redirect_t r;
    r.kind       = REDIRECT_LOOP;
    r.pc         = start;
    r.loop_start = start;
    r.loop_end   = last_end;
    r.count      = 16'(count);
    r.loop_after = loop_begin(start, last_end, 16'(count));
    r.reason     = reason;
    r.due        = cycle + longint'(resolve_delay);
    return r;
  endfunction

  function automatic void schedule(redirect_t r);
    scheduled       = r;
    scheduled_valid = 1'b1;
    wrong_path      = 1'b1;
  endfunction

  function automatic void queue_resolve(logic [1:0] kind, bit taken, logic [30:0] exit_pc,
                                        logic [30:0] target, int delay);
    resolve_t r;
    r.kind    = kind;
    r.taken   = taken;
    r.exit_pc = resolve_next_form || resolve_both_forms ? normal(exit_pc) : exit_pc;
    r.target  = target;
    r.counter = s_pred_counter;
    r.way     = s_pred_way;
    r.hit     = s_pred_hit;
    r.due     = cycle + longint'(delay);
    if (resolves.size() != 0 && resolves[$].due >= r.due) r.due = resolves[$].due + 1;
    resolves.push_back(r);
    if (resolve_both_forms) begin
      r.exit_pc = exit_pc;
      r.due     = r.due + 1;
      resolves.push_back(r);
    end
  endfunction

  // A resolve as if its EP had hit in the given way, which names the way
  // that the entry is written in
  function automatic void inject_resolve(logic [1:0] kind, logic [30:0] exit_pc, logic [30:0] target,
                                         bit way);
    resolve_t r;
    r.kind    = kind;
    r.taken   = 1'b1;
    r.exit_pc = exit_pc;
    r.target  = target;
    r.counter = 2'd3;
    r.way     = way;
    r.hit     = 1'b1;
    r.due     = cycle + 1;
    if (resolves.size() != 0 && resolves[$].due >= r.due) r.due = resolves[$].due + 1;
    resolves.push_back(r);
  endfunction

  // A resolve at the coming edge with the prediction state that an EP came
  // with
  function automatic void resolve_as_seen(logic [1:0] kind, bit taken, logic [30:0] exit_pc,
                                          logic [30:0] target, sighting_t seen);
    resolve_t r;
    r.kind    = kind;
    r.taken   = taken;
    r.exit_pc = exit_pc;
    r.target  = target;
    r.counter = seen.pred_counter;
    r.way     = seen.pred_way;
    r.hit     = seen.pred_hit;
    r.due     = cycle + 1;
    if (resolves.size() != 0 && resolves[$].due >= r.due) r.due = resolves[$].due + 1;
    resolves.push_back(r);
  endfunction

  // ==========================================================================
  // Core model: EP checks
  // ==========================================================================

  function automatic bit contents_match(ep_t m);
    if (m.bus_error) return s_slot_valid == 8'd0;
    return s_slot_valid == m.slot_valid && s_instr == m.instr && s_illegal == m.illegal;
  endfunction

  function automatic void check_contents(output ep_t m);
    m = decode_ep(s_pc);
    if (m.bad_start) begin
      fail($sformatf("EP at %h does not start on an instruction", s_pc));
      return;
    end
    if (s_bus_error !== m.bus_error) begin
      fail($sformatf("EP at %h: bus_error %b, expected %b", s_pc, s_bus_error, m.bus_error));
      return;
    end
    if (!contents_match(m)) begin
      ep_t old;
      old = decode_ep(s_pc, 1'b1);
      if (!(stale_window && contents_match(old))) begin
        fail($sformatf("EP at %h: slot_valid %h illegal %b, expected %h %b%s", s_pc, s_slot_valid,
                       s_illegal, m.slot_valid, m.illegal,
                       contents_match(old) ? $sformatf(" (the code before the last change; L2 last read of the FP at cycle %0d, invalidate complete at %0d)",
                                                       l2_last_request[int'(s_pc[30:4]) % IMAGE_FPS], last_invalidate) : ""));
        if (error_count <= 3) begin
          for (int s = 0; s < 8; s++)
            if (s_instr[32*s +: 32] != m.instr[32*s +: 32])
              $display("  slot %0d: instr %h, expected %h", s, s_instr[32*s +: 32], m.instr[32*s +: 32]);
          for (int f = 0; f < int'(m.fp_count); f++)
            $display("  FP %h: %h", s_pc[30:4] + 27'(f), image[(int'(s_pc[30:4]) + f) % IMAGE_FPS]);
        end
      end
    end
    if (!m.bus_error && !fallthrough_entries && s_pred_taken !== !same(s_next_pc, m.seq_pc))
      fail($sformatf("EP at %h: pred_taken %b with next %h and end %h", s_pc, s_pred_taken,
                     s_next_pc, m.end_pc));
    if (m.bus_error && s_pred_taken !== 1'b0)
      fail($sformatf("bus-error EP at %h predicted taken to %h", s_pc, s_next_pc));
  endfunction

  bit stale_window = 1'b0;
  bit invalidating = 1'b0;

  // ==========================================================================
  // Core model: accepted EP
  // ==========================================================================

  function automatic void accept_ep();
    ep_t         m;
    loop_t       loop;
    bit          wrap = '0;
    logic [30:0] next = '0;
    int          index = '0;
    bit          forced = '0;
    redirect_t   r;

    accepted_eps++;
    count_ep++;
    last_any_remaining = s_loop_remaining;
    last_accept_cycle = cycle;
    if (!same(s_pc, expect_pc))
      fail($sformatf("EP at %h offered where %h was due", s_pc, expect_pc));
    check_contents(m);
    if (!m.bus_error && !m.bad_start) begin
      check_counter_of(m);
      check_prediction_of(m);
    end
    if (m.illegal && !m.bus_error) illegal_eps++;
    expect_pc = s_next_pc;

    // Redirect latency on a hit
    if (latency_active) begin
      int  latency = '0;
      bit  hit = '0;
      bit  recent = '0;
      latency_active = 1'b0;
      latency = int'(cycle - latency_start);
      hit = 1'b1;
      recent = 1'b0;
      for (int f = 0; f < int'(m.fp_count); f++) begin
        int fp = '0;
        fp = (int'(s_pc[30:4]) + f) % IMAGE_FPS;
        if (l2_last_request[fp] < latency_start && l2_last_serve[fp] < latency_start &&
            l2_last_serve[fp] + HIT_SETTLE >= latency_start) recent = 1'b1;
        if (l2_last_request[fp] >= latency_start || l2_last_serve[fp] + HIT_SETTLE >= latency_start) hit = 1'b0;
      end
      if (recent && latency_clean && !m.bus_error && s_pc == latency_target && latency > redirect_worst_recent)
        redirect_worst_recent = latency;
      if (hit && latency_clean && !m.bus_error && s_pc == latency_target) begin
        redirect_hits++;
        if (latency > redirect_worst) redirect_worst = latency;
        if (m.fp_count == 1 && latency > redirect_worst_one) redirect_worst_one = latency;
        if (m.fp_count == 2 && latency > redirect_worst_two) redirect_worst_two = latency;
        if (latency > (m.fp_count == 2 ? 5 : 4))
          fail($sformatf("redirect to %h took %0d cycles on a hit (%0d FPs, last L2 return of its FP at %0d)",
                         s_pc, latency, m.fp_count, l2_last_serve[int'(s_pc[30:4]) % IMAGE_FPS]));
      end
    end

    if (s_bus_error) begin
      quiet = 1'b1;
      bus_error_eps++;
    end
    if (wrong_path) return;

    // Correct path from here
    correct_eps++;
    if (sighting_log) begin
      sighting_t sighting;
      sighting.pc             = s_pc;
      sighting.next_pc        = s_next_pc;
      sighting.pred_taken     = s_pred_taken;
      sighting.pred_hit       = s_pred_hit;
      sighting.pred_way       = s_pred_way;
      sighting.pred_counter   = s_pred_counter;
      sighting.loop_active    = s_loop_active;
      sighting.loop_remaining = s_loop_remaining;
      sighting.cycle          = cycle;
      sightings.push_back(sighting);
    end
    if (s_loop_active !== true_loop.active ||
        (true_loop.active && s_loop_remaining !== true_loop.remaining))
      fail($sformatf("EP at %h: loop_active %b remaining %0d, expected %b %0d", s_pc, s_loop_active,
                     s_loop_remaining, true_loop.active, true_loop.remaining));
    if (expect_no_prediction && s_pred_taken && !true_loop.active)
      fail($sformatf("EP at %h predicted taken with prediction disabled", s_pc));

    if (m.bus_error) begin
      // Exception handler: L2 repairs the line and the core retries the EP
      error_mark[int'(s_pc[30:4]) % IMAGE_FPS] = 1'b0;
      error_mark[(int'(s_pc[30:4]) + 1) % IMAGE_FPS] = 1'b0;
      r = flow_redirect(s_pc, true_loop, REASON_FORCED);
      r.due = cycle + longint'(bus_error_retry);
      schedule(r);
      return;
    end

    loop = true_loop;
    next = loop_step(m, loop, wrap);
    forced = 1'b0;
    last_remaining = s_loop_remaining;
    last_wrapped = wrap;
    index = index_of(s_pc);

    if (true_loop.active && same(m.end_pc, true_loop.last_end)) begin
      loop_iterations++;
      iterations_at[m.end_pc] = (iterations_at.exists(m.end_pc) ? iterations_at[m.end_pc] : 0) + 1;
      if (loop_measure && loop_iterations == 1) begin
        loop_measure_eps = 0;
        loop_measure_first = -1;
      end
      if (wrap && !same(s_next_pc, next))
        fail($sformatf("EP at %h ends the loop with %0d to go, next %h instead of %h", s_pc,
                       true_loop.remaining, s_next_pc, next));
      if (!wrap) begin
        loop_finished = 1'b1;
        if (stall_at_loop_end) ready_force_low = 1'b1;
        if (loop_stack.size() > (frame_base.size() != 0 ? frame_base[$] : 0)) begin
          loop = loop_stack.pop_back();
          schedule(flow_redirect(m.seq_pc, loop, REASON_FORCED));
          forced = 1'b1;
        end
      end
    end else if (index >= 0 && site_kind[index] != SITE_NONE && !virus_resolves) begin
      int  target = '0;
      bit  taken = '0;
      target = site_target[index];
      if (site_kind[index] != SITE_COND) site_runs[index]++;
      case (site_kind[index])
        SITE_COND: begin
          taken = site_taken(index);
          next = taken ? ep_pc[target] : m.seq_pc;
          queue_resolve(KIND_COND, taken, m.end_pc, ep_pc[target], resolve_delay);
        end
        SITE_JUMP: begin
          next = ep_pc[target];
          queue_resolve(KIND_JUMP, 1'b1, m.end_pc, next, resolve_delay);
        end
        SITE_CALL: begin
          next = ep_pc[target];
          call_stack.push_back(m.seq_pc);
          return_entries = return_entries_after(return_entries, 1'b1);
          queue_resolve(KIND_CALL, 1'b1, m.end_pc, next, resolve_delay);
        end
        SITE_RETURN: begin
          if (call_stack.size() == 0) fail($sformatf("return at %h with no call", s_pc));
          else next = call_stack.pop_back();
          if (return_check && return_entries > 0 && s_pred_hit) begin
            return_checks++;
            if (!same(s_next_pc, next))
              fail($sformatf("return at %h with %0d calls open predicted to %h, expected %h from the return stack",
                             s_pc, call_stack.size() + 1, s_next_pc, next));
          end
          return_entries = return_entries_after(return_entries, 1'b0);
          queue_resolve(KIND_RETURN, 1'b1, m.end_pc, next, resolve_delay);
        end
        SITE_RTI: begin
          if (frames.size() == 0) fail($sformatf("interrupt return at %h with no frame", s_pc));
          else begin
            r = frames.pop_back();
            void'(frame_base.pop_back());
            r.due = cycle + longint'(resolve_delay);
            r.reason = REASON_FORCED;
            schedule(r);
            forced = 1'b1;
          end
        end
        SITE_LOOPSET: begin
          if (loop.active) loop_stack.push_back(loop);
          r = loop_redirect(ep_pc[target], ep_end[site_last[index]], site_count[index], REASON_FORCED);
          schedule(r);
          forced = 1'b1;
        end
        default: ;
      endcase
    end

    if (jump_once.exists(s_pc)) begin
      jump_once.delete(s_pc);
      queue_resolve(KIND_JUMP, 1'b1, m.end_pc, m.end_pc, resolve_delay);
    end

    if (virus_resolves && !(true_loop.active && same(m.end_pc, true_loop.last_end)))
      queue_resolve(KIND_COND, correct_eps[0], m.end_pc, m.end_pc, 1);

    if (loop_measure && true_loop.active && loop_iterations >= loop_measure_from - 1 &&
        !(loop_iterations == loop_measure_from - 1 && wrap)) begin
      if (loop_measure_first < 0) loop_measure_first = cycle;
      loop_measure_eps++;
      loop_measure_last = cycle;
    end

    if (stale_armed && s_pc < stale_exit && m.end_pc > stale_exit) begin
      stale_checks++;
      if (s_pred_hit || !same(s_next_pc, next))
        fail($sformatf("EP at %h over the stale exit %h: pred_hit %b next %h, expected %h", s_pc,
                       stale_exit, s_pred_hit, s_next_pc, next));
    end

    if (forced) return;
    if (predict_check && !same(s_next_pc, next)) begin
      if (index < 0 || site_kind[index] == SITE_NONE)
        fail($sformatf("EP at %h with no branch predicted to %h after warm-up", s_pc, s_next_pc));
      else if (site_alone.exists(index) && site_alone[index])
        fail($sformatf("EP at %h: branch site of kind %0d predicted to %h after warm-up, expected %h", s_pc,
                       site_kind[index], s_next_pc, next));
    end
    if (!same(s_next_pc, next)) begin
      mispredicts++;
      schedule(flow_redirect(next, loop, REASON_CORRECTION));
      return;
    end
    true_pc = next;
    true_loop = loop;
    true_from_accept = 1'b1;
  endfunction

  // ==========================================================================
  // Core model: redirect taken
  // ==========================================================================

  function automatic void redirect_taken();
    count_redirect++;
    last_flush = cycle;
    fetch_stop_cleared = cycle;
    last_redirect_cycle = cycle;
    if (d_resolve_valid) redirect_resolve_same++;
    if (held.reason == REASON_INTERRUPT) begin
      redirect_t frame;
      if (scheduled_valid) begin
        frame = scheduled;
      end else begin
        frame = flow_redirect(true_pc, true_loop, REASON_FORCED);
        // Resume count from the IFU's own remaining count of the last EP
        if (true_loop.active && true_from_accept) begin
          frame.count = last_wrapped ? last_remaining : last_remaining + 16'd1;
          if (frame.count != true_loop.remaining + 16'd1)
            fail($sformatf("resume count %0d from dispatch_loop_remaining, model %0d", frame.count,
                           true_loop.remaining + 16'd1));
        end
      end
      frames.push_back(frame);
      frame_base.push_back(loop_stack.size());
    end
    if (held.reason == REASON_TEST || held.reason == REASON_BOOT) begin
      return_entries = 0;
      call_stack.delete();
      loop_stack.delete();
      frames.delete();
      frame_base.delete();
    end
    scheduled_valid  = 1'b0;
    held_valid       = 1'b0;
    wrong_path       = 1'b0;
    quiet            = 1'b0;
    started          = 1'b1;
    expect_pc        = held.pc;
    true_pc          = held.pc;
    true_loop        = held.loop_after;
    true_from_accept = 1'b0;
    if (held.kind == REDIRECT_LOOP) loop_finished = 1'b0;
    latency_active   = 1'b1;
    latency_clean    = 1'b1;
    latency_start    = cycle;
    latency_target   = held.pc;
    if (edge_redirect_fired) begin
      edge_redirect_fired = 1'b0;
      edge_redirect_cycle = cycle;
      ready_force_low     = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Core model: drive at the falling edge
  // ==========================================================================

  task automatic core_drive();
    if (!rst_n) begin
      d_ready = 1'b0;
      d_redirect_valid = 1'b0;
      d_resolve_valid = 1'b0;
    end else begin

      // Redirect at the edge of a chosen accept. The outputs seen at the
      // falling edge are those that the coming edge samples.
      if (edge_redirect_armed && !held_valid && dispatch_valid === 1'b1 && dispatch_redirect_ready === 1'b1 &&
          dispatch_loop_active === 1'b1 && dispatch_pc == edge_redirect_pc &&
          dispatch_loop_remaining == edge_redirect_remaining) begin
        held = flow_redirect(ep_pc[edge_redirect_target], '0, REASON_TEST);
        held_valid = 1'b1;
        edge_redirect_armed = 1'b0;
        edge_redirect_fired = 1'b1;
      end

      // Ready
      if (edge_redirect_fired) begin
        d_ready = 1'b1;
      end else if (ready_force_low) begin
        d_ready = 1'b0;
      end else if (stall_left > 0) begin
        d_ready = 1'b0;
        stall_left--;
      end else if (chance(ready_stall_pct)) begin
        d_ready = 1'b0;
        stall_left = range(1, ready_stall_max) - 1;
      end else begin
        d_ready = 1'b1;
      end

      // Redirect, held until dispatch_redirect_ready
      if (!held_valid) begin
        if (boot_pending) begin
          held = flow_redirect(ep_pc[boot_ep], '0, REASON_BOOT);
          held_valid = 1'b1;
          boot_pending = 1'b0;
          boot_presented = cycle;
        end else if (interrupt_ep >= 0 && cycle + 1 >= interrupt_cycle) begin
          held = flow_redirect(ep_pc[interrupt_ep], '0, REASON_INTERRUPT);
          held_valid = 1'b1;
          interrupt_ep = -1;
        end else if (test_redirect_pending) begin
          held = test_redirect;
          held_valid = 1'b1;
          test_redirect_pending = 1'b0;
        end else if (scheduled_valid && scheduled.due <= cycle + 1) begin
          held = scheduled;
          held_valid = 1'b1;
        end
      end
      d_redirect_valid = held_valid;

      // Resolve, one a cycle and never held
      d_resolve_valid = 1'b0;
      if (resolves.size() != 0 && resolves[0].due <= cycle + 1) begin
        d_resolve = resolves.pop_front();
        d_resolve_valid = 1'b1;
      end
    end

    // Load return
    if (virus_load_return) begin
      d_lr_data = ~d_lr_data;
      d_lr_side = ~d_lr_side;
    end else begin
      for (int i = 0; i < 16; i++) d_lr_data[32*i +: 32] = next_random();
      d_lr_side = next_random();
    end

    dispatch_ready          = d_ready;
    redirect_valid          = d_redirect_valid;
    redirect_kind           = held.kind;
    redirect_pc             = held.pc;
    redirect_loop_start     = held.loop_start;
    redirect_loop_end       = held.loop_end;
    redirect_loop_count     = held.count;
    resolve_valid           = d_resolve_valid;
    resolve_kind            = d_resolve.kind;
    resolve_taken           = d_resolve.taken;
    resolve_exit_pc         = d_resolve.exit_pc;
    resolve_target          = d_resolve.target;
    resolve_counter         = d_resolve.counter;
    resolve_way             = d_resolve.way;
    resolve_hit             = d_resolve.hit;
    load_return_in_data     = d_lr_data;
    load_return_in_sideband = d_lr_side;
  endtask

  // ==========================================================================
  // Core model: sample before the edge
  // ==========================================================================

  task automatic core_sample();
    s_rst_n          = rst_n;
    s_valid          = dispatch_valid;
    s_slot_valid     = dispatch_slot_valid;
    s_instr          = dispatch_instr;
    s_pc             = dispatch_pc;
    s_next_pc        = dispatch_next_pc;
    s_pred_taken     = dispatch_pred_taken;
    s_pred_hit       = dispatch_pred_hit;
    s_pred_way       = dispatch_pred_way;
    s_pred_counter   = dispatch_pred_counter;
    s_loop_active    = dispatch_loop_active;
    s_loop_remaining = dispatch_loop_remaining;
    s_illegal        = dispatch_illegal;
    s_bus_error      = dispatch_bus_error;
    s_redirect_ready = dispatch_redirect_ready;
    s_lr_in          = {load_return_in_sideband, load_return_in_data};
    s_lr_out         = {load_return_out_sideband, load_return_out_data};
    s_port = {s_valid, s_slot_valid, s_instr, s_pc, s_next_pc, s_pred_taken, s_pred_hit, s_pred_way,
              s_pred_counter, s_loop_active, s_loop_remaining, s_illegal, s_bus_error};
  endtask

  // ==========================================================================
  // Core model: events of the edge
  // ==========================================================================

  task automatic core_edge();
    bit accept = '0;
    bit taken = '0;

    // Load return is registered once, with no reset and no enable
    if (p_lr_known && s_lr_out !== p_lr_in)
      fail($sformatf("load return out %h, expected %h", s_lr_out[31:0], p_lr_in[31:0]));
    p_lr_in = s_lr_in;
    p_lr_known = 1'b1;

    if (!s_rst_n) begin
      reset_low++;
      if (reset_low > (scan_mode ? 1 : 4) && (s_valid !== 1'b0 || s_redirect_ready !== 1'b0))
        fail($sformatf("dispatch_valid or dispatch_redirect_ready high in core reset%s",
                       scan_mode ? " in scan mode" : ""));
      core_clear();
      counters_reset();
      fetch_stop_cleared = cycle;
      taken_exits.delete();
      forget_ways();
      since_reset = 0;
      p_hold = 1'b0;
      return;
    end
    reset_low = 0;
    since_reset++;

    if ($isunknown({s_valid, s_redirect_ready}) || (s_valid && $isunknown(s_port)))
      fail("unknown value on a dispatch output");
    if (!started && since_reset <= 256 && s_redirect_ready)
      fail($sformatf("dispatch_redirect_ready high %0d cycles after reset, before the sweep", since_reset));
    if (!started && s_valid) fail("EP offered before the first redirect after reset");
    // Reported once for each bus-error EP, as it would repeat every cycle
    if (quiet && s_valid) begin
      fail($sformatf("EP at %h offered after a bus-error EP", s_pc));
      quiet = 1'b0;
    end

    // Outputs hold while valid and not ready, unless an invalidate withdraws
    // the EP
    if (p_hold && s_port !== p_port && !invalidating)
      fail($sformatf("dispatch outputs changed while the EP at %h was not accepted", p_pc));

    accept = s_valid && d_ready;
    taken  = d_redirect_valid && s_redirect_ready;
    if (d_resolve_valid && d_resolve.kind == KIND_COND)
      counter_write(d_resolve.exit_pc, d_resolve.counter, d_resolve.taken);
    if (d_resolve_valid && d_resolve.taken) begin
      taken_exits[normal(d_resolve.exit_pc)] = cycle;
      note_set_write(d_resolve.exit_pc);
      note_conditional(d_resolve);
    end
    if (s_valid && !d_ready) count_stall++;
    if (s_valid) offered_cycles++;
    if (latency_active && !d_ready) latency_clean = 1'b0;
    if (accept) accept_ep();
    if (taken) redirect_taken();
    p_hold = s_valid && !d_ready && !taken;
    p_port = s_port;
    p_pc = s_pc;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (release_core) begin
        rst_n = 1'b1;
        release_core = 1'b0;
      end
      core_drive();
      #(period_ns / 2.0 - 0.05);
      core_sample();
      cycle++;
      @(posedge clk);
      core_edge();
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_INVALIDATE  = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_LOOP_COUNT  = 12'h00C;
  localparam logic [11:0] REG_PERF_CTRL   = 12'h010;
  localparam logic [11:0] REG_PERF_EP     = 12'h020;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h024;
  localparam logic [11:0] REG_PERF_HIT    = 12'h028;
  localparam logic [11:0] REG_PERF_MISS   = 12'h02C;
  localparam logic [11:0] REG_PERF_LOOP   = 12'h030;
  localparam logic [11:0] REG_PERF_REDIR  = 12'h034;
  localparam logic [11:0] REG_PERF_STALL  = 12'h038;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          id;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int           ahb_next_id = '0;
  bit           ahb_done   [int];
  bit           ahb_error  [int];
  logic [31:0]  ahb_data   [int];
  bit           ahb_release = 1'b0;
  bit           address_valid = '0;
  ahb_request_t address_phase;
  bit           data_valid = '0;
  ahb_request_t data_phase;
  logic         h_resetn = '0;
  logic         h_readyout = '0;
  logic         h_resp = '0;
  logic [31:0]  h_rdata = '0;
  bit           h_error_first = '0;

  initial begin
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    address_valid = 1'b0;
    data_valid    = 1'b0;
    h_error_first = 1'b0;
    forever begin
      @(negedge ahb_hclk);
      if (ahb_release) begin
        ahb_hresetn = 1'b1;
        ahb_release = 1'b0;
      end
      if (!address_valid && ahb_requests.size() != 0 && ahb_hresetn) begin
        address_phase = ahb_requests.pop_front();
        address_valid = 1'b1;
      end
      ahb_hsel   = address_valid;
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_haddr  = address_phase.addr;
      ahb_hwrite = address_phase.write;
      ahb_hsize  = address_phase.size;
      ahb_hwdata = data_valid ? data_phase.wdata : '0;

      #(ahb_period_ns / 2.0 - 0.05);
      h_resetn   = ahb_hresetn;
      h_readyout = ahb_hreadyout;
      h_resp     = ahb_hresp;
      h_rdata    = ahb_hrdata;
      ahb_cycle++;
      @(posedge ahb_hclk);

      if (!h_resetn) begin
        if (data_valid) begin
          ahb_done[data_phase.id] = 1'b1;
          ahb_error[data_phase.id] = 1'b1;
        end
        if (address_valid) begin
          ahb_done[address_phase.id] = 1'b1;
          ahb_error[address_phase.id] = 1'b1;
        end
        address_valid = 1'b0;
        data_valid = 1'b0;
        h_error_first = 1'b0;
      end else begin
        if ($isunknown({h_readyout, h_resp})) fail("unknown value on ahb_hreadyout or ahb_hresp");
        if (h_error_first && !(h_readyout && h_resp))
          fail("AHB ERROR response not followed by its second cycle");
        if (h_readyout && h_resp && data_valid && !h_error_first)
          fail("AHB ERROR response without its first cycle");
        h_error_first = !h_readyout && h_resp;
        if (h_readyout) begin
          if (data_valid) begin
            ahb_done[data_phase.id]  = 1'b1;
            ahb_error[data_phase.id] = h_resp;
            ahb_data[data_phase.id]  = h_rdata;
          end
          data_valid    = address_valid;
          data_phase    = address_phase;
          address_valid = 1'b0;
        end
      end
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_request_t request;
    int           waited = '0;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.wdata = wdata;
    request.id    = ahb_next_id++;
    ahb_requests.push_back(request);
    waited = 0;
    while (!ahb_done.exists(request.id)) begin
      @(posedge ahb_hclk);
      if (++waited > 4000) begin
        fail($sformatf("AHB access to %h never completed", addr));
        error = 1'b1;
        rdata = '0;
        return;
      end
    end
    error = ahb_error[request.id];
    rdata = ahb_data.exists(request.id) ? ahb_data[request.id] : '0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit error = '0;
    ahb_access(1'b0, addr, '0, 3'd2, value, error);
    if (error) fail($sformatf("AHB read of %h answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    bit          error = '0;
    logic [31:0] unused = '0;
    ahb_access(1'b1, addr, value, 3'd2, unused, error);
    if (error) fail($sformatf("AHB write of %h answered ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value = '0;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    bit          error = '0;
    logic [31:0] value = '0;
    ahb_access(write, addr, 32'h5a5a_0000, size, value, error);
    if (!error) fail($sformatf("AHB %s of %h size %0d answered OKAY, expected ERROR",
                               write ? "write" : "read", addr, size));
  endtask

  // Counter read against the bench's own count. The clear and the sample
  // each land somewhere inside their AHB transfers, so the value must lie
  // between the counts seen at the ends of those windows.
  function automatic longint bench_count(logic [11:0] addr);
    case (addr)
      REG_PERF_EP:     return count_ep;
      REG_PERF_REDIR:  return count_redirect;
      REG_PERF_STALL:  return count_stall;
      REG_PERF_CYCLES: return cycle;
      default:         return 0;
    endcase
  endfunction

  task automatic check_counter(input logic [11:0] addr, input longint clear_start, input longint clear_end,
                               input int slack);
    longint      lower = '0;
    longint      upper = '0;
    logic [31:0] value = '0;
    lower = bench_count(addr);
    reg_read(addr, value);
    upper = bench_count(addr);
    if (longint'(value) < lower - clear_end - slack || longint'(value) > upper - clear_start + slack)
      fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, value, lower - clear_end,
                     upper - clear_start));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ahb_cycles(int n);
    repeat (n) @(posedge ahb_hclk);
  endtask

  task automatic wait_started(int limit = 2000);
    int waited = '0;
    waited = 0;
    while (!started) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("first redirect after reset never taken");
        return;
      end
    end
  endtask

  task automatic wait_correct(longint n, int limit = 20000);
    longint target = '0;
    int     waited = '0;
    target = correct_eps + n;
    waited = 0;
    while (correct_eps < target) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("stream stalled: %0d of %0d EPs in %0d cycles", correct_eps - target + n, n, limit));
        return;
      end
    end
  endtask

  task automatic wait_loop_done(int limit = 20000);
    int waited = '0;
    waited = 0;
    while (!loop_finished) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("loop never finished");
        return;
      end
    end
  endtask

  task automatic wait_redirect_taken(int limit = 2000);
    longint mark = '0;
    int     waited = '0;
    mark = count_redirect;
    waited = 0;
    while (count_redirect == mark) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("redirect never taken");
        return;
      end
    end
  endtask

  // Core and AHB resets together, then the boot redirect at the rise of rst_n
  task automatic reset_all(int first_ep);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_cycles(24);
    boot_ep = first_ep;
    boot_pending = 1'b1;
    release_core = 1'b1;
    ahb_release = 1'b1;
    wait_cycles(2);
  endtask

  // rst_n alone, asserted at an odd time and held for eight cycles of the
  // slower clock, which covers eight of each
  task automatic core_reset(int first_ep);
    #(0.213);
    rst_n = 1'b0;
    #(8.0 * ahb_period_ns + 0.1);
    @(posedge clk);
    boot_ep = first_ep;
    boot_pending = 1'b1;
    release_core = 1'b1;
    @(posedge clk);
  endtask

  task automatic ahb_reset();
    #(0.311);
    ahb_hresetn = 1'b0;
    #(8.0 * ahb_period_ns + 0.1);
    @(posedge ahb_hclk);
    ahb_release = 1'b1;
    @(posedge ahb_hclk);
  endtask

  task automatic redirect_to(int ep, logic [1:0] kind = REDIRECT_PLAIN, int last = 0, int count = 1,
                             bit next_form = 1'b0);
    redirect_t r;
    if (kind == REDIRECT_LOOP) begin
      r = loop_redirect(ep_pc[ep], next_form ? normal(ep_end[last]) : ep_end[last], count, REASON_TEST);
    end else begin
      r = flow_redirect(ep_pc[ep], '0, REASON_TEST);
    end
    test_redirect = r;
    test_redirect_pending = 1'b1;
    wait_redirect_taken();
  endtask

  task automatic wait_fill(int limit = 500);
    int waited = '0;
    waited = 0;
    while (l2_outstanding == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("no AXI read went out");
        return;
      end
    end
  endtask

  task automatic invalidate();
    logic [31:0] value = '0;
    int          polls = '0;
    longint      start = '0;
    last_flush = cycle;
    start = cycle;
    fetch_stop_cleared = cycle;
    invalidating = 1'b1;
    reg_write(REG_INVALIDATE, 32'h1);
    value = 32'h1;
    polls = 0;
    while (value[0] && polls < 300) begin
      reg_read(REG_INVALIDATE, value);
      polls++;
    end
    if (value[0]) fail("invalidate never completed");
    forget_exits(start);
    forget_ways();
    last_invalidate = cycle;
    l2_epoch = cycle;
    invalidating = 1'b0;
    $display("invalidate complete at cycle %0d after %0d reads of INVALIDATE", cycle, polls);
  endtask

  task automatic interrupt(int handler, int delay = 0);
    interrupt_ep = handler;
    interrupt_cycle = cycle + delay;
    while (interrupt_ep >= 0) @(posedge clk);
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================

  int main_first = '0;
  int main_last = '0;
  int main_jump = '0;
  int function_first [$];

  // Main code with a taken discontinuity every 8 to 16 EPs and calls into
  // short functions, looping back to its start
  // Sites whose key FP, counter and target-buffer set no other site uses,
  // with an outcome that never changes. After warm-up the IFU must predict
  // these exactly.
  bit site_alone [int];

  function automatic void mark_alone_sites();
    int keys [int];
    int indexes [int];
    int sets [int];
    site_alone.delete();
    for (int e = 0; e < site_kind.size(); e++) begin
      logic [30:0] last;
      if (site_kind[e] == SITE_NONE) continue;
      last = ep_end[e] - 31'd1;
      keys[int'(last[30:4])] = (keys.exists(int'(last[30:4])) ? keys[int'(last[30:4])] : 0) + 1;
      indexes[int'(last[15:4])] = (indexes.exists(int'(last[15:4])) ? indexes[int'(last[15:4])] : 0) + 1;
      sets[int'(last[11:4])] = (sets.exists(int'(last[11:4])) ? sets[int'(last[11:4])] : 0) + 1;
    end
    for (int e = 0; e < site_kind.size(); e++) begin
      logic [30:0] last;
      bit          fixed;
      if (site_kind[e] == SITE_NONE) continue;
      last = ep_end[e] - 31'd1;
      fixed = site_kind[e] != SITE_COND || site_pattern[e] == PATTERN_ALWAYS || site_pattern[e] == PATTERN_NEVER;
      site_alone[e] = fixed && site_kind[e] <= SITE_RETURN && keys[int'(last[30:4])] == 1 &&
                      indexes[int'(last[15:4])] == 1 && sets[int'(last[11:4])] <= 2;
    end
  endfunction

  // Functions alternate between the FPs after main and regions 512 and 768
  // FPs above it, which fall in the same cache and target-buffer sets, so
  // that ways beyond the first are filled and, with three, replaced.
  function automatic int build_workload(int base_fp, int main_eps, int functions, int ways = 2);
    layout_t layout;
    int      far [2];
    int      unused = '0;
    int      free = '0;
    int      i = '0;
    int      gap = '0;
    layout = default_layout();
    main_first = build_region({27'(base_fp), 4'(range(0, 13))}, main_eps, layout, free);
    main_last  = main_first + main_eps - 1;
    far[0] = base_fp + 512;
    far[1] = base_fp + 768;
    function_first.delete();
    for (int f = 0; f < functions; f++) begin
      int first = '0;
      int count = '0;
      int back = '0;
      count = range(4, 9);
      if (f % ways == 0) begin
        first = build_region({27'(free), 4'(range(0, 13))}, count, layout, free);
      end else begin
        first = build_region({27'(far[f % ways - 1]), 4'(range(0, 13))}, count, layout, unused);
        far[f % ways - 1] = unused;
      end
      back = pick_allowed_back(first + 2, first + count - 1);
      set_site(back, SITE_RETURN);
      if (f > 0 && chance(50)) set_site(pick_allowed(first, back - 1), SITE_CALL, function_first[0]);
      function_first.push_back(first);
    end

    main_jump = pick_allowed_back(main_last - 6, main_last);
    set_site(main_jump, SITE_JUMP, main_first);
    i = main_first + 1;
    gap = range(8, 16);
    while (i < main_jump - 6) begin
      if (gap <= 0 && site_allowed(i)) begin
        int r = '0;
        int target = '0;
        r = range(0, 99);
        target = i + range(2, 4);
        if (r < 35) begin
          set_site(i, SITE_COND, target, PATTERN_ALWAYS);
          i = target;
        end else if (r < 50) begin
          set_site(i, SITE_JUMP, target);
          i = target;
        end else if (r < 92) begin
          set_site(i, SITE_CALL, function_first[range(0, functions - 1)]);
          i++;
        end else begin
          set_site(i, SITE_COND, i + 2, PATTERN_MOSTLY);
          i += 2;
        end
        gap = range(8, 16);
      end else begin
        if (gap > 2 && chance(12) && site_allowed(i)) set_site(i, SITE_COND, i + range(2, 4), PATTERN_NEVER);
        i++;
        gap--;
      end
    end
    mark_alone_sites();
    return free;
  endfunction

  function automatic int build_handler(int fp, int count, output int next_free);
    int first = '0;
    first = build_region({27'(fp), 4'(range(0, 13))}, count, default_layout(), next_free);
    set_site(pick_allowed_back(first + 1, first + count - 1), SITE_RTI);
    return first;
  endfunction

  // Loop body between pre and post EPs, followed by a spin EP
  function automatic int build_loop(int fp, int hw, int pre, int body, int post, layout_t layout,
                                    output int last, output int next_free);
    int first = '0;
    int region = '0;
    region = build_region({27'(fp), 4'(hw)}, pre + body + post, layout, next_free);
    first = region + pre;
    last = pick_allowed_back(first + body - 2, first + body - 1);
    void'(build_spin(next_free, next_free));
    return first;
  endfunction

  function automatic layout_t wide_layout(int length);
    layout_t layout;
    layout = default_layout();
    layout.compact_pct = 0;
    layout.fixed_length = length;
    return layout;
  endfunction

  // Header FPs whose every word holds two compact instructions, in two EPs
  // of seven, so that the second EP of each FP ends at word 6
  function automatic layout_t header_layout();
    layout_t layout;
    layout = default_layout();
    layout.compact_pct = 100;
    layout.pair_pct = 100;
    layout.fixed_length = 7;
    return layout;
  endfunction

  function automatic void mutate_region(int first, int last);
    for (int fp = int'(ep_pc[first][30:4]); fp <= int'(ep_end[last][30:4]); fp++) mutate_fp(fp);
  endfunction

  // ==========================================================================
  // Loop helpers
  // ==========================================================================

  function automatic longint iterations(int last);
    return iterations_at.exists(ep_end[last]) ? iterations_at[ep_end[last]] : 0;
  endfunction

  task automatic wait_iterations(int last, longint n, int limit = 30000);
    int waited = '0;
    waited = 0;
    while (iterations(last) < n) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("loop ending at %h ran %0d of %0d iterations", ep_end[last], iterations(last), n));
        return;
      end
    end
  endtask

  task automatic check_iterations(int last, longint n);
    if (iterations(last) != n)
      fail($sformatf("loop ending at %h ran %0d iterations, expected %0d", ep_end[last], iterations(last), n));
  endtask

  // Replay rate of iterations after the first, with dispatch_ready high
  task automatic measured_loop(string name, int first, int last, int count);
    real rate;
    iterations_at.delete();
    loop_iterations = 0;
    loop_measure = 1'b1;
    redirect_to(first, REDIRECT_LOOP, last, count);
    predict_check = 1'b1;
    wait_loop_done();
    predict_check = 1'b0;
    loop_measure = 1'b0;
    check_iterations(last, count);
    rate = real'(loop_measure_eps) / real'(loop_measure_last - loop_measure_first + 1);
    $display("loop %s: %0d EPs in %0d cycles after the first iteration", name, loop_measure_eps,
             loop_measure_last - loop_measure_first + 1);
    if (rate < loop_figure) loop_figure = rate;
    if (rate < 1.0)
      fail($sformatf("loop %s replays at %0.3f EP a cycle over iterations 2 to %0d, expected 1.000 from the loop buffer",
                     name, rate, count));
    loop_figures++;
    wait_correct(4);
  endtask

  // A loop whose last EP ends at word 6 of a header FP, with its end given
  // as halfword 14 or as halfword 0 of the next FP. Every iteration but the
  // last wraps at that EP. With stall set, the core stalls after the final
  // iteration and STATUS must show the loop ended.
  task automatic header_loop(int first, int last, int count, bit next_form, bit stall);
    logic [30:0] given;
    logic [31:0] status = '0;
    int          seen = '0;
    given = next_form ? normal(ep_end[last]) : ep_end[last];
    iterations_at.delete();
    stall_at_loop_end = stall;
    redirect_to(first, REDIRECT_LOOP, last, count, next_form);
    sightings.delete();
    sighting_log = 1'b1;
    wait_iterations(last, count, 3000);
    sighting_log = 1'b0;
    stall_at_loop_end = 1'b0;
    check_iterations(last, count);

    foreach (sightings[i]) begin
      if (sightings[i].pc != ep_pc[last]) continue;
      if (seen < count - 1 && (!sightings[i].loop_active || sightings[i].loop_remaining != 16'(count - 1 - seen) ||
                               !same(sightings[i].next_pc, ep_pc[first])))
        fail($sformatf("loop end %h given as %h: last EP in iteration %0d has loop_active %b remaining %0d next %h, expected 1 %0d %h",
                       ep_end[last], given, seen + 1, sightings[i].loop_active, sightings[i].loop_remaining,
                       sightings[i].next_pc, count - 1 - seen, ep_pc[first]));
      seen++;
    end

    if (stall) begin
      wait_cycles(4);
      reg_read(REG_STATUS, status);
      if (status[2])
        fail($sformatf("loop end %h given as %h: STATUS reads %h with the core stalled after the final iteration, expected bit 2 clear",
                       ep_end[last], given, status));
      reg_expect(REG_LOOP_COUNT, 32'h0, 32'hffff);
      ready_force_low = 1'b0;
    end
    wait_correct(4);
  endtask

  // A loop whose last FP is plain, with its end at halfword 0 of the next FP,
  // and a jump out of the loop that ends at halfword 14 of that FP. The code
  // at the target jumps back to the last EP. In every iteration the jump must
  // be predicted to its target, and the EPs from the target to the last EP
  // belong to the iteration of the jump.
  task automatic exit_loop(int first, int last, int jump, int target, logic [1:0] kind, int count);
    redirect_t r;
    int        seen = '0;
    bit        outside = '0;
    bit        reported = '0;
    sighting_t jump_sighting;
    iterations_at.delete();
    r = loop_redirect(ep_pc[first], ep_end[last], count, REASON_TEST);
    r.kind = kind;
    test_redirect = r;
    test_redirect_pending = 1'b1;
    wait_redirect_taken();
    sightings.delete();
    sighting_log = 1'b1;
    wait_iterations(last, count, 3000);
    sighting_log = 1'b0;
    check_iterations(last, count);

    foreach (sightings[i]) begin
      if (sightings[i].pc == ep_pc[jump]) begin
        jump_sighting = sightings[i];
        seen++;
        outside = 1'b1;
        if (!jump_sighting.pred_hit || !jump_sighting.pred_taken || !same(jump_sighting.next_pc, ep_pc[target]))
          fail($sformatf("loop %h to %h, kind %0d, count %0d: the jump at %h ending at %h, halfword 14 of the last FP, in iteration %0d has pred_hit %b taken %b next %h, expected a taken jump to %h, as a jump entry always predicts taken",
                         ep_pc[first], ep_end[last], kind, count, ep_pc[jump], ep_end[jump], seen,
                         jump_sighting.pred_hit, jump_sighting.pred_taken, jump_sighting.next_pc, ep_pc[target]));
      end else if (outside) begin
        if (!reported && (!sightings[i].loop_active || sightings[i].loop_remaining != jump_sighting.loop_remaining)) begin
          fail($sformatf("loop %h to %h, kind %0d, count %0d: the EP at %h after the exit at %h in iteration %0d has loop_active %b remaining %0d, expected 1 %0d, as a loop stays active until its count is used up",
                         ep_pc[first], ep_end[last], kind, count, sightings[i].pc, ep_pc[jump], seen,
                         sightings[i].loop_active, sightings[i].loop_remaining, jump_sighting.loop_remaining));
          reported = 1'b1;
        end
        if (sightings[i].pc == ep_pc[last]) outside = 1'b0;
      end
    end
    if (seen != count)
      fail($sformatf("loop %h to %h, kind %0d: the jump at %h was accepted in %0d of %0d iterations", ep_pc[first],
                     ep_end[last], kind, ep_pc[jump], seen, count));
    wait_correct(4);
  endtask

  // A loop that starts after the lead EP of its first FP. The lead is
  // resolved as a taken jump once the first iteration has been accepted, so
  // its entry is written after the head's capture. Its exit is the loop
  // start, the point at which every iteration enters the FP, so the entry
  // is never taken and the replay must keep 1.0 EP a cycle.
  task automatic late_entry_loop(string name, int lead, int first, int last, int target);
    resolve_t r;
    real      rate;

    // Every FP into the cache
    redirect_to(lead);
    wait_correct(last - first + 5);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;

    // Lead accepted, then the loop
    redirect_to(lead);
    wait_correct(1);
    iterations_at.delete();
    loop_iterations = 0;
    loop_measure = 1'b1;
    loop_measure_from = 4;
    test_redirect = loop_redirect(ep_pc[first], ep_end[last], 12, REASON_TEST);
    test_redirect_pending = 1'b1;
    wait_redirect_taken();
    wait_iterations(last, 1, 3000);

    // Lead resolved, then a stall that lets the queued write land
    r = '0;
    r.kind    = KIND_JUMP;
    r.taken   = 1'b1;
    r.exit_pc = ep_pc[first];
    r.target  = ep_pc[target];
    r.due     = cycle + 1;
    if (resolves.size() != 0 && resolves[$].due >= r.due) r.due = resolves[$].due + 1;
    resolves.push_back(r);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;

    wait_loop_done();
    loop_measure = 1'b0;
    loop_measure_from = 2;
    check_iterations(last, 12);
    rate = real'(loop_measure_eps) / real'(loop_measure_last - loop_measure_first + 1);
    $display("loop %s with the lead at %h resolved after the capture: %0d EPs in %0d cycles over iterations 4 to 12",
             name, ep_pc[lead], loop_measure_eps, loop_measure_last - loop_measure_first + 1);
    if (rate < loop_figure) loop_figure = rate;
    if (rate < 1.0)
      fail($sformatf("loop %s from %h: with the jump at %h, whose exit is the loop start, resolved taken in iteration 2, the loop replays at %0.3f EP a cycle over iterations 4 to 12, expected 1.000, as an exit at the point of entry is never taken",
                     name, ep_pc[first], ep_pc[lead], rate));
    loop_figures++;
    wait_correct(4);
  endtask

  task automatic print_redirect_figure();
    if (redirect_hits > 0) $display("FIGURE redirect_cycles %0d", redirect_worst);
    else $display("note: no redirect to a cache or loop-buffer hit was measured");
    if (redirect_worst_two >= 0) $display("note: worst hit redirect to a two-FP EP %0d cycles", redirect_worst_two);
    if (redirect_worst_one >= 0) $display("note: worst hit redirect to a one-FP EP %0d cycles", redirect_worst_one);
    if (redirect_worst_recent >= 0)
      $display("note: worst redirect to a line returned by L2 less than %0d cycles before, %0d cycles", HIT_SETTLE,
               redirect_worst_recent);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     start_reads = '0;
    longint start_eps = '0;
    longint start_cycle = '0;
    real    rate;
    void'(build_workload(256, 340, 8));
    l2_latency_min = 8;
    l2_latency_max = 20;
    reset_all(main_first);
    wait_started();

    // Warm-up, two passes
    while (site_runs[main_jump] < 2 && cycle < 30000) @(posedge clk);
    start_eps = correct_eps;
    start_cycle = cycle;
    start_reads = l2_requests;
    predict_check = 1'b1;
    wait_cycles(4000);
    predict_check = 1'b0;
    rate = real'(correct_eps - start_eps) / real'(cycle - start_cycle);
    begin
      int alone = '0;
      foreach (site_alone[e]) if (site_alone[e]) alone++;
      $display("workload: %0d EPs in %0d cycles, %0d L2 reads, %0d mispredictions in all, %0d of %0d sites checked for prediction",
               correct_eps - start_eps, cycle - start_cycle, l2_requests - start_reads, mispredicts, alone,
               site_alone.size());
    end
    $display("FIGURE cache_ep_per_cycle %0.3f", rate);
    if (rate < 0.9) fail($sformatf("workload runs at %0.3f EP a cycle from the cache", rate));

    // The program holds at most two FPs in any cache set, so after warm-up
    // it must run without reading L2
    if (l2_requests != start_reads)
      fail($sformatf("%0d L2 reads while the workload should run from the cache", l2_requests - start_reads));
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: loop
  // ==========================================================================

  task automatic run_loop();
    layout_t layout;
    int      free = '0;
    int      spin = '0;
    int      first [16];
    int      last [16];
    int      handler = '0;
    int      resume_handler = '0;
    int      handler_last = '0;
    int      outer_last = '0;
    int      inner_first = '0;
    int      inner_last = '0;
    int      errors = '0;
    int      reply_first = '0;
    int      reply_last = '0;
    int      reply_fp = '0;
    int      header_first = '0;
    int      head_first = '0;
    int      head_last = '0;
    int      span_first [2];
    int      span_last [2];
    int      exit_first = '0;
    int      exit_last = '0;
    int      exit_jump = '0;
    int      exit_target = '0;
    int      hit_first = '0;
    int      hit_last = '0;
    int      counter_first = '0;
    int      counter_last = '0;
    int      late_lead [2];
    int      late_first [2];
    int      late_last [2];
    int unsigned drawn = '0;

    // Every case is laid out before reset, so that no prefetch sees an
    // unwritten FP. The FPs from 2800 (0xAF0) put high address bits into
    // the loop registers and compares.
    spin = build_spin(2800, free);
    layout = default_layout();
    layout.compact_pct = 100;
    layout.pair_pct = 100;
    layout.fixed_length = 2;
    first[0] = build_loop(free, 0, 1, 4, 2, layout, last[0], free);
    first[1] = build_loop(free, 0, 1, 3, 2, wide_layout(3), last[1], free);
    first[2] = build_loop(free, 0, 1, 6, 2, wide_layout(3), last[2], free);
    first[3] = build_loop(free, 5, 2, 26, 3, default_layout(), last[3], free);
    first[4] = build_loop(free, 8, 0, 64, 12, wide_layout(8), last[4], free);
    first[11] = build_loop(free, 0, 0, 2, 6, wide_layout(8), last[11], free);
    first[12] = build_loop(free, 0, 0, 2, 6, wide_layout(4), last[12], free);
    first[13] = build_loop(free, 2, 0, 20, 4, default_layout(), last[13], free);
    set_site(pick_allowed(first[13] + 1, first[13] + 3), SITE_COND, first[13] + 5, PATTERN_AFTER, 3);
    set_site(pick_allowed(last[13] - 4, last[13] - 2), SITE_JUMP, last[13]);
    layout.compact_pct = 100;
    layout.pair_pct = 100;
    layout.fixed_length = 2;
    first[14] = build_loop(free, 0, 0, 14, 3, layout, last[14], free);
    set_site(last[14] - 2, SITE_JUMP, last[14]);
    first[15] = build_loop(free, 0, 0, 9, 2, wide_layout(1), last[15], free);
    first[5] = build_loop(free, 8, 0, 80, 24, wide_layout(8), last[5], free);
    first[6] = build_loop(free, 0, 0, 8, 2, wide_layout(4), last[6], free);
    set_site(first[6] + 3, SITE_COND, first[6] + 6, PATTERN_FIRST, 6);
    handler = build_handler(free, 4, free);
    first[7] = build_loop(free, 3, 1, 15, 2, default_layout(), last[7], free);
    first[8] = build_loop(free, 0, 0, 20, 2, wide_layout(4), last[8], free);
    error_mark[int'(ep_pc[first[8] + 6][30:4]) % IMAGE_FPS] = 1'b1;
    resume_handler = build_region({27'(free), 4'd2}, 6, wide_layout(2), free);
    handler_last = resume_handler + 3;
    set_loop_site(resume_handler, resume_handler + 1, handler_last, 3);
    set_site(resume_handler + 4, SITE_RTI);
    void'(build_spin(free, free));
    first[9] = build_loop(free, 6, 1, 12, 2, default_layout(), last[9], free);
    first[10] = build_region({27'(free), 4'd4}, 14, default_layout(), free);
    outer_last = pick_allowed_back(first[10] + 10, first[10] + 11);
    inner_first = first[10] + 4;
    inner_last = pick_allowed_back(inner_first + 2, inner_first + 3);
    set_loop_site(pick_allowed_back(first[10], inner_first - 1), inner_first, inner_last, 4);
    void'(build_spin(free, free));

    // A one-FP loop 16 FPs past the rest, so that no fetch or prefetch has
    // read its FP before the loop starts and the head is taken from the
    // fill reply
    layout.compact_pct = 100;
    layout.pair_pct = 100;
    layout.fixed_length = 2;
    reply_first = build_loop(free + 16, 0, 0, 4, 2, layout, reply_last, free);
    reply_fp = int'(ep_pc[reply_first][30:4]) % IMAGE_FPS;
    if (int'(ep_end[reply_last][30:4]) % IMAGE_FPS != reply_fp)
      fail("builder: the fill-reply loop spans more than one FP");

    // Three header FPs of two EPs each, and a loop of four full FPs whose
    // first EP is a conditional resolved to its own end
    header_first = build_region({27'(free), 4'd0}, 6, header_layout(), free);
    void'(build_spin(free, free));
    head_first = build_loop(free, 0, 0, 4, 2, wide_layout(8), head_last, free);
    set_site(head_first, SITE_COND, head_first + 1);

    // The cases below are laid out from a saved random state, which is then
    // restored, so that the draws of the cases above stay as they were
    drawn = random_state;

    // Loops of 8 and 32 full EPs from halfword 8, so that every EP spans two FPs
    span_first[0] = build_loop(free, 8, 0, 8, 4, wide_layout(8), span_last[0], free);
    span_first[1] = build_loop(free, 8, 0, 32, 4, wide_layout(8), span_last[1], free);

    // Three plain FPs of one-instruction EPs. The jump at word 6 of the last
    // FP leaves the loop, and the code at its target jumps back to word 7.
    exit_first = build_loop(free, 0, 0, 24, 4, wide_layout(1), exit_last, free);
    exit_jump = exit_first + 22;
    exit_target = build_region({27'(free), 4'd0}, 3, wide_layout(2), free);
    void'(build_spin(free, free));
    set_site(exit_jump, SITE_JUMP, exit_target);
    set_site(exit_target + 2, SITE_JUMP, exit_last);
    if (exit_last != exit_first + 23 || ep_end[exit_jump][3:0] != 4'd14 ||
        ep_end[exit_last] != {ep_pc[exit_first][30:4] + 27'd3, 4'd0})
      fail("builder: the exit loop does not end at word 7 of its third FP");

    // Five full FPs, with target-buffer entries in the first and third
    hit_first = build_loop(free, 0, 0, 5, 2, wide_layout(8), hit_last, free);

    // Four full FPs, for the head FP's counter after an invalidate
    counter_first = build_loop(free, 0, 0, 4, 2, wide_layout(8), counter_last, free);

    // Loops of 8 and 32 full EPs from halfword 8, each behind a lead EP of
    // four instructions in words 0 to 3 of its first FP
    for (int k = 0; k < 2; k++) begin
      late_first[k] = build_loop(free, 8, 0, k == 0 ? 8 : 32, 4, wide_layout(8), late_last[k], free);
      late_lead[k] = build_lead(int'(ep_pc[late_first[k]][30:4]), 4);
      if (ep_seq[late_lead[k]] != ep_pc[late_first[k]] || ep_fps[late_lead[k]] != 1)
        fail("builder: a lead EP does not end at halfword 8 of its FP");
    end
    random_state = drawn;

    mark_alone_sites();
    reset_all(spin);
    wait_started();
    wait_correct(4);

    // Replay rate: one, two and three FPs, mixed, 65 FPs
    measured_loop("one FP", first[0], last[0], 12);
    measured_loop("two FPs", first[1], last[1], 12);
    measured_loop("three FPs", first[2], last[2], 12);
    measured_loop("mixed", first[3], last[3], 6);
    measured_loop("65 FPs", first[4], last[4], 4);
    measured_loop("one full FP, aligned", first[12], last[12], 8);
    measured_loop("two full FPs, aligned", first[11], last[11], 8);
    measured_loop("last EP alone in word 0", first[15], last[15], 8);
    if (l2_request_count[reply_fp] != 0) fail("the FP of the fill-reply loop was read before its loop");
    measured_loop("one FP from a fill reply", reply_first, reply_last, 12);
    if (l2_request_count[reply_fp] == 0) fail("the FP of the fill-reply loop was never read from L2");
    measured_loop("8 EPs over 9 FPs", span_first[0], span_last[0], 8);
    measured_loop("32 EPs over 33 FPs", span_first[1], span_last[1], 8);
    measured_loop("64 EPs over 65 FPs", first[4], last[4], 8);

    // Longer than the loop buffer, runs from the cache
    iterations_at.delete();
    redirect_to(first[5], REDIRECT_LOOP, last[5], 3);
    wait_iterations(last[5], 3);
    check_iterations(last[5], 3);

    // Branch over FP k+2 for six iterations, then a resume into it
    iterations_at.delete();
    redirect_to(first[6], REDIRECT_LOOP, last[6], 10);
    wait_iterations(last[6], 10);
    check_iterations(last[6], 10);

    // Branches in the first and last FP of a loop, predicted exactly once
    // both have settled
    iterations_at.delete();
    redirect_to(first[13], REDIRECT_LOOP, last[13], 8);
    wait_iterations(last[13], 5);
    predict_check = 1'b1;
    wait_iterations(last[13], 8);
    predict_check = 1'b0;
    check_iterations(last[13], 8);

    // A jump two EPs before the loop end in the same FP, predicted from the
    // third iteration on, since its target-buffer write can wait while the
    // replay reads the array
    iterations_at.delete();
    redirect_to(first[14], REDIRECT_LOOP, last[14], 6);
    wait_iterations(last[14], 2);
    predict_check = 1'b1;
    wait_iterations(last[14], 6);
    predict_check = 1'b0;
    check_iterations(last[14], 6);

    // Interrupt in iteration 1
    iterations_at.delete();
    redirect_to(first[7], REDIRECT_LOOP, last[7], 6);
    wait_correct(4);
    interrupt(handler);
    wait_iterations(last[7], 6);
    check_iterations(last[7], 6);

    // AXI error on a captured FP in iteration 1
    iterations_at.delete();
    errors = bus_error_eps;
    redirect_to(first[8], REDIRECT_LOOP, last[8], 5);
    wait_iterations(last[8], 5);
    check_iterations(last[8], 5);
    if (bus_error_eps == errors) fail("no bus-error EP from the failing loop FP");

    // Interrupt in iteration 4, a handler with its own loop, then resume
    iterations_at.delete();
    redirect_to(first[9], REDIRECT_LOOP, last[9], 8);
    wait_iterations(last[9], 3);
    wait_correct(5);
    interrupt(resume_handler);
    wait_iterations(last[9], 8);
    wait_correct(4);
    check_iterations(last[9], 8);
    check_iterations(handler_last, 3);

    // Nested loop requests
    iterations_at.delete();
    redirect_to(first[10], REDIRECT_LOOP, outer_last, 3);
    wait_iterations(outer_last, 3);
    wait_correct(4);
    check_iterations(outer_last, 3);
    check_iterations(inner_last, 12);

    // Loop from halfword 7 of a header FP to the end of the next, at word 6,
    // with the end in each form: first stalled after the final iteration,
    // then with a target-buffer entry at the last EP, which the wraps
    // override
    for (int form = 0; form < 2; form++) header_loop(header_first + 1, header_first + 3, 2, form == 1, 1'b1);
    inject_resolve(KIND_JUMP, ep_end[header_first + 3], ep_pc[spin], 1'b0);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    for (int form = 0; form < 2; form++) header_loop(header_first + 1, header_first + 3, 4, form == 1, 1'b0);

    // The head FP's counter, with a taken resolve in every iteration and
    // dispatch_ready at random. A reading may lag the last resolve but must
    // never fall below an earlier one.
    begin
      string readings = "";
      int    previous = '0;
      int    seen = '0;
      bit    fell = '0;
      iterations_at.delete();
      ready_stall_pct = 50;
      ready_stall_max = 1;
      redirect_to(head_first, REDIRECT_LOOP, head_last, 16);
      sightings.delete();
      sighting_log = 1'b1;
      wait_iterations(head_last, 16, 6000);
      ready_stall_pct = 0;
      sighting_log = 1'b0;
      check_iterations(head_last, 16);
      foreach (sightings[i]) begin
        if (sightings[i].pc != ep_pc[head_first]) continue;
        if (seen > 0 && int'(sightings[i].pred_counter) < previous) fell = 1'b1;
        previous = int'(sightings[i].pred_counter);
        readings = {readings, $sformatf(" %0d", previous)};
        seen++;
      end
      $display("loop head FP %h: counters of the EP at %h:%s", ep_pc[head_first][30:4], ep_pc[head_first], readings);
      if (fell || seen != 16 || previous != 3)
        fail($sformatf("loop head FP %h: the conditional EP at %h resolved taken %0d times carried counters%s, expected a rise to 3 that never falls",
                       ep_pc[head_first][30:4], ep_pc[head_first], seen, readings));
      wait_correct(4);
    end

    // Jump out of the loop from halfword 14 of its last FP, trained after a
    // plain redirect, then run as a loop of 4, a loop of 1 and a resume that
    // replaces another loop
    redirect_to(exit_jump);
    wait_correct(8);
    ready_force_low = 1'b1;
    wait_cycles(40);
    ready_force_low = 1'b0;
    redirect_to(exit_jump);
    sightings.delete();
    sighting_log = 1'b1;
    wait_correct(1);
    sighting_log = 1'b0;
    if (!sightings[0].pred_hit || !sightings[0].pred_taken || !same(sightings[0].next_pc, ep_pc[exit_target]))
      fail($sformatf("jump at %h resolved taken to %h: after a plain redirect pred_hit %b taken %b next %h, expected a hit to %h",
                     ep_pc[exit_jump], ep_pc[exit_target], sightings[0].pred_hit, sightings[0].pred_taken,
                     sightings[0].next_pc, ep_pc[exit_target]));
    wait_correct(8);
    exit_loop(exit_first, exit_last, exit_jump, exit_target, REDIRECT_LOOP, 4);
    exit_loop(exit_first, exit_last, exit_jump, exit_target, REDIRECT_LOOP, 1);
    iterations_at.delete();
    redirect_to(first[0], REDIRECT_LOOP, last[0], 12);
    wait_iterations(last[0], 2);
    exit_loop(exit_first, exit_last, exit_jump, exit_target, REDIRECT_RESUME, 4);

    // Entries written for the head FP and the third FP of a loop after its
    // first iteration. Each EP is resolved once, so its entry stays in one
    // way and must be shown from the iteration in which it first hits on.
    begin
      int probe [2];
      probe[0] = hit_first;
      probe[1] = hit_first + 2;
      iterations_at.delete();
      jump_once[ep_pc[probe[0]]] = 1'b1;
      jump_once[ep_pc[probe[1]]] = 1'b1;
      ready_stall_pct = 50;
      ready_stall_max = 1;
      redirect_to(hit_first, REDIRECT_LOOP, hit_last, 30);
      sightings.delete();
      sighting_log = 1'b1;
      wait_iterations(hit_last, 30, 6000);
      ready_stall_pct = 0;
      sighting_log = 1'b0;
      check_iterations(hit_last, 30);
      for (int k = 0; k < 2; k++) begin
        string ways = "";
        int    seen = '0;
        int    first_hit = -1;
        bit    way = '0;
        bit    lost = '0;
        foreach (sightings[i]) begin
          if (sightings[i].pc != ep_pc[probe[k]]) continue;
          ways = {ways, sightings[i].pred_hit ? $sformatf("%0d", sightings[i].pred_way) : "-"};
          if (sightings[i].pred_hit && first_hit < 0) begin
            first_hit = seen;
            way = sightings[i].pred_way;
          end else if (first_hit >= 0 && (!sightings[i].pred_hit || sightings[i].pred_way != way)) begin
            lost = 1'b1;
          end
          seen++;
        end
        $display("loop FP %h: ways of the hits of the EP at %h: %s", ep_pc[probe[k]][30:4], ep_pc[probe[k]], ways);
        if (lost || first_hit < 0 || seen != 30)
          fail($sformatf("loop FP %h: the EP at %h, resolved once as a taken jump, shows the hit way %s over %0d iterations ('-' no hit), expected a hit in one way in every iteration once its entry is written",
                         ep_pc[probe[k]][30:4], ep_pc[probe[k]], ways, seen));
      end
      wait_correct(4);
    end

    // The head FP's counter written in the cycle after a loop redirect, and
    // then after a resume, each with the head FP read from L2 after an
    // invalidate. Every iteration after the first must carry the new value.
    l2_latency_min = 12;
    l2_latency_max = 12;
    for (int variant = 0; variant < 2; variant++) begin
      sighting_t  plain;
      redirect_t  r;
      logic [1:0] written;
      string      readings = "";
      string      kind = "";
      int         seen = '0;
      bit         stale = '0;
      longint     met = '0;

      redirect_to(counter_first);
      sightings.delete();
      sighting_log = 1'b1;
      wait_correct(1);
      sighting_log = 1'b0;
      plain = sightings[0];
      written = plain.pred_counter == 2'd3 ? 2'd3 : plain.pred_counter + 2'd1;
      wait_correct(8);
      invalidate();
      ready_force_low = 1'b1;
      wait_cycles(30);
      ready_force_low = 1'b0;

      iterations_at.delete();
      met = redirect_resolve_same;
      resolve_as_seen(KIND_COND, 1'b1, ep_end[counter_first], ep_end[counter_first], plain);
      r = loop_redirect(ep_pc[counter_first], ep_end[counter_last], 12, REASON_TEST);
      kind = "a loop redirect";
      if (variant == 1) begin
        r.kind = REDIRECT_RESUME;
        kind = "a resume";
      end
      test_redirect = r;
      test_redirect_pending = 1'b1;
      ready_stall_pct = 40;
      ready_stall_max = 1;
      wait_redirect_taken();
      if (redirect_resolve_same != met + 1) fail("the resolve of the head FP's EP missed the edge of its redirect");
      sightings.delete();
      sighting_log = 1'b1;
      wait_iterations(counter_last, 12, 6000);
      ready_stall_pct = 0;
      sighting_log = 1'b0;
      check_iterations(counter_last, 12);
      foreach (sightings[i]) begin
        if (sightings[i].pc != ep_pc[counter_first]) continue;
        readings = {readings, $sformatf(" %0d", sightings[i].pred_counter)};
        if (seen > 0 && sightings[i].pred_counter != written) stale = 1'b1;
        seen++;
      end
      $display("loop head FP %h after %s: counters of the EP at %h:%s", ep_pc[counter_first][30:4], kind,
               ep_pc[counter_first], readings);
      if (stale || seen != 12)
        fail($sformatf("loop head FP %h read from L2: after %s with a resolve writing %0d at its edge, the EP at %h carried counters%s in iterations 1 to 12, expected %0d from iteration 2 on, as the write lands in the cycle after the resolve",
                       ep_pc[counter_first][30:4], kind, written, ep_pc[counter_first], readings, written));
      wait_correct(4);
    end
    l2_latency_min = 3;
    l2_latency_max = 8;

    // An entry ahead of the loop start in the head FP, written after the
    // head's capture
    late_entry_loop("8 EPs over 9 FPs", late_lead[0], late_first[0], late_last[0], spin);
    late_entry_loop("32 EPs over 33 FPs", late_lead[1], late_first[1], late_last[1], spin);

    $display("FIGURE loop_ep_per_cycle %0.3f", loop_figure);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: virus
  // ==========================================================================

  function automatic int build_virus(int fp, int count, output int next_free);
    int first = '0;
    first = ep_pc.size();
    for (int k = 0; k < count; k++) begin
      logic [27:0] bits = '0;
      bits = k[0] ? 28'h5555555 : 28'haaaaaaa;
      for (int w = 0; w < 8; w++) begin
        logic [2:0] slot = '0;
        slot = k[0] ? 3'(7 - w) : 3'(w);
        image[(fp + k) % IMAGE_FPS][32*w +: 32] = {bits, slot, w != 7};
      end
    end
    next_free = fp + count;
    for (int k = 0; k < count; k++) begin
      ep_t ep;
      ep = decode_ep({27'(fp + k), 4'd0});
      ep_pc.push_back(ep.pc);
      ep_end.push_back(ep.end_pc);
      ep_seq.push_back(ep.seq_pc);
      ep_length.push_back(int'(ep.length));
      ep_fps.push_back(1);
      site_kind.push_back(SITE_NONE);
      site_target.push_back(0);
      site_pattern.push_back(0);
      site_param.push_back(0);
      site_last.push_back(0);
      site_count.push_back(0);
      site_runs.push_back(0);
      ep_index[ep.pc] = first + k;
    end
    return first;
  endfunction

  task automatic run_virus();
    int  free = '0;
    int  first = '0;
    int  spin = '0;
    longint start_eps = '0;
    first = build_virus(400, 16, free);
    spin = build_spin(free, free);
    l2_latency_min = 2;
    l2_latency_max = 2;
    reset_all(spin);
    wait_started();
    wait_correct(4);
    virus_load_return = 1'b1;
    iterations_at.delete();
    redirect_to(first, REDIRECT_LOOP, first + 15, 1300);
    virus_resolves = 1'b1;
    fallthrough_entries = 1'b1;
    start_eps = correct_eps;
    wait_cycles(20000);
    virus_resolves = 1'b0;
    $display("virus: %0d EPs in 20000 cycles", correct_eps - start_eps);
    for (int k = 0; k < 3; k++) begin
      redirect_to(first + 4 * k, REDIRECT_LOOP, first + 15, 2);
      wait_correct(20);
    end
    if (correct_eps - start_eps < 18000) fail("virus loop did not run at speed");
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: fill
  // ==========================================================================

  // Straight-line EPs of eight from FPs that all miss, with the resolves and
  // load-return toggling of the virus. FP pairs alternate between a pattern
  // and its complement, and the second beat of an FP is the complement of
  // its first, so axi_rdata toggles in three beats of four and every
  // line-buffer bit changes at each write.
  task automatic run_fill();
    localparam int FILL_BASE   = 64;
    localparam int FILL_FPS    = 4000;
    localparam int FILL_CYCLES = 10000;
    int     first = '0;
    int     free = '0;
    int     start_beats = '0;
    int     start_reads = '0;
    longint start_cycle = '0;
    longint start_eps = '0;
    real    rate;
    first = ep_pc.size();
    for (int k = 0; k < FILL_FPS; k++) begin
      bit          flip = '0;
      logic [27:0] payload = '0;
      logic [2:0]  slot = '0;
      ep_t         ep;
      flip = k[1];
      for (int w = 0; w < 4; w++) begin
        payload = flip ? 28'h5555555 : 28'haaaaaaa;
        slot = flip ? 3'(7 - w) : 3'(w);
        image[FILL_BASE + k][32*w +: 32]     = {payload, slot, 1'b1};
        image[FILL_BASE + k][32*w+128 +: 32] = {~payload, ~slot, w != 3};
      end
      ep = decode_ep({27'(FILL_BASE + k), 4'd0});
      ep_pc.push_back(ep.pc);
      ep_end.push_back(ep.end_pc);
      ep_seq.push_back(ep.seq_pc);
      ep_length.push_back(int'(ep.length));
      ep_fps.push_back(1);
      site_kind.push_back(SITE_NONE);
      site_target.push_back(0);
      site_pattern.push_back(0);
      site_param.push_back(0);
      site_last.push_back(0);
      site_count.push_back(0);
      site_runs.push_back(0);
      ep_index[ep.pc] = first + k;
      if (ep.length != 8 || ep.illegal || ep.fp_count != 1)
        fail($sformatf("builder: fill FP %0d does not hold one legal EP of eight", k));
    end
    void'(build_spin(FILL_BASE + FILL_FPS, free));
    l2_latency_min = 1;
    l2_latency_max = 1;
    reset_all(first);
    wait_started();

    // Stream
    wait_correct(64);
    virus_load_return = 1'b1;
    virus_resolves = 1'b1;
    fallthrough_entries = 1'b1;
    start_cycle = cycle;
    start_beats = l2_beats_out;
    start_reads = l2_requests;
    start_eps = correct_eps;
    wait_cycles(FILL_CYCLES);
    virus_resolves = 1'b0;
    rate = real'(l2_beats_out - start_beats) / real'(cycle - start_cycle);
    $display("fill: %0d beats of %0d reads and %0d EPs in %0d cycles", l2_beats_out - start_beats,
             l2_requests - start_reads, correct_eps - start_eps, cycle - start_cycle);
    $display("FIGURE fill_beats_per_cycle %0.3f", rate);

    // Every FP is read once, so each fill is a miss that allocates
    for (int k = 0; k < FILL_FPS; k++)
      if (l2_request_count[FILL_BASE + k] > 1)
        fail($sformatf("fill FP %0d read %0d times", k, l2_request_count[FILL_BASE + k]));
    if (correct_eps - start_eps > longint'(FILL_FPS - 64) || l2_requests - start_reads == 0)
      fail($sformatf("fill stream ran %0d EPs of %0d FPs", correct_eps - start_eps, FILL_FPS));
  endtask

  // ==========================================================================
  // Run: redirect
  // ==========================================================================

  // Two FPs of four EPs at the first FP from fp whose target-buffer set
  // holds no other site. EP 1 jumps to EP 4 and EP 7 jumps back to main.
  function automatic int build_way_region(int fp, bit search);
    int first = '0;
    int unused = '0;
    bit taken [256];
    for (int e = 0; e < site_kind.size(); e++) begin
      logic [30:0] last;
      last = ep_end[e] - 31'd1;
      if (site_kind[e] != SITE_NONE) taken[int'(last[11:4])] = 1'b1;
    end
    while (search && (taken[fp % 256] || taken[(fp + 1) % 256])) fp++;
    first = build_region({27'(fp), 4'd0}, 8, wide_layout(2), unused);
    set_site(first + 1, SITE_JUMP, first + 4);
    set_site(first + 7, SITE_JUMP, main_first);
    return first;
  endfunction

  // A conditional entry of the EP x to the EP at target, with counter 2, and
  // a not-taken resolve of x at edge offset of a plain redirect to x (edge
  // 0). Each round first writes the counter and the entry afresh and checks
  // that x shows both.
  sighting_t entry_seen;
  bit        entry_known = 1'b0;

  task automatic entry_counter_case(int x, int target, int offset, bit waits);
    resolve_t    r;
    sighting_t   seen;
    longint      redirect_edge = '0;
    int          fp = '0;
    string       when = "";

    // Counter 1 moved to 2, and the entry in the way it was seen in
    r = '0;
    r.kind    = KIND_COND;
    r.taken   = 1'b1;
    r.exit_pc = ep_end[x];
    r.target  = ep_pc[target];
    r.counter = 2'd1;
    r.way     = entry_known ? entry_seen.pred_way : 1'b0;
    r.hit     = entry_known ? entry_seen.pred_hit : 1'b0;
    r.due     = cycle + 1;
    if (resolves.size() != 0 && resolves[$].due >= r.due) r.due = resolves[$].due + 1;
    resolves.push_back(r);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;

    redirect_to(x);
    sightings.delete();
    sighting_log = 1'b1;
    wait_correct(1);
    sighting_log = 1'b0;
    entry_seen = sightings[0];
    entry_known = 1'b1;
    if (!entry_seen.pred_hit || !entry_seen.pred_taken || entry_seen.pred_counter != 2'd2 ||
        !same(entry_seen.next_pc, ep_pc[target]))
      fail($sformatf("conditional EP at %h written with counter 2 and an entry to %h: pred_hit %b taken %b counter %0d next %h, expected a hit taken to %h with counter 2",
                     ep_pc[x], ep_pc[target], entry_seen.pred_hit, entry_seen.pred_taken, entry_seen.pred_counter,
                     entry_seen.next_pc, ep_pc[target]));
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;

    // The resolve as x came with, and the redirect at edge 0
    if (resolves.size() != 0) fail("a resolve was still queued before the counter case");
    redirect_edge = cycle + 2;
    r.taken   = 1'b0;
    r.counter = 2'd2;
    r.way     = entry_seen.pred_way;
    r.hit     = entry_seen.pred_hit;
    r.due     = redirect_edge + longint'(offset);
    resolves.push_back(r);
    @(posedge clk);
    test_redirect = flow_redirect(ep_pc[x], '0, REASON_TEST);
    test_redirect_pending = 1'b1;
    wait_redirect_taken();
    if (last_redirect_cycle != redirect_edge)
      fail($sformatf("the redirect of the counter case was taken at cycle %0d, expected %0d", last_redirect_cycle, redirect_edge));
    sightings.delete();
    sighting_log = 1'b1;
    wait_correct(1);
    sighting_log = 1'b0;
    seen = sightings[0];

    // With the cache disabled the write must come while the FP waits
    fp = int'(ep_pc[x][30:4]) % IMAGE_FPS;
    if (waits && (l2_last_request[fp] < redirect_edge || l2_last_serve[fp] <= redirect_edge + longint'(offset) + 1))
      fail($sformatf("FP %h of the counter case was asked for at cycle %0d and returned at %0d, expected a read after the redirect at %0d returning after the write at %0d",
                     fp, l2_last_request[fp], l2_last_serve[fp], redirect_edge, redirect_edge + longint'(offset) + 1));
    when = waits ? " while its FP waits on L2" : "";
    if (seen.pc != ep_pc[x] || seen.pred_counter != 2'd1 || seen.pred_taken || !same(seen.next_pc, ep_end[x]))
      fail($sformatf("conditional EP at %h with counter 2 and an entry to %h, resolved not taken at edge %0d of a plain redirect to it%s: offered at %h with pred_counter %0d taken %b next %h, expected counter 1, not taken, next %h",
                     ep_pc[x], ep_pc[target], offset, when, seen.pc, seen.pred_counter, seen.pred_taken,
                     seen.next_pc, ep_end[x]));
    redirect_to(main_first);
    wait_correct(20);
  endtask

  task automatic run_redirect();
    int free = '0;
    int handler_a = '0;
    int handler_b = '0;
    int cold = '0;
    int cold_last = '0;
    int stale_first = '0;
    int stale_jump = '0;
    int fresh_first = '0;
    int spares [4];
    int fresh_wide = '0;
    int unused = '0;
    int next_first = '0;
    int jump = '0;
    logic [30:0] old_exit = '0;
    int way_first [2];
    int early_first = '0;
    int early_jump = '0;
    int chain [16];
    int chain_root = '0;
    int chain_jump = '0;
    int extra = '0;
    longint chain_start = '0;
    int header_first = '0;
    int call_first = '0;
    int form_call = '0;
    int form_first [3];
    int form_gap [3];
    int counter_first = '0;
    int unsigned drawn = '0;

    free = build_workload(256, 240, 6);
    handler_a = build_handler(free, 4, free);
    handler_b = build_handler(free, 3, free);
    cold = build_region({27'(free + 40), 4'd6}, 24, default_layout(), free);
    cold_last = pick_allowed_back(cold + 20, cold + 23);
    set_site(cold_last, SITE_JUMP, main_first);
    for (int round = 0; round < 4; round++) begin
      spares[round] = build_region({27'(free + 60 + 4 * round), 4'd0}, 4, default_layout(), unused);
      set_site(pick_allowed_back(spares[round] + 1, spares[round] + 3), SITE_JUMP, main_first);
    end
    stale_first = build_region({27'(free + 100), 4'd0}, 10, wide_layout(4), unused);
    set_site(stale_first + 1, SITE_JUMP, stale_first + 4);
    set_site(stale_first + 9, SITE_JUMP, stale_first);
    fresh_wide = build_region({27'(free + 140), 4'd4}, 6, wide_layout(8), unused);
    set_site(fresh_wide + 5, SITE_JUMP, fresh_wide);
    next_first = build_region({27'(free + 120), 4'd4}, 8, default_layout(), unused);
    jump = pick_allowed(next_first + 1, next_first + 3);
    set_site(jump, SITE_JUMP, jump + 1);
    set_site(pick_allowed_back(next_first + 5, next_first + 7), SITE_JUMP, next_first);

    // Single-instruction EPs, so that the jump is the only instruction of
    // its FP that is not dropped after the exit
    extra = free + 200;
    early_first = build_region({27'(extra), 4'd0}, 10, wide_layout(1), extra);
    early_jump = early_first + 8;
    set_site(early_jump, SITE_JUMP, early_first);

    // A root that calls the innermost function alone and then the chain of
    // sixteen, so that the innermost return has an entry with another target
    chain_root = build_region({27'(extra), 4'd0}, 8, default_layout(), extra);
    for (int k = 0; k < 16; k++)
      chain[k] = build_region({27'(extra), 4'd0}, k == 15 ? 3 : 4, default_layout(), extra);
    for (int k = 0; k < 15; k++) begin
      set_site(pick_allowed(chain[k], chain[k] + 1), SITE_CALL, chain[k + 1]);
      set_site(pick_allowed_back(chain[k] + 2, chain[k] + 3), SITE_RETURN);
    end
    set_site(pick_allowed_back(chain[15] + 1, chain[15] + 2), SITE_RETURN);
    set_site(pick_allowed(chain_root + 1, chain_root + 2), SITE_CALL, chain[15]);
    set_site(pick_allowed(chain_root + 3, chain_root + 4), SITE_CALL, chain[0]);
    chain_jump = pick_allowed_back(chain_root + 6, chain_root + 7);
    set_site(chain_jump, SITE_JUMP, chain_root);

    // Four header FPs of two EPs each: two jumps and a call that end at
    // word 6, and a jump back to main. The call goes to the second EP of a
    // function of three.
    header_first = build_region({27'(extra), 4'd0}, 8, header_layout(), extra);
    call_first = build_region({27'(extra), 4'd0}, 4, wide_layout(2), extra);
    set_site(header_first + 1, SITE_JUMP, main_first);
    set_site(header_first + 3, SITE_JUMP, main_first);
    set_site(header_first + 5, SITE_CALL, call_first + 1);
    set_site(header_first + 7, SITE_JUMP, main_first);
    set_site(call_first + 2, SITE_RETURN);

    // Three calls that end at word 6 of a header FP, to one function. The
    // return of each lands in the next header FP, whose second EP jumps back
    // to main. They are laid out from a saved random state, which is then
    // restored, so that the draws of the other cases stay as they were.
    drawn = random_state;
    form_call = build_region({27'(extra), 4'd0}, 3, wide_layout(2), extra);
    set_site(form_call + 2, SITE_RETURN);
    for (int k = 0; k < 3; k++) begin
      form_first[k] = build_region({27'(extra), 4'd0}, 4, header_layout(), extra);
      set_site(form_first[k] + 1, SITE_CALL, form_call);
      set_site(form_first[k] + 3, SITE_JUMP, main_first);
      if (ep_end[form_first[k] + 1][3:0] != 4'd14 || ep_pc[form_first[k] + 2][3:0] != 4'd0)
        fail("builder: a call of the form case does not end at word 6 of its FP");
    end
    random_state = drawn;

    // Laid out last, in a target-buffer set that no other site uses
    way_first[0] = build_way_region(extra, 1'b1);
    way_first[1] = build_way_region(int'(ep_pc[way_first[0]][30:4]) + 1024, 1'b0);

    // Two plain FPs in a target-buffer set of their own. EP 1 is the
    // conditional of the counter case, which only the case resolves, and its
    // entry names EP 4. Laid out from a saved random state, as above.
    drawn = random_state;
    counter_first = build_way_region(int'(ep_pc[way_first[0]][30:4]) + 2, 1'b1);
    set_site(counter_first + 1, SITE_NONE);
    random_state = drawn;

    // Boot redirect presented at the rise of rst_n and held
    reset_all(chain_root);
    wait_started();
    if (last_redirect_cycle - boot_presented < 256)
      fail($sformatf("first redirect taken %0d cycles after reset", last_redirect_cycle - boot_presented));

    // Calls nested sixteen deep, three times, from an empty stack. In the
    // first pass the committed stack is copied back after the mispredicted
    // sixteenth call, and the innermost return must still find its caller
    // there. The stalls give the target-buffer queue free cycles, which
    // fetch would otherwise take in every cycle of these short functions.
    return_check = 1'b1;
    return_checks = 0;
    ready_stall_pct = 30;
    ready_stall_max = 3;
    chain_start = cycle;
    while (site_runs[chain_jump] < 3 && cycle < chain_start + 5000) wait_correct(1);
    ready_stall_pct = 0;
    return_check = 1'b0;
    if (return_checks < 17) fail($sformatf("only %0d returns were checked against the return stack", return_checks));
    redirect_to(main_first);
    wait_correct(800);

    // An interrupt in each cycle of an earlier redirect's shadow
    for (int d = 1; d <= 6; d++) begin
      redirect_to(main_first + 8 * d);
      interrupt(d[0] ? handler_a : handler_b, d);
      wait_correct(40);
    end

    // Buffer full: the core stalls, then an interrupt
    ready_force_low = 1'b1;
    wait_cycles(40);
    interrupt(handler_a);
    wait_cycles(6);
    ready_force_low = 1'b0;
    wait_correct(40);

    // Buffer empty: an interrupt while the IFU waits on L2
    l2_latency_min = 30;
    l2_latency_max = 40;
    redirect_to(cold);
    wait_cycles(10);
    interrupt(handler_b);
    wait_correct(60);
    l2_latency_min = 3;
    l2_latency_max = 8;
    wait_correct(200);

    // A two-FP target as a fill beat arrives, with a resolve in the same cycle
    l2_latency_min = 2;
    l2_latency_max = 2;
    for (int round = 0; round < 4; round++) begin
      int target = '0;
      target = main_first + 20 + 30 * round;
      while (ep_fps[target] != 2 && target < main_last) target++;
      l2_hold_beats = 1'b1;
      redirect_to(spares[round]);
      wait_fill();
      wait_cycles(3 + round % 2);
      l2_hold_beats = 1'b0;
      test_redirect = flow_redirect(ep_pc[target], '0, REASON_TEST);
      test_redirect_pending = 1'b1;
      queue_resolve(KIND_COND, 1'b0, ep_end[main_first + 3], ep_pc[main_first + 5], round % 2);
      wait_redirect_taken();
      wait_correct(1);
      $display("two-FP target %h with a fill beat and a resolve: accepted %0d cycles after the redirect",
               ep_pc[target], last_accept_cycle - last_redirect_cycle);
      wait_correct(60);
    end
    l2_latency_min = 3;
    l2_latency_max = 8;

    // A target-buffer entry whose exit falls inside a full-width EP, from a
    // resolve that names code the IFU never fetched
    queue_resolve(KIND_JUMP, 1'b1, {ep_pc[fresh_wide][30:4] + 27'd1, 4'd0}, ep_pc[main_first], 1);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    stale_exit = {ep_pc[fresh_wide][30:4] + 27'd1, 4'd0};
    stale_checks = 0;
    stale_armed = 1'b1;
    redirect_to(fresh_wide);
    wait_correct(40);
    stale_armed = 1'b0;
    if (stale_checks == 0) fail("no EP covered the injected exit");
    redirect_to(main_first);
    wait_correct(60);

    // Stale target-buffer entry inside a full-width EP after a code change
    stale_jump = stale_first + 1;
    old_exit = ep_end[stale_jump];
    redirect_to(stale_first);
    wait_correct(120);
    redirect_to(main_first);
    wait_correct(20);

    snapshot_image();
    stale_window = 1'b1;
    begin
      layout_t layout;
      layout = wide_layout(8);
      fresh_first = build_region({ep_pc[stale_first][30:4], 4'd4}, 6, layout, free);
      set_site(fresh_first + 5, SITE_JUMP, fresh_first);
    end
    invalidate();
    stale_window = 1'b0;

    // The resolve of the old jump arrives after the invalidate
    queue_resolve(KIND_JUMP, 1'b1, old_exit, ep_pc[main_first], 1);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    stale_exit = old_exit;
    stale_checks = 0;
    stale_armed = 1'b1;
    redirect_to(fresh_first);
    wait_correct(60);
    stale_armed = 1'b0;
    if (stale_checks == 0) fail("no EP covered the stale exit");
    redirect_to(main_first);
    wait_correct(100);

    // A taken jump to its own fall-through is not a predicted discontinuity
    redirect_to(next_first);
    wait_correct(120);
    redirect_to(main_first);
    wait_correct(40);

    // A jump that ends at word 6 of a header FP, resolved with its end as
    // halfword 14 and, for the second jump, as halfword 0 of the next FP.
    // Both forms must give the same entry and a hit on the next redirect.
    for (int form = 0; form < 2; form++) begin
      int     jump_ep = '0;
      longint start = '0;
      jump_ep = header_first + 1 + 2 * form;
      resolve_next_form = form == 1;
      redirect_to(jump_ep);
      wait_correct(10);
      resolve_next_form = 1'b0;
      ready_force_low = 1'b1;
      wait_cycles(30);
      ready_force_low = 1'b0;
      redirect_to(jump_ep);
      start = last_redirect_cycle;
      sightings.delete();
      sighting_log = 1'b1;
      wait_correct(2);
      sighting_log = 1'b0;
      if (sightings[0].pc != ep_pc[jump_ep] || !sightings[0].pred_hit || !sightings[0].pred_taken ||
          !same(sightings[0].next_pc, ep_pc[main_first]) || sightings[0].cycle - start > 4)
        fail($sformatf("jump at %h resolved with its end %h given as %h: pred_hit %b taken %b next %h, accepted %0d cycles after the redirect, expected a hit to %h in 4",
                       ep_pc[jump_ep], ep_end[jump_ep], form == 1 ? normal(ep_end[jump_ep]) : ep_end[jump_ep],
                       sightings[0].pred_hit, sightings[0].pred_taken, sightings[0].next_pc,
                       sightings[0].cycle - start, ep_pc[main_first]));
      redirect_to(main_first);
      wait_correct(20);
    end

    // The same call target in both ways of the call's set, one entry for
    // each form of its end, and a return entry. The return to the call's
    // end enters the header FP at halfword 14, where no instruction lies,
    // and the stream must go on at the next FP. Resolves are held back so
    // that none rewrites an entry before the return.
    inject_resolve(KIND_CALL, ep_end[header_first + 5], ep_pc[call_first + 1], 1'b0);
    inject_resolve(KIND_CALL, normal(ep_end[header_first + 5]), ep_pc[call_first + 1], 1'b1);
    inject_resolve(KIND_RETURN, ep_end[call_first + 2], ep_pc[header_first + 6], 1'b0);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    resolve_delay = 40;
    redirect_to(header_first + 5);
    sightings.delete();
    sighting_log = 1'b1;
    wait_correct(5);
    sighting_log = 1'b0;
    resolve_delay = 3;
    if (sightings[0].pc != ep_pc[header_first + 5] || !sightings[0].pred_taken ||
        !same(sightings[0].next_pc, ep_pc[call_first + 1]) || sightings[2].pc != ep_pc[call_first + 2] ||
        !sightings[2].pred_taken || !same(sightings[2].next_pc, ep_pc[header_first + 6]))
      fail($sformatf("call at %h to %h and its return at %h were not predicted from their entries (call next %h, return next %h)",
                     ep_pc[header_first + 5], ep_pc[call_first + 1], ep_pc[call_first + 2], sightings[0].next_pc,
                     sightings[2].next_pc));
    else if (sightings[3].pc != ep_pc[header_first + 6])
      fail($sformatf("return at %h to the call's end %h: the next EP is at %h, expected %h",
                     ep_pc[call_first + 2], sightings[2].next_pc, sightings[3].pc, ep_pc[header_first + 6]));
    redirect_to(main_first);
    wait_correct(40);

    // Calls that end at word 6 of a header FP, resolved with hit clear with
    // the end as halfword 14, as halfword 0 of the next FP, and in both forms
    // in consecutive cycles, whose return is resolved as often. The return
    // enters the header FP at halfword 14, where an exit is never taken, so
    // the EP after it must come as soon as with the first form.
    for (int k = 0; k < 3; k++) begin
      int    call = '0;
      string form = "";
      call = form_first[k] + 1;
      form = k == 0 ? "as halfword 14" : k == 1 ? "as halfword 0 of the next FP" : "in both forms";
      resolve_next_form = k == 1;
      resolve_both_forms = k == 2;
      redirect_to(call);
      wait_correct(6);
      resolve_next_form = 1'b0;
      resolve_both_forms = 1'b0;
      ready_force_low = 1'b1;
      wait_cycles(30);
      ready_force_low = 1'b0;

      resolve_delay = 40;
      redirect_to(call);
      sightings.delete();
      sighting_log = 1'b1;
      wait_correct(5);
      sighting_log = 1'b0;
      resolve_delay = 3;
      form_gap[k] = int'(sightings[4].cycle - sightings[3].cycle);
      $display("call at %h resolved with its end %s: the EP at %h accepted %0d cycles after the return at %h", ep_pc[call],
               form, sightings[4].pc, form_gap[k], sightings[3].pc);
      if (!sightings[0].pred_hit || !sightings[0].pred_taken || !same(sightings[0].next_pc, ep_pc[form_call]) ||
          !sightings[3].pred_taken || !same(sightings[3].next_pc, ep_end[call]))
        fail($sformatf("call at %h resolved with its end %s and its return at %h were not predicted (call hit %b next %h, return next %h)",
                       ep_pc[call], form, sightings[3].pc, sightings[0].pred_hit, sightings[0].next_pc,
                       sightings[3].next_pc));
      else if (k > 0 && form_gap[k] > form_gap[0])
        fail($sformatf("call at %h resolved with its end %s: the EP at %h came %0d cycles after the return to %h, against %0d with the end as halfword 14, so an exit at the point of entry was taken",
                       ep_pc[call], form, sightings[4].pc, form_gap[k], ep_end[call], form_gap[0]));
      ready_force_low = 1'b1;
      wait_cycles(50);
      ready_force_low = 1'b0;
      redirect_to(main_first);
      wait_correct(20);
    end

    // Entries written in a named way are found in that way, and both ways of
    // one set are kept. The invalidate then clears both.
    for (int w = 0; w < 2; w++)
      inject_resolve(KIND_JUMP, ep_end[way_first[w] + 1], ep_pc[way_first[w] + 4], 1'(1 - w));
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    for (int w = 0; w < 2; w++) expect_hit(ep_end[way_first[w] + 1], 1 - w, ep_pc[way_first[w] + 4]);
    for (int k = 0; k < 3; k++) begin
      redirect_to(way_first[k % 2]);
      wait_correct(6);
    end
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    invalidate();
    for (int w = 0; w < 2; w++) expect_hit(ep_end[way_first[w] + 1], -1);
    for (int w = 0; w < 2; w++) begin
      redirect_to(way_first[w]);
      wait_correct(6);
    end
    if (expect_checks != 5) fail($sformatf("%0d of 5 EPs with an expected entry were seen", expect_checks));
    expect_entry.delete();

    // A predicted exit after the first instruction of an FP
    redirect_to(early_first);
    wait_correct(30);
    expect_checks = 0;
    expect_hit(ep_end[early_jump], 2, ep_pc[early_first]);
    wait_correct(40);
    expect_entry.delete();
    if (expect_checks < 3) fail($sformatf("the jump at %h was seen %0d times after training", ep_pc[early_jump],
                                          expect_checks));

    // Interrupts at random points with stalls
    ready_stall_pct = 10;
    ready_stall_max = 12;
    for (int k = 0; k < 12; k++) begin
      wait_cycles(range(20, 80));
      interrupt(k[0] ? handler_a : handler_b);
    end
    ready_stall_pct = 0;
    wait_correct(100);

    // Counter write at the read of the conditional's FP: a resolve at edge
    // -1 and at edge 0 of the redirect, then at edges 4 and 8 with the cache
    // disabled and L2 answering 12 cycles after each address
    entry_counter_case(counter_first + 1, counter_first + 4, -1, 1'b0);
    entry_counter_case(counter_first + 1, counter_first + 4, 0, 1'b0);
    reg_write(REG_CTRL, 32'he);
    l2_latency_min = 12;
    l2_latency_max = 12;
    entry_counter_case(counter_first + 1, counter_first + 4, 4, 1'b1);
    entry_counter_case(counter_first + 1, counter_first + 4, 8, 1'b1);
    reg_write(REG_CTRL, 32'hf);
    l2_latency_min = 3;
    l2_latency_max = 8;
    redirect_to(main_first);
    wait_correct(40);

    $display("redirect: %0d mispredictions, %0d redirects met a resolve", mispredicts, redirect_resolve_same);
    if (redirect_resolve_same == 0) fail("no redirect was taken in the cycle of a resolve");
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: miss
  // ==========================================================================

  // Three regions of 255 one-FP EPs at FPs 4097, 4353 and 4609, which
  // share cache sets 1 to 255. Each ends with a jump to a spin EP in set 0,
  // and the FP after each region is marked with an error, so that fetch on
  // the wrong path past the jump stops in set 0 and never reads a set under
  // test.
  localparam int REPLACE_BASE = 4097;
  int replace_first [3];
  int replace_spin = '0;

  function automatic void build_replacement();
    int unused = '0;
    replace_spin = build_spin(REPLACE_BASE + 1023, unused);
    for (int r = 0; r < 3; r++) begin
      replace_first[r] = build_region({27'(REPLACE_BASE + 256 * r), 4'd0}, 255, wide_layout(8), unused);
      set_site(replace_first[r] + 254, SITE_JUMP, replace_spin);
      error_mark[REPLACE_BASE + 256 * r + 255] = 1'b1;
    end
  endfunction

  // One pass through a region. The core stalls first, so that the buffer
  // fills, fetch stops and every fill still in the line buffer is written.
  task automatic replacement_pass(int region, bit cached);
    longint start = '0;
    int     runs = '0;
    int     waited = '0;
    int     wrong = '0;
    ready_force_low = 1'b1;
    wait_cycles(24);
    ready_force_low = 1'b0;
    runs = site_runs[replace_first[region] + 254];
    start = cycle;
    redirect_to(replace_first[region]);
    while (site_runs[replace_first[region] + 254] == runs && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 8000) fail($sformatf("replacement pass over region %0d never ended", region));
    for (int f = 0; f < 255; f++) begin
      int fp = '0;
      fp = REPLACE_BASE + 256 * region + f;
      if ((l2_last_request[fp] >= start) == cached) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("replacement: FP %h of region %0d (set %0d) %s L2, expected %s", fp, region, fp % 256,
                         cached ? "read from" : "not read from", cached ? "a hit" : "a miss"));
      end
    end
    if (wrong > 3) fail($sformatf("replacement: %0d FPs of region %0d in all against the rule", wrong, region));
  endtask

  task automatic run_miss();
    int          free = '0;
    int          errors = '0;
    longint      reads = '0;
    logic [31:0] value = '0;
    int          stop_first = '0;
    int          unused = '0;

    free = build_workload(1024, 260, 6, 3);
    stop_first = build_region({27'd3000, 4'd0}, 16, wide_layout(4), unused);
    set_site(stop_first + 15, SITE_JUMP, main_first);
    error_mark[3004] = 1'b1;
    build_replacement();
    l2_latency_min = 5;
    l2_latency_max = 40;
    l2_arready_pct = 60;
    l2_rvalid_pct  = 70;
    for (int f = 1; f < function_first.size(); f += 2)
      error_mark[int'(ep_end[function_first[f] + 2][30:4]) % IMAGE_FPS] = 1'b1;
    reset_all(main_first);
    wait_started();
    errors = bus_error_eps;
    wait_correct(1500, 60000);
    if (bus_error_eps == errors) fail("no bus-error EP was dispatched");

    // Errors in beat 1, and long latency with stalls
    l2_error_beat1 = 1'b1;
    for (int f = 0; f < function_first.size(); f += 2)
      error_mark[int'(ep_pc[function_first[f]][30:4]) % IMAGE_FPS] = 1'b1;
    invalidate();
    ready_stall_pct = 15;
    ready_stall_max = 20;
    l2_latency_min = 20;
    l2_latency_max = 60;
    wait_correct(800, 60000);
    ready_stall_pct = 0;

    // Cache disabled: every fetch reads L2
    l2_latency_min = 3;
    l2_latency_max = 10;
    l2_arready_pct = 100;
    l2_rvalid_pct  = 100;
    reg_write(REG_CTRL, 32'he);
    redirect_to(main_first);
    reads = l2_requests;
    wait_correct(300);
    if (l2_requests - reads < 60) fail($sformatf("cache disabled: only %0d L2 reads for 300 EPs", l2_requests - reads));

    // A line whose demand was cancelled stays in the line buffer. A later
    // demand that finds its next line in flight in the other entry must not
    // rename it: fetch X, redirect to X+1 (X+1 is read into the other
    // entry), redirect to X+1 again just after X's line arrived, then once
    // more after X+1 was delivered, which must read X+1 and not X's line.
    // Cache, loop and prefetch are off, so each demand goes to the lines.
    reg_write(REG_CTRL, 32'h2);
    l2_latency_min = 12;
    l2_latency_max = 12;
    for (int round = 0; round < 4; round++) begin
      int     tx = '0;
      int     ty = '0;
      int     fx = '0;
      longint start = '0;
      tx = main_first + 40 + 37 * round;
      ty = tx + 1;
      while (ty < main_last && ep_pc[ty][30:4] != ep_pc[tx][30:4] + 27'd1) ty++;
      fx = int'(ep_pc[tx][30:4]) % IMAGE_FPS;
      while (l2_outstanding != 0) @(posedge clk);
      wait_cycles(2 + round);
      start = cycle;
      redirect_to(tx);
      wait_fill();
      wait_cycles(3);
      redirect_to(ty);
      while (l2_last_serve[fx] < start) @(posedge clk);
      redirect_to(ty);
      wait_correct(2);
      redirect_to(ty);
      wait_correct(10);
    end
    l2_latency_min = 3;
    l2_latency_max = 10;
    reg_write(REG_CTRL, 32'hf);
    reg_read(REG_PERF_MISS, value);
    if (value == 0) fail("PERF_MISS reads 0 after misses");
    redirect_to(main_first);
    wait_correct(40);

    // Fetch stops at a bus-error FP. With prefetch disabled, no AXI read
    // may follow the error burst until the core redirects, which it does
    // 80 cycles after the bus-error EP.
    reg_write(REG_CTRL, 32'h7);
    redirect_to(main_first);
    wait_correct(20);
    fetch_stop_armed = 1'b1;
    fetch_stop_windows = 0;
    bus_error_retry = 80;
    errors = bus_error_eps;
    redirect_to(stop_first);
    wait_correct(30);
    if (bus_error_eps == errors || fetch_stop_windows == 0) fail("no bus-error FP stopped fetch");
    fetch_stop_armed = 1'b0;
    bus_error_retry = 16;

    // Replacement in sets 1 to 255: fills of A and B, a hit on A, then C
    // replaces A. A refilled replaces B, a hit on A, then B replaces A.
    l2_latency_min = 3;
    l2_latency_max = 4;
    redirect_to(replace_spin);
    wait_cycles(20);
    ready_force_low = 1'b1;
    wait_cycles(30);
    ready_force_low = 1'b0;
    replacement_pass(0, 1'b0);
    replacement_pass(1, 1'b0);
    replacement_pass(0, 1'b1);
    replacement_pass(2, 1'b0);
    replacement_pass(0, 1'b0);
    replacement_pass(0, 1'b1);
    replacement_pass(1, 1'b0);
    replacement_pass(0, 1'b0);
    reg_write(REG_CTRL, 32'hf);
    l2_latency_min = 3;
    l2_latency_max = 10;
    redirect_to(main_first);
    wait_correct(100);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  task automatic run_ahb();
    int          free = '0;
    int          first = '0;
    int          last = '0;
    logic [11:0] counters [4];
    longint      clear_start [4];
    longint      clear_end [4];
    int          cold = '0;
    int          requests_at_clear = '0;
    logic [31:0] value = '0;
    logic [31:0] hits = '0;
    bit          error = '0;
    int          unused = '0;
    int          short_first = '0;
    int          short_last = '0;
    int          waited = '0;

    free = build_workload(256, 240, 6);
    first = build_loop(2800, 4, 1, 12, 2, default_layout(), last, unused);
    cold = build_region({27'(free + 20), 4'd6}, 12, default_layout(), free);
    set_site(pick_allowed_back(cold + 8, cold + 11), SITE_JUMP, main_first);
    short_first = build_loop(2900, 0, 1, 3, 2, wide_layout(2), short_last, unused);
    reset_all(main_first);

    // Reset values during the sweep, before the first fetch
    wait_ahb_cycles(20);
    reg_expect(REG_CTRL, 32'hf, 32'hf);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(REG_INVALIDATE, 32'h0, 32'h1);
    reg_expect(REG_LOOP_COUNT, 32'h0, 32'hffff);
    reg_expect(REG_PERF_EP, 32'h0);
    reg_expect(REG_PERF_HIT, 32'h0);
    reg_expect(REG_PERF_MISS, 32'h0);
    reg_expect(REG_PERF_LOOP, 32'h0);
    reg_expect(REG_PERF_REDIR, 32'h0);
    reg_expect(REG_PERF_STALL, 32'h0);
    if (started) fail("sweep over before the reset values were read");
    wait_started();
    reg_expect(REG_STATUS, 32'h1, 32'h7);

    // Bad addresses and sizes
    expect_error(1'b0, 12'h014, 3'd2);
    expect_error(1'b0, 12'h01C, 3'd2);
    expect_error(1'b0, 12'h03C, 3'd2);
    expect_error(1'b0, 12'h040, 3'd2);
    expect_error(1'b1, 12'h800, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b0, REG_CTRL, 3'd0);
    expect_error(1'b1, REG_CTRL, 3'd1);
    expect_error(1'b0, REG_STATUS, 3'd3);
    reg_expect(REG_CTRL, 32'hf, 32'hf);

    reg_read(REG_PERF_CTRL, value);

    // Read-only registers ignore writes
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_LOOP_COUNT, 32'h1234);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_expect(REG_LOOP_COUNT, 32'h0, 32'hffff);

    // Control bits read back, each applied under traffic
    counter_check = 1'b0;
    ready_stall_pct = 10;
    ready_stall_max = 8;
    wait_correct(300);
    for (int v = 0; v < 16; v++) begin
      reg_write(REG_CTRL, 32'(v));
      reg_expect(REG_CTRL, 32'(v), 32'hf);
      wait_cycles(40);
    end
    reg_write(REG_CTRL, 32'hf);

    // Prediction disabled: every next EP is sequential
    reg_write(REG_CTRL, 32'hd);
    redirect_to(main_first);
    expect_no_prediction = 1'b1;
    wait_correct(200);
    expect_no_prediction = 1'b0;
    reg_write(REG_CTRL, 32'hf);
    redirect_to(main_first);
    counter_check = 1'b1;

    // Counters against the bench's own counts
    counters[0] = REG_PERF_EP;
    counters[1] = REG_PERF_REDIR;
    counters[2] = REG_PERF_STALL;
    counters[3] = REG_PERF_CYCLES;
    for (int k = 0; k < 4; k++) clear_start[k] = bench_count(counters[k]);
    requests_at_clear = l2_requests;
    reg_write(REG_PERF_CTRL, 32'h1);
    for (int k = 0; k < 4; k++) clear_end[k] = bench_count(counters[k]);
    wait_correct(200);

    // A miss with dispatch_ready low: no EP is offered for the latency, and
    // only the cycles that offer one count as stalls
    l2_latency_min = 40;
    l2_latency_max = 50;
    ready_force_low = 1'b1;
    redirect_to(cold);
    wait_cycles(80);
    ready_force_low = 1'b0;
    l2_latency_min = 3;
    l2_latency_max = 8;
    wait_correct(200);
    for (int k = 0; k < 4; k++) check_counter(counters[k], clear_start[k], clear_end[k], 4);
    reg_read(REG_PERF_MISS, value);
    if (longint'(value) > longint'(l2_requests - requests_at_clear) + 2)
      fail($sformatf("PERF_MISS reads %0d with %0d L2 reads since the clear", value, l2_requests - requests_at_clear));
    reg_read(REG_PERF_HIT, value);
    if (value == 0) fail("PERF_HIT reads 0 while running from the cache");

    // Loop status with the core stalled mid-loop
    ready_stall_pct = 0;
    iterations_at.delete();
    reg_write(REG_PERF_CTRL, 32'h1);
    redirect_to(first, REDIRECT_LOOP, last, 30);
    wait_iterations(last, 10);
    ready_force_low = 1'b1;
    wait_cycles(4);
    reg_expect(REG_LOOP_COUNT, 32'(last_any_remaining), 32'hffff);
    reg_expect(REG_STATUS, 32'h5, 32'h5);
    ready_force_low = 1'b0;

    // The cache idles while the loop buffer replays
    wait_iterations(last, 12);
    reg_read(REG_PERF_HIT, hits);
    wait_iterations(last, 26);
    reg_read(REG_PERF_HIT, value);
    if (value - hits > 2) fail($sformatf("%0d FPs read from the cache during a loop replay", value - hits));
    wait_iterations(last, 30);
    check_iterations(last, 30);
    reg_read(REG_PERF_LOOP, value);
    if (value == 0) fail("PERF_LOOP reads 0 after a replayed loop");

    // Loop buffer disabled: the loop runs from the cache
    reg_write(REG_CTRL, 32'hb);
    iterations_at.delete();
    redirect_to(first, REDIRECT_LOOP, last, 10);
    reg_write(REG_PERF_CTRL, 32'h1);
    wait_iterations(last, 10);
    reg_expect(REG_PERF_LOOP, 32'h0);
    reg_write(REG_CTRL, 32'hf);

    // Invalidate reads 1 until done
    invalidate();
    wait_correct(100);

    // Crossings under traffic
    ready_stall_pct = 20;
    ready_stall_max = 6;
    for (int k = 0; k < 40; k++) begin
      logic [3:0] control = '0;
      control = 4'(range(0, 15)) | 4'h1;
      reg_write(REG_CTRL, 32'(control));
      reg_expect(REG_CTRL, 32'(control), 32'hf);
      reg_read(REG_PERF_EP, value);
      reg_read(REG_STATUS, value);
      if (!value[0]) fail("STATUS bit 0 clear while the core runs");
    end
    reg_write(REG_CTRL, 32'hf);
    ready_stall_pct = 0;

    // A plain redirect at the edge that accepts the first EP of the fourth
    // of twelve iterations. That EP counts as accepted, so LOOP_COUNT holds
    // its remaining count of 8 while the core stalls after the redirect.
    redirect_to(short_first, REDIRECT_LOOP, short_last, 12);
    edge_redirect_pc = ep_pc[short_first];
    edge_redirect_remaining = 16'd8;
    edge_redirect_target = main_first;
    edge_redirect_cycle = -1;
    edge_redirect_armed = 1'b1;
    waited = 0;
    while (edge_redirect_cycle < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    edge_redirect_armed = 1'b0;
    if (edge_redirect_cycle < 0 || last_accept_cycle != edge_redirect_cycle || last_any_remaining != 16'd8) begin
      fail($sformatf("no plain redirect was taken at the edge that accepted the EP at %h with 8 iterations to go",
                     ep_pc[short_first]));
    end else begin
      reg_read(REG_LOOP_COUNT, value);
      if (value[15:0] != 16'd8)
        fail($sformatf("LOOP_COUNT reads %0d after the EP at %h with 8 iterations to go was accepted at the edge of a plain redirect, expected 8",
                       value[15:0], ep_pc[short_first]));
    end
    ready_force_low = 1'b0;
    wait_correct(100);

    // Core reset: AHB accesses answer ERROR while it lasts
    #(0.4);
    rst_n = 1'b0;
    wait_ahb_cycles(6);
    expect_error(1'b0, REG_CTRL, 3'd2);
    expect_error(1'b1, REG_CTRL, 3'd2);
    expect_error(1'b0, REG_PERF_EP, 3'd2);
    wait_ahb_cycles(4);
    @(posedge clk);
    boot_ep = main_first;
    boot_pending = 1'b1;
    release_core = 1'b1;
    wait_ahb_cycles(30);
    reg_expect(REG_CTRL, 32'hf, 32'hf);
    reg_expect(REG_PERF_HIT, 32'h0);
    reg_expect(REG_PERF_EP, 32'h0);
    wait_started();
    wait_correct(100);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: stall
  // ==========================================================================

  task automatic run_stall();
    int waited = '0;
    void'(build_workload(256, 260, 6));
    reset_all(main_first);
    wait_started();
    ready_stall_pct = 25;
    ready_stall_max = 30;
    wait_correct(1200, 40000);

    // A long stall
    ready_force_low = 1'b1;
    wait_cycles(200);
    ready_force_low = 1'b0;
    wait_correct(200);

    // Core reset with dispatch_ready held low on an offered EP
    ready_force_low = 1'b1;
    waited = 0;
    while (!dispatch_valid && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(5);
    core_reset(main_first);
    wait_cycles(300);
    ready_force_low = 1'b0;
    wait_started();
    ready_stall_pct = 30;
    ready_stall_max = 5;
    wait_correct(600, 40000);
    ready_stall_pct = 0;
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic first_cycle_read(input logic [31:0] expected);
    logic [31:0] value = '0;
    bit          error = '0;
    ahb_access(1'b0, REG_CTRL, '0, 3'd2, value, error);
    if (!error && value[3:0] != expected[3:0])
      fail($sformatf("CTRL read in the first cycle after reset gives %h, expected %h or ERROR", value, expected));
  endtask

  task automatic run_reset();
    int     free = '0;
    int     cold = '0;
    int     waited = '0;
    longint start_eps = '0;
    int     waiting = '0;
    int     arvalid_edges = '0;

    free = build_workload(256, 260, 6);
    cold = build_region({27'(free + 20), 4'd2}, 40, default_layout(), free);
    set_site(pick_allowed_back(cold + 35, cold + 39), SITE_JUMP, main_first);
    waiting = build_region({27'(free + 20), 4'd0}, 12, default_layout(), free);
    set_site(pick_allowed_back(waiting + 8, waiting + 11), SITE_JUMP, main_first);
    l2_latency_min = 10;
    l2_latency_max = 30;
    l2_rvalid_pct = 50;
    reset_all(main_first);
    wait_started();
    wait_correct(400);

    // rst_n alone with a burst half delivered, and an AHB access in the
    // first AHB cycle after rst_n rises
    redirect_to(cold);
    waited = 0;
    while (!l2_beat0_pending && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!l2_beat0_pending) fail("no burst was half delivered");
    rst_n = 1'b0;
    #(8.0 * ahb_period_ns + 0.1);
    @(posedge clk);
    boot_ep = main_first;
    boot_pending = 1'b1;
    release_core = 1'b1;
    @(posedge rst_n);
    first_cycle_read(32'hf);
    wait_started();
    wait_correct(400);

    // ahb_hresetn alone: the core runs on and CTRL keeps its value
    reg_write(REG_CTRL, 32'h7);
    start_eps = correct_eps;
    #(0.311);
    ahb_hresetn = 1'b0;
    #(8.0 * ahb_period_ns + 0.1);
    @(posedge ahb_hclk);
    ahb_release = 1'b1;
    first_cycle_read(32'h7);
    if (correct_eps - start_eps < 10) fail("dispatch stopped during an AHB reset");
    reg_expect(REG_CTRL, 32'h7, 32'hf);
    reg_write(REG_CTRL, 32'hf);
    wait_correct(200);

    // A completed write is not repeated after a core reset
    reg_write(REG_CTRL, 32'h5);
    reg_expect(REG_CTRL, 32'h5, 32'hf);
    core_reset(main_first);
    wait_started();
    reg_expect(REG_CTRL, 32'hf, 32'hf);
    wait_correct(200);

    // Core reset at the minimum length while the AHB side polls
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          logic [31:0] value = '0;
          bit          error = '0;
          ahb_access(1'b0, REG_CTRL, '0, 3'd2, value, error);
          if (!error && value[3:0] != 4'hf) fail($sformatf("CTRL reads %h around a core reset", value));
        end
      end
      core_reset(main_first);
    join
    wait_started();
    wait_correct(300);

    // A write still crossing when rst_n falls is abandoned, so CTRL keeps
    // its reset value
    fork
      begin
        logic [31:0] value = '0;
        bit          error = '0;
        ahb_access(1'b1, REG_CTRL, 32'h5, 3'd2, value, error);
      end
      begin
        @(posedge ahb_hclk iff address_valid);
        rst_n = 1'b0;
        #(8.0 * ahb_period_ns + 0.1);
        @(posedge clk);
        boot_ep = main_first;
        boot_pending = 1'b1;
        release_core = 1'b1;
        @(posedge clk);
      end
    join
    wait_started();
    reg_expect(REG_CTRL, 32'hf, 32'hf);
    wait_correct(100);

    // In scan mode the resets follow their pins: the IFU runs with rst_n
    // high and is reset from the first edge with rst_n low
    scan_mode = 1'b1;
    wait_correct(100);
    core_reset(main_first);
    wait_started();
    wait_correct(100);
    scan_mode = 1'b0;
    wait_correct(50);

    // rst_n falls between two edges while a demand read waits for
    // axi_arready. axi_arvalid must be low from the first edge of the reset.
    l2_hold_arready = 1'b1;
    redirect_to(waiting);
    waited = 0;
    while (axi_arvalid !== 1'b1 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    if (axi_arvalid !== 1'b1) fail("no AXI read waited for axi_arready before the core reset");
    arvalid_edges = l2_reset_arvalid;
    core_reset(main_first);
    l2_hold_arready = 1'b0;
    if (l2_reset_arvalid != arvalid_edges)
      fail($sformatf("core reset with a read waiting for axi_arready: axi_arvalid high at %0d edges with rst_n low",
                     l2_reset_arvalid - arvalid_edges));
    wait_started();
    wait_correct(100);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: invalidate
  // ==========================================================================

  task automatic run_invalidate();
    int free = '0;
    int first = '0;
    int last = '0;
    int cold = '0;
    int cold_last = '0;
    int waited = '0;
    logic [30:0] held_pc = '0;
    int failing = '0;
    int errors = '0;
    int reads = '0;
    longint offered = '0;

    free = build_workload(256, 240, 6);
    first = build_loop(free, 6, 1, 14, 2, default_layout(), last, free);
    cold = build_region({27'(free + 30), 4'd4}, 20, default_layout(), free);
    cold_last = pick_allowed_back(cold + 16, cold + 19);
    set_site(cold_last, SITE_JUMP, main_first);
    failing = build_region({27'(free + 30), 4'd0}, 8, wide_layout(4), free);
    set_site(failing + 7, SITE_JUMP, main_first);
    reset_all(main_first);
    wait_started();
    wait_correct(500);

    // Under traffic
    invalidate();
    wait_correct(300);

    // With dispatch_ready low on an offered EP whose code then changes. The
    // invalidate withdraws the EP, and the one offered after it is the same
    // EP read again.
    ready_force_low = 1'b1;
    waited = 0;
    while (!dispatch_valid && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    held_pc = dispatch_pc;
    snapshot_image();
    for (int f = 0; f < 3; f++) mutate_fp(int'(held_pc[30:4]) + f);
    stale_window = 1'b1;
    invalidate();
    stale_window = 1'b0;
    wait_cycles(30);
    if (dispatch_valid !== 1'b1 || !same(dispatch_pc, expect_pc))
      fail($sformatf("after the invalidate, dispatch_valid %b at %h, expected the EP at %h again", dispatch_valid,
                     dispatch_pc, expect_pc));
    ready_force_low = 1'b0;
    wait_correct(100);

    // During a loop replay
    iterations_at.delete();
    redirect_to(first, REDIRECT_LOOP, last, 40);
    wait_iterations(last, 6);
    invalidate();
    wait_iterations(last, 40);
    check_iterations(last, 40);
    wait_correct(20);

    // While a fill is in flight, with the L2 copy changed behind it
    l2_latency_min = 60;
    l2_latency_max = 80;
    redirect_to(cold);
    wait_fill();
    snapshot_image();
    mutate_region(cold, cold_last);
    stale_window = 1'b1;
    invalidate();
    stale_window = 1'b0;
    l2_latency_min = 3;
    l2_latency_max = 8;
    wait_correct(200);

    // Code that has run before, changed and invalidated
    snapshot_image();
    for (int f = 0; f < function_first.size(); f++) mutate_region(function_first[f], function_first[f] + 3);
    mutate_region(main_first, main_first + 30);
    stale_window = 1'b1;
    invalidate();
    stale_window = 1'b0;
    wait_correct(600);

    // An invalidate 30 cycles after a bus-error EP was accepted, with the
    // core redirect held off. L2 answers the FP without an error by then.
    // Nothing is left to refetch, so nothing is read or offered until the
    // core redirects.
    error_mark[int'(ep_pc[failing][30:4]) % IMAGE_FPS] = 1'b1;
    bus_error_retry = 100000;
    errors = bus_error_eps;
    redirect_to(failing);
    waited = 0;
    while (bus_error_eps == errors && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (bus_error_eps == errors) fail($sformatf("no bus-error EP from the failing FP %h", ep_pc[failing][30:4]));
    wait_cycles(30);
    reads = l2_requests;
    offered = offered_cycles;
    invalidate();
    wait_cycles(300);
    if (l2_requests != reads || offered_cycles != offered)
      fail($sformatf("invalidate after the accepted bus-error EP at %h: %0d AXI reads and %0d cycles with an EP offered before the next redirect, expected none",
                     ep_pc[failing], l2_requests - reads, offered_cycles - offered));
    bus_error_retry = 16;
    redirect_to(main_first);
    wait_correct(100);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: illegal
  // ==========================================================================

  task automatic run_illegal();
    layout_t layout;
    int      free = '0;
    int      first = '0;
    int      chain = '0;
    int      count = '0;

    layout = default_layout();
    layout.illegal_pct = 25;
    layout.overflow_pct = 10;
    first = build_region({27'd256, 4'd3}, 90, layout, free);
    layout = wide_layout(0);
    layout.overflow_lead = 2;
    chain = build_region({27'(free), 4'd8}, 10, layout, free);
    set_site(pick_allowed_back(first + 80, first + 89), SITE_JUMP, chain);
    set_site(pick_allowed_back(chain + 5, chain + 9), SITE_JUMP, first);
    count = 0;
    for (int e = first; e < first + 90; e++) begin
      ep_t ep;
      ep = decode_ep(ep_pc[e]);
      if (ep.illegal) count++;
    end
    $display("illegal: %0d illegal EPs in the program", count + 2);

    reset_all(first);
    wait_started();
    ready_stall_pct = 10;
    ready_stall_max = 4;
    wait_correct(1500, 30000);
    if (illegal_eps < 20) fail($sformatf("only %0d illegal EPs dispatched", illegal_eps));
    ready_stall_pct = 0;
    for (int k = 0; k < 6; k++) begin
      redirect_to(chain + k % 3);
      wait_correct(30);
    end
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int free = '0;
    int handler_a = '0;
    int handler_b = '0;
    int loops [4];
    int lasts [4];
    int cold = '0;

    free = build_workload(256 + range(0, 64), range(150, 260), range(3, 8), 3);
    handler_a = build_handler(free, range(3, 6), free);
    handler_b = build_handler(free, range(3, 6), free);
    for (int k = 0; k < 4; k++) begin
      layout_t layout;
      layout = k == 3 ? wide_layout(range(1, 8)) : default_layout();
      if (k == 2) begin
        layout.compact_pct = 90;
        layout.pair_pct = 90;
      end
      loops[k] = build_loop(free, range(0, 13), 1, range(3, 30), 2, layout, lasts[k], free);
    end
    cold = build_region({27'(free + 10), 4'(range(0, 13))}, 30, default_layout(), free);
    set_site(pick_allowed_back(cold + 25, cold + 29), SITE_JUMP, main_first);
    error_mark[int'(ep_pc[cold + 12][30:4]) % IMAGE_FPS] = 1'b1;
    l2_latency_min = range(2, 6);
    l2_latency_max = l2_latency_min + range(0, 30);
    l2_arready_pct = range(50, 100);
    l2_rvalid_pct = range(50, 100);
    resolve_delay = range(2, 4);
    reset_all(main_first);
    wait_started();

    for (int step = 0; step < 40; step++) begin
      int choice = '0;
      ready_stall_pct = range(0, 3) * 8;
      ready_stall_max = range(1, 10);
      wait_correct(range(20, 120), 30000);
      choice = range(0, 6);
      case (choice)
        0: interrupt(handler_a, range(0, 3));
        1: interrupt(handler_b);
        2: begin
          int k = '0;
          int count = '0;
          k = range(0, 3);
          count = range(2, 9);
          iterations_at.delete();
          redirect_to(loops[k], REDIRECT_LOOP, lasts[k], count);
          if (chance(40)) begin
            wait_correct(range(3, 20));
            interrupt(handler_a);
          end
          wait_iterations(lasts[k], count);
          check_iterations(lasts[k], count);
          wait_correct(3);
          redirect_to(main_first);
        end
        3: redirect_to(cold);
        4: begin
          logic [31:0] value = '0;
          reg_expect(REG_CTRL, 32'hf, 32'hf);
          reg_read(REG_PERF_EP, value);
        end
        5: invalidate();
        default: redirect_to(function_first.size() > 0 ? main_first + range(0, 20) : main_first);
      endcase
    end
    ready_stall_pct = 0;
    wait_correct(50);
    print_redirect_figure();
  endtask

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================

  initial begin
    seed_random(seed * 7919 + test_name.len() * 131 + test_name[0]);
    clear_memory();
    clear_program();
    fork
      begin
        wait_cycles(150000);
        fail("watchdog: run did not finish in 150000 cycles");
        run_over = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "loop":       run_loop();
      "virus":      run_virus();
      "fill":       run_fill();
      "redirect":   run_redirect();
      "miss":       run_miss();
      "ahb":        run_ahb();
      "stall":      run_stall();
      "reset":      run_reset();
      "invalidate": run_invalidate();
      "illegal":    run_illegal();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d EPs accepted (%0d on the correct path), %0d redirects, %0d mispredictions",
             test_name, cycle, accepted_eps, correct_eps, count_redirect, mispredicts);
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
