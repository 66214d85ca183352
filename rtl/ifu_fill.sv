// ============================================================================
// ifu_fill.sv
// AXI4 line fill with next-line prefetch
// ============================================================================

module ifu_fill
  import ifu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 aresetn,
  input  logic                 scan_en,
  input  logic                 prefetch_enable,
  input  logic                 allocate,

  // Demand from fetch
  input  logic                 req_valid,
  input  logic [FP_ADDR_W-1:0] req_fp_addr,
  output logic                 req_ready,
  input  logic                 cancel,
  input  logic                 discard,
  output logic                 resp_valid,
  output logic [FP_ADDR_W-1:0] resp_fp_addr,
  output logic [FP_BITS-1:0]   resp_data,
  output logic                 resp_error,

  // Cache write port
  output logic                 write_valid,
  output logic [FP_ADDR_W-1:0] write_fp_addr,
  output logic [FP_BITS-1:0]   write_data,
  input  logic                 write_grant,

  // AXI4 read address
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [31:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic [3:0]           axi_arid,
  output logic [3:0]           axi_arcache,
  output logic [2:0]           axi_arprot,

  // AXI4 read data
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [127:0]         axi_rdata,
  input  logic                 axi_rlast,
  // The single ID returns in order, and OKAY and EXOKAY read alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]           axi_rresp,
  input  logic [3:0]           axi_rid
  // verilator lint_on UNUSEDSIGNAL
);

  // ==========================================================================
  // State
  // ==========================================================================

  // Line buffer, two entries
  logic [1:0]           line_reading;
  logic [1:0]           line_high;
  logic [1:0]           line_full;
  logic [1:0]           line_dirty;
  logic [1:0]           line_error;
  logic [1:0]           line_drop;
  logic [1:0]           line_allocate;
  logic [FP_ADDR_W-1:0] line_fp   [2];
  logic [127:0]         line_low  [2];
  logic [127:0]         line_upper[2];

  // Demand and prefetch
  logic                 demand_valid;
  logic                 demand_known;
  logic                 demand_entry;
  logic [FP_ADDR_W-1:0] demand_fp;
  logic                 stream_allocate;
  logic                 prefetch_valid;
  logic [FP_ADDR_W-1:0] prefetch_fp;

  // Read channels
  logic                 ar_valid;
  logic [FP_ADDR_W-1:0] ar_fp;
  logic                 head;
  logic                 write_entry;
  logic                 resp_taken;

  // ==========================================================================
  // Lookup and allocation
  // ==========================================================================

  logic [1:0] line_match_demand;
  logic [1:0] line_match_prefetch;
  logic [1:0] line_free;
  logic [1:0] line_empty;
  logic       any_free;
  logic       pick;
  logic       accept;
  logic       demand_lookup;
  logic       demand_hit;
  logic       demand_alloc;
  logic       prefetch_lookup;
  logic       prefetch_hit;
  logic       prefetch_alloc;
  logic       alloc;
  logic       alloc_try;
  logic       demand_lookup_try;
  logic       prefetch_lookup_try;
  logic [FP_ADDR_W-1:0] alloc_fp;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic holds;
    logic pinned;

    // A dropped read and a consumed or cached line no longer serve a demand
    assign holds                  = (line_reading[k] & ~line_drop[k]) | line_full[k] | line_dirty[k];
    assign pinned                 = demand_valid & demand_known & (demand_entry == k[0]);
    assign line_match_demand[k]   = holds & (line_fp[k] == demand_fp);
    assign line_match_prefetch[k] = holds & (line_fp[k] == prefetch_fp);
    assign line_free[k]           = ~line_reading[k] & ~line_dirty[k] & ~pinned;
    assign line_empty[k]          = line_free[k] & ~line_full[k];
  end

  // Empty entries first, then clean lines nobody waits for
  assign any_free = |line_free;
  assign pick     = line_empty[0] ? 1'b0 : line_empty[1] ? 1'b1 : ~line_free[0];

  assign req_ready = ~demand_valid;
  assign accept    = req_valid & ~demand_valid & ~cancel & ~discard;

  // Demand lookup one cycle after acceptance
  assign demand_lookup = demand_valid & ~demand_known & ~cancel & ~discard;
  assign demand_hit    = demand_lookup & |line_match_demand;
  assign demand_alloc  = demand_lookup & ~demand_hit & any_free & ~ar_valid;

  // A prefetch waits for the demand and never evicts the line a new demand may want
  assign prefetch_lookup = prefetch_valid & ~(demand_valid & ~demand_known) & ~(req_valid & req_ready) & ~cancel & ~discard;
  assign prefetch_hit    = prefetch_lookup & |line_match_prefetch;
  assign prefetch_alloc  = prefetch_lookup & ~prefetch_hit & any_free & ~ar_valid;

  assign alloc    = demand_alloc | prefetch_alloc;

  // The same allocation without the cancel and the discard, which come from
  // redirect_valid late in the cycle. The address registers load on it, so
  // that their clock-gate enables start at registers: an address loaded in a
  // cancelled cycle is never used (the read address is seen only with
  // axi_arvalid, and a cancelled entry is marked empty below).
  assign demand_lookup_try   = demand_valid & ~demand_known;
  assign prefetch_lookup_try = prefetch_valid & ~(demand_valid & ~demand_known) & ~(req_valid & req_ready);
  assign alloc_try = ((demand_lookup_try & ~|line_match_demand) | (prefetch_lookup_try & ~|line_match_prefetch))
                   & any_free & ~ar_valid;
  assign alloc_fp  = demand_lookup_try ? demand_fp : prefetch_fp;

  // ==========================================================================
  // Demand and prefetch requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_valid    <= 1'b0;
      demand_known    <= 1'b0;
      demand_entry    <= 1'b0;
      stream_allocate <= 1'b0;
      prefetch_valid  <= 1'b0;
    end else if (cancel | discard) begin
      demand_valid   <= 1'b0;
      prefetch_valid <= 1'b0;
    end else if (accept) begin
      demand_valid    <= 1'b1;
      demand_known    <= 1'b0;
      stream_allocate <= allocate;
      prefetch_valid  <= prefetch_enable;
    end else begin
      if (resp_valid) begin
        demand_valid <= 1'b0;
      end

      if (demand_hit) begin
        demand_known <= 1'b1;
        demand_entry <= line_match_demand[1];
      end else if (demand_alloc) begin
        demand_known <= 1'b1;
        demand_entry <= pick;
      end

      if (prefetch_hit | prefetch_alloc) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      demand_fp   <= req_fp_addr;
      prefetch_fp <= req_fp_addr + 1'b1;
    end
  end

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (alloc) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // Loaded whenever no read waits, as axi_araddr is seen only with
  // axi_arvalid; an allocation always finds ar_valid low.
  always_ff @(posedge clk) begin
    if (~ar_valid) begin
      ar_fp <= alloc_fp;
    end
  end

  // Gated with the reset pin as well, because the synchronized reset clears
  // ar_valid only two edges after rst_n falls, and ARVALID must be low at
  // every edge with ARESETn low. This is a path from rst_n to axi_arvalid.
  assign axi_arvalid = ar_valid & ~rst & aresetn;
  assign axi_araddr  = {ar_fp, 5'd0};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arid    = 4'd0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b100;

  // ==========================================================================
  // Read data channel
  // ==========================================================================

  logic beat;
  logic beat_error;
  logic beat_last;

  // Every outstanding read owns an entry, so a beat always has a place
  assign axi_rready = |line_reading & ~rst;
  assign beat       = axi_rvalid & axi_rready;
  assign beat_error = axi_rresp[1];
  assign beat_last  = beat & axi_rlast;

  // Oldest outstanding read
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (beat_last) begin
      head <= ~head;
    end else if (alloc & ~|line_reading) begin
      head <= pick;
    end
  end

  // ==========================================================================
  // Line buffer control
  // ==========================================================================

  logic write_pick;
  logic write_done;

  // Keep offering the same line until it is granted
  assign write_pick = line_dirty[write_entry] ? write_entry : line_dirty[~write_entry] ? ~write_entry : write_entry;
  assign write_done = write_valid & write_grant;

  for (genvar k = 0; k < 2; k++) begin : g_line
    logic mine;
    logic failed;

    assign mine   = beat & (head == k[0]);
    assign failed = line_error[k] | beat_error;

    always_ff @(posedge clk) begin
      if (rst) begin
        line_reading[k]  <= 1'b0;
        line_high[k]     <= 1'b0;
        line_full[k]     <= 1'b0;
        line_dirty[k]    <= 1'b0;
        line_error[k]    <= 1'b0;
        line_drop[k]     <= 1'b0;
        line_allocate[k] <= 1'b0;
      end else begin
        if (alloc & (pick == k[0])) begin
          line_reading[k]  <= 1'b1;
          line_high[k]     <= 1'b0;
          line_full[k]     <= 1'b0;
          line_dirty[k]    <= 1'b0;
          line_error[k]    <= 1'b0;
          line_drop[k]     <= 1'b0;
          line_allocate[k] <= stream_allocate;
        end

        if (mine) begin
          line_high[k]  <= 1'b1;
          line_error[k] <= failed;
        end

        if (mine & axi_rlast) begin
          line_reading[k] <= 1'b0;
          line_full[k]    <= ~line_drop[k] & ~failed;
          line_dirty[k]   <= ~line_drop[k] & ~failed & line_allocate[k];
        end

        // Consumed by its demand
        if (resp_taken & (demand_entry == k[0])) begin
          line_full[k] <= 1'b0;
        end

        // A written line still serves a demand that missed before the write
        if (write_done & (write_pick == k[0])) begin
          line_dirty[k] <= 1'b0;
        end

        // The entry's address was loaded in a cancelled cycle, so its line
        // no longer serves a demand
        if (alloc_try & (pick == k[0]) & cancel) begin
          line_full[k] <= 1'b0;
        end

        // An invalidate drops every line, and reads in flight drain unused
        if (discard) begin
          line_full[k]  <= 1'b0;
          line_dirty[k] <= 1'b0;
          line_drop[k]  <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_try & (pick == k[0])) begin
        line_fp[k] <= alloc_fp;
      end
    end

    // Line data, one clock gate per half
    logic low_enable;
    logic upper_enable;
    logic low_clk;
    logic upper_clk;

    assign low_enable   = rst | (mine & ~line_high[k]);
    assign upper_enable = rst | (mine & line_high[k]);

    ifu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    ifu_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_enable),
      .test_enable (scan_en),
      .gclk        (upper_clk)
    );

    logic [127:0] low;
    logic [127:0] upper;

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low <= '0;
      end else begin
        low <= axi_rdata;
      end
    end

    always_ff @(posedge upper_clk) begin
      if (rst) begin
        upper <= '0;
      end else begin
        upper <= axi_rdata;
      end
    end

    assign line_low[k]   = low;
    assign line_upper[k] = upper;
  end

  // ==========================================================================
  // Response and cache write
  // ==========================================================================

  // The response ignores a redirect in the same cycle, to keep the redirect
  // pins off the fetch address. Fetch drops it, and the line stays full.
  assign resp_valid   = demand_valid & demand_known & ~line_reading[demand_entry] & ~discard;
  assign resp_taken   = resp_valid & ~cancel;
  assign resp_fp_addr = demand_fp;
  assign resp_data    = {line_upper[demand_entry], line_low[demand_entry]};
  assign resp_error   = line_error[demand_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= 1'b0;
    end else if (write_done) begin
      write_entry <= ~write_pick;
    end else begin
      write_entry <= write_pick;
    end
  end

  assign write_valid   = |line_dirty;
  assign write_fp_addr = line_fp[write_pick];
  assign write_data    = {line_upper[write_pick], line_low[write_pick]};

endmodule
