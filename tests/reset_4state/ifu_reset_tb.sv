// ============================================================================
// ifu_reset_tb.sv
// Four-state reset testbench of the IFU
// ============================================================================

`timescale 1ns/1ps

module ifu_reset_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic         redirect_valid = 1'b0;
  logic [1:0]   redirect_kind = '0;
  logic [31:1]  redirect_pc = '0;
  logic [31:1]  redirect_loop_start = '0;
  logic [31:1]  redirect_loop_end = '0;
  logic [15:0]  redirect_loop_count = '0;

  wire          dispatch_valid;
  logic         dispatch_ready = 1'b1;
  wire  [7:0]   dispatch_slot_valid;
  wire  [255:0] dispatch_instr;
  wire  [31:1]  dispatch_pc;
  wire  [31:1]  dispatch_next_pc;
  wire          dispatch_pred_taken;
  wire          dispatch_pred_hit;
  wire          dispatch_pred_way;
  wire  [1:0]   dispatch_pred_counter;
  wire          dispatch_loop_active;
  wire  [15:0]  dispatch_loop_remaining;
  wire          dispatch_illegal;
  wire          dispatch_bus_error;
  wire          dispatch_redirect_ready;

  logic         resolve_valid = 1'b0;
  logic [1:0]   resolve_kind = '0;
  logic         resolve_taken = 1'b0;
  logic [31:1]  resolve_exit_pc = '0;
  logic [31:1]  resolve_target = '0;
  logic [1:0]   resolve_counter = '0;
  logic         resolve_way = 1'b0;
  logic         resolve_hit = 1'b0;

  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [31:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [3:0]   axi_arid;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   axi_rid = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic [511:0] load_return_in_data = '0;
  logic [31:0]  load_return_in_sideband = '0;
  wire  [511:0] load_return_out_data;
  wire  [31:0]  load_return_out_sideband;

  // A single slave drives the bus, so its own ready is fed back. An unknown
  // ready reads as high to keep this input known, and the checker reports it.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  ifu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Halves of 0.555 and 0.556 ns give the 1.111 ns period at 1 ps resolution
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always begin
    #1.25 ahb_hclk = 1'b1;
    #1.25 ahb_hclk = 1'b0;
  end

  // ==========================================================================
  // Program image
  // ==========================================================================

  // Words chain in threes, so EPs of up to five instructions cross FP
  // boundaries. Every fourth FP has a header with a compact pair in word 0.
  // Byte addresses from 0x10000 up answer SLVERR.
  localparam logic [31:0] ERROR_BASE = 32'h0001_0000;

  function automatic logic [255:0] fetch_packet(input logic [26:0] fp);
    logic [255:0] data;
    logic [31:0]  word;
    for (int i = 0; i < 8; i++) begin
      word = {4'h5, fp[7:0], 4'h3, 12'h000, i[2:0], i % 3 != 2};
      data[32*i +: 32] = word;
    end
    if (fp[1:0] == 2'b11) begin
      data[31:0]    = {13'h0155, 3'd1, 13'h0aa, 3'd0};
      data[255:224] = {4'b1110, 7'b0000001, 2'b01, 2'b10, 1'b0, 2'b00, 14'b1};
    end
    return data;
  endfunction

  // ==========================================================================
  // L2 responder
  // ==========================================================================

  // Bursts are answered in order after a fixed latency. rst_n is the link's
  // reset, so the responder forgets every burst with it.
  localparam int L2_LATENCY = 6;

  logic [31:0] bursts [$];
  int          latency;
  bit          beat;
  event        burst_accepted;

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      beat = 1'b0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (beat) begin
          void'(bursts.pop_front());
          latency = L2_LATENCY;
        end
        beat = !beat;
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (bursts.size() == 0) begin
          latency = L2_LATENCY;
        end
        bursts.push_back(axi_araddr);
        -> burst_accepted;
      end
      if (latency > 0) begin
        latency--;
      end
    end
  end

  logic [31:0]  burst_head;
  logic [255:0] burst_data;

  always @(negedge clk) begin
    axi_arready = rst_n && bursts.size() < 3;
    axi_rvalid  = rst_n && bursts.size() > 0 && latency == 0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    if (axi_rvalid) begin
      burst_head = bursts[0];
      burst_data = fetch_packet(burst_head[31:5]);
      axi_rdata  = beat ? burst_data[255:128] : burst_data[127:0];
      axi_rlast  = beat;
      axi_rresp  = burst_head >= ERROR_BASE ? 2'b10 : 2'b00;
    end
  end

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  // A fixed script of redirects and resolves restarts at every core reset.
  // Halfword addresses: 0x800 is byte 0x1000, and 0x8000 lies in the error
  // region.
  typedef enum int {REDIRECT, RESOLVE, INVALIDATE} action_t;

  action_t     step_action [8];
  int          step_gap    [8];
  logic [1:0]  step_kind   [8];
  logic [31:1] step_pc     [8];
  logic [31:1] step_target [8];
  logic [15:0] step_count  [8];

  task automatic set_step(input int index, input action_t action, input int gap, input logic [1:0] kind,
                          input logic [31:1] pc, input logic [31:1] target, input logic [15:0] count);
    step_action[index] = action;
    step_gap[index]    = gap;
    step_kind[index]   = kind;
    step_pc[index]     = pc;
    step_target[index] = target;
    step_count[index]  = count;
  endtask

  // The loop ends at byte 0x1038 after word 5 of the second FP, and the
  // resolved jump leaves after word 2 of the third FP (byte 0x104c).
  initial begin
    set_step(0, REDIRECT,   120, 2'd0, 31'h0000_0800, 31'h0,         16'd0);
    set_step(1, RESOLVE,     10, 2'd1, 31'h0000_0826, 31'h0000_0800, 16'd0);
    set_step(2, REDIRECT,   150, 2'd0, 31'h0000_0800, 31'h0,         16'd0);
    set_step(3, REDIRECT,   150, 2'd1, 31'h0000_0800, 31'h0000_081c, 16'd5);
    set_step(4, INVALIDATE,  40, 2'd0, 31'h0,         31'h0,         16'd0);
    set_step(5, REDIRECT,    60, 2'd0, 31'h0000_8000, 31'h0,         16'd0);
    set_step(6, REDIRECT,    80, 2'd2, 31'h0000_0806, 31'h0000_081c, 16'd3);
    set_step(7, REDIRECT,   100, 2'd0, 31'h0000_0c40, 31'h0,         16'd0);
  end

  int          script_index;
  int          script_gap;
  bit          invalidate_request;
  int unsigned ready_pattern;

  always @(posedge clk) begin
    if (redirect_valid && dispatch_redirect_ready === 1'b1) begin
      redirect_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    resolve_valid = 1'b0;
    ready_pattern = ready_pattern * 1103515245 + 12345;
    dispatch_ready = ready_pattern[20:18] != 3'd0;
    load_return_in_data = {16{ready_pattern}};
    load_return_in_sideband = ~ready_pattern;

    if (!rst_n) begin
      script_index = 0;
      script_gap = 0;
      redirect_valid = 1'b0;
    end else if (!redirect_valid && dispatch_redirect_ready === 1'b1) begin
      if (script_gap > 0) begin
        script_gap--;
      end else begin
        case (step_action[script_index])
          REDIRECT: begin
            redirect_valid      = 1'b1;
            redirect_kind       = step_kind[script_index];
            redirect_pc         = step_pc[script_index];
            redirect_loop_start = 31'h0000_0800;
            redirect_loop_end   = step_target[script_index];
            redirect_loop_count = step_count[script_index];
          end
          RESOLVE: begin
            resolve_valid   = 1'b1;
            resolve_kind    = step_kind[script_index];
            resolve_taken   = 1'b1;
            resolve_exit_pc = step_pc[script_index];
            resolve_target  = step_target[script_index];
            resolve_counter = 2'd1;
            resolve_way     = 1'b0;
            resolve_hit     = 1'b0;
          end
          INVALIDATE: begin
            invalidate_request = 1'b1;
          end
        endcase
        script_gap = step_gap[script_index];
        script_index = (script_index + 1) % 8;
      end
    end
  end

  // ==========================================================================
  // AHB stimulus
  // ==========================================================================

  // One access at a time, with no pipelining. A pending invalidate from the
  // core script takes the next slot.
  logic        access_write [8];
  logic [11:0] access_addr  [8];
  logic [31:0] access_data  [8];

  // CTRL, STATUS, PERF_EP, PERF_CTRL, LOOP_COUNT, CTRL, an unmapped word and
  // PERF_CYCLES
  initial begin
    access_write = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    access_addr  = '{12'h000, 12'h008, 12'h020, 12'h010, 12'h00c, 12'h000, 12'h100, 12'h024};
    access_data  = '{32'hf, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
  end

  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  ahb_state_t  ahb_state;
  int          access_index;
  int          ahb_gap;
  bit          ahb_write_pending;
  int          ahb_completed;
  int          ahb_errors;

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_state <= AHB_IDLE;
    end else begin
      case (ahb_state)
        AHB_ADDRESS: begin
          if (ahb_hready) begin
            ahb_state <= AHB_DATA;
          end
        end
        AHB_DATA: begin
          if (ahb_hreadyout === 1'b1) begin
            ahb_state <= AHB_IDLE;
            ahb_completed <= ahb_completed + 1;
            ahb_errors <= ahb_errors + (ahb_hresp === 1'b1);
          end
        end
        default: ;
      endcase
    end
  end

  always @(negedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_write_pending = 1'b0;
      ahb_gap = 0;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_gap > 0) begin
            ahb_gap--;
          end else begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            if (invalidate_request) begin
              invalidate_request = 1'b0;
              ahb_haddr = 12'h004;
              ahb_hwrite = 1'b1;
              ahb_write_pending = 1'b1;
              ahb_hwdata = 32'h1;
            end else begin
              ahb_haddr = access_addr[access_index];
              ahb_hwrite = access_write[access_index];
              ahb_write_pending = access_write[access_index];
              ahb_hwdata = access_data[access_index];
              access_index = (access_index + 1) % 8;
            end
            ahb_state = AHB_ADDRESS;
          end
        end
        AHB_DATA: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_gap = 3;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Unknown checker
  // ==========================================================================

  // Outputs of a domain are checked at every edge of its clock, except in the
  // first four cycles after its own reset pin changes. Until the first reset
  // has been released the domain is not checked at all.
  localparam int SETTLE_CYCLES = 4;

  string phase = "power-up";
  int    core_settle;
  int    ahb_settle;
  bit    core_started;
  bit    ahb_started;
  logic  rst_n_last;
  logic  ahb_hresetn_last;
  int    core_samples;
  int    ahb_samples;
  int    unknown_count;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("UNKNOWN %0t ps  %-11s  %-24s %s", $time, phase, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== rst_n_last) begin
      core_settle = 0;
    end else if (core_settle < SETTLE_CYCLES) begin
      core_settle++;
    end
    rst_n_last = rst_n;
    if (rst_n && core_settle == SETTLE_CYCLES) begin
      core_started = 1'b1;
    end
    if (core_started && core_settle == SETTLE_CYCLES) begin
      core_samples++;
      if ($isunknown(dispatch_valid))          report_unknown("dispatch_valid", $sformatf("%b", dispatch_valid));
      if ($isunknown(dispatch_redirect_ready)) report_unknown("dispatch_redirect_ready", $sformatf("%b", dispatch_redirect_ready));
      if ($isunknown(dispatch_slot_valid))     report_unknown("dispatch_slot_valid", $sformatf("%b", dispatch_slot_valid));
      if ($isunknown(dispatch_illegal))        report_unknown("dispatch_illegal", $sformatf("%b", dispatch_illegal));
      if ($isunknown(dispatch_bus_error))      report_unknown("dispatch_bus_error", $sformatf("%b", dispatch_bus_error));
      if ($isunknown(dispatch_loop_active))    report_unknown("dispatch_loop_active", $sformatf("%b", dispatch_loop_active));
      if ($isunknown(axi_arvalid))             report_unknown("axi_arvalid", $sformatf("%b", axi_arvalid));
      if ($isunknown(axi_rready))              report_unknown("axi_rready", $sformatf("%b", axi_rready));
    end
  end

  always @(posedge ahb_hclk) begin
    if (ahb_hresetn !== ahb_hresetn_last) begin
      ahb_settle = 0;
    end else if (ahb_settle < SETTLE_CYCLES) begin
      ahb_settle++;
    end
    ahb_hresetn_last = ahb_hresetn;
    if (ahb_hresetn && ahb_settle == SETTLE_CYCLES) begin
      ahb_started = 1'b1;
    end
    if (ahb_started && ahb_settle == SETTLE_CYCLES) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // Traffic seen, so that a silent run cannot pass
  int dispatched;
  int valid_cycles;
  int bus_errors;
  int loop_cycles;
  int redirects;

  always @(posedge clk) begin
    if (dispatch_valid === 1'b1 && dispatch_ready) begin
      dispatched++;
      bus_errors += dispatch_bus_error === 1'b1;
      loop_cycles += dispatch_loop_active === 1'b1;
    end
    valid_cycles += dispatch_valid === 1'b1;
    redirects += redirect_valid && dispatch_redirect_ready === 1'b1;
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Every reset is held for twelve AHB cycles (27 core cycles) and asserted
  // just after a burst or an AHB access has started, so that it lands in
  // mid-traffic.
  localparam real HOLD_NS = 30.0;

  task automatic wait_for_burst();
    fork : wait_or_time
      @(burst_accepted);
      #200;
    join_any
    disable wait_or_time;
    #3.3;
  endtask

  task automatic wait_for_access();
    fork : wait_or_time
      wait (ahb_state == AHB_DATA);
      #200;
    join_any
    disable wait_or_time;
    #0.7;
  endtask

  initial begin
    $display("RESET4 phase power-up: rst_n and ahb_hresetn from time 0");
    #HOLD_NS;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #1500;

    wait_for_burst();
    phase = "rst_n";
    $display("RESET4 phase rst_n alone at %0t ps, %0d bursts open", $time, bursts.size());
    rst_n = 1'b0;
    #HOLD_NS;
    rst_n = 1'b1;
    #1200;

    wait_for_access();
    phase = "ahb_hresetn";
    $display("RESET4 phase ahb_hresetn alone at %0t ps", $time);
    ahb_hresetn = 1'b0;
    #HOLD_NS;
    ahb_hresetn = 1'b1;
    #600;

    wait_for_burst();
    phase = "both";
    $display("RESET4 phase both at %0t ps, %0d bursts open", $time, bursts.size());
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #HOLD_NS;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #1200;

    $display("RESET4 samples core %0d ahb %0d unknown %0d", core_samples, ahb_samples, unknown_count);
    $display("RESET4 traffic redirects %0d dispatched %0d valid_cycles %0d bus_errors %0d loop %0d ahb %0d ahb_errors %0d",
             redirects, dispatched, valid_cycles, bus_errors, loop_cycles, ahb_completed, ahb_errors);
    $display("RESET4 END");
    $finish;
  end

endmodule
