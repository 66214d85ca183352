// ============================================================================
// ifu_ahb_regs.sv
// AHB-Lite slave, control registers and counters
// ============================================================================

module ifu_ahb_regs (
  // AHB side
  input  logic        ahb_hclk,
  input  logic        ahb_rst,
  input  logic        core_rst_ahb,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Sequential and non-sequential transfers are alike, and no register
  // holds more than four writable bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core side
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ahb_rst_core,
  output logic        ctrl_cache_enable,
  output logic        ctrl_predict_enable,
  output logic        ctrl_loop_enable,
  output logic        ctrl_prefetch_enable,
  output logic        invalidate_start,
  input  logic        invalidate_busy,
  input  logic        sweep_busy,
  input  logic        loop_active,
  input  logic [15:0] loop_count,
  input  logic        ev_ep,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_loop,
  input  logic        ev_redirect,
  input  logic        ev_stall
);

  // Word index of each register, address bits 5:2
  localparam logic [3:0] REG_CTRL        = 4'h0;
  localparam logic [3:0] REG_INVALIDATE  = 4'h1;
  localparam logic [3:0] REG_STATUS      = 4'h2;
  localparam logic [3:0] REG_LOOP_COUNT  = 4'h3;
  localparam logic [3:0] REG_PERF_CTRL   = 4'h4;
  localparam logic [3:0] REG_PERF_EP     = 4'h8;
  localparam logic [3:0] REG_PERF_CYCLES = 4'h9;
  localparam logic [3:0] REG_PERF_HIT    = 4'hA;
  localparam logic [3:0] REG_PERF_MISS   = 4'hB;
  localparam logic [3:0] REG_PERF_LOOP   = 4'hC;
  localparam logic [3:0] REG_PERF_REDIR  = 4'hD;
  localparam logic [3:0] REG_PERF_STALL  = 4'hE;

  localparam logic [3:0] CTRL_RESET = 4'hF;

  // ==========================================================================
  // AHB side: address phase
  // ==========================================================================

  logic       address_ok;
  logic       phase_valid;
  logic       phase_write;
  logic [3:0] phase_index;
  logic       phase_bad;
  logic       bus_transfer;
  logic       stale;

  assign address_ok = (ahb_haddr[11:6] == 6'd0)
                    & (ahb_haddr[1:0] == 2'd0)
                    & (ahb_haddr[5] ? (ahb_haddr[4:2] != 3'd7) : (ahb_haddr[4:2] <= 3'd4));

  // The address phase flops have no reset, so that a transfer that starts
  // while ahb_rst is still asserted after ahb_hresetn has risen is kept. In
  // reset a pending phase is cleared unless the bus carried a transfer in
  // the cycle before, which removes the power-up state and stays known in a
  // four-state simulation, because a master in reset drives IDLE.
  assign stale = ahb_rst & ~bus_transfer;

  always_ff @(posedge ahb_hclk) begin
    bus_transfer <= ahb_hsel & ahb_htrans[1];
  end

  always_ff @(posedge ahb_hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
    end else if (stale) begin
      phase_valid <= 1'b0;
    end
  end

  // Held while a transfer crosses, because the core side reads them
  always_ff @(posedge ahb_hclk) begin
    if (ahb_hready & ahb_hsel & ahb_htrans[1]) begin
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[5:2];
      phase_bad   <= ~address_ok | (ahb_hsize != 3'b010);
    end
  end

  // ==========================================================================
  // AHB side: data phase
  // ==========================================================================

  logic        crossing_rst;
  logic        core_ready_ahb;
  logic        request;
  logic        acknowledge;
  logic        error_first;
  logic        error_second;
  logic        finish;
  logic        phase_open;
  logic        refuse;
  logic        start;
  logic        take;
  logic        core_alive;
  logic        ack_core;
  logic [3:0]  write_data;
  logic [31:0] read_data_core;
  logic [31:0] read_data;

  assign crossing_rst = ahb_rst | core_rst_ahb;

  ifu_sync u_core_ready_sync (
    .clk (ahb_hclk),
    .rst (core_rst_ahb),
    .d   (core_alive),
    .q   (core_ready_ahb)
  );

  ifu_sync u_ack_sync (
    .clk (ahb_hclk),
    .rst (crossing_rst),
    .d   (ack_core),
    .q   (acknowledge)
  );

  // A new transfer starts only once the previous handshake has returned to zero
  assign phase_open = phase_valid & ~ahb_rst & ~request & ~acknowledge & ~error_first & ~error_second & ~finish;
  assign refuse     = phase_bad | core_rst_ahb | ~core_ready_ahb;
  assign start      = phase_open & ~refuse;
  assign take       = request & acknowledge;

  always_ff @(posedge ahb_hclk) begin
    if (crossing_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (take) begin
      request <= 1'b0;
    end
  end

  // Response flops clear on the AHB reset only, so that an ERROR that has
  // begun always finishes with its second cycle.
  always_ff @(posedge ahb_hclk) begin
    if (ahb_rst) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
      finish       <= 1'b0;
    end else begin
      error_first  <= phase_open & refuse;
      error_second <= error_first;
      finish       <= take;
    end
  end

  // Write data, held for the core side
  always_ff @(posedge ahb_hclk) begin
    if (start) begin
      write_data <= ahb_hwdata[3:0];
    end
  end

  // Read data, returned from the core side
  logic read_data_enable;
  logic read_data_clk;

  assign read_data_enable = ahb_rst | take;

  ifu_clock_gate u_read_data_gate (
    .clk         (ahb_hclk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (ahb_rst) begin
      read_data <= '0;
    end else begin
      read_data <= read_data_core;
    end
  end

  assign ahb_hreadyout = ~phase_valid | finish | error_second;
  assign ahb_hresp     = error_first | error_second;
  assign ahb_hrdata    = read_data;

  // ==========================================================================
  // Core side: crossing
  // ==========================================================================

  logic core_crossing_rst;
  logic request_core;
  logic access;
  logic write_access;

  assign core_crossing_rst = core_rst | ahb_rst_core;

  always_ff @(posedge clk) begin
    core_alive <= ~core_rst;
  end

  ifu_sync u_request_sync (
    .clk (clk),
    .rst (core_crossing_rst),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    if (core_crossing_rst) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= request_core;
    end
  end

  assign access       = request_core & ~ack_core;
  assign write_access = access & phase_write;

  // ==========================================================================
  // Core side: control registers
  // ==========================================================================

  logic [3:0] ctrl;
  logic       perf_clear;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl             <= CTRL_RESET;
      invalidate_start <= 1'b0;
      perf_clear       <= 1'b0;
    end else begin
      if (write_access & (phase_index == REG_CTRL)) begin
        ctrl <= write_data[3:0];
      end
      invalidate_start <= write_access & (phase_index == REG_INVALIDATE) & write_data[0];
      perf_clear       <= write_access & (phase_index == REG_PERF_CTRL) & write_data[0];
    end
  end

  assign ctrl_cache_enable    = ctrl[0];
  assign ctrl_predict_enable  = ctrl[1];
  assign ctrl_loop_enable     = ctrl[2];
  assign ctrl_prefetch_enable = ctrl[3];

  // ==========================================================================
  // Core side: performance counters
  // ==========================================================================

  logic        counter_rst;
  logic [31:0] perf_cycles;
  logic [5:0]  events;
  logic [31:0] perf_count [6];

  // A clear and an increment in one cycle leave the counter at zero
  assign counter_rst = core_rst | perf_clear;

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      perf_cycles <= '0;
    end else begin
      perf_cycles <= perf_cycles + 1'b1;
    end
  end

  assign events = {ev_stall, ev_redirect, ev_loop, ev_miss, ev_hit, ev_ep};

  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_enable = counter_rst | events[i];

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (counter_rst) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign perf_count[i] = count;
  end

  // ==========================================================================
  // Core side: read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (phase_index)
      REG_CTRL:        read_value = {28'd0, ctrl};
      REG_INVALIDATE:  read_value = {31'd0, invalidate_busy};
      REG_STATUS:      read_value = {29'd0, loop_active, sweep_busy | invalidate_busy, core_alive};
      REG_LOOP_COUNT:  read_value = {16'd0, loop_count};
      REG_PERF_EP:     read_value = perf_count[0];
      REG_PERF_CYCLES: read_value = perf_cycles;
      REG_PERF_HIT:    read_value = perf_count[1];
      REG_PERF_MISS:   read_value = perf_count[2];
      REG_PERF_LOOP:   read_value = perf_count[3];
      REG_PERF_REDIR:  read_value = perf_count[4];
      REG_PERF_STALL:  read_value = perf_count[5];
      default:         read_value = '0;
    endcase
  end

  logic read_value_clk;

  ifu_clock_gate u_read_value_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (read_value_clk)
  );

  // Held until the AHB side has taken it
  always_ff @(posedge read_value_clk) begin
    read_data_core <= read_value;
  end

endmodule
