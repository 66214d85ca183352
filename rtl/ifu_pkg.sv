// ============================================================================
// ifu_pkg.sv
// Shared widths, encodings and packet types
// ============================================================================

package ifu_pkg;

  // Widths
  localparam int PC_W        = 31;   // halfword address pc[31:1]
  localparam int FP_ADDR_W   = 27;   // fetch packet address pc[31:5]
  localparam int FP_BITS     = 256;
  localparam int HW_PER_FP   = 16;
  localparam int SLOTS       = 8;
  localparam int LOOP_CNT_W  = 16;

  // Header word
  localparam logic [3:0] HEADER_MARK = 4'b1110;

  // Redirect kinds
  localparam logic [1:0] REDIRECT_PLAIN  = 2'd0;
  localparam logic [1:0] REDIRECT_LOOP   = 2'd1;
  localparam logic [1:0] REDIRECT_RESUME = 2'd2;

  // Resolve and target-buffer kinds
  localparam logic [1:0] KIND_COND   = 2'd0;
  localparam logic [1:0] KIND_JUMP   = 2'd1;
  localparam logic [1:0] KIND_CALL   = 2'd2;
  localparam logic [1:0] KIND_RETURN = 2'd3;

  // Header fields carried with each instruction
  typedef struct packed {
    logic [1:0] opset;
    logic [1:0] rbank;
    logic       sat;
    logic [1:0] cond;
  } header_fields_t;

  // Pre-decode of one fetch packet
  typedef struct packed {
    logic [HW_PER_FP-1:0] start;     // an instruction starts at this halfword
    logic [HW_PER_FP-1:0] compact;   // the instruction here is 16 bits
    logic [HW_PER_FP-1:0] parallel;  // parallel bit of the instruction here
    header_fields_t       fields;
  } predecode_t;

  // One instruction buffer entry, as written by fetch
  typedef struct packed {
    logic [FP_BITS-1:0]    data;
    logic [FP_ADDR_W-1:0]  fp_addr;
    predecode_t            pre;
    logic [3:0]            first_hw;       // halfwords below this are not part of the stream
    logic                  exit_valid;     // the stream leaves after halfword exit_hw
    logic [3:0]            exit_hw;
    logic [PC_W-1:0]       exit_target;    // where the stream goes after the exit
    logic                  exit_is_btb;    // the exit comes from a target-buffer entry
    logic                  btb_hit;        // a target-buffer entry matched this FP
    logic                  btb_way;
    logic [3:0]            btb_hw;         // exit halfword of that entry
    logic [1:0]            counter;        // direction counter of this FP
    logic                  loop_active;
    logic [LOOP_CNT_W-1:0] loop_remaining; // iterations after the one this FP belongs to
    logic                  loop_end_valid; // the loop ends in this FP after its final iteration
    logic [3:0]            loop_end_hw;    // last halfword of that loop
    logic                  bus_error;
  } fetch_packet_t;

  // One execute packet in the packet register, instructions in address order
  typedef struct packed {
    logic [SLOTS-1:0]             valid;           // thermometer: instructions 0 to n-1
    logic [SLOTS-1:0][31:0]       instr;           // compact ones in bits 15:0
    logic [SLOTS-1:0]             compact;
    logic [SLOTS-1:0]             parallel;
    header_fields_t [SLOTS-1:0]   fields;          // of the FP each instruction came from
    logic [PC_W-1:0]              pc;
    logic [PC_W-1:0]              next_pc;
    logic                         pred_taken;
    logic                         pred_hit;
    logic                         pred_way;
    logic [1:0]                   counter;
    logic                         loop_active;
    logic [LOOP_CNT_W-1:0]        loop_remaining;
    logic                         loop_wrap;       // next_pc is the loop start after a wrap
    logic                         chain_error;     // eighth instruction has its parallel bit set
    logic                         bus_error;
  } ep_packet_t;

endpackage
