// ============================================================================
// ifu_icache.sv
// Two-way instruction cache, tags, data and replacement
// ============================================================================

module ifu_icache
  import ifu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // F1 read
  input  logic                 read_enable,
  input  logic [7:0]           read_index,
  input  logic                 redirect_valid,
  input  logic                 redirect_ready,
  input  logic [7:0]           redirect_index,

  // Line from the fill unit, dropped when a redirect takes the arrays
  input  logic                 write_enable,
  input  logic [FP_ADDR_W-1:0] write_fp_addr,
  input  logic [FP_BITS-1:0]   write_data,

  // Clearing sweep
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_index,

  // F2 compare
  input  logic                 f2_lookup,
  input  logic [FP_ADDR_W-1:0] f2_fp_addr,
  output logic                 hit,
  output logic                 hit_way0,
  output logic [1:0][255:0]    way_data
);

  typedef struct packed {
    logic [10:0] unused;
    logic        parity;
    logic        valid;
    logic [18:0] tag;
  } tag_entry_t;

  tag_entry_t           tag_rdata [2];
  logic [1:0][31:0]     tag_rdata_raw;
  logic [1:0][255:0]    data_rdata;
  logic [1:0]           way_hit;
  logic                 f2_parity;
  logic [255:0]         lru;
  logic                 written;
  logic [7:0]           written_index;
  logic                 written_way;
  logic [7:0]           write_index;
  logic                 write_way;
  logic                 write_taken;
  tag_entry_t           write_tag;
  logic                 redirect_taken;
  logic [7:0]           internal_addr;
  logic [7:0]           array_addr;
  logic [1:0]           tag_ce;
  logic [1:0]           tag_we;
  logic [1:0]           data_ce;
  logic [1:0]           data_we;

  // ==========================================================================
  // Compare and way select
  // ==========================================================================

  // A tag with bad parity does not hit, so the FP is fetched again from L2.
  // A matching tag has the parity of the F2 address, which is formed from
  // the F2 flops while the arrays are read.
  assign f2_parity = ^f2_fp_addr[26:8];

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign tag_rdata[w] = tag_rdata_raw[w];
    assign way_hit[w]   = tag_rdata[w].valid
                        & ({tag_rdata[w].parity, tag_rdata[w].tag} == {f2_parity, f2_fp_addr[26:8]});
  end

  assign hit      = way_hit[0] | way_hit[1];
  assign hit_way0 = way_hit[0];
  assign way_data = data_rdata;

  // ==========================================================================
  // Replacement
  // ==========================================================================

  // Each set's bit names the way that the next fill replaces. A fill write
  // sets its bit a cycle late, so that redirect_valid, which drops the write,
  // meets one flop instead of every bit. The next write reads that bit
  // through the bypass, and a lookup in the late cycle still wins, as it
  // would have a cycle after the write.
  assign write_index = write_fp_addr[7:0];
  assign write_way   = written && written_index == write_index ? ~written_way : lru[write_index];
  assign write_taken = write_enable & ~redirect_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= write_taken;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= write_index;
    written_way   <= write_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (written) begin
        lru[written_index] <= ~written_way;
      end
      if (f2_lookup && hit) begin
        lru[f2_fp_addr[7:0]] <= ~way_hit[0];
      end
    end
  end

  // ==========================================================================
  // Arrays
  // ==========================================================================

  assign write_tag.unused = '0;
  assign write_tag.parity = ^write_fp_addr[26:8];
  assign write_tag.valid  = 1'b1;
  assign write_tag.tag    = write_fp_addr[26:8];

  // The F1 read address is late, so it meets only the last two muxes, and
  // the redirect pins only the last one. Reads never share a cycle with a
  // sweep or a write.
  // The redirect is taken here and not in the fetch address unit, so the
  // pin sees a small local fan-out on its way to the array address.
  assign redirect_taken = redirect_valid & redirect_ready;

  assign internal_addr = (sweep_active | write_enable) ? (sweep_active ? sweep_index : write_index)
                                                      : read_index;
  assign array_addr    = redirect_taken ? redirect_index : internal_addr;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign tag_ce[w]  = redirect_taken | read_enable | sweep_active | (write_enable & (write_way == 1'(w)));
    assign tag_we[w]  = ~redirect_taken & (sweep_active | (write_enable & (write_way == 1'(w))));
    assign data_ce[w] = redirect_taken | read_enable | (write_enable & (write_way == 1'(w)));
    assign data_we[w] = ~redirect_taken & write_enable & (write_way == 1'(w));

    ifu_sram_256x32 u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (array_addr),
      .wdata (sweep_active ? 32'd0 : 32'(write_tag)),
      .rdata (tag_rdata_raw[w])
    );

    ifu_sram_256x128 u_data_low (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (array_addr),
      .wdata (write_data[127:0]),
      .rdata (data_rdata[w][127:0])
    );

    ifu_sram_256x128 u_data_high (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (array_addr),
      .wdata (write_data[255:128]),
      .rdata (data_rdata[w][255:128])
    );
  end

endmodule
