// ============================================================================
// ifu.sv
// Instruction fetch and dispatch unit, top level
// ============================================================================

module ifu
  import ifu_pkg::*;
#(
  parameter int IBUF_DEPTH = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  // Redirect
  input  logic         redirect_valid,
  input  logic [1:0]   redirect_kind,
  input  logic [31:1]  redirect_pc,
  input  logic [31:1]  redirect_loop_start,
  input  logic [31:1]  redirect_loop_end,
  input  logic [15:0]  redirect_loop_count,

  // Dispatch
  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [7:0]   dispatch_slot_valid,
  output logic [255:0] dispatch_instr,
  output logic [31:1]  dispatch_pc,
  output logic [31:1]  dispatch_next_pc,
  output logic         dispatch_pred_taken,
  output logic         dispatch_pred_hit,
  output logic         dispatch_pred_way,
  output logic [1:0]   dispatch_pred_counter,
  output logic         dispatch_loop_active,
  output logic [15:0]  dispatch_loop_remaining,
  output logic         dispatch_illegal,
  output logic         dispatch_bus_error,
  output logic         dispatch_redirect_ready,

  // Resolve
  input  logic         resolve_valid,
  input  logic [1:0]   resolve_kind,
  input  logic         resolve_taken,
  input  logic [31:1]  resolve_exit_pc,
  input  logic [31:1]  resolve_target,
  input  logic [1:0]   resolve_counter,
  input  logic         resolve_way,
  input  logic         resolve_hit,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Load-return pass-through
  input  logic [511:0] load_return_in_data,
  input  logic [31:0]  load_return_in_sideband,
  output logic [511:0] load_return_out_data,
  output logic [31:0]  load_return_out_sideband
);

  // Resets
  logic                  core_rst;
  logic                  core_rst_ahb;
  logic                  ahb_rst;
  logic                  ahb_rst_core;

  // Control registers
  logic                  ctrl_cache_enable;
  logic                  ctrl_predict_enable;
  logic                  ctrl_loop_enable;
  logic                  ctrl_prefetch_enable;
  logic                  invalidate_start;
  logic                  invalidate_busy;
  logic                  sweep_busy;
  logic                  loop_status;
  logic [LOOP_CNT_W-1:0] loop_count_status;

  // Fetch control
  logic                  redirect_taken;
  logic                  flush;
  logic                  read_cache;
  logic                  read_predict;
  // verilator lint_off UNUSEDSIGNAL
  logic [FP_ADDR_W-1:0]  read_fp_addr;
  // verilator lint_on UNUSEDSIGNAL
  logic                  array_free;
  logic                  sweep_active;
  logic [7:0]            sweep_index;
  logic                  sweep_counters;
  logic                  f2_lookup;
  logic [FP_ADDR_W-1:0]  f2_fp_addr;
  logic [3:0]            f2_first_hw;
  logic                  f2_predict;

  // Cache and fill
  logic                  cache_hit;
  logic                  cache_hit_way0;
  logic [1:0][255:0]     cache_way_data;
  logic                  req_valid;
  logic [FP_ADDR_W-1:0]  req_fp_addr;
  logic                  req_ready;
  logic                  cancel;
  logic                  discard;
  logic                  resp_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [FP_ADDR_W-1:0]  resp_fp_addr;
  // verilator lint_on UNUSEDSIGNAL
  logic [FP_BITS-1:0]    resp_data;
  logic                  resp_error;
  logic                  fill_write_valid;
  logic [FP_ADDR_W-1:0]  fill_write_fp_addr;
  logic [FP_BITS-1:0]    fill_write_data;
  logic                  fill_write_slot;
  logic                  fill_write_grant;

  // Prediction
  logic [1:0][3:0]       btb_exit_hw;
  logic [1:0][PC_W-1:0]  btb_target;
  logic [1:0]            btb_is_call;
  logic [1:0]            btb_is_return;
  logic                  btb_hit;
  logic [1:0]            btb_hit_way;
  logic [1:0][3:0]       btb_hit_hw;
  logic [1:0][1:0]       btb_pick;
  logic [1:0][3:0]       btb_pick_exit_hw;
  logic [1:0][PC_W-1:0]  btb_pick_target;
  logic                  btb_clear_valid;
  logic [7:0]            btb_clear_index;
  logic                  btb_clear_way;
  logic [1:0]            counter;
  logic                  stack_restore;
  logic                  stack_push;
  logic                  stack_pop;
  logic [PC_W-1:0]       stack_value;
  logic [PC_W-1:0]       stack_top;
  logic                  stack_top_valid;

  // Registered resolve
  logic                  resolve_q;
  logic [1:0]            resolve_kind_q;
  logic                  resolve_taken_q;
  logic [PC_W-1:0]       resolve_exit_pc_q;
  logic [PC_W-1:0]       resolve_target_q;
  logic [1:0]            resolve_counter_q;
  logic                  resolve_way_q;
  logic                  resolve_hit_q;
  logic [PC_W-1:0]       resolve_key;
  logic                  counter_update;
  logic [1:0]            counter_written;
  logic                  btb_written;
  logic [FP_ADDR_W-1:0]  btb_written_fp;
  logic [3:0]            btb_written_hw;

  // Loop buffer
  logic                  loop_clear;
  logic                  loop_clear_late;
  logic                  head_capture;
  logic                  head_btb_write;
  logic                  row_write;
  logic [5:0]            row_write_index;
  logic                  row_set_valid;
  logic                  row_read;
  logic [5:0]            row_read_index;
  logic                  head_valid;
  logic [FP_BITS-1:0]    head_data;
  predecode_t            head_pre;
  logic [1:0]            head_counter;
  logic                  head_btb_hit;
  logic [11:0]           head_index;
  logic                  head_counter_write;
  logic [FP_BITS-1:0]    row_data;
  logic [63:0]           row_valid;

  // Back end
  logic [1:0]            wr_valid;
  logic [1:0]            wr_possible;
  fetch_packet_t         wr_packet [2];
  logic [3:0]            free_count;
  logic                  head0_valid;
  fetch_packet_t         head0;
  logic                  head1_valid;
  fetch_packet_t         head1;
  logic [1:0]            pop;
  logic                  pkt_valid;
  ep_packet_t            pkt;
  logic                  pkt_ready;
  logic                  drained;
  logic [7:0][31:0]      instr;
  logic                  realign_valid;
  logic [PC_W-1:0]       realign_pc;
  logic [FP_ADDR_W-1:0]  realign_fp_addr;
  logic                  realign_way;
  logic                  realign_is_btb;
  logic                  realign_loop_active;
  logic [LOOP_CNT_W-1:0] realign_loop_remaining;
  logic                  accept_valid;
  logic [PC_W-1:0]       accept_next_pc;
  logic                  accept_loop_active;
  logic [LOOP_CNT_W-1:0] accept_loop_remaining;
  logic                  accept_loop_wrap;
  logic                  accept_bus_error;
  logic                  stall;

  // Events
  logic                  ev_hit;
  logic                  ev_miss;
  logic                  ev_loop;
  logic                  ev_ep_q;
  logic                  ev_hit_q;
  logic                  ev_miss_q;
  logic                  ev_loop_q;
  logic                  ev_redirect_q;
  logic                  ev_stall_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  ifu_reset_sync u_core_rst (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .rst_n_async (rst_n),
    .rst         (core_rst)
  );

  ifu_reset_sync u_core_rst_ahb (
    .clk         (ahb_hclk),
    .scan_mode   (scan_mode),
    .rst_n_async (rst_n),
    .rst         (core_rst_ahb)
  );

  ifu_reset_sync u_ahb_rst (
    .clk         (ahb_hclk),
    .scan_mode   (scan_mode),
    .rst_n_async (ahb_hresetn),
    .rst         (ahb_rst)
  );

  ifu_reset_sync u_ahb_rst_core (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .rst_n_async (ahb_hresetn),
    .rst         (ahb_rst_core)
  );

  // ==========================================================================
  // Fetch address and F2 control
  // ==========================================================================

  ifu_fetch_addr u_fetch_addr (
    .clk                    (clk),
    .rst                    (core_rst),
    .redirect_valid         (redirect_valid),
    .redirect_kind          (redirect_kind),
    .redirect_pc            (redirect_pc),
    .redirect_loop_start    (redirect_loop_start),
    .redirect_loop_end      (redirect_loop_end),
    .redirect_loop_count    (redirect_loop_count),
    .redirect_ready         (dispatch_redirect_ready),
    .redirect_taken         (redirect_taken),
    .cache_enable           (ctrl_cache_enable),
    .predict_enable         (ctrl_predict_enable),
    .loop_enable            (ctrl_loop_enable),
    .invalidate_start       (invalidate_start),
    .invalidate_busy        (invalidate_busy),
    .sweep_busy             (sweep_busy),
    .loop_status            (loop_status),
    .loop_count_status      (loop_count_status),
    .free_count             (free_count),
    .flush                  (flush),
    .wr_valid               (wr_valid),
    .wr_possible            (wr_possible),
    .wr_packet              (wr_packet),
    .realign_valid          (realign_valid),
    .realign_pc             (realign_pc),
    .realign_fp_addr        (realign_fp_addr),
    .realign_way            (realign_way),
    .realign_is_btb         (realign_is_btb),
    .realign_loop_active    (realign_loop_active),
    .realign_loop_remaining (realign_loop_remaining),
    .accept_valid           (accept_valid),
    .accept_next_pc         (accept_next_pc),
    .accept_loop_active     (accept_loop_active),
    .accept_loop_remaining  (accept_loop_remaining),
    .accept_loop_wrap       (accept_loop_wrap),
    .accept_bus_error       (accept_bus_error),
    .read_cache             (read_cache),
    .read_predict           (read_predict),
    .read_fp_addr           (read_fp_addr),
    .array_free             (array_free),
    .sweep_active           (sweep_active),
    .sweep_index            (sweep_index),
    .sweep_counters         (sweep_counters),
    .f2_lookup              (f2_lookup),
    .f2_fp_addr             (f2_fp_addr),
    .f2_first_hw            (f2_first_hw),
    .f2_predict             (f2_predict),
    .cache_hit              (cache_hit),
    .cache_hit_way0         (cache_hit_way0),
    .cache_way_data         (cache_way_data),
    .btb_exit_hw            (btb_exit_hw),
    .btb_target             (btb_target),
    .btb_is_call            (btb_is_call),
    .btb_is_return          (btb_is_return),
    .btb_hit                (btb_hit),
    .btb_hit_way            (btb_hit_way),
    .btb_hit_hw             (btb_hit_hw),
    .btb_pick               (btb_pick),
    .btb_pick_exit_hw       (btb_pick_exit_hw),
    .btb_pick_target        (btb_pick_target),
    .counter                (counter),
    .counter_write_valid    (counter_update),
    .counter_write_index    (resolve_key[15:4]),
    .counter_write_value    (counter_written),
    .btb_written            (btb_written),
    .btb_written_fp         (btb_written_fp),
    .btb_written_hw         (btb_written_hw),
    .btb_clear_valid        (btb_clear_valid),
    .btb_clear_index        (btb_clear_index),
    .btb_clear_way          (btb_clear_way),
    .stack_restore          (stack_restore),
    .stack_push             (stack_push),
    .stack_pop              (stack_pop),
    .stack_value            (stack_value),
    .loop_clear             (loop_clear),
    .loop_clear_late        (loop_clear_late),
    .head_capture           (head_capture),
    .head_btb_write         (head_btb_write),
    .head_index             (head_index),
    .row_write              (row_write),
    .row_write_index        (row_write_index),
    .row_set_valid          (row_set_valid),
    .row_read               (row_read),
    .row_read_index         (row_read_index),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .head_pre               (head_pre),
    .head_counter           (head_counter),
    .head_btb_hit           (head_btb_hit),
    .row_data               (row_data),
    .row_valid              (row_valid),
    .req_valid              (req_valid),
    .req_fp_addr            (req_fp_addr),
    .req_ready              (req_ready),
    .cancel                 (cancel),
    .discard                (discard),
    .resp_valid             (resp_valid),
    .resp_data              (resp_data),
    .resp_error             (resp_error),
    .fill_write_valid       (fill_write_valid),
    .fill_write_slot        (fill_write_slot),
    .fill_write_grant       (fill_write_grant),
    .ev_hit                 (ev_hit),
    .ev_miss                (ev_miss),
    .ev_loop                (ev_loop)
  );

  // ==========================================================================
  // Instruction cache and fill
  // ==========================================================================

  ifu_icache u_icache (
    .clk            (clk),
    .rst            (core_rst),
    .read_enable    (read_cache),
    .read_index     (read_fp_addr[7:0]),
    .redirect_valid (redirect_valid),
    .redirect_ready (dispatch_redirect_ready),
    .redirect_index (redirect_pc[12:5]),
    .write_enable   (fill_write_slot),
    .write_fp_addr  (fill_write_fp_addr),
    .write_data     (fill_write_data),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .f2_lookup      (f2_lookup),
    .f2_fp_addr     (f2_fp_addr),
    .hit            (cache_hit),
    .hit_way0       (cache_hit_way0),
    .way_data       (cache_way_data)
  );

  ifu_fill u_fill (
    .clk             (clk),
    .rst             (core_rst),
    .aresetn         (rst_n),
    .scan_en         (scan_en),
    .prefetch_enable (ctrl_prefetch_enable),
    .allocate        (ctrl_cache_enable),
    .req_valid       (req_valid),
    .req_fp_addr     (req_fp_addr),
    .req_ready       (req_ready),
    .cancel          (cancel),
    .discard         (discard),
    .resp_valid      (resp_valid),
    .resp_fp_addr    (resp_fp_addr),
    .resp_data       (resp_data),
    .resp_error      (resp_error),
    .write_valid     (fill_write_valid),
    .write_fp_addr   (fill_write_fp_addr),
    .write_data      (fill_write_data),
    .write_grant     (fill_write_grant),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rlast       (axi_rlast),
    .axi_rresp       (axi_rresp),
    .axi_rid         (axi_rid)
  );

  // ==========================================================================
  // Prediction
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      resolve_q <= 1'b0;
    end else begin
      resolve_q <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolve_kind_q    <= resolve_kind;
    resolve_taken_q   <= resolve_taken;
    resolve_exit_pc_q <= resolve_exit_pc;
    resolve_target_q  <= resolve_target;
    resolve_counter_q <= resolve_counter;
    resolve_way_q     <= resolve_way;
    resolve_hit_q     <= resolve_hit;
  end

  // Both predictors are keyed by the FP of the last halfword before the exit
  assign resolve_key    = resolve_exit_pc_q - PC_W'(1);
  assign counter_update = resolve_q & (resolve_kind_q == KIND_COND) & ~sweep_counters;

  ifu_btb u_btb (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .read_enable    (read_predict),
    .read_index     (read_fp_addr[7:0]),
    .redirect_valid (redirect_valid),
    .redirect_ready (dispatch_redirect_ready),
    .redirect_index (redirect_pc[12:5]),
    .write_free     (array_free),
    .f2_tag         (f2_fp_addr[26:8]),
    .f2_first_hw    (f2_first_hw),
    .f2_predict     (f2_predict),
    .return_top     (stack_top),
    .return_valid   (stack_top_valid),
    .exit_hw        (btb_exit_hw),
    .target         (btb_target),
    .is_call        (btb_is_call),
    .is_return      (btb_is_return),
    .hit            (btb_hit),
    .hit_way        (btb_hit_way),
    .hit_hw         (btb_hit_hw),
    .pick           (btb_pick),
    .pick_exit_hw   (btb_pick_exit_hw),
    .pick_target    (btb_pick_target),
    .update_valid   (resolve_q & resolve_taken_q),
    .update_key     (resolve_key),
    .update_kind    (resolve_kind_q),
    .update_target  (resolve_target_q),
    .update_hit     (resolve_hit_q),
    .update_way     (resolve_way_q),
    .clear_valid    (btb_clear_valid),
    .clear_index    (btb_clear_index),
    .clear_way      (btb_clear_way),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .written        (btb_written),
    .written_fp     (btb_written_fp),
    .written_hw     (btb_written_hw)
  );

  ifu_bimodal u_bimodal (
    .clk             (clk),
    .read_enable     (read_predict),
    .read_row        (read_fp_addr[11:5]),
    .redirect_valid  (redirect_valid),
    .redirect_ready  (dispatch_redirect_ready),
    .redirect_row    (redirect_pc[16:10]),
    .f2_column       (f2_fp_addr[4:0]),
    .counter         (counter),
    .update_valid    (counter_update),
    .update_index    (resolve_key[15:4]),
    .update_taken    (resolve_taken_q),
    .update_counter  (resolve_counter_q),
    .written_counter (counter_written),
    .sweep_active    (sweep_counters),
    .sweep_row       (sweep_index[6:0])
  );

  ifu_return_stack u_return_stack (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .commit_push   (resolve_q & (resolve_kind_q == KIND_CALL)),
    .commit_pop    (resolve_q & (resolve_kind_q == KIND_RETURN)),
    .commit_value  (resolve_exit_pc_q),
    .restore       (stack_restore),
    .predict_push  (stack_push),
    .predict_pop   (stack_pop),
    .predict_value (stack_value),
    .top           (stack_top),
    .top_valid     (stack_top_valid)
  );

  // ==========================================================================
  // Loop buffer
  // ==========================================================================

  assign head_counter_write = counter_update & (resolve_key[15:4] == head_index);

  ifu_loop_buffer u_loop_buffer (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .clear              (loop_clear),
    .clear_late         (loop_clear_late),
    .head_capture       (head_capture),
    .head_data_in       (wr_packet[0].data),
    .head_pre_in        (wr_packet[0].pre),
    .head_counter_in    (wr_packet[0].counter),
    .head_btb_hit_in    (wr_packet[0].btb_hit),
    .head_btb_write     (head_btb_write),
    .head_counter_write (head_counter_write),
    .head_counter_value (counter_written),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_pre           (head_pre),
    .head_counter       (head_counter),
    .head_btb_hit       (head_btb_hit),
    .row_write          (row_write),
    .row_write_index    (row_write_index),
    .row_write_data     (wr_packet[0].data),
    .row_set_valid      (row_set_valid),
    .row_read           (row_read),
    .row_read_index     (row_read_index),
    .row_data           (row_data),
    .row_valid          (row_valid)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  ifu_ibuf #(
    .DEPTH (IBUF_DEPTH)
  ) u_ibuf (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .wr_valid    (wr_valid),
    .wr_possible (wr_possible),
    .wr_packet   (wr_packet),
    .free_count  (free_count),
    .head0_valid (head0_valid),
    .head0       (head0),
    .head1_valid (head1_valid),
    .head1       (head1),
    .pop         (pop)
  );

  ifu_aligner u_aligner (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .flush                  (flush),
    .head0_valid            (head0_valid),
    .head0                  (head0),
    .head1_valid            (head1_valid),
    .head1                  (head1),
    .pop                    (pop),
    .pkt_valid              (pkt_valid),
    .pkt                    (pkt),
    .pkt_ready              (pkt_ready),
    .drained                (drained),
    .realign_valid          (realign_valid),
    .realign_pc             (realign_pc),
    .realign_fp_addr        (realign_fp_addr),
    .realign_way            (realign_way),
    .realign_is_btb         (realign_is_btb),
    .realign_loop_active    (realign_loop_active),
    .realign_loop_remaining (realign_loop_remaining)
  );

  ifu_expand u_expand (
    .pkt   (pkt),
    .instr (instr)
  );

  ifu_dispatch u_dispatch (
    .clk                     (clk),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .flush                   (flush),
    .pkt_valid               (pkt_valid),
    .pkt                     (pkt),
    .instr                   (instr),
    .pkt_ready               (pkt_ready),
    .drained                 (drained),
    .dispatch_valid          (dispatch_valid),
    .dispatch_ready          (dispatch_ready),
    .dispatch_slot_valid     (dispatch_slot_valid),
    .dispatch_instr          (dispatch_instr),
    .dispatch_pc             (dispatch_pc),
    .dispatch_next_pc        (dispatch_next_pc),
    .dispatch_pred_taken     (dispatch_pred_taken),
    .dispatch_pred_hit       (dispatch_pred_hit),
    .dispatch_pred_way       (dispatch_pred_way),
    .dispatch_pred_counter   (dispatch_pred_counter),
    .dispatch_loop_active    (dispatch_loop_active),
    .dispatch_loop_remaining (dispatch_loop_remaining),
    .dispatch_illegal        (dispatch_illegal),
    .dispatch_bus_error      (dispatch_bus_error),
    .accept_valid            (accept_valid),
    .accept_next_pc          (accept_next_pc),
    .accept_loop_active      (accept_loop_active),
    .accept_loop_remaining   (accept_loop_remaining),
    .accept_loop_wrap        (accept_loop_wrap),
    .accept_bus_error        (accept_bus_error),
    .stall                   (stall)
  );

  // ==========================================================================
  // Control registers and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_ep_q       <= 1'b0;
      ev_hit_q      <= 1'b0;
      ev_miss_q     <= 1'b0;
      ev_loop_q     <= 1'b0;
      ev_redirect_q <= 1'b0;
      ev_stall_q    <= 1'b0;
    end else begin
      ev_ep_q       <= accept_valid;
      ev_hit_q      <= ev_hit;
      ev_miss_q     <= ev_miss;
      ev_loop_q     <= ev_loop;
      ev_redirect_q <= redirect_taken;
      ev_stall_q    <= stall;
    end
  end

  ifu_ahb_regs u_ahb_regs (
    .ahb_hclk             (ahb_hclk),
    .ahb_rst              (ahb_rst),
    .core_rst_ahb         (core_rst_ahb),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .clk                  (clk),
    .core_rst             (core_rst),
    .ahb_rst_core         (ahb_rst_core),
    .ctrl_cache_enable    (ctrl_cache_enable),
    .ctrl_predict_enable  (ctrl_predict_enable),
    .ctrl_loop_enable     (ctrl_loop_enable),
    .ctrl_prefetch_enable (ctrl_prefetch_enable),
    .invalidate_start     (invalidate_start),
    .invalidate_busy      (invalidate_busy),
    .sweep_busy           (sweep_busy),
    .loop_active          (loop_status),
    .loop_count           (loop_count_status),
    .ev_ep                (ev_ep_q),
    .ev_hit               (ev_hit_q),
    .ev_miss              (ev_miss_q),
    .ev_loop              (ev_loop_q),
    .ev_redirect          (ev_redirect_q),
    .ev_stall             (ev_stall_q)
  );

  // ==========================================================================
  // Load-return pass-through
  // ==========================================================================

  ifu_load_return u_load_return (
    .clk          (clk),
    .in_data      (load_return_in_data),
    .in_sideband  (load_return_in_sideband),
    .out_data     (load_return_out_data),
    .out_sideband (load_return_out_sideband)
  );

endmodule
