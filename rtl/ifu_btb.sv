// ============================================================================
// ifu_btb.sv
// Two-way target buffer with update queue
// ============================================================================

module ifu_btb
  import ifu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // F1 read
  input  logic            read_enable,
  input  logic [7:0]      read_index,
  input  logic            redirect_valid,
  input  logic            redirect_ready,
  input  logic [7:0]      redirect_index,
  input  logic            write_free,

  // F2 lookup
  input  logic [18:0]     f2_tag,
  input  logic [3:0]      f2_first_hw,
  input  logic            f2_predict,
  input  logic [PC_W-1:0] return_top,
  input  logic            return_valid,
  output logic                 hit,
  output logic [1:0][3:0]      pick_exit_hw,
  output logic [1:0][PC_W-1:0] pick_target,

  // Outcome for each direction of a conditional entry, not taken first
  output logic [1:0][3:0]      exit_hw,
  output logic [1:0][PC_W-1:0] target,
  output logic [1:0]           is_call,
  output logic [1:0]           is_return,
  output logic [1:0]           hit_way,
  output logic [1:0][3:0]      hit_hw,
  output logic [1:0][1:0]      pick,

  // Entry written from a registered resolve
  input  logic            update_valid,
  input  logic [PC_W-1:0] update_key,
  input  logic [1:0]      update_kind,
  input  logic [PC_W-1:0] update_target,
  input  logic            update_hit,
  input  logic            update_way,

  // Entry cleared after a realign
  input  logic            clear_valid,
  input  logic [7:0]      clear_index,
  input  logic            clear_way,

  // Clearing sweep
  input  logic            sweep_active,
  input  logic [7:0]      sweep_index,

  // Entry written in the last cycle
  output logic            written,
  output logic [26:0]     written_fp,
  output logic [3:0]      written_hw
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [6:0]      unused;
    logic            valid;
    logic [18:0]     tag;
    logic [3:0]      exit_hw;
    logic [1:0]      kind;
    logic [PC_W-1:0] target;
  } entry_t;

  typedef struct packed {
    logic       way;
    logic [7:0] index;
    entry_t     entry;
  } request_t;

  entry_t                           way_entry [2];
  logic   [1:0][63:0]               way_rdata;
  logic   [1:0]                     way_hit;
  logic   [1:0]                     way_taken [2];
  logic   [1:0][PC_W-1:0]           way_target;
  logic   [1:0]                     select;
  logic   [1:0]                     taken;

  request_t [QUEUE_DEPTH-1:0]       queue;
  logic     [1:0]                   queue_head;
  logic     [1:0]                   queue_tail;
  logic     [2:0]                   queue_count;
  logic                             queue_full;
  logic                             queue_push;
  logic                             queue_pop;
  logic                             queue_ready;
  request_t                         push_request;
  logic                             queue_clk;
  logic                             queue_enable;

  logic                             clear_pending;
  logic     [7:0]                   clear_pending_index;
  logic                             clear_pending_way;
  logic                             update_push;
  logic                             clear_push;
  logic     [7:0]                   update_index;
  logic                             update_way_chosen;
  logic     [255:0]                 replace;

  logic                             redirect_taken;
  logic                             array_write;
  logic                             array_ce [2];
  logic                             array_we [2];
  logic     [7:0]                   array_addr;
  logic     [7:0]                   internal_addr;
  logic     [1:0][63:0]             array_wdata;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  for (genvar w = 0; w < 2; w++) begin : g_lookup
    assign way_entry[w]  = way_rdata[w];
    assign way_hit[w]    = way_entry[w].valid
                         & (way_entry[w].tag == f2_tag)
                         & (way_entry[w].exit_hw >= f2_first_hw)
                         & f2_predict;
    assign way_target[w] = (way_entry[w].kind == KIND_RETURN && return_valid) ? return_top
                                                                               : way_entry[w].target;
    assign pick_exit_hw[w] = way_entry[w].exit_hw;
    assign pick_target[w]  = way_target[w];
  end

  assign hit = way_hit[0] | way_hit[1];

  // Both directions are formed here, and the counter that the FP carries
  // picks one late in the fetch address unit. The counter can change while
  // its FP waits, and it arrives after the entries.
  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign way_taken[d][w] = way_hit[w] & ((way_entry[w].kind != KIND_COND) | (d == 1));
    end

    // The earlier of two taken exits wins
    assign select[d] = way_taken[d][1]
                     & (~way_taken[d][0] | (way_entry[1].exit_hw < way_entry[0].exit_hw));
    assign taken[d]  = way_taken[d][0] | way_taken[d][1];

    assign exit_hw[d]   = way_entry[select[d]].exit_hw;
    assign target[d]    = way_target[select[d]];
    assign is_call[d]   = way_entry[select[d]].kind == KIND_CALL;
    assign is_return[d] = way_entry[select[d]].kind == KIND_RETURN;
    assign hit_way[d]   = taken[d] ? select[d] : ~way_hit[0];
    assign hit_hw[d]    = way_entry[hit_way[d]].exit_hw;

    // One-hot form of the select for the fetch address
    assign pick[d][0] = way_taken[d][0] & ~select[d];
    assign pick[d][1] = way_taken[d][1] & select[d];
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================

  // A realign clear waits in its own register while a resolve takes the
  // queue, so that the two never compete for one push.
  assign update_index      = update_key[11:4];
  assign update_way_chosen = update_hit ? update_way : replace[update_index];
  assign queue_full        = queue_count == 3'(QUEUE_DEPTH);
  assign update_push       = update_valid & ~queue_full;
  assign clear_push        = clear_pending & ~update_valid & ~queue_full;
  assign queue_push        = update_push | clear_push;

  always_comb begin
    push_request = '0;
    if (update_valid) begin
      push_request.way           = update_way_chosen;
      push_request.index         = update_index;
      push_request.entry.valid   = 1'b1;
      push_request.entry.tag     = update_key[30:12];
      push_request.entry.exit_hw = update_key[3:0];
      push_request.entry.kind    = update_kind;
      push_request.entry.target  = update_target;
    end else begin
      push_request.way   = clear_pending_way;
      push_request.index = clear_pending_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else if (clear_valid) begin
      clear_pending <= 1'b1;
    end else if (clear_push) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_pending_index <= clear_index;
      clear_pending_way   <= clear_way;
    end
  end

  // Replacement bit flips on every allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      replace <= '0;
    end else if (update_push && !update_hit) begin
      replace[update_index] <= ~replace[update_index];
    end
  end

  // The redirect is taken here and not in the fetch address unit, so the
  // pin sees a small local fan-out on its way to the array address.
  assign redirect_taken = redirect_valid & redirect_ready;

  // The arrays are set up for the write before the redirect is known, and a
  // redirect then turns it into its own read and keeps the entry queued.
  assign queue_ready = (queue_count != 3'd0) & write_free & ~sweep_active;
  assign queue_pop   = queue_ready & ~redirect_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assign queue_enable = queue_push | rst;

  ifu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_tail] <= push_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= queue_pop & queue[queue_head].entry.valid;
    end
  end

  always_ff @(posedge clk) begin
    written_fp <= {queue[queue_head].entry.tag, queue[queue_head].index};
    written_hw <= queue[queue_head].entry.exit_hw;
  end

  // ==========================================================================
  // Arrays
  // ==========================================================================

  assign array_write   = queue_ready;
  assign internal_addr = (sweep_active | array_write) ? (sweep_active ? sweep_index : queue[queue_head].index)
                                                     : read_index;
  assign array_addr    = redirect_taken ? redirect_index : internal_addr;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign array_ce[w]    = redirect_taken | read_enable | sweep_active
                          | (array_write & (queue[queue_head].way == 1'(w)));
    assign array_we[w]    = ~redirect_taken
                          & (sweep_active | (array_write & (queue[queue_head].way == 1'(w))));
    assign array_wdata[w] = sweep_active ? 64'd0 : 64'(queue[queue_head].entry);

    ifu_sram_256x64 u_array (
      .clk   (clk),
      .ce    (array_ce[w]),
      .we    (array_we[w]),
      .addr  (array_addr),
      .wdata (array_wdata[w]),
      .rdata (way_rdata[w])
    );
  end

endmodule
