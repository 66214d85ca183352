// ============================================================================
// ifu_model.sv
// Reference model of the execute-packet stream
// ============================================================================

package ifu_model;

  // ==========================================================================
  // Program image
  // ==========================================================================

  localparam int IMAGE_FPS = 8192;

  logic [255:0] image          [IMAGE_FPS];
  logic [255:0] previous_image [IMAGE_FPS];
  bit           error_mark     [IMAGE_FPS];
  bit           error_served   [IMAGE_FPS];

  // The L2 model answers SLVERR for a marked FP. The error is seen in the
  // stream only if the last answer for that FP was an error, because a
  // refetch after the mark is cleared returns good data.
  function automatic void record_serve(int fp, bit error);
    error_served[fp] = error;
  endfunction

  function automatic void write_word(int fp, int word, logic [31:0] value);
    image[fp][32*word +: 32] = value;
  endfunction

  function automatic void snapshot_image();
    foreach (image[i]) previous_image[i] = image[i];
  endfunction

  function automatic int fp_of(logic [30:0] pc);
    return int'(pc[30:4]) % IMAGE_FPS;
  endfunction

  // An end at halfword 14 of an FP with a header is the same stream
  // position as halfword 0 of the next FP, and is given in that form
  function automatic logic [30:0] stream_position(logic [30:0] pc);
    if (pc[3:0] == 4'd14 && image[fp_of(pc)][255:252] == 4'b1110)
      return {pc[30:4] + 27'd1, 4'd0};
    return pc;
  endfunction

  // ==========================================================================
  // Fetch packet decode
  // ==========================================================================

  typedef struct packed {
    logic [15:0]       start;
    logic [15:0]       compact;
    logic [15:0]       parallel;
    logic [15:0][2:0]  slot;
    logic [15:0][31:0] expanded;
    logic [4:0]        limit;       // halfwords that can hold instructions
  } fp_decode_t;

  function automatic bit is_header(logic [31:0] word);
    return word[31:28] == 4'b1110;
  endfunction

  function automatic logic [31:0] expand(logic [15:0] c, logic [31:0] header, bit parallel);
    logic [1:0] opset;
    logic [1:0] rbank;
    logic       sat;
    logic [1:0] cond;
    opset = header[20:19];
    rbank = header[18:17];
    sat   = header[16];
    cond  = header[15:14];
    return {2'b10, cond, sat, rbank, c[15:13], rbank, c[12:10], rbank, c[9:7],
            opset, 2'b01, c[6:3], c[2:0], parallel};
  endfunction

  function automatic fp_decode_t decode_fp(logic [255:0] data);
    fp_decode_t d;
    logic [31:0] header;
    bit          has_header;
    d = '0;
    header     = data[255:224];
    has_header = is_header(header);
    d.limit    = has_header ? 5'd14 : 5'd16;
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      word = data[32*w +: 32];
      if (has_header && w == 7) break;
      if (has_header && header[21+w]) begin
        for (int j = 0; j < 2; j++) begin
          int h;
          h = 2*w + j;
          d.start[h]    = 1'b1;
          d.compact[h]  = 1'b1;
          d.parallel[h] = header[h];
          d.slot[h]     = word[16*j +: 3];
          d.expanded[h] = expand(word[16*j +: 16], header, header[h]);
        end
      end else begin
        d.start[2*w]    = 1'b1;
        d.parallel[2*w] = word[0];
        d.slot[2*w]     = word[3:1];
        d.expanded[2*w] = word;
      end
    end
    return d;
  endfunction

  // ==========================================================================
  // Execute packet decode
  // ==========================================================================

  typedef struct packed {
    logic [30:0]  pc;
    logic [7:0]   slot_valid;
    logic [255:0] instr;
    logic         illegal;
    logic         bus_error;
    logic         bad_start;   // pc is not the first halfword of an instruction
    logic [30:0]  end_pc;      // halfword after the last instruction
    logic [30:0]  seq_pc;      // first instruction after the EP
    logic [3:0]   length;
    logic [1:0]   fp_count;
  } ep_t;

  function automatic ep_t decode_ep(logic [30:0] pc, bit use_previous = 1'b0);
    ep_t        ep;
    fp_decode_t d;
    logic [26:0] fp;
    int          hw;
    int          count;
    bit          chained;
    bit          duplicate;
    logic [7:0]  used;
    ep = '0;
    ep.pc = pc;
    fp = pc[30:4];
    hw = int'(pc[3:0]);
    count = 0;
    chained = 1'b1;
    duplicate = 1'b0;
    used = '0;
    ep.fp_count = 2'd1;
    d = decode_fp(use_previous ? previous_image[int'(fp) % IMAGE_FPS] : image[int'(fp) % IMAGE_FPS]);
    if (error_served[int'(fp) % IMAGE_FPS]) ep.bus_error = 1'b1;
    if (hw >= int'(d.limit) || !d.start[hw]) begin
      ep.bad_start = 1'b1;
      return ep;
    end

    while (chained && count < 8) begin
      logic [2:0] s;
      s = d.slot[hw];
      if (used[s]) duplicate = 1'b1;
      used[s] = 1'b1;
      ep.instr[32*s +: 32] = d.expanded[hw];
      chained = d.parallel[hw];
      hw += d.compact[hw] ? 1 : 2;
      count++;
      ep.end_pc = {fp, 4'd0} + 31'(hw);
      if (hw >= int'(d.limit)) begin
        fp = fp + 27'd1;
        hw = 0;
        if (chained && count < 8) begin
          ep.fp_count = 2'd2;
          d = decode_fp(use_previous ? previous_image[int'(fp) % IMAGE_FPS] : image[int'(fp) % IMAGE_FPS]);
          if (error_served[int'(fp) % IMAGE_FPS]) ep.bus_error = 1'b1;
        end
      end
    end

    ep.seq_pc     = {fp, 4'd0} + 31'(hw);
    ep.length     = 4'(count);
    ep.slot_valid = used;
    ep.illegal    = duplicate || chained;
    if (ep.illegal || ep.bus_error) begin
      ep.slot_valid = '0;
      ep.instr      = '0;
    end
    return ep;
  endfunction

  // ==========================================================================
  // Hardware loop stepping
  // ==========================================================================

  typedef struct packed {
    logic        active;
    logic [30:0] start;
    logic [30:0] last_end;
    logic [15:0] remaining;   // iterations after the current one
  } loop_t;

  // Next address after an EP under the loop state, and the loop state that
  // the following EP belongs to. Wraps only where an EP ends at the loop
  // end, which may be given in either form.
  function automatic logic [30:0] loop_step(ep_t ep, inout loop_t loop, output bit wrap);
    wrap = 1'b0;
    if (loop.active && stream_position(ep.end_pc) == stream_position(loop.last_end)) begin
      if (loop.remaining != 0) begin
        loop.remaining = loop.remaining - 16'd1;
        wrap = 1'b1;
        return loop.start;
      end
      loop.active = 1'b0;
    end
    return ep.seq_pc;
  endfunction

  function automatic loop_t loop_begin(logic [30:0] start, logic [30:0] last_end, logic [15:0] count);
    loop_t loop;
    loop.active    = 1'b1;
    loop.start     = start;
    loop.last_end  = last_end;
    loop.remaining = (count == 0) ? 16'd0 : count - 16'd1;
    return loop;
  endfunction

  // ==========================================================================
  // Return stack
  // ==========================================================================

  localparam int RETURN_ENTRIES = 8;

  // Entries of the eight-entry stack that still match the true call stack.
  // Every call pushes, so a push onto a full stack loses the oldest entry.
  function automatic int return_entries_after(int entries, bit push);
    if (push) return entries < RETURN_ENTRIES ? entries + 1 : RETURN_ENTRIES;
    return entries > 0 ? entries - 1 : 0;
  endfunction

endpackage
