package dbf_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // PIXEL FIELDS
  localparam logic [31:0] PAD_PIXEL = 32'h1000_0000;  // INVALID, all fields 0
  localparam int INVALID_BIT = 28;

  // REGISTER MAP
  localparam logic [7:0] REG_STATUS      = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_WIDTH       = 8'h02;
  localparam logic [7:0] REG_HEIGHT      = 8'h03;
  localparam logic [7:0] REG_EDGE        = 8'h04;
  localparam logic [7:0] REG_MASS_FLOOR  = 8'h05;
  localparam logic [7:0] REG_SHIFTS      = 8'h06;
  localparam logic [7:0] REG_BIST_RESULT = 8'h07;
  localparam logic [7:0] REG_AMP_TABLE   = 8'h10;
  localparam logic [7:0] REG_RANGE_TABLE = 8'h40;

  localparam logic [15:0] CTRL_COMMIT = 16'h0001;
  localparam logic [15:0] CTRL_START  = 16'h0002;
  localparam logic [15:0] CTRL_CLEAR  = 16'h0004;

  // STATUS BITS
  localparam int ST_PENDING        = 0;
  localparam int ST_BUSY           = 1;
  localparam int ST_BIST_BUSY      = 2;
  localparam int ST_BIST_DONE      = 3;
  localparam int ST_BIST_FAIL      = 4;
  localparam int ST_REFUSED        = 5;
  localparam int ST_GEOMETRY_ERROR = 6;
  localparam int ST_SHORT_LINE     = 8;
  localparam int ST_LONG_LINE      = 9;
  localparam int ST_EARLY_FRAME    = 10;
  localparam int ST_NO_FRAME_START = 11;

  localparam logic [1:0] RESP_NONE    = 2'd0;
  localparam logic [1:0] RESP_DONE    = 2'd1;
  localparam logic [1:0] RESP_REFUSED = 2'd2;
  localparam logic [1:0] RESP_NO_REG  = 2'd3;

  // RANDOM NUMBERS
  class dbf_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // REGISTER SET
  class dbf_set;
    int width;
    int height;
    int edge_threshold;
    int mass_floor;
    int range_shift;
    int amp_shift;
    int amp_table[16];
    int range_table[6][16];

    function new();
      width = 640;
      height = 480;
      edge_threshold = 64;
      mass_floor = 32;
      range_shift = 4;
      amp_shift = 8;
      for (int i = 0; i < 16; i++) amp_table[i] = 16 * i + 15;
      for (int k = 0; k < 6; k++)
        for (int i = 0; i < 16; i++) range_table[k][i] = ((15 - i) * 17) >> k;
    endfunction

    // Table entries are zero often enough that boundary pixels with M = 0 occur.
    function void randomize_tables(dbf_rng rng);
      for (int i = 0; i < 16; i++)
        amp_table[i] = rng.chance(20) ? 0 : rng.range(0, 255);
      for (int k = 0; k < 6; k++)
        for (int i = 0; i < 16; i++)
          range_table[k][i] = rng.chance(20) ? 0 : rng.range(0, 255);
      range_shift = rng.chance(70) ? rng.range(0, 6) : rng.range(0, 15);
      amp_shift = rng.chance(70) ? rng.range(4, 9) : rng.range(0, 15);
      edge_threshold = rng.chance(60) ? rng.range(0, 200) : rng.range(0, 4095);
      case (rng.range(0, 3))
        0: mass_floor = 0;
        1: mass_floor = rng.range(0, 64);
        2: mass_floor = rng.range(0, 2000);
        default: mass_floor = rng.range(0, 32767);
      endcase
    endfunction

    function logic [15:0] register(logic [7:0] address);
      int index;
      case (address)
        REG_WIDTH:      return 16'(width);
        REG_HEIGHT:     return 16'(height);
        REG_EDGE:       return 16'(edge_threshold);
        REG_MASS_FLOOR: return 16'(mass_floor);
        REG_SHIFTS:     return {8'h00, 4'(amp_shift), 4'(range_shift)};
        default: ;
      endcase
      if (address >= REG_AMP_TABLE && address < REG_AMP_TABLE + 8) begin
        index = int'(address - REG_AMP_TABLE);
        return {8'(amp_table[2 * index + 1]), 8'(amp_table[2 * index])};
      end
      index = int'(address - REG_RANGE_TABLE);
      return {8'(range_table[index / 8][2 * (index % 8) + 1]), 8'(range_table[index / 8][2 * (index % 8)])};
    endfunction

    function void load_register(logic [7:0] address, logic [15:0] value);
      int index;
      case (address)
        REG_WIDTH:      width = int'(value[10:0]);
        REG_HEIGHT:     height = int'(value[10:0]);
        REG_EDGE:       edge_threshold = int'(value[11:0]);
        REG_MASS_FLOOR: mass_floor = int'(value[14:0]);
        REG_SHIFTS: begin
          range_shift = int'(value[3:0]);
          amp_shift = int'(value[7:4]);
        end
        default:
          if (address >= REG_AMP_TABLE && address < REG_AMP_TABLE + 8) begin
            index = int'(address - REG_AMP_TABLE);
            amp_table[2 * index] = int'(value[7:0]);
            amp_table[2 * index + 1] = int'(value[15:8]);
          end else begin
            index = int'(address - REG_RANGE_TABLE);
            range_table[index / 8][2 * (index % 8)] = int'(value[7:0]);
            range_table[index / 8][2 * (index % 8) + 1] = int'(value[15:8]);
          end
      endcase
    endfunction
  endclass

  // WINDOW GEOMETRY
  function automatic int class_count(int taps);
    return taps == 13 ? 4 : taps == 21 ? 5 : 6;
  endfunction

  function automatic int d2_limit(int taps);
    return taps == 13 ? 4 : taps == 21 ? 5 : 8;
  endfunction

  function automatic int class_of(int d2);
    case (d2)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 3;
      5: return 4;
      default: return 5;
    endcase
  endfunction

  // FILTER ARITHMETIC
  function automatic int amp_weight(dbf_set s, logic [31:0] pixel);
    int index = int'(pixel[23:12]) >> s.amp_shift;
    return s.amp_table[index > 15 ? 15 : index];
  endfunction

  // Window position [dy + 2][dx + 2]; present is 0 outside the centre's own frame.
  // Kind: 0 invalid centre, 1 interior, 2 zero mass, 3 below MASS_FLOOR, 4 normalized.
  function automatic logic [15:0] filter_window(dbf_set s, int taps, logic [31:0] window[5][5],
                                                bit present[5][5], output int kind);
    logic [31:0] centre = window[2][2];
    int centre_depth = int'(centre[11:0]);
    int lowest = 4096;
    int highest = -1;
    longint mass = 0;
    longint sum = 0;
    longint quotient;

    kind = 0;
    if (centre[INVALID_BIT]) return 16'h0000;

    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++) begin
        int d2 = dy * dy + dx * dx;
        logic [31:0] pixel = window[dy + 2][dx + 2];
        int depth, index, weight;
        if (d2 > d2_limit(taps) || !present[dy + 2][dx + 2] || pixel[INVALID_BIT]) continue;
        depth = int'(pixel[11:0]);
        if (depth < lowest) lowest = depth;
        if (depth > highest) highest = depth;
        index = (depth > centre_depth ? depth - centre_depth : centre_depth - depth) >> s.range_shift;
        if (index > 15) index = 15;
        weight = (s.range_table[class_of(d2)][index] * amp_weight(s, pixel)) >> 6;
        mass += weight;
        sum += longint'(weight) * depth;
      end

    kind = 1;
    if (highest - lowest <= s.edge_threshold) return {centre[27:24], centre[11:0]};
    kind = mass == 0 ? 2 : 3;
    if (mass == 0 || mass < s.mass_floor) return 16'h0000;
    kind = 4;
    quotient = (sum + mass / 2) / mass;
    return {centre[27:24], quotient[11:0]};
  endfunction


  // STREAM ITEMS
  typedef struct {
    logic [31:0] data;
    bit          user;
    bit          last;
    int          delay;  // idle cycles before the pixel is offered
    longint      at;     // earliest cycle to offer it
    int          plan;   // frame plan of a pixel with TUSER
    int          tag;    // frame number for throughput figures
    bit          probe;  // must be accepted at R+2 after a reset
  } item_t;

  typedef struct {
    int set_a;     // set of the frame, or the old one of two candidates
    int set_b;     // new candidate, equal to set_a when the set is certain
    int out_base;  // first word in the vector output file, -1 for none
  } plan_t;

  typedef struct {
    longint      cycle;
    logic [15:0] data_a;
    logic [15:0] data_b;
    bit          two;
    bit          user;
    bit          last;
    int          frame;
    int          plan;
    int          r;
    int          c;
  } expect_t;

  // INPUT STAGE MODEL AND SCOREBOARD
  class dbf_model;
    int          taps = 21;
    dbf_set      set_pool[$];
    plan_t       plans[$];
    int          frame_outcome[int];  // per plan: 0 set_a, 1 set_b, 2 either, -1 neither
    logic [31:0] vector_out[$];
    string       messages[$];

    item_t       fifo[$];
    bit          in_frame = 1'b0;
    bit          short_pad = 1'b0;
    bit          early_pad = 1'b0;
    bit          long_drop = 1'b0;
    bit          stopped = 1'b0;
    bit          bist_pending = 1'b0;
    bit          take_pending = 1'b0;  // error bits clear 32 cycles after the take
    longint      clear_due = -1;       // cycle of that clear
    longint      bist_take = 0;
    longint      bist_resume = 0;
    int          frame_w = 16;
    int          frame_h = 8;
    int          frame_plan = -1;
    int          frame_serial = -1;
    int          row = 0;
    int          col = 0;
    bit          have_prev = 1'b0;
    longint      prev_t = 0;
    int          prev_w = 0;
    logic [31:0] frame_pixels[];
    logic [3:0]  status_bits = 4'h0;  // STATUS bits 11:8
    logic [3:0]  since_take = 4'h0;   // bits set from the last take on, kept by its clear
    int          frames_started = 0;
    int          frames_ended = 0;
    int          frames_output = 0;
    int          outputs_checked = 0;
    longint      window_cycle[int];  // per frame: forward of (2, 2), which completes the first window
    longint      end_cycle[int];     // per frame: forward of (H-1, W-1)
    int          kind_count[5];

    longint      accept_first[int];
    longint      accept_last[int];
    int          accept_count[int];
    realtime     accept_first_ns[int];
    bit          probe_accepted = 1'b0;

    expect_t     expected[$];
    bit          out_ok_a = 1'b0;
    bit          out_ok_b = 1'b0;
    bit          out_reported = 1'b1;
    longint      last_output_cycle = 0;
    realtime     last_output_ns = 0;

    function new();
      for (int i = 0; i < 5; i++) kind_count[i] = 0;
    endfunction

    function void report(string message);
      messages.push_back(message);
    endfunction

    function int add_set(dbf_set s);
      set_pool.push_back(s);
      return set_pool.size() - 1;
    endfunction

    function int add_plan(int set_a, int set_b, int out_base);
      plan_t plan;
      plan.set_a = set_a;
      plan.set_b = set_b;
      plan.out_base = out_base;
      plans.push_back(plan);
      return plans.size() - 1;
    endfunction

    // clk domain reset
    function void reset();
      fifo.delete();
      in_frame = 1'b0;
      short_pad = 1'b0;
      early_pad = 1'b0;
      long_drop = 1'b0;
      stopped = 1'b0;
      bist_pending = 1'b0;
      take_pending = 1'b0;
      clear_due = -1;
      have_prev = 1'b0;
      status_bits = 4'h0;
      since_take = 4'h0;
      expected.delete();
      out_reported = 1'b1;
    endfunction

    function bit idle();
      return fifo.size() == 0 && !in_frame && expected.size() == 0;
    endfunction

    // ACCEPTANCE
    function void accept(item_t item, longint at, realtime taken_ns, longint release_cycle);
      if (!accept_count.exists(item.tag)) begin
        accept_first[item.tag] = at;
        accept_first_ns[item.tag] = taken_ns;
        accept_count[item.tag] = 0;
      end
      accept_last[item.tag] = at;
      accept_count[item.tag]++;
      if (item.probe) begin
        probe_accepted = 1'b1;
        if (at != release_cycle + 2)
          report($sformatf("first pixel after reset accepted in cycle R+%0d, expected R+2", at - release_cycle));
      end
      fifo.push_back(item);
    endfunction

    function real throughput(int tag_first, int tag_last, output int pixels, output longint span);
      pixels = 0;
      for (int t = tag_first; t <= tag_last; t++) pixels += accept_count[t];
      span = accept_last[tag_last] - accept_first[tag_first] + 1;
      return real'(pixels) / real'(span);
    endfunction

    // OUTPUT PREDICTION
    function void emit(int r, int c, longint at);
      expect_t     entry;
      logic [31:0] window[5][5];
      bit          present[5][5];
      plan_t       plan = plans[frame_plan];
      int          kind;

      for (int dy = 0; dy < 5; dy++)
        for (int dx = 0; dx < 5; dx++) begin
          int rr = r + dy - 2;
          int cc = c + dx - 2;
          present[dy][dx] = rr >= 0 && rr < frame_h && cc >= 0 && cc < frame_w;
          window[dy][dx] = present[dy][dx] ? frame_pixels[rr * frame_w + cc] : PAD_PIXEL;
        end

      entry.data_a = filter_window(set_pool[plan.set_a], taps, window, present, kind);
      kind_count[kind]++;
      entry.data_b = entry.data_a;
      entry.two = plan.set_b != plan.set_a;
      if (entry.two) entry.data_b = filter_window(set_pool[plan.set_b], taps, window, present, kind);

      if (plan.out_base >= 0) begin
        logic [15:0] from_file = vector_out[plan.out_base + r * frame_w + c][15:0];
        if (from_file !== entry.data_a)
          report($sformatf("reference filter and vector file disagree at frame %0d pixel (%0d,%0d): %h and %h",
                           frame_serial, r, c, entry.data_a, from_file));
        entry.data_a = from_file;
        entry.data_b = from_file;
      end

      entry.cycle = at;
      entry.user = r == 0 && c == 0;
      entry.last = c == frame_w - 1;
      entry.frame = frame_serial;
      entry.plan = frame_plan;
      entry.r = r;
      entry.c = c;
      if (expected.size() > 0 && expected[$].cycle >= at)
        report($sformatf("bench model: output cycle %0d of frame %0d pixel (%0d,%0d) not after the one before",
                         at, frame_serial, r, c));
      expected.push_back(entry);
    endfunction

    function void forward(logic [31:0] data, longint at);
      frame_pixels[row * frame_w + col] = data;
      if (row == 2 && col == 2) window_cycle[frame_serial] = at;
      if (row >= 2 && col >= 2) emit(row - 2, col - 2, at + 18);
      if (row >= 2 && col == frame_w - 1) begin
        emit(row - 2, frame_w - 2, at + 19);
        emit(row - 2, frame_w - 1, at + 20);
      end
      if (row == frame_h - 1 && col == frame_w - 1) begin
        for (int c = 0; c < frame_w; c++) emit(frame_h - 2, c, at + 21 + c);
        for (int c = 0; c < frame_w; c++) emit(frame_h - 1, c, at + 21 + frame_w + c);
        have_prev = 1'b1;
        end_cycle[frame_serial] = at;
        prev_t = at;
        prev_w = frame_w;
        in_frame = 1'b0;
        short_pad = 1'b0;
        early_pad = 1'b0;
        frames_ended++;
      end else begin
        col++;
        if (col == frame_w) begin
          col = 0;
          row++;
          short_pad = 1'b0;
        end
      end
    endfunction

    // Rows 0 and 1 of a frame go to slots that the previous frame's drain still reads.
    function bit guard_open(longint at);
      if (!have_prev) return 1'b1;
      if (row == 1) return at >= prev_t + prev_w + col;
      if (row == 2 && col == 0) return at >= prev_t + 2 * prev_w + 1;
      return 1'b1;
    endfunction

    function void begin_frame(int plan);
      dbf_set s;
      if (plan < 0) begin
        report("bench: frame start without a plan");
        plan = 0;
      end
      s = set_pool[plans[plan].set_a];
      frame_plan = plan;
      frame_w = s.width;
      frame_h = s.height;
      frame_pixels = new[frame_w * frame_h];
      frame_serial++;
      frames_started++;
      row = 0;
      col = 0;
      in_frame = 1'b1;
      short_pad = 1'b0;
      early_pad = 1'b0;
    endfunction

    function void flag(int status_bit);
      status_bits[status_bit - 8] = 1'b1;
      since_take[status_bit - 8] = 1'b1;
    endfunction

    function void forward_head(item_t head, longint at);
      bit short_line = head.last && col < frame_w - 1;
      bit long_line = !head.last && col == frame_w - 1;
      if (short_line) flag(ST_SHORT_LINE);
      if (long_line) flag(ST_LONG_LINE);
      forward(head.data, at);
      if (short_line) short_pad = 1'b1;
      if (long_line) long_drop = 1'b1;
    endfunction

    // one item per cycle
    function void stage_step(longint at);
      item_t head;

      if (!in_frame && take_pending) begin
        take_pending = 1'b0;
        clear_due = at + 32;
        since_take = 4'h0;
      end
      if (clear_due >= 0 && at >= clear_due) begin
        status_bits = since_take;
        clear_due = -1;
      end
      if (stopped) return;
      if (!in_frame && bist_pending) begin
        stopped = 1'b1;
        bist_pending = 1'b0;
        bist_take = at;
        return;
      end

      if (in_frame && (short_pad || early_pad)) begin
        if (guard_open(at)) forward(PAD_PIXEL, at);
        return;
      end
      if (fifo.size() == 0) return;
      head = fifo[0];

      if (!in_frame) begin
        void'(fifo.pop_front());
        if (head.user) begin
          long_drop = 1'b0;
          begin_frame(head.plan);
          forward_head(head, at);
        end else if (long_drop) begin
          if (head.last) long_drop = 1'b0;
        end else begin
          flag(ST_NO_FRAME_START);
        end
        return;
      end

      if (head.user) begin
        flag(ST_EARLY_FRAME);
        long_drop = 1'b0;
        early_pad = 1'b1;
        if (guard_open(at)) forward(PAD_PIXEL, at);
        return;
      end
      if (long_drop) begin
        void'(fifo.pop_front());
        if (head.last) long_drop = 1'b0;
        return;
      end
      if (!guard_open(at)) return;
      void'(fifo.pop_front());
      forward_head(head, at);
    endfunction

    // OUTPUT CHECK
    function void check_output(longint at, logic valid, logic [15:0] data, logic user, logic last, realtime now);
      expect_t entry;
      bit      ok_a, ok_b;

      if (expected.size() == 0 || expected[0].cycle != at) begin
        if (valid !== 1'b0) begin
          if (expected.size() > 0)
            report($sformatf("unexpected output %h (user %b last %b); next due is frame %0d pixel (%0d,%0d) in cycle %0d",
                             data, user, last, expected[0].frame, expected[0].r, expected[0].c, expected[0].cycle));
          else
            report($sformatf("unexpected output %h (user %b last %b) with none due", data, user, last));
        end
        return;
      end

      entry = expected.pop_front();
      if (entry.r == 0 && entry.c == 0) begin
        out_ok_a = 1'b1;
        out_ok_b = entry.two;
        out_reported = 1'b0;
      end

      if (valid !== 1'b1) begin
        report($sformatf("missing output: frame %0d pixel (%0d,%0d) due in this cycle, expected data %h",
                         entry.frame, entry.r, entry.c, entry.data_a));
        out_ok_a = 1'b0;
        out_ok_b = 1'b0;
        out_reported = 1'b1;
      end else begin
        if (user !== entry.user || last !== entry.last)
          report($sformatf("frame %0d pixel (%0d,%0d): tuser %b tlast %b, expected %b %b", entry.frame, entry.r,
                           entry.c, user, last, entry.user, entry.last));
        ok_a = data === entry.data_a;
        ok_b = data === entry.data_b;
        out_ok_a &= ok_a;
        out_ok_b &= ok_b;
        if (!out_ok_a && !out_ok_b && !out_reported) begin
          out_reported = 1'b1;
          if (entry.two)
            report($sformatf("frame %0d pixel (%0d,%0d): data %h, expected %h (old set) or %h (new set) throughout",
                             entry.frame, entry.r, entry.c, data, entry.data_a, entry.data_b));
          else
            report($sformatf("frame %0d pixel (%0d,%0d): data %h, expected %h", entry.frame, entry.r, entry.c,
                             data, entry.data_a));
        end
        outputs_checked++;
        last_output_cycle = at;
        last_output_ns = now;
      end

      if (entry.last && entry.r == set_pool[plans[entry.plan].set_a].height - 1) begin
        frame_outcome[entry.plan] = out_ok_a && out_ok_b ? 2 : out_ok_a ? 0 : out_ok_b ? 1 : -1;
        frames_output++;
      end
    endfunction
  endclass

endpackage
