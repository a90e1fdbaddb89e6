package dbf_suite_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_ref_pkg::*;

  class dbf_suite;
    virtual dbf_bench_if bus;

    // VERDICT
    string  test_name = "smoke";
    int     seed = 1;
    int     taps = 21;
    int     errors = 0;
    string  first_error = "";
    bit     finished = 1'b0;
    longint cycle = 0;
    dbf_rng rng = new(1);
    dbf_rng junk = new(77);

    function void verdict();
      if (finished) return;
      finished = 1'b1;
      $display("INFO %0d frames and %0d output pixels checked", model.frames_output, model.outputs_checked);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d error(s) in test %s, first: %s", errors, test_name, first_error);
      $finish;
    endfunction

    function void fail(string message);
      if (finished) return;
      errors++;
      if (first_error == "") first_error = message;
      $display("ERROR [%0.3f ns, clk cycle %0d] %s", $realtime, cycle, message);
      if (errors >= 20) verdict();
    endfunction

    // MODEL AND SOURCE
    dbf_model model = new();
    item_t    source_queue[$];
    item_t    offered;
    bit       offering = 1'b0;
    bit       bist_blind = 1'b0;
    int       frames_queued = 0;
    int       queued_set = -1;
    int       next_tag = 0;

    function void report_model();
      while (model.messages.size() > 0) fail(model.messages.pop_front());
    endfunction

    // STREAM STOPS
    // A stop is a span with s_axis_tready low while the filter domain is out of reset, which with no pixels
    // offered can only be a BIST run. A reset ends a stop as cut.
    typedef struct {
      longint from;  // first cycle with s_axis_tready low
      longint to;    // first cycle with it high again, or the first cycle in reset
      bit     cut;
    } stop_t;

    bit      watching = 1'b0;
    bit      stream_stopped = 1'b0;
    stop_t   stops[$];

    function void watch_stream(bit ready);
      bit    live = !in_reset && cycle >= release_cycle + 2;
      stop_t stop;
      if (stream_stopped) begin
        if (!live || ready) begin
          stops[stops.size() - 1].to = cycle;
          stops[stops.size() - 1].cut = !live;
          stream_stopped = 1'b0;
        end
      end else if (live && !ready) begin
        stop.from = cycle;
        stop.to = -1;
        stop.cut = 1'b0;
        stops.push_back(stop);
        stream_stopped = 1'b1;
      end
    endfunction

    // CLOCK DOMAIN PROCESS
    bit      rst_seen = 1'b0;
    longint  trace_from = -1;
    longint  trace_to = -1;
    realtime edge_ns = 0;
    int      rst_hold = 6;
    bit      in_reset = 1'b1;
    bit      clk_started = 1'b0;
    longint  release_cycle = -100;

    function void clock_step();
      bit ready = bus.s_axis_tready;
      bit predicted;

      if (!rst_seen) begin
        if (!in_reset || !clk_started) begin
          model.reset();
          source_queue.delete();
          offering = 1'b0;
          frames_queued = model.frames_started;
          queued_set = -1;
        end
        in_reset = 1'b1;
        clk_started = 1'b1;
      end else if (in_reset && clk_started) begin
        in_reset = 1'b0;
        release_cycle = cycle;
      end

      if (clk_started) begin
        if (watching) watch_stream(ready);
        predicted = !in_reset && cycle >= release_cycle + 2 && !model.stopped && model.fifo.size() <= 1;
        if (bist_blind) begin
        end else if (model.stopped && ready === 1'b1 && !in_reset && cycle >= release_cycle + 2) begin
          // A BIST stop ends when ready rises. With two pixels held, the head went out one cycle earlier.
          model.stopped = 1'b0;
          model.bist_resume = cycle;
          if (cycle - model.bist_take < 2560)
            fail($sformatf("stream resumed %0d cycles after the BIST take, a run takes at least 2,560",
                           cycle - model.bist_take));

          // A take right after a frame waits for the drain and the last output (T+2W+20), then runs March C-.
          if (model.have_prev && model.bist_take == model.prev_t + 1 &&
              (cycle - model.prev_t < 2580 + 2 * model.prev_w || cycle - model.prev_t > 2620 + 2 * model.prev_w))
            fail($sformatf("stream resumed %0d cycles after the last pixel of a %0d-wide frame, expected %0d to %0d",
                           cycle - model.prev_t, model.prev_w, 2580 + 2 * model.prev_w, 2620 + 2 * model.prev_w));
          if (model.fifo.size() == 2) model.stage_step(cycle - 1);
          else if (model.fifo.size() == 1)
            fail("bench: BIST stop ended with one pixel held, forward cycle unknown");
          predicted = model.fifo.size() <= 1;
          if (ready !== predicted) fail($sformatf("s_axis_tready %b after BIST, expected %b", ready, predicted));
        end else if (ready !== predicted) begin
          fail($sformatf("s_axis_tready is %b, expected %b (fifo %0d, in frame %b at row %0d col %0d)", ready,
                         predicted, model.fifo.size(), model.in_frame, model.row, model.col));
        end

        model.check_output(cycle, bus.m_axis_tvalid, bus.m_axis_tdata, bus.m_axis_tuser, bus.m_axis_tlast,
                           $realtime);
        if (!in_reset && !bist_blind) model.stage_step(cycle);
      end

      // offer the next pixel
      if (!in_reset && !offering && source_queue.size() > 0) begin
        if (source_queue[0].delay > 0) source_queue[0].delay--;
        else if (source_queue[0].at <= cycle) begin
          offered = source_queue.pop_front();
          offering = 1'b1;
        end
      end
      bus.s_axis_tvalid = offering;
      bus.s_axis_tdata = offering ? offered.data : junk.next();
      bus.s_axis_tuser = offering ? offered.user : junk.chance(50);
      bus.s_axis_tlast = offering ? offered.last : junk.chance(50);
      if (offering && ready === 1'b1) begin
        model.accept(offered, cycle, edge_ns + bus.period_ps / 1000.0, release_cycle);
        offering = 1'b0;
      end
      report_model();
      if (cycle >= trace_from && cycle <= trace_to)
        $display("TRACE %0d rst %b in %b%b %b%b %h out %b %b%b %h model fifo %0d frame %b r %0d c %0d", cycle,
                 rst_seen, bus.s_axis_tvalid, ready, bus.s_axis_tuser, bus.s_axis_tlast, bus.s_axis_tdata,
                 bus.m_axis_tvalid, bus.m_axis_tuser, bus.m_axis_tlast, bus.m_axis_tdata, model.fifo.size(),
                 model.in_frame, model.row, model.col);

      if (rst_hold > 0) begin
        bus.rst_n = 1'b0;
        rst_hold--;
      end else begin
        bus.rst_n = 1'b1;
      end
    endfunction

    task run_clock();
      forever begin
        @(posedge bus.clk);
        cycle++;
        rst_seen = bus.rst_n || bus.test_mode;
        edge_ns = $realtime;
        @(negedge bus.clk);
        clock_step();
      end
    endtask

    // RING MONITOR
    longint      ring_cycle = 0;
    bit          ring_rst_seen = 1'b0;
    bit          ring_prev_valid = 1'b0;
    logic [31:0] ring_prev_data = '0;
    int          ring_rst_hold = 6;
    bit          ring_in_reset = 1'b1;
    bit          ring_started = 1'b0;
    longint      ring_release = -100;
    realtime     ring_edge_ns = 0;

    task run_ring();
      forever begin
        @(posedge bus.ring_clk);
        ring_cycle++;
        ring_rst_seen = bus.ring_rst_pin || bus.test_mode;
        ring_prev_valid = bus.ring_in_valid;
        ring_prev_data = bus.ring_in_data;
        ring_edge_ns = $realtime;
        @(negedge bus.ring_clk);
        ring_step();
      end
    endtask

    function void ring_step();
      bit          due;
      logic [31:0] sent;
      logic [31:0] back;

      if (!ring_rst_seen) begin
        ring_in_reset = 1'b1;
        ring_started = 1'b1;
      end else if (ring_in_reset && ring_started) begin
        ring_in_reset = 1'b0;
        ring_release = ring_cycle;
      end

      if (ring_started) begin
        due = ring_prev_valid && !ring_in_reset && ring_cycle >= ring_release + 2;
        sent = ring_prev_data;
        back = bus.ring_out_data;
        if (bus.ring_out_valid !== due)
          fail($sformatf("ring_out_valid is %b, expected %b (ring cycle R+%0d)", bus.ring_out_valid, due,
                         ring_cycle - ring_release));
        else if (due && (sent[31:28] != 4'h1 || sent[25:24] != RESP_NONE)) begin
          if (back !== sent) fail($sformatf("ring packet %h not passed unchanged, got %h", sent, back));
        end else if (due) begin
          if (back[31:26] !== sent[31:26] || back[23:16] !== sent[23:16] || back[25:24] == RESP_NONE)
            fail($sformatf("ring answer %h to packet %h has wrong fields", back, sent));
          else if (sent[27] && back[15:0] !== sent[15:0])
            fail($sformatf("ring write %h not forwarded as written, got %h", sent, back));
        end
      end

      if (ring_rst_hold > 0) begin
        bus.ring_rst_n = 1'b0;
        ring_rst_hold--;
      end else begin
        bus.ring_rst_n = 1'b1;
      end
    endfunction

    // RING DRIVER
    realtime ring_free_ns = -1.0;

    task ring_access(input logic [31:0] packet, output bit answered, output logic [31:0] answer,
                     input bit now = 1'b0);
      if (!now && $realtime != ring_free_ns) @(negedge bus.ring_clk);
      bus.ring_in_valid = 1'b1;
      bus.ring_in_data = packet;
      @(negedge bus.ring_clk);
      answered = bus.ring_out_valid;
      answer = bus.ring_out_data;
      bus.ring_in_valid = 1'b0;
      bus.ring_in_data = junk.next();
      ring_free_ns = $realtime;
    endtask

    task reg_write(input logic [7:0] address, input logic [15:0] value, input logic [1:0] resp = RESP_DONE,
                   input bit now = 1'b0);
      logic [31:0] packet = {4'h1, 1'b1, 1'b0, RESP_NONE, address, value};
      logic [31:0] answer;
      bit          answered;
      ring_access(packet, answered, answer, now);
      if (!answered) fail($sformatf("no answer to write of %h to register %h", value, address));
      else if (answer[25:24] !== resp)
        fail($sformatf("write of %h to register %h answered RESP %0d, expected %0d", value, address, answer[25:24],
                       resp));
    endtask

    task reg_read(input logic [7:0] address, output logic [15:0] value, input logic [1:0] resp = RESP_DONE,
                  input bit now = 1'b0);
      logic [31:0] packet = {4'h1, 1'b0, 1'b0, RESP_NONE, address, 16'h0000};
      logic [31:0] answer;
      bit          answered;
      ring_access(packet, answered, answer, now);
      value = answer[15:0];
      if (!answered) fail($sformatf("no answer to read of register %h", address));
      else if (answer[25:24] !== resp)
        fail($sformatf("read of register %h answered RESP %0d, expected %0d", address, answer[25:24], resp));
      else if (resp == RESP_NO_REG && value !== 16'h0000)
        fail($sformatf("read of unused register %h returned %h, expected 0", address, value));
    endtask

    task read_status(output logic [15:0] status, input bit now = 1'b0);
      reg_read(REG_STATUS, status, RESP_DONE, now);
      if (status[7] !== 1'b0 || status[15:12] !== 4'h0) fail($sformatf("STATUS %h has unused bits set", status));
      if (status[ST_BIST_BUSY] && (status[ST_BIST_DONE] || status[ST_BIST_FAIL]))
        fail($sformatf("STATUS %h shows BIST_DONE or BIST_FAIL while BIST_BUSY", status));
      if (status[ST_PENDING] && !status[ST_BUSY]) fail($sformatf("STATUS %h shows PENDING without BUSY", status));
    endtask

    task wait_not_busy(int limit = 6000, output int polls);
      logic [15:0] status;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > limit) begin
          fail($sformatf("BUSY still set after %0d ring cycles", limit));
          return;
        end
      end while (status[ST_BUSY] !== 1'b0);
    endtask

    task settle_busy(int limit = 6000);
      int polls;
      wait_not_busy(limit, polls);
    endtask

    // REGISTER TASKS
    task write_set(dbf_set s, input bit now = 1'b0);
      logic [7:0] address;
      reg_write(REG_WIDTH, 16'(s.width), RESP_DONE, now);
      reg_write(REG_HEIGHT, 16'(s.height));
      reg_write(REG_EDGE, s.register(REG_EDGE));
      reg_write(REG_MASS_FLOOR, s.register(REG_MASS_FLOOR));
      reg_write(REG_SHIFTS, s.register(REG_SHIFTS));
      for (int n = 0; n < 8; n++) begin
        address = REG_AMP_TABLE + 8'(n);
        reg_write(address, s.register(address));
      end
      for (int k = 0; k < class_count(taps); k++)
        for (int n = 0; n < 8; n++) begin
          address = REG_RANGE_TABLE + 8'(8 * k + n);
          reg_write(address, s.register(address));
        end
    endtask

    task commit_only();
      logic [15:0] status;
      reg_write(REG_CONTROL, CTRL_COMMIT);
      model.take_pending = 1'b1;
      read_status(status, 1'b1);
      if (status[ST_PENDING] !== 1'b1 || status[ST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h right after COMMIT, expected PENDING and BUSY", status));
    endtask

    task commit_set(dbf_set s);
      settle_busy();
      write_set(s);
      commit_only();
      settle_busy();
    endtask

    task start_bist();
      logic [15:0] status;
      reg_write(REG_CONTROL, CTRL_START);
      read_status(status, 1'b1);
      if (status[ST_BIST_BUSY] !== 1'b1 || status[ST_BIST_DONE] !== 1'b0)
        fail($sformatf("STATUS %h right after START, expected BIST_BUSY and no BIST_DONE", status));
    endtask

    task wait_bist_done(output logic [7:0] result, output longint done_cycle);
      logic [15:0] status;
      logic [15:0] value;
      int          polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 2000) begin
          fail("BIST_DONE not set after 2000 ring cycles");
          break;
        end
      end while (status[ST_BIST_DONE] !== 1'b1);
      done_cycle = cycle;
      reg_read(REG_BIST_RESULT, value);
      result = value[7:0];
      if (value[15:8] !== 8'h00) fail($sformatf("BIST_RESULT %h has bits above 7 set", value));
      if (status[ST_BIST_FAIL] !== (|value[7:0]))
        fail($sformatf("BIST_FAIL %b does not match BIST_RESULT %h", status[ST_BIST_FAIL], value));
      if (status[ST_BIST_BUSY] !== 1'b0) fail("BIST_BUSY still set with BIST_DONE");
    endtask

    task check_error_bits(string where);
      logic [15:0] status;
      repeat (4) @(negedge bus.ring_clk);
      read_status(status);
      if (status[11:8] !== model.status_bits)
        fail($sformatf("%s: STATUS error bits %b, expected %b", where, status[11:8], model.status_bits));
    endtask

    task detect_taps();
      logic [15:0] value;
      logic [31:0] answer;
      bit          answered;
      logic [1:0]  class4, class5;
      reg_read(REG_RANGE_TABLE + 8'd31, value);
      ring_access({4'h1, 1'b0, 1'b0, RESP_NONE, REG_RANGE_TABLE + 8'd32, 16'h0}, answered, answer);
      class4 = answer[25:24];
      ring_access({4'h1, 1'b0, 1'b0, RESP_NONE, REG_RANGE_TABLE + 8'd40, 16'h0}, answered, answer);
      class5 = answer[25:24];
      if (class4 == RESP_NO_REG && class5 == RESP_NO_REG) taps = 13;
      else if (class4 == RESP_DONE && class5 == RESP_NO_REG) taps = 21;
      else if (class4 == RESP_DONE && class5 == RESP_DONE) taps = 25;
      else fail($sformatf("RANGE_TABLE classes 4 and 5 answer RESP %0d and %0d", class4, class5));
      model.taps = taps;
      $display("INFO TAPS %0d", taps);
    endtask

    // CLOCK HELPERS
    task clocks(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    task clock_reset();
      rst_hold = 4;
      do @(negedge bus.clk); while (!in_reset);
    endtask

    task wait_released();
      while (in_reset || cycle < release_cycle + 2 || ring_in_reset || ring_cycle < ring_release + 2)
        @(negedge bus.clk);
      @(negedge bus.ring_clk);
    endtask

    task wait_idle(int limit = 200000);
      int count = 0;
      while (source_queue.size() != 0 || offering || !model.idle()) begin
        @(negedge bus.clk);
        count++;
        if (count > limit) begin
          fail("stream did not drain");
          return;
        end
      end
      clocks(4);
    endtask

    task wait_frame_started(int count);
      while (model.frames_started < count) @(negedge bus.clk);
    endtask

    // PIXELS
    logic [31:0] frame_source[];

    function logic [31:0] make_pixel(int depth, int amplitude, int confidence, bit invalid);
      if (depth < 0) depth = 0;
      if (depth > 4095) depth = 4095;
      return {3'(rng.range(0, 7)), invalid, 4'(confidence), 12'(amplitude), 12'(depth)};
    endfunction

    // smooth depth with a diagonal step, speckle and a dark patch
    function void make_scene(int w, int h, int invalid_pct);
      int base = rng.range(100, 3000);
      int slope_x = rng.range(-6, 6);
      int slope_y = rng.range(-6, 6);
      int step = rng.chance(50) ? rng.range(20, 300) : rng.range(300, 3000);
      int offset = rng.range(-w / 2, w / 2);
      int lean = rng.range(0, 3);
      int dark = rng.range(0, w);
      frame_source = new[w * h];
      for (int r = 0; r < h; r++)
        for (int c = 0; c < w; c++) begin
          int depth = base + slope_x * c + slope_y * r + rng.range(-4, 4);
          int amplitude = rng.range(0, 4095);
          if (c + lean * r > w / 2 + offset) depth += step;
          if (rng.chance(4)) depth += rng.range(-600, 600);
          if (c >= dark && c < dark + 6) amplitude = rng.range(0, 40);
          frame_source[r * w + c] = make_pixel(depth, amplitude, rng.range(1, 15), rng.chance(invalid_pct));
        end
    endfunction

    function void make_checkerboard(int w, int h);
      frame_source = new[w * h];
      for (int r = 0; r < h; r++)
        for (int c = 0; c < w; c++)
          frame_source[r * w + c] = (r + c) % 2 ? {4'h0, 4'hF, 12'hFFF, 12'hFFF} : {4'h0, 4'hF, 12'h000, 12'h000};
    endfunction

    function dbf_set make_set(int w, int h, bit random_tables);
      dbf_set s = new();
      s.width = w;
      s.height = h;
      if (random_tables) s.randomize_tables(rng);
      else begin
        s.edge_threshold = 40;
        s.mass_floor = 16;
        s.range_shift = 3;
        s.amp_shift = 8;
      end
      return s;
    endfunction

    // FRAMES
    function void build_frame(ref item_t items[$], input int plan, input int bubble_pct, input int gap);
      dbf_set s = model.set_pool[model.plans[plan].set_a];
      items.delete();
      for (int r = 0; r < s.height; r++)
        for (int c = 0; c < s.width; c++) begin
          item_t item;
          item.data = frame_source[r * s.width + c];
          item.user = r == 0 && c == 0;
          item.last = c == s.width - 1;
          item.delay = item.user ? gap : rng.chance(bubble_pct) ? rng.range(1, 3) : 0;
          item.at = 0;
          item.plan = item.user ? plan : -1;
          item.tag = next_tag;
          item.probe = 1'b0;
          items.push_back(item);
        end
      next_tag++;
    endfunction

    function void push_items(ref item_t items[$], input int starts);
      foreach (items[i]) source_queue.push_back(items[i]);
      frames_queued += starts;
    endfunction

    function int queue_frame(int plan, int bubble_pct, int gap, longint at = 0);
      item_t items[$];
      build_frame(items, plan, bubble_pct, gap);
      items[0].at = at;
      push_items(items, 1);
      return items[0].tag;
    endfunction

    // Commits the frame's set if it differs from the last one queued, after every queued frame has started.
    task play_frame(int set_id, int bubble_pct, int gap, int out_base = -1, output int tag);
      int plan;
      if (set_id != queued_set) begin
        settle_busy();
        write_set(model.set_pool[set_id]);
        while (model.frames_started < frames_queued) @(negedge bus.clk);
        commit_only();
        queued_set = set_id;
      end
      plan = model.add_plan(set_id, set_id, out_base);
      tag = queue_frame(plan, bubble_pct, gap);
    endtask

    task play(int set_id, int bubble_pct, int gap);
      int tag;
      play_frame(set_id, bubble_pct, gap, -1, tag);
    endtask

    // A bubble of length cycles before every pixel whose index plus phase is a multiple of period.
    task play_spaced(int set_id, int gap, int period, int phase, int length);
      int tag, first;
      play_frame(set_id, 0, gap, -1, tag);
      first = source_queue.size() - model.set_pool[set_id].width * model.set_pool[set_id].height;
      for (int i = 1; first + i < source_queue.size(); i++)
        source_queue[first + i].delay = (i + phase) % period == 0 ? length : 0;
    endtask

    task push_probe();
      item_t item;
      item.data = make_pixel(rng.range(0, 4095), rng.range(0, 4095), 5, 1'b0);
      item.user = 1'b0;
      item.last = 1'b0;
      item.delay = 0;
      item.at = 0;
      item.plan = -1;
      item.tag = -1;
      item.probe = 1'b1;
      model.probe_accepted = 1'b0;
      source_queue.push_back(item);
    endtask

    // TEST: SMOKE
    task test_smoke();
      logic [15:0] value;
      logic [31:0] answer;
      bit          answered;
      int          polls;
      int          set_a, set_b;
      logic [7:0]  unused[$] = '{8'h08, 8'h0F, 8'h18, 8'h20, 8'h3F, 8'h70, 8'hFF};

      wait_released();
      detect_taps();
      if (taps < 25) unused.push_back(REG_RANGE_TABLE + 8'(8 * class_count(taps)));

      // register map
      foreach (unused[i]) reg_read(unused[i], value, RESP_NO_REG);
      foreach (unused[i]) reg_write(unused[i], 16'hA5A5, RESP_NO_REG);
      reg_write(REG_STATUS, 16'h00FF, RESP_NO_REG);
      reg_write(REG_BIST_RESULT, 16'h00FF, RESP_NO_REG);
      reg_write(REG_WIDTH, 16'hFFFF);
      reg_read(REG_WIDTH, value);
      if (value !== 16'h07FF) fail($sformatf("WIDTH reads %h after writing FFFF", value));
      reg_write(REG_HEIGHT, 16'hFFFF);
      reg_read(REG_HEIGHT, value);
      if (value !== 16'h07FF) fail($sformatf("HEIGHT reads %h after writing FFFF", value));
      reg_write(REG_EDGE, 16'hFFFF);
      reg_read(REG_EDGE, value);
      if (value !== 16'h0FFF) fail($sformatf("EDGE_THRESHOLD reads %h after writing FFFF", value));
      reg_write(REG_MASS_FLOOR, 16'hFFFF);
      reg_read(REG_MASS_FLOOR, value);
      if (value !== 16'h7FFF) fail($sformatf("MASS_FLOOR reads %h after writing FFFF", value));
      reg_write(REG_SHIFTS, 16'hFFFF);
      reg_read(REG_SHIFTS, value);
      if (value !== 16'h00FF) fail($sformatf("SHIFTS reads %h after writing FFFF", value));
      for (int n = 0; n < 8; n++) begin
        reg_write(REG_AMP_TABLE + 8'(n), 16'(16'h1111 * n + 16'h0F0E));
        reg_read(REG_AMP_TABLE + 8'(n), value);
        if (value !== 16'(16'h1111 * n + 16'h0F0E)) fail($sformatf("AMP_TABLE word %0d reads %h", n, value));
      end
      for (int n = 0; n < 8 * class_count(taps); n++) begin
        reg_write(REG_RANGE_TABLE + 8'(n), 16'(16'h0101 * n + 16'h8001));
        reg_read(REG_RANGE_TABLE + 8'(n), value);
        if (value !== 16'(16'h0101 * n + 16'h8001)) fail($sformatf("RANGE_TABLE word %0d reads %h", n, value));
      end

      // packets the node must not touch
      reg_write(REG_WIDTH, 16'd40);
      ring_access({4'h2, 1'b1, 1'b0, RESP_NONE, REG_WIDTH, 16'd100}, answered, answer);
      ring_access({4'h1, 1'b1, 1'b0, RESP_DONE, REG_WIDTH, 16'd102}, answered, answer);
      ring_access({4'h1, 1'b1, 1'b1, RESP_NONE, REG_HEIGHT, 16'd12}, answered, answer);
      if (answer[26] !== 1'b1) fail("reserved bit 26 not passed unchanged");
      reg_read(REG_WIDTH, value);
      if (value !== 16'd40) fail($sformatf("WIDTH %0d after packets for another node, expected 40", value));
      ring_access({4'h1, 1'b0, 1'b1, RESP_NONE, REG_HEIGHT, 16'h0}, answered, answer);
      if (answer[26] !== 1'b1 || answer[15:0] !== 16'd12) fail($sformatf("read with bit 26 set answered %h", answer));

      // commit before the first frame
      set_a = model.add_set(make_set(16, 8, 1'b0));
      write_set(model.set_pool[set_a]);
      commit_only();
      wait_not_busy(6000, polls);
      if (polls > 12) fail($sformatf("BUSY took %0d ring cycles to clear with no pixels", polls));
      queued_set = set_a;

      // two frames at once, then a wider one with bubbles
      make_scene(16, 8, 5);
      play(set_a, 0, 0);
      make_scene(16, 8, 5);
      play(set_a, 0, 0);
      set_b = model.add_set(make_set(32, 10, 1'b1));
      make_scene(32, 10, 10);
      play(set_b, 25, 0);
      wait_idle();
      check_error_bits("smoke");

      // test_mode holds both resets inactive
      make_scene(32, 10, 5);
      play(set_b, 0, 0);
      wait_frame_started(frames_queued);
      bus.test_mode = 1'b1;
      clocks(2);
      fork
        begin
          rst_hold = 4;
          clocks(8);
        end
        begin
          ring_rst_hold = 4;
          repeat (6) read_status(value);
        end
      join
      bus.test_mode = 1'b0;
      wait_idle();
      check_error_bits("test_mode");
    endtask

    // TEST: RANDOM
    task test_random();
      int set_id = -1;
      wait_released();
      detect_taps();
      for (int k = 0; k < 16; k++) begin
        int w = 2 * rng.range(8, 36);
        int h = rng.range(8, 14);
        int bubble_pct = rng.chance(30) ? 0 : rng.chance(50) ? rng.range(1, 10) : rng.range(10, 60);
        int gap = rng.chance(50) ? 0 : rng.range(1, 60);
        if (set_id < 0 || !rng.chance(35)) begin
          dbf_set s = make_set(w, h, 1'b1);
          // zero weight mass
          if (k == 3 || k == 9) begin
            s.mass_floor = 0;
            s.amp_shift = 8;
            for (int i = 0; i < 8; i++) s.amp_table[i] = 0;
            s.edge_threshold = rng.range(0, 30);
          end
          set_id = model.add_set(s);
        end
        make_scene(model.set_pool[set_id].width, model.set_pool[set_id].height,
                   rng.chance(30) ? 0 : rng.range(1, 25));
        play(set_id, bubble_pct, gap);
      end
      wait_idle();
      check_error_bits("random");
      $display("INFO outputs: %0d invalid centre, %0d interior, %0d zero mass, %0d below floor, %0d normalized",
               model.kind_count[0], model.kind_count[1], model.kind_count[2], model.kind_count[3],
               model.kind_count[4]);
      if (model.kind_count[2] == 0) fail("bench: no boundary pixel with M = 0 was produced");
    endtask

    // TEST: GEOMETRY
    task test_geometry();
      int sizes[$] = '{16, 8, 16, 24, 1024, 8, 514, 9, 512, 8, 40, 8, 1024, 9, 16, 8};
      int set_530, set_18, set_1022;
      wait_released();
      detect_taps();
      for (int k = 0; k < sizes.size(); k += 2) begin
        int set_id = model.add_set(make_set(sizes[k], sizes[k + 1], k % 4 == 2));
        make_scene(sizes[k], sizes[k + 1], 5);
        play(set_id, k == 6 ? 10 : 0, 0);
      end
      wait_idle();
      check_error_bits("geometry");

      // line buffer traffic: both banks of a slot, widths off the 4-column grid, bubbles in every word position
      set_530 = model.add_set(make_set(530, 9, 1'b1));
      set_18 = model.add_set(make_set(18, 8, 1'b1));
      set_1022 = model.add_set(make_set(1022, 8, 1'b1));
      make_scene(530, 9, 5);
      play_spaced(set_530, 0, 3, 0, 1);
      make_scene(530, 9, 5);
      play_spaced(set_530, 0, 5, 2, 1);
      make_scene(18, 8, 5);
      play_spaced(set_18, 0, 2, 1, 1);
      make_scene(18, 8, 5);
      play_spaced(set_18, 0, 3, 0, 2);
      make_scene(1022, 8, 5);
      play_spaced(set_1022, 0, 2, 0, 1);
      make_scene(1022, 8, 5);
      play_spaced(set_1022, 0, 5, 4, 1);
      wait_idle();
      clocks(500);
      make_scene(530, 9, 5);
      play_spaced(set_530, 7, 3, 1, 1);
      make_scene(18, 8, 5);
      play_spaced(set_18, 0, 5, 1, 2);
      make_scene(18, 8, 5);
      play_spaced(set_18, 41, 2, 0, 1);
      wait_idle();
      check_error_bits("line buffer traffic");
    endtask

    // TEST: BACK-TO-BACK
    task back_to_back(string name, int width_a, int width_b, int height, int late);
      int     set_a, set_b, tag_a, tag_b, pixels;
      longint span;
      real    rate;

      wait_idle();
      settle_busy();
      set_a = model.add_set(make_set(width_a, height, 1'b1));
      set_b = width_b == width_a ? set_a : model.add_set(make_set(width_b, height, 1'b1));
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      if (set_b != set_a) write_set(model.set_pool[set_b]);

      make_scene(width_a, height, 3);
      tag_a = queue_frame(model.add_plan(set_a, set_a, -1), 0, 0);
      wait_frame_started(frames_queued);
      if (set_b != set_a) begin
        commit_only();
        queued_set = set_b;
      end
      make_scene(width_b, height, 3);
      tag_b = queue_frame(model.add_plan(set_b, set_b, -1), 0, late);
      wait_idle();
      settle_busy();

      rate = model.throughput(tag_a, tag_b, pixels, span);
      $display("FIGURE pixels_per_cycle_%s %0.4f", name, rate);
      if (width_b >= width_a && span - pixels != late)
        fail($sformatf("%s: %0d pixels took %0d cycles, expected %0d", name, pixels, span, pixels + late));
      if (width_b < width_a && span - pixels > 2 * (width_a - width_b) + 4)
        fail($sformatf("%s: narrower frame waited %0d cycles, at most %0d allowed", name, span - pixels,
                       2 * (width_a - width_b) + 4));
    endtask

    task test_backtoback();
      int set_id;
      wait_released();
      detect_taps();
      back_to_back("equal", 64, 64, 16, 0);
      back_to_back("wider", 48, 96, 12, 0);
      back_to_back("narrower", 64, 32, 16, 0);
      back_to_back("narrower_far", 256, 16, 8, 0);
      back_to_back("late", 64, 64, 12, 7);

      // idle after a frame, then two frames at once
      set_id = model.add_set(make_set(24, 8, 1'b1));
      make_scene(24, 8, 5);
      play(set_id, 0, 0);
      make_scene(24, 8, 5);
      play(set_id, 0, 45);
      make_scene(24, 8, 5);
      play(set_id, 0, 0);
      make_scene(24, 8, 5);
      play(set_id, 15, 0);
      wait_idle();
      check_error_bits("backtoback");
    endtask

    // TEST: COMMIT
    task commit_sweep(bit with_gap, int offset, ref int old_set, ref int new_set);
      longint      take_ring, take_ps, edge0_ps, arrival, first_valid;
      logic [15:0] value;
      int          plan_two, swap;

      wait_idle();
      settle_busy();
      write_set(model.set_pool[new_set]);
      if (with_gap) begin
        make_scene(16, 8, 5);
        void'(queue_frame(model.add_plan(old_set, old_set, -1), 0, 0));
      end
      reg_read(REG_STATUS, value);

      // first clk edge after the COMMIT is taken, from the edge times of both clocks
      take_ring = ring_cycle + 3 + 180 * bus.period_ps / 10000;
      take_ps = longint'(ring_edge_ns * 1000.0 + 0.5) + (take_ring + 1 - ring_cycle) * 10000;
      edge0_ps = longint'(edge_ns * 1000.0 + 0.5);
      arrival = cycle + (take_ps - edge0_ps) / bus.period_ps + 1 + 2;
      first_valid = with_gap ? arrival + offset - 1 : arrival + offset - 129;

      make_scene(16, 8, 5);
      if (!with_gap) void'(queue_frame(model.add_plan(old_set, old_set, -1), 0, 0, first_valid));
      make_scene(16, 8, 5);
      plan_two = model.add_plan(old_set, new_set, -1);
      void'(queue_frame(plan_two, 0, 0, with_gap ? first_valid : 0));
      make_scene(16, 8, 5);
      void'(queue_frame(model.add_plan(new_set, new_set, -1), 0, 0));

      while (ring_cycle < take_ring) @(negedge bus.ring_clk);
      reg_write(REG_CONTROL, CTRL_COMMIT, RESP_DONE, 1'b1);
      model.take_pending = 1'b1;
      wait_idle();
      settle_busy();
      $display("INFO commit %0s offset %0d: frame after the boundary used the %0s set",
               with_gap ? "at frame start" : "between frames", offset,
               model.frame_outcome[plan_two] == 1 ? "new" : model.frame_outcome[plan_two] == 0 ? "old" : "either");
      swap = old_set;
      old_set = new_set;
      new_set = swap;
      queued_set = old_set;
    endtask

    task test_commit();
      logic [15:0] value;
      int          polls, set_0, set_1, set_2, set_3, set_4, set_5;
      int          outcome_new[2], outcome_old[2];

      wait_released();
      detect_taps();

      // before the first frame: BUSY clears without pixels
      set_0 = model.add_set(make_set(32, 8, 1'b1));
      write_set(model.set_pool[set_0]);
      commit_only();
      wait_not_busy(6000, polls);
      if (polls > 12) fail($sformatf("BUSY took %0d ring cycles to clear before the first frame", polls));
      queued_set = set_0;
      make_scene(32, 8, 5);
      play(set_0, 10, 0);
      wait_idle();

      // in an idle gap, with a refused COMMIT and write while BUSY
      set_1 = model.add_set(make_set(32, 8, 1'b1));
      model.set_pool[set_1].amp_shift = model.set_pool[set_0].amp_shift == 6 ? 9 : 6;
      write_set(model.set_pool[set_1]);
      commit_only();
      reg_write(REG_CONTROL, CTRL_COMMIT, RESP_REFUSED, 1'b1);
      reg_write(REG_WIDTH, 16'd48, RESP_REFUSED, 1'b1);
      reg_write(REG_AMP_TABLE, 16'h0000, RESP_REFUSED, 1'b1);
      reg_read(REG_WIDTH, value, RESP_DONE, 1'b1);
      if (value !== 16'd32) fail($sformatf("WIDTH %0d after a refused write, expected 32", value));
      read_status(value, 1'b1);
      if (value[ST_REFUSED] !== 1'b1) fail("REFUSED not set by a COMMIT while BUSY");
      wait_not_busy(6000, polls);
      if (polls > 12) fail($sformatf("BUSY took %0d ring cycles to clear in an idle gap", polls));
      read_status(value);
      if (value[ST_REFUSED] !== 1'b1) fail("REFUSED did not stay set");
      reg_write(REG_CONTROL, CTRL_CLEAR);
      read_status(value);
      if (value[ST_REFUSED] !== 1'b0) fail("REFUSED not cleared by CLEAR");
      queued_set = set_1;
      make_scene(32, 8, 5);
      play(set_1, 0, 0);
      wait_idle();

      // next set written in the first ring cycle after BUSY clears
      set_2 = model.add_set(make_set(64, 16, 1'b1));
      set_3 = model.add_set(make_set(64, 16, 1'b1));
      write_set(model.set_pool[set_2]);
      make_scene(64, 16, 5);
      void'(queue_frame(model.add_plan(set_1, set_1, -1), 0, 0));
      wait_frame_started(frames_queued);
      commit_only();
      make_scene(64, 16, 5);
      void'(queue_frame(model.add_plan(set_2, set_2, -1), 0, 0));
      do read_status(value); while (value[ST_BUSY] !== 1'b0 && !finished);
      write_set(model.set_pool[set_3], 1'b1);
      if (!model.in_frame || model.frames_started != frames_queued)
        fail("bench: the frame using the set had ended before the next set was written");
      commit_only();
      make_scene(64, 16, 5);
      void'(queue_frame(model.add_plan(set_3, set_3, -1), 0, 0));
      queued_set = set_3;
      wait_idle();
      settle_busy();

      // COMMIT arriving around a frame boundary and around a frame start
      set_4 = model.add_set(make_set(16, 8, 1'b1));
      set_5 = model.add_set(make_set(16, 8, 1'b1));
      model.set_pool[set_5].amp_shift = (model.set_pool[set_4].amp_shift + 1) % 16;

      // nearly every pixel on a boundary, so the two sets give different frames
      model.set_pool[set_4].edge_threshold = 0;
      model.set_pool[set_4].mass_floor = 0;
      model.set_pool[set_5].edge_threshold = 6;
      model.set_pool[set_5].mass_floor = 24;
      commit_set(model.set_pool[set_4]);
      queued_set = set_4;
      outcome_new = '{0, 0};
      outcome_old = '{0, 0};
      for (int variant = 0; variant < 2; variant++)
        for (int offset = -3; offset <= 3; offset++) begin
          int plan_before = model.plans.size();
          commit_sweep(variant == 1, offset, set_4, set_5);
          for (int p = plan_before; p < model.plans.size(); p++)
            if (model.plans[p].set_a != model.plans[p].set_b) begin
              if (model.frame_outcome[p] == 1) outcome_new[variant]++;
              if (model.frame_outcome[p] == 0) outcome_old[variant]++;
            end
        end
      for (int variant = 0; variant < 2; variant++)
        if (outcome_new[variant] == 0 || outcome_old[variant] == 0)
          fail($sformatf("bench: commit sweep %0d did not straddle the boundary (%0d new, %0d old)", variant,
                         outcome_new[variant], outcome_old[variant]));
      check_error_bits("commit");
    endtask

    // TEST: APPLY
    function dbf_set copy_set(dbf_set s);
      dbf_set copy = new();
      copy.width = s.width;
      copy.height = s.height;
      copy.edge_threshold = s.edge_threshold;
      copy.mass_floor = s.mass_floor;
      copy.range_shift = s.range_shift;
      copy.amp_shift = s.amp_shift;
      for (int i = 0; i < 16; i++) copy.amp_table[i] = s.amp_table[i];
      for (int k = 0; k < 6; k++)
        for (int i = 0; i < 16; i++) copy.range_table[k][i] = s.range_table[k][i];
      return copy;
    endfunction

    // Groups are the range table classes, then RANGE_SHIFT, EDGE_THRESHOLD, MASS_FLOOR, AMP_TABLE and AMP_SHIFT.
    function string group_name(int group);
      int classes = class_count(taps);
      if (group < classes) return $sformatf("RANGE_TABLE class %0d", group);
      case (group - classes)
        0: return "RANGE_SHIFT";
        1: return "EDGE_THRESHOLD";
        2: return "MASS_FLOOR";
        3: return "AMP_TABLE";
        default: return "AMP_SHIFT";
      endcase
    endfunction

    function dbf_set blend(dbf_set base, dbf_set donor, int group);
      dbf_set mixed = copy_set(base);
      int     classes = class_count(taps);
      if (group < classes) begin
        for (int i = 0; i < 16; i++) mixed.range_table[group][i] = donor.range_table[group][i];
      end else begin
        case (group - classes)
          0: mixed.range_shift = donor.range_shift;
          1: mixed.edge_threshold = donor.edge_threshold;
          2: mixed.mass_floor = donor.mass_floor;
          3: for (int i = 0; i < 16; i++) mixed.amp_table[i] = donor.amp_table[i];
          default: mixed.amp_shift = donor.amp_shift;
        endcase
      end
      return mixed;
    endfunction

    function logic [15:0] reference_output(dbf_set s, logic [31:0] pixels[], int r, int c);
      logic [31:0] window[5][5];
      bit          present[5][5];
      int          kind;
      for (int dy = 0; dy < 5; dy++)
        for (int dx = 0; dx < 5; dx++) begin
          int rr = r + dy - 2;
          int cc = c + dx - 2;
          present[dy][dx] = rr >= 0 && rr < s.height && cc >= 0 && cc < s.width;
          window[dy][dx] = present[dy][dx] ? pixels[rr * s.width + cc] : PAD_PIXEL;
        end
      return filter_window(s, taps, window, present, kind);
    endfunction

    // First register group whose value from other leaves every output of the rows unchanged, or "" for none.
    // The staged groups are the ones loaded as the first window passes.
    function string unseen_group(dbf_set used, dbf_set other, logic [31:0] pixels[], int first_row, int last_row,
                                 bit staged_only);
      int groups = class_count(taps) + (staged_only ? 3 : 5);
      for (int group = 0; group < groups; group++) begin
        dbf_set mixed = blend(used, other, group);
        bit     seen = 1'b0;
        for (int r = first_row; r <= last_row && !seen; r++)
          for (int c = 0; c < used.width && !seen; c++)
            seen = reference_output(used, pixels, r, c) != reference_output(mixed, pixels, r, c);
        if (!seen) return group_name(group);
      end
      return "";
    endfunction

    // Random set with every table row and threshold different from old. Thresholds lie far enough from the
    // old ones that scene windows fall between the two.
    function dbf_set make_apart(dbf_set old, int w, int h);
      dbf_set s = make_set(w, h, 1'b1);
      bit     same;
      s.edge_threshold = old.edge_threshold < 150 ? old.edge_threshold + rng.range(60, 200)
                                                  : old.edge_threshold - rng.range(60, 140);
      s.mass_floor = old.mass_floor < 700 ? old.mass_floor + rng.range(300, 900) : old.mass_floor - rng.range(300, 600);
      s.range_shift = rng.range(0, 5);
      s.amp_shift = rng.range(4, 9);
      if (s.range_shift == old.range_shift) s.range_shift = (s.range_shift + 1) % 6;
      if (s.amp_shift == old.amp_shift) s.amp_shift = s.amp_shift == 9 ? 4 : s.amp_shift + 1;
      // The centre tap reads entry 0 of class 0 alone.
      for (int k = 0; k < 6; k++)
        if (s.range_table[k][0] == old.range_table[k][0]) s.range_table[k][0] = (old.range_table[k][0] + 37) % 256;
      same = 1'b1;
      for (int i = 0; i < 16; i++) same &= s.amp_table[i] == old.amp_table[i];
      if (same) s.amp_table[15] = (old.amp_table[15] + 1) % 256;
      return s;
    endfunction

    // Ring edge of the first STATUS read with BUSY low, polling in every ring cycle.
    task poll_busy_low(output realtime low_ns);
      logic [15:0] value;
      int          polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (value[ST_BUSY] !== 1'b0 && polls < 6000 && !finished);
      low_ns = ring_edge_ns;
    endtask

    function realtime cycle_ns(longint at);
      return edge_ns - real'(cycle - at) * bus.period_ps / 1000.0;
    endfunction

    // Frame B's set is loaded in stages up to F+10, with F the forward of B's (2, 2), or at once when the
    // pipeline empties after A (T+2W+21) before B's first window enters P0. The acknowledge may take four clk
    // cycles to fall after the last load. BUSY follows through the two-flop synchronizer and the registered
    // ring answer, so it reads high for 20 ns after the acknowledge falls and low within 30 ns. Near the
    // boundary the earlier load bounds the first check and the later one the second, and the first check
    // keeps 10 ns of margin.
    function void check_busy_fall(int serial_a, int width_a, int serial_b, realtime low_ns);
      longint  empty, window, early, late;
      realtime slack;
      if (!model.end_cycle.exists(serial_a)) begin
        fail("BUSY cleared before frame A ended");
        return;
      end
      empty = model.end_cycle[serial_a] + 2 * width_a + 21;
      window = model.window_cycle.exists(serial_b) ? model.window_cycle[serial_b] : cycle + 1000;
      if (window + 1 < empty - 2) begin
        early = window + 10;
        late = window + 10;
      end else if (window + 1 > empty + 2) begin
        early = empty;
        late = empty;
      end else begin
        early = window + 10 < empty ? window + 10 : empty;
        late = window + 10 > empty ? window + 10 : empty;
      end
      slack = 4.0 * bus.period_ps / 1000.0;
      if (low_ns < cycle_ns(early) + 10.0)
        fail($sformatf("BUSY read low at %0.3f ns, %0.3f ns after the last load for frame B in cycle %0d", low_ns,
                       low_ns - cycle_ns(early), early));
      if (low_ns > cycle_ns(late) + 30.0 + slack)
        fail($sformatf("BUSY read high until %0.3f ns, %0.3f ns after the last load for frame B in cycle %0d", low_ns,
                       low_ns - cycle_ns(late), late));
    endfunction

    // Frames A, B and C of one geometry, with COMMIT of B's set early in A and B after gap idle cycles. Scenes
    // are drawn until every register group changes B's first rows and every staged group changes A's last rows.
    task apply_between(int gap, int lead, ref int set_a);
      dbf_set      old_set = model.set_pool[set_a];
      dbf_set      new_set;
      logic [31:0] scene_a[];
      logic [31:0] scene_b[];
      string       missing_a, missing_b;
      int          set_b, serial_a, ended, attempts = 0;
      realtime     low_ns;
      int          w = old_set.width;
      int          h = old_set.height;

      do begin
        make_scene(w, h, 3);
        scene_a = frame_source;
        make_scene(w, h, 3);
        scene_b = frame_source;
        new_set = make_apart(old_set, w, h);
        missing_b = unseen_group(new_set, old_set, scene_b, 0, 1, 1'b0);
        missing_a = missing_b != "" ? "" : unseen_group(old_set, new_set, scene_a, h - 2, h - 1, 1'b1);
        attempts++;
      end while ((missing_a != "" || missing_b != "") && attempts < 60);
      if (missing_b != "") fail($sformatf("bench: no scene found where %s changes the first rows of B", missing_b));
      if (missing_a != "") fail($sformatf("bench: no scene found where %s changes the last rows of A", missing_a));
      $display("INFO apply with gap %0d: scenes drawn %0d times", gap, attempts);

      wait_idle();
      settle_busy();
      set_b = model.add_set(new_set);
      write_set(new_set);
      frame_source = scene_a;
      void'(queue_frame(model.add_plan(set_a, set_a, -1), 0, lead));
      wait_frame_started(frames_queued);
      serial_a = model.frame_serial;
      ended = model.frames_ended;
      commit_only();
      if (model.frames_ended != ended || model.row >= h - 3) fail("bench: COMMIT was not early in frame A");
      frame_source = scene_b;
      void'(queue_frame(model.add_plan(set_b, set_b, -1), 0, gap));
      make_scene(w, h, 3);
      void'(queue_frame(model.add_plan(set_b, set_b, -1), 0, 0));
      queued_set = set_b;
      poll_busy_low(low_ns);
      check_busy_fall(serial_a, w, serial_a + 1, low_ns);
      wait_idle();
      settle_busy();
      set_a = set_b;
    endtask

    // BUSY must hold until B's staged loads are made. Set C goes into every shadow register in the first ring
    // cycle after BUSY clears, without COMMIT, and neither B nor C may see it.
    task apply_busy_hold(int set_before);
      dbf_set      set_b_regs, set_c_regs;
      logic [31:0] scene_b[];
      string       missing;
      int          set_a, set_b, set_c, serial_a, serial_b, attempts = 0;
      realtime     low_ns;

      set_a = model.add_set(make_apart(model.set_pool[set_before], 640, 8));
      wait_idle();
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      do begin
        make_scene(640, 8, 3);
        scene_b = frame_source;
        set_b_regs = make_apart(model.set_pool[set_a], 640, 8);
        set_c_regs = make_apart(set_b_regs, 600, 9);
        missing = unseen_group(set_b_regs, set_c_regs, scene_b, 0, 1, 1'b1);
        attempts++;
      end while (missing != "" && attempts < 60);
      if (missing != "") fail($sformatf("bench: no scene found where %s changes the first rows of B", missing));
      set_b = model.add_set(set_b_regs);
      set_c = model.add_set(set_c_regs);

      wait_idle();
      settle_busy();
      write_set(set_b_regs);
      make_scene(640, 8, 3);
      void'(queue_frame(model.add_plan(set_a, set_a, -1), 0, 0));
      wait_frame_started(frames_queued);
      commit_only();
      serial_a = model.frame_serial;
      serial_b = serial_a + 1;
      frame_source = scene_b;
      void'(queue_frame(model.add_plan(set_b, set_b, -1), 0, 0));
      make_scene(640, 8, 3);
      void'(queue_frame(model.add_plan(set_b, set_b, -1), 0, 0));

      poll_busy_low(low_ns);
      check_busy_fall(serial_a, 640, serial_b, low_ns);
      write_set(set_c_regs, 1'b1);
      if (model.frames_ended > serial_b) fail("bench: set C was written after frame B had ended");

      wait_frame_started(frames_queued);
      commit_only();
      make_scene(600, 9, 3);
      void'(queue_frame(model.add_plan(set_c, set_c, -1), 0, 0));
      queued_set = set_c;
      wait_idle();
      settle_busy();
    endtask

    // Idle cycles ahead of frame A move the end of its drain against the ring clock, so that a late
    // acknowledge crosses a ring edge in some of the cases.
    task test_apply();
      int gaps[$] = '{0, 1, 5, 14, 16, 17, 18, 24, 30, 40, 60, 90};
      int leads[$] = '{0, 3, 6, 9, 1, 4, 7, 4, 5, 6, 7, 8};
      dbf_set defaults = new();
      int     set_id;
      wait_released();
      detect_taps();
      set_id = model.add_set(make_apart(defaults, 32, 8));
      commit_set(model.set_pool[set_id]);
      queued_set = set_id;
      foreach (gaps[i]) apply_between(gaps[i], leads[i], set_id);
      apply_busy_hold(set_id);
      check_error_bits("apply");
    endtask

    // TEST: ERRORS
    task error_frame(int set_id, int kind, int gap);
      item_t  items[$];
      item_t  extra;
      dbf_set s = model.set_pool[set_id];
      int     w = s.width;
      int     starts = 1;

      make_scene(w, s.height, 5);
      build_frame(items, model.add_plan(set_id, set_id, -1), 5, gap);
      case (kind)
        // short line in the middle
        0: begin
          items[3 * w + 9].last = 1'b1;
          for (int i = 0; i < w - 10; i++) items.delete(3 * w + 10);
        end
        // short line at the end of the frame
        1: begin
          items[7 * w + 4].last = 1'b1;
          for (int i = 0; i < w - 5; i++) items.delete(7 * w + 5);
        end
        // long line
        2: begin
          items[2 * w + w - 1].last = 1'b0;
          for (int i = 0; i < 4; i++) begin
            extra = items[2 * w + 3];
            extra.data = make_pixel(rng.range(0, 4095), 100, 3, 1'b0);
            extra.last = i == 3;
            items.insert(2 * w + w + i, extra);
          end
        end
        // long last line
        3: begin
          items[items.size() - 1].last = 1'b0;
          for (int i = 0; i < 5; i++) begin
            extra = items[items.size() - 1];
            extra.last = i == 4;
            items.push_back(extra);
          end
        end
        // TUSER inside the frame
        4: begin
          while (items.size() > 4 * w + 6) items.delete(items.size() - 1);
        end
        // long line ended by TUSER
        5: begin
          while (items.size() > 5 * w) items.delete(items.size() - 1);
          items[5 * w - 1].last = 1'b0;
          for (int i = 0; i < 3; i++) begin
            extra = items[5 * w - 1];
            extra.last = 1'b0;
            items.push_back(extra);
          end
        end
        // pixels without TUSER before the frame
        6: begin
          for (int i = 0; i < 5; i++) begin
            extra = items[10];
            extra.delay = 0;
            extra.last = i == 4;
            items.push_front(extra);
          end
          items[0].delay = gap;
          items[5].delay = 0;
        end
        // too many lines
        7: begin
          for (int i = 0; i < 2 * w; i++) begin
            extra = items[w + i];
            extra.data = make_pixel(rng.range(0, 4095), 200, 4, 1'b0);
            items.push_back(extra);
          end
        end
        // no TUSER at all
        8: begin
          items[0].user = 1'b0;
          items[0].plan = -1;
          starts = 0;
        end
        // short second line
        9: begin
          items[w + 3].last = 1'b1;
          for (int i = 0; i < w - 4; i++) items.delete(w + 4);
        end
        // TUSER in the first line
        10: begin
          while (items.size() > 6) items.delete(items.size() - 1);
        end
        default: ;
      endcase
      push_items(items, starts);
    endtask

    function string error_name(int status_bit);
      case (status_bit)
        ST_SHORT_LINE:  return "SHORT_LINE";
        ST_LONG_LINE:   return "LONG_LINE";
        ST_EARLY_FRAME: return "EARLY_FRAME";
        default:        return "NO_FRAME_START";
      endcase
    endfunction

    // The last line breaks the framing while a COMMIT waits for the frame's end, so the take follows the error
    // within a few cycles. STATUS is read once a ring cycle from the COMMIT until 30 ring cycles after the last
    // pixel, and the error must show in at least one read.
    task last_line_error(int set_id, int status_bit, int amount);
      item_t       items[$];
      item_t       next_frame[$];
      item_t       extra;
      logic [15:0] status;
      logic [3:0]  others;
      dbf_set      s = model.set_pool[set_id];
      int          w = s.width;
      int          last = (s.height - 1) * w;
      int          starts = 1;
      int          reads = 0;
      int          seen = 0;
      int          after = 0;
      string       where;

      settle_busy();
      make_scene(w, s.height, 5);
      build_frame(items, model.add_plan(set_id, set_id, -1), 0, 10);
      case (status_bit)
        ST_LONG_LINE: begin
          where = $sformatf("last line %0d pixels long", amount);
          items[items.size() - 1].last = 1'b0;
          for (int i = 0; i < amount; i++) begin
            extra = items[last + i];
            extra.last = i == amount - 1;
            items.push_back(extra);
          end
        end
        ST_SHORT_LINE: begin
          where = $sformatf("last line %0d pixels short", amount);
          while (items.size() > last + w - amount) items.delete(items.size() - 1);
          items[items.size() - 1].last = 1'b1;
        end
        default: begin
          where = "TUSER on (H-1, W-1)";
          void'(items.pop_back());
          make_scene(w, s.height, 5);
          build_frame(next_frame, model.add_plan(set_id, set_id, -1), 0, 0);
          foreach (next_frame[i]) items.push_back(next_frame[i]);
          starts = 2;
        end
      endcase
      where = $sformatf("%s, W %0d with a COMMIT waiting", where, w);
      push_items(items, starts);

      while (source_queue.size() > items.size() - w * s.height / 4) @(negedge bus.clk);
      commit_only();
      while (after < 30) begin
        read_status(status);
        reads++;
        if (status[status_bit] === 1'b1) seen++;
        others = status[11:8];
        others[status_bit - 8] = 1'b0;
        if (others !== 4'b0000)
          fail($sformatf("%s: STATUS error bits %b in read %0d, only %s expected", where, status[11:8], reads,
                         error_name(status_bit)));
        if (source_queue.size() == 0 && !offering) after++;
      end
      if (seen == 0)
        fail($sformatf("%s: %s read 1 in none of %0d STATUS reads", where, error_name(status_bit), reads));
      if (status[11:8] !== model.status_bits)
        fail($sformatf("%s: STATUS error bits %b 30 ring cycles after the frame, expected %b", where, status[11:8],
                       model.status_bits));
      wait_idle();
      check_error_bits(where);
    endtask

    task test_errors();
      logic [15:0] value;
      int          set_e, set_f, set_g;
      logic [15:0] bad[$] = '{16'd17, 16'd14, 16'd1026, 16'd0};

      wait_released();
      detect_taps();
      set_e = model.add_set(make_set(16, 8, 1'b1));
      set_f = model.add_set(make_set(20, 8, 1'b1));
      commit_set(model.set_pool[set_e]);
      queued_set = set_e;

      // one error per frame, status checked and cleared by a COMMIT
      for (int kind = 0; kind <= 10; kind++) begin
        error_frame(set_e, kind, 20);
        make_scene(16, 8, 5);
        play(set_e, 0, 0);
        wait_idle();
        check_error_bits($sformatf("error case %0d", kind));
        commit_set(model.set_pool[set_e]);
        check_error_bits($sformatf("error case %0d after COMMIT", kind));
      end

      // errors in frames that follow at once, wider and then narrower
      error_frame(set_e, 0, 0);
      error_frame(set_e, 4, 0);
      error_frame(set_e, 2, 0);
      error_frame(set_e, 9, 0);
      error_frame(set_e, 10, 0);
      make_scene(16, 8, 5);
      play(set_e, 0, 0);
      wait_frame_started(frames_queued);
      settle_busy();
      write_set(model.set_pool[set_f]);
      wait_frame_started(frames_queued);
      commit_only();
      queued_set = set_f;
      error_frame(set_f, 1, 0);
      error_frame(set_f, 3, 0);
      error_frame(set_f, 7, 0);
      for (int k = 0; k < 4; k++) begin
        make_scene(20, 8, 5);
        play(set_f, 0, 0);
      end
      settle_busy();
      write_set(model.set_pool[set_e]);
      wait_frame_started(frames_queued);
      commit_only();
      queued_set = set_e;
      if (model.fifo.size() == 0 && !model.in_frame) fail("bench: narrower error frames do not follow at once");
      error_frame(set_e, 10, 0);
      error_frame(set_e, 9, 0);
      make_scene(16, 8, 5);
      play(set_e, 0, 0);
      wait_idle();
      check_error_bits("errors at once");

      // geometry out of range
      settle_busy();
      write_set(model.set_pool[set_e]);
      foreach (bad[i]) begin
        if (bad[i] == 0) begin
          reg_write(REG_WIDTH, 16'd16);
          reg_write(REG_HEIGHT, 16'd7);
        end else begin
          reg_write(REG_WIDTH, bad[i]);
        end
        reg_write(REG_CONTROL, CTRL_COMMIT, RESP_REFUSED);
        read_status(value);
        if (value[ST_GEOMETRY_ERROR] !== 1'b1 || value[ST_REFUSED] !== 1'b1 || value[ST_PENDING] !== 1'b0)
          fail($sformatf("STATUS %h after COMMIT with geometry %0d x %0d", value, bad[i] == 0 ? 16 : bad[i],
                         bad[i] == 0 ? 7 : 8));
        reg_write(REG_CONTROL, CTRL_CLEAR);
        read_status(value);
        if (value[ST_GEOMETRY_ERROR] !== 1'b0 || value[ST_REFUSED] !== 1'b0)
          fail($sformatf("STATUS %h after CLEAR", value));
      end
      reg_write(REG_HEIGHT, 16'd1025);
      reg_write(REG_CONTROL, CTRL_COMMIT | CTRL_CLEAR, RESP_REFUSED);
      reg_write(REG_HEIGHT, 16'd8);
      reg_write(REG_CONTROL, CTRL_CLEAR);
      make_scene(16, 8, 5);
      play(set_e, 0, 0);
      wait_idle();
      check_error_bits("geometry refused");

      // error in the last line with a COMMIT waiting
      set_g = model.add_set(make_set(64, 8, 1'b1));
      commit_set(model.set_pool[set_g]);
      queued_set = set_g;
      for (int amount = 1; amount <= 3; amount += 2) last_line_error(set_g, ST_LONG_LINE, amount);
      for (int amount = 1; amount <= 3; amount += 2) last_line_error(set_g, ST_SHORT_LINE, amount);
      last_line_error(set_g, ST_EARLY_FRAME, 0);
    endtask

    // TEST: RESETS
    task ring_reset_and_read(string where);
      logic [15:0] value;
      logic [31:0] answer;
      bit          answered;
      ring_rst_hold = 4;
      do begin
        ring_access({4'h1, 1'b0, 1'b0, RESP_NONE, REG_STATUS, 16'h0}, answered, answer);
      end while (!ring_in_reset);
      while (!(ring_cycle == ring_release + 1 && !ring_in_reset)) @(negedge bus.ring_clk);
      read_status(value, 1'b1);
      if (value[ST_BUSY] !== 1'b1 || value[ST_BIST_BUSY] !== 1'b1)
        fail($sformatf("%s: STATUS %h in the first cycle after ring reset, expected BUSY and BIST_BUSY", where,
                       value));
      read_status(value, 1'b1);
      if (value[ST_BUSY] !== 1'b1 || value[ST_BIST_BUSY] !== 1'b1)
        fail($sformatf("%s: STATUS %h in the second cycle after ring reset, expected BUSY and BIST_BUSY", where,
                       value));
    endtask

    task clock_reset_with_probe();
      clock_reset();
      push_probe();
      while (!model.probe_accepted && !finished) @(negedge bus.clk);
    endtask

    // A shadow write is sampled on the first edge of a ring reset that falls lead_ps before that edge. Its packet
    // is lost and the register must keep its value.
    task lost_shadow_write(string name, logic [7:0] address, logic [15:0] old_value, logic [15:0] new_value,
                           int lead_ps);
      logic [15:0] value;
      logic [31:0] answer;
      bit          answered;
      longint      edge_at;
      string       where = $sformatf("%s written %0.1f ns before the first edge of a ring reset", name,
                                     lead_ps / 1000.0);

      settle_busy();
      reg_write(address, old_value);
      reg_read(address, value);
      if (value !== old_value) fail($sformatf("%s: reads %h before the reset, written %h", where, value, old_value));
      read_status(value);
      if (value[ST_BUSY] !== 1'b0) fail($sformatf("%s: STATUS %h before the reset, expected BUSY 0", where, value));

      bus.ring_rst_lead_ps = lead_ps;
      edge_at = ring_cycle + 3;
      wait_ps(ring_edge_ps(edge_at - 2) + 100);
      ring_rst_hold = 4;
      wait_ps(ring_edge_ps(edge_at - 1) + 100);
      ring_access({4'h1, 1'b1, 1'b0, RESP_NONE, address, new_value}, answered, answer);
      if (answered !== 1'b0) fail($sformatf("%s: answered with %h", where, answer));
      wait_ps(ring_edge_ps(edge_at + 1) + 100);
      wait_released();
      bus.ring_rst_lead_ps = 0;
      if (ring_release != edge_at + 4)
        fail($sformatf("bench: %s: ring reset released at ring edge %0d, planned %0d", where, ring_release,
                       edge_at + 4));
      reg_read(address, value);
      if (value !== old_value) fail($sformatf("%s: reads %h after the reset, expected %h", where, value, old_value));
    endtask

    // first pixels of a frame, line 0 only
    task push_line_start(int set_id, int count);
      item_t items[$];
      int    w = model.set_pool[set_id].width;
      int    plan = model.add_plan(set_id, set_id, -1);
      for (int c = 0; c < count; c++) begin
        item_t item;
        item.data = make_pixel(rng.range(0, 4095), rng.range(0, 4095), rng.range(1, 15), 1'b0);
        item.user = c == 0;
        item.last = c == w - 1;
        item.delay = 0;
        item.at = 0;
        item.plan = c == 0 ? plan : -1;
        item.tag = next_tag;
        item.probe = 1'b0;
        items.push_back(item);
      end
      next_tag++;
      push_items(items, 1);
      while (source_queue.size() > 0 || offering || model.fifo.size() > 0) @(negedge bus.clk);
    endtask

    // A COMMIT waits for the end of an open frame when both resets fall, ring_rst_n offset_ps after a ring_clk
    // edge and rst_n less than a clk cycle later, each held for its minimum. A line of the default width must
    // then pass without a framing error. A set taken from before the resets would make it a long line.
    task resets_with_commit(int offset_ps, int set_open, int set_default);
      logic [15:0] status;
      longint      ring_fall_edge, clk_fall;
      string       where = $sformatf("both resets %0.1f ns after a ring edge with a COMMIT waiting",
                                     offset_ps / 1000.0);

      settle_busy();
      push_line_start(set_open, 24);
      commit_only();
      repeat (4) @(negedge bus.ring_clk);
      read_status(status);
      if (status[ST_PENDING] !== 1'b1) fail($sformatf("%s: STATUS %h in the open frame, expected PENDING", where,
                                                      status));

      // both resets
      bus.ring_rst_lead_ps = 10000 - offset_ps;
      ring_fall_edge = ring_cycle + 3;
      clk_fall = cycle;
      while (clk_edge_ps(clk_fall) + bus.period_ps / 2 + 50 < ring_edge_ps(ring_fall_edge) + offset_ps) clk_fall++;
      wait_ps(ring_edge_ps(ring_fall_edge - 1) + 100);
      ring_rst_hold = 4;
      wait_ps(clk_edge_ps(clk_fall) + 100);
      rst_hold = 4;
      wait_ps(ring_edge_ps(ring_fall_edge + 2) + 100);
      if (!in_reset && release_cycle < clk_fall)
        fail($sformatf("bench: %s: no clk reset from cycle %0d", where, clk_fall));
      wait_released();
      bus.ring_rst_lead_ps = 0;

      read_status(status);
      if (status[ST_PENDING] !== 1'b0) fail($sformatf("%s: STATUS %h after the resets, expected no PENDING", where,
                                                      status));
      settle_busy(20);
      read_status(status);
      if (status[ST_PENDING] !== 1'b0 || status[ST_BUSY] !== 1'b0)
        fail($sformatf("%s: STATUS %h after the resets, expected neither PENDING nor BUSY", where, status));

      // default width, then a clk reset to drop the open frame
      push_line_start(set_default, model.set_pool[set_default].width);
      check_error_bits(where);
      clock_reset();
    endtask

    task test_resets();
      logic [15:0] value;
      int          set_a, set_b, set_c, set_default, polls, ended;
      int          leads[3] = '{300, 5000, 9700};
      int          offsets[4] = '{300, 1500, 2700, 3500};
      dbf_set      defaults = new();

      wait_released();
      detect_taps();
      set_a = model.add_set(make_set(32, 8, 1'b1));
      set_b = model.add_set(make_set(32, 8, 1'b1));
      model.set_pool[set_b].amp_shift = model.set_pool[set_a].amp_shift == 7 ? 5 : 7;

      // clk reset alone in mid-traffic, ring still answering
      $display("INFO resets: clk reset alone at cycle %0d", cycle);
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      for (int k = 0; k < 3; k++) begin
        make_scene(32, 8, 5);
        play(set_a, 0, 0);
      end
      wait_frame_started(frames_queued - 1);
      while (model.row < 3) @(negedge bus.clk);
      fork
        clock_reset_with_probe();
        repeat (8) read_status(value);
      join
      clocks(20);
      check_error_bits("clk reset");
      if (model.status_bits[ST_NO_FRAME_START - 8] !== 1'b1) fail("bench: probe pixel was not dropped");
      commit_set(model.set_pool[set_a]);
      check_error_bits("clk reset, after COMMIT");
      queued_set = set_a;
      make_scene(32, 8, 5);
      play(set_a, 0, 0);
      make_scene(32, 8, 5);
      play(set_a, 0, 0);
      wait_idle();

      // ring reset alone in mid-traffic, shadow kept
      $display("INFO resets: ring reset alone at cycle %0d", cycle);
      write_set(model.set_pool[set_b]);
      for (int k = 0; k < 3; k++) begin
        make_scene(32, 8, 5);
        void'(queue_frame(model.add_plan(set_a, set_a, -1), 0, 0));
      end
      wait_frame_started(frames_queued - 1);
      ring_reset_and_read("ring reset");
      settle_busy(20);
      wait_frame_started(frames_queued);
      commit_only();
      queued_set = set_b;
      make_scene(32, 8, 5);
      play(set_b, 0, 0);
      wait_idle();

      // both at once
      $display("INFO resets: both resets at cycle %0d", cycle);
      make_scene(32, 8, 5);
      play(set_b, 0, 0);
      wait_frame_started(frames_queued);
      clocks(40);
      fork
        clock_reset_with_probe();
        ring_reset_and_read("both resets");
      join
      settle_busy(20);
      commit_only();
      settle_busy();
      queued_set = set_b;
      make_scene(32, 8, 5);
      play(set_b, 0, 0);
      wait_idle();

      // clk reset in each cycle of the COMMIT handshake
      $display("INFO resets: clk reset sweep at cycle %0d", cycle);
      for (int offset = 0; offset < 90; offset++) begin
        settle_busy();
        reg_read(REG_STATUS, value);
        fork
          reg_write(REG_CONTROL, CTRL_COMMIT, RESP_DONE, 1'b1);
          begin
            @(posedge bus.ring_clk);
            repeat (offset) @(negedge bus.clk);
            clock_reset_with_probe();
          end
        join
        wait_not_busy(60, polls);
      end

      // ring reset in each ring cycle of the handshake
      $display("INFO resets: ring reset sweep at cycle %0d", cycle);
      for (int offset = 0; offset < 10; offset++) begin
        settle_busy();
        reg_read(REG_STATUS, value);
        reg_write(REG_CONTROL, CTRL_COMMIT, RESP_DONE, 1'b1);
        repeat (offset) @(negedge bus.ring_clk);
        ring_reset_and_read($sformatf("ring reset %0d cycles after COMMIT", offset));
        wait_not_busy(60, polls);
      end
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      make_scene(32, 8, 5);
      play(set_a, 0, 0);
      wait_idle();

      // ring reset inside the load span, set still loaded in full
      $display("INFO resets: ring reset in load span at cycle %0d", cycle);
      settle_busy();
      write_set(model.set_pool[set_b]);
      ended = model.frames_ended;
      make_scene(32, 8, 5);
      void'(queue_frame(model.add_plan(set_a, set_a, -1), 0, 0));
      wait_frame_started(frames_queued);
      commit_only();
      make_scene(32, 8, 5);
      void'(queue_frame(model.add_plan(set_b, set_b, -1), 0, 0));
      queued_set = set_b;
      while (model.frames_ended == ended) @(negedge bus.clk);
      clocks(10);
      ring_reset_and_read("ring reset in load span");
      settle_busy();
      wait_idle();

      // clk reset inside the load span of a COMMIT taken in a gap
      $display("INFO resets: clk reset in load span at cycle %0d", cycle);
      for (int offset = 2; offset <= 8; offset += 2) begin
        int set_next = offset % 4 == 0 ? set_a : set_b;
        settle_busy();
        write_set(model.set_pool[set_next]);
        reg_read(REG_STATUS, value);
        fork
          reg_write(REG_CONTROL, CTRL_COMMIT, RESP_DONE, 1'b1);
          begin
            @(posedge bus.ring_clk);
            repeat (offset) @(negedge bus.clk);
            clock_reset();
          end
        join
        settle_busy();

        // PENDING falls two ring edges after the take at the earliest. A reset that ends later may lose the set.
        if ((offset + 7) * bus.period_ps > 15000) commit_only();
        queued_set = set_next;
        make_scene(32, 8, 5);
        play(set_next, 0, 0);
        wait_idle();
      end
      check_error_bits("resets");

      // shadow write sampled on the first edge of a ring reset
      $display("INFO resets: shadow writes into a ring reset at cycle %0d", cycle);
      foreach (leads[i])
        lost_shadow_write("WIDTH", REG_WIDTH, 16'(model.set_pool[set_a].width), 16'd48, leads[i]);
      lost_shadow_write("AMP_TABLE 0x13", REG_AMP_TABLE + 8'd3, model.set_pool[set_a].register(REG_AMP_TABLE + 8'd3),
                        ~model.set_pool[set_a].register(REG_AMP_TABLE + 8'd3), 5000);

      // both resets with a COMMIT waiting for the end of an open frame
      $display("INFO resets: both resets with a COMMIT waiting at cycle %0d", cycle);
      set_c = model.add_set(make_set(16, 8, 1'b1));
      set_default = model.add_set(defaults);
      settle_busy();
      write_set(model.set_pool[set_c]);
      resets_with_commit(offsets[0], queued_set, set_default);
      for (int i = 1; i < 4; i++) resets_with_commit(offsets[i], set_default, set_default);
      queued_set = -1;

      // clk reset around the BIST hand-back
      clk_reset_sweep(0);
    endtask

    // BIST HAND-BACK STEPS
    // START is written inside a short frame whose last pixel is held back, so the take follows a frame end
    // that the bench places to the clk cycle. A calibration run measures the take and the run length, and each
    // later step uses them to land the hand-back (s_axis_tready high again) where it needs it against ring_clk.
    localparam int     STEP_PLAIN = 0;
    localparam int     STEP_RING = 1;
    localparam int     STEP_CLK = 2;
    localparam longint RING_PS = 10000;
    localparam longint HELD = 64'd1 << 40;
    localparam int     EARLY_RELEASE_PS[3] = '{-1000000, -100000, -50000};

    int take_delay = 0;  // offer of the last pixel to the take, clk cycles
    int run_length = 0;  // take to hand-back, clk cycles
    bit step_failed = 1'b0;

    // A cast straight from $realtime drops the fraction of a ns under Verilator, so it goes through a variable.
    function longint now_ps();
      realtime now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    function longint clk_edge_ps(longint at);
      return longint'(edge_ns * 1000.0) + (at - cycle) * longint'(bus.period_ps);
    endfunction

    function longint ring_edge_ps(longint at);
      return longint'(ring_edge_ns * 1000.0) + (at - ring_cycle) * RING_PS;
    endfunction

    function longint wrap(longint value, longint period);
      return ((value % period) + period) % period;
    endfunction

    function string signed_ns(longint ps);
      return $sformatf("%s%0.3f ns", ps < 0 ? "-" : "+", (ps < 0 ? -ps : ps) / 1000.0);
    endfunction

    task wait_ps(longint at);
      longint now = now_ps();
      if (at > now) #(real'(at - now) / 1000.0);
    endtask

    function void step_fail(string message);
      if (!step_failed) fail(message);
      step_failed = 1'b1;
    endfunction

    // Offer cycle that brings the predicted hand-back plus shift_ps closest to a ring_clk edge.
    function longint offer_for(longint earliest, longint shift_ps);
      longint best = earliest;
      longint best_miss = RING_PS;
      for (longint offer = earliest; offer < earliest + 120; offer++) begin
        longint gap = clk_edge_ps(offer + take_delay + run_length) + shift_ps - ring_edge_ps(0);
        longint miss = gap - RING_PS * ((gap + RING_PS / 2) / RING_PS);
        if (miss < 0) miss = -miss;
        if (miss < best_miss) begin
          best = offer;
          best_miss = miss;
        end
      end
      return best;
    endfunction

    // STEP_RING releases ring_rst_n step ps from the hand-back. STEP_CLK releases rst_n step clk cycles from
    // the hand-back, with the hand-back a quarter (phase 0) or three quarters (phase 1) of a ring cycle after
    // a ring_clk edge.
    task ack_step(int kind, int step, int phase, int set_id, logic [7:0] expected);
      string       name = "BIST calibration";
      longint      offer, take, handback, handback_ps;
      longint      release_edge = 0, reset_cycle = 0, done_cycle = -1, offset_ps = 0, shift_ps = 0;
      int          polls = 0, after = 0, limit = 800;
      logic [15:0] status, value;

      // frame with its last pixel held, START inside it
      step_failed = 1'b0;
      make_scene(16, 8, 5);
      void'(queue_frame(model.add_plan(set_id, set_id, -1), 0, 0));
      source_queue[source_queue.size() - 1].at = HELD;
      stops.delete();
      stream_stopped = 1'b0;
      watching = 1'b1;
      wait_frame_started(frames_queued);
      reg_write(REG_CONTROL, CTRL_START);
      model.bist_pending = 1'b1;
      read_status(status, 1'b1);
      if (status[ST_BIST_BUSY] !== 1'b1 || status[ST_BIST_DONE] !== 1'b0)
        step_fail($sformatf("STATUS %h right after START, expected BIST_BUSY without BIST_DONE", status));
      repeat (3) @(negedge bus.ring_clk);
      while (source_queue.size() > 1 || offering) @(negedge bus.clk);

      // frame end
      if (kind == STEP_RING) shift_ps = step;
      if (kind == STEP_CLK) shift_ps = phase ? -7500 : -2500;
      offer = kind == STEP_PLAIN ? cycle + 4 : offer_for(cycle + 4, shift_ps);
      source_queue[0].at = offer;
      while (stops.size() == 0 && cycle < offer + 400) @(negedge bus.clk);
      bist_blind = 1'b1;
      if (stops.size() == 0) begin
        fail($sformatf("no BIST take within 400 cycles of the frame end (last pixel offered in cycle %0d)", offer));
        watching = 1'b0;
        return;
      end
      take = stops[0].from;
      if (kind == STEP_PLAIN) begin
        take_delay = int'(take - offer);
        handback = 0;
      end else begin
        handback = take + run_length;
        if (take != offer + take_delay)
          fail($sformatf("bench: BIST take in cycle %0d, %0d after the last pixel, the calibration gave %0d",
                         take, take - offer, take_delay));
      end
      handback_ps = clk_edge_ps(handback);

      // ring reset released around the hand-back
      if (kind == STEP_RING) begin
        release_edge = (handback_ps + step - ring_edge_ps(0) + RING_PS / 2) / RING_PS;
        offset_ps = ring_edge_ps(release_edge) - handback_ps;
        name = $sformatf("ring reset released at hand-back %s (phase %0d, ring edge %0.3f ns after clk)",
                         signed_ns(offset_ps), phase, wrap(offset_ps, bus.period_ps) / 1000.0);
        wait_ps(ring_edge_ps(release_edge - 5) + 100);
        ring_rst_hold = 4;
        wait_ps(ring_edge_ps(release_edge + 1) + 100);
        if (ring_in_reset || ring_release != release_edge)
          fail($sformatf("bench: %s: ring reset released at ring edge %0d, planned %0d", name, ring_release,
                         release_edge));
        limit = 25;
        if (handback_ps > now_ps()) limit += int'((handback_ps - now_ps()) / RING_PS);
      end

      // clk reset released around the hand-back
      if (kind == STEP_CLK) begin
        reset_cycle = handback + step;
        offset_ps = clk_edge_ps(reset_cycle) - handback_ps;
        name = {$sformatf("clk reset released at hand-back %s (%0d cycles, ", signed_ns(offset_ps), step),
                $sformatf("phase %0d, hand-back %0.3f ns after ring edge)", phase,
                          wrap(handback_ps - ring_edge_ps(0), RING_PS) / 1000.0)};
        fork
          begin
            wait_ps(clk_edge_ps(reset_cycle - 5) + 100);
            rst_hold = 4;
          end
        join_none
      end

      // STATUS once a ring cycle, until BIST_DONE has stayed set for 40 reads
      while (after < 40 || (kind == STEP_CLK && cycle < reset_cycle + 400)) begin
        read_status(status);
        polls++;
        if (status[ST_BIST_DONE] === 1'b1) begin
          if (done_cycle < 0) done_cycle = cycle;
          if (stream_stopped) step_fail($sformatf("%s: BIST_DONE reads 1 while the stream is stopped", name));
          if (status[ST_BIST_FAIL] !== (|expected))
            step_fail($sformatf("%s: BIST_FAIL %b, expected %b", name, status[ST_BIST_FAIL], |expected));
          after++;
        end else if (done_cycle >= 0) begin
          step_fail($sformatf("%s: BIST_DONE fell again, STATUS %h", name, status));
          break;
        end else if (polls > limit) begin
          reg_read(REG_BIST_RESULT, value);
          step_fail($sformatf("%s: BIST_DONE still 0 after %0d reads, STATUS %h, BIST_RESULT %h, expected %h", name,
                              polls - 1, status, value, expected));
          break;
        end else if (kind != STEP_RING && status[ST_BIST_BUSY] !== 1'b1) begin
          step_fail($sformatf("%s: STATUS %h shows neither BIST_BUSY nor BIST_DONE", name, status));
          break;
        end
      end
      reg_read(REG_BIST_RESULT, value);
      if (value[7:0] !== expected) step_fail($sformatf("%s: BIST_RESULT %h, expected %h", name, value, expected));
      if (kind == STEP_CLK && release_cycle != reset_cycle)
        fail($sformatf("bench: %s: clk reset released in cycle %0d, planned %0d", name, release_cycle, reset_cycle));

      // stops seen on s_axis_tready
      while (stream_stopped && stops[stops.size() - 1].from + 6000 > cycle) @(negedge bus.clk);
      foreach (stops[i])
        if (done_cycle >= 0 && stops[i].from > done_cycle)
          step_fail($sformatf("%s: stream stopped again in cycle %0d, after BIST_DONE read 1 in cycle %0d", name,
                              stops[i].from, done_cycle));
      if (stops[stops.size() - 1].cut || stops[stops.size() - 1].to < 0 ||
          stops[stops.size() - 1].to - stops[stops.size() - 1].from < 2560)
        step_fail($sformatf("%s: last stream stop from cycle %0d to %0d%s is not a full run", name,
                            stops[stops.size() - 1].from, stops[stops.size() - 1].to,
                            stops[stops.size() - 1].cut ? ", cut by reset" : ""));
      if (kind != STEP_CLK && stops.size() != 1)
        step_fail($sformatf("%s: stream stopped %0d times, expected one run", name, stops.size()));
      if (kind == STEP_CLK && stops.size() > 2)
        step_fail($sformatf("%s: stream stopped %0d times, expected one run or a cut run and its repeat", name,
                            stops.size()));
      if (kind == STEP_RING && stops[0].to != handback)
        step_fail($sformatf("%s: hand-back in cycle %0d, the calibration gives %0d", name, stops[0].to, handback));
      if (kind == STEP_PLAIN) begin
        run_length = int'(stops[0].to - take);
        $display("INFO BIST steps: take %0d cycles after the last pixel, hand-back %0d cycles after the take",
                 take_delay, run_length);
      end
      $display("INFO %s: %0d stop(s), BIST_DONE read 1 in cycle %0d, BIST_RESULT %h", name, stops.size(),
               done_cycle, value[7:0]);

      watching = 1'b0;
      model.stopped = 1'b0;
      bist_blind = 1'b0;
      if (kind == STEP_CLK) begin
        settle_busy();
        commit_only();
        settle_busy();
      end
    endtask

    task sweep_setup(output int set_id, input logic [7:0] expected);
      wait_idle();
      set_id = model.add_set(make_set(16, 8, 1'b1));
      commit_set(model.set_pool[set_id]);
      queued_set = set_id;
      ack_step(STEP_PLAIN, 0, 0, set_id, expected);
    endtask

    // Ring reset released from 31.25 ns before the hand-back to 31.25 ns after it, in eighths of a ring cycle.
    // Phase 1 steps lie an eighth off the quarter-cycle grid of phase 0. Three earlier releases inside the run
    // come first, where a result captured too soon shows as BIST_DONE during the stop.
    task ring_reset_sweep(logic [7:0] expected);
      int set_id;
      $display("INFO ring reset sweep at cycle %0d", cycle);
      sweep_setup(set_id, expected);
      foreach (EARLY_RELEASE_PS[i]) ack_step(STEP_RING, EARLY_RELEASE_PS[i], 0, set_id, expected);
      for (int eighth = -25; eighth <= 25; eighth++)
        ack_step(STEP_RING, 1250 * eighth, eighth % 2 != 0, set_id, expected);
    endtask

    // clk reset released from 36 cycles before the hand-back to 36 after it, every third cycle.
    task clk_reset_sweep(int phase);
      int set_id;
      $display("INFO clk reset sweep at cycle %0d, phase %0d", cycle, phase);
      sweep_setup(set_id, 8'h00);
      for (int offset = -36; offset <= 36; offset += 3) ack_step(STEP_CLK, offset, phase, set_id, 8'h00);
    endtask

    // TEST: BIST
    task bist_idle(output logic [7:0] result, input bit reset_inside);
      longint done_cycle, start_cycle;
      wait_idle();
      settle_busy();
      bist_blind = 1'b1;
      model.stopped = 1'b1;
      start_bist();
      start_cycle = cycle;
      if (reset_inside) begin
        clocks(1000);
        clock_reset();
        while (in_reset) @(negedge bus.clk);
        start_cycle = cycle;
        model.stopped = 1'b1;
      end
      wait_bist_done(result, done_cycle);
      if (done_cycle - start_cycle < 2560)
        fail($sformatf("BIST_DONE %0d cycles after the run began, a run takes at least 2,560",
                       done_cycle - start_cycle));
      clocks(30);
      model.stopped = 1'b0;
      bist_blind = 1'b0;
    endtask

    task test_bist();
      logic [15:0] value;
      logic [7:0]  result;
      longint      done_cycle;
      int          set_a;

      wait_released();
      detect_taps();
      set_a = model.add_set(make_set(64, 16, 1'b1));
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      make_scene(64, 16, 5);
      play(set_a, 10, 0);
      wait_idle();

      // idle run
      bist_idle(result, 1'b0);
      if (result !== 8'h00) fail($sformatf("BIST_RESULT %h, expected 00", result));

      // START during back-to-back frames
      for (int k = 0; k < 4; k++) begin
        make_scene(64, 16, 5);
        play(set_a, 0, 0);
      end
      wait_frame_started(frames_queued - 3);
      clocks(30);
      reg_write(REG_CONTROL, CTRL_START);
      model.bist_pending = 1'b1;
      read_status(value, 1'b1);
      if (value[ST_BIST_DONE] !== 1'b0 || value[ST_BIST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h right after START, expected BIST_BUSY without BIST_DONE", value));
      reg_write(REG_CONTROL, CTRL_START, RESP_REFUSED, 1'b1);
      read_status(value, 1'b1);
      if (value[ST_REFUSED] !== 1'b1) fail("REFUSED not set by a second START");
      if (!model.in_frame) fail("bench: START arrived after the frame ended");
      wait_bist_done(result, done_cycle);
      if (result !== 8'h00) fail($sformatf("BIST_RESULT %h, expected 00", result));
      reg_write(REG_CONTROL, CTRL_CLEAR);
      wait_idle();
      if (model.bist_resume <= model.bist_take) fail("bench: no BIST stop was seen in the stream");
      else $display("INFO BIST stop from cycle %0d for %0d cycles", model.bist_take,
                    model.bist_resume - model.bist_take);

      // clk reset during the run, which then repeats
      bist_idle(result, 1'b1);
      if (result !== 8'h00) fail($sformatf("BIST_RESULT %h after the repeated run, expected 00", result));
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      make_scene(64, 16, 5);
      play(set_a, 10, 0);
      wait_idle();
      check_error_bits("bist");

      // clk reset around the hand-back, at the other phase
      clk_reset_sweep(1);
    endtask

    task test_bist_fault();
      logic [7:0] result;
      logic [7:0] expected = 8'h00;
      longint     done_cycle;
      int         bank, set_a;
      string      option;

      // March C- catches every fault kind that the SRAM model offers, so each bank given a fault must fail.
      for (int fault = 1; fault <= 8; fault++) begin
        option = fault == 1 ? "sram_fault_bank=%d" : $sformatf("sram_fault%0d_bank=%%d", fault);
        if ($value$plusargs(option, bank)) begin
          if (bank < 0 || bank > 7) fail($sformatf("bist_fault: fault %0d names bank %0d", fault, bank));
          else expected[bank] = 1'b1;
        end
      end
      if (expected == 8'h00) begin
        fail("bist_fault needs +sram_fault_bank=0..7");
        return;
      end

      wait_released();
      detect_taps();
      set_a = model.add_set(make_set(32, 8, 1'b1));
      commit_set(model.set_pool[set_a]);
      queued_set = set_a;
      make_scene(32, 8, 5);
      play(set_a, 0, 0);
      wait_idle();
      bist_idle(result, 1'b0);
      if (result !== expected) fail($sformatf("BIST_RESULT %h after an idle run, expected %h", result, expected));

      // again during back-to-back frames, from the contents the first run left
      for (int k = 0; k < 3; k++) begin
        make_scene(32, 8, 5);
        play(set_a, 0, 0);
      end
      wait_frame_started(frames_queued - 2);
      clocks(30);
      reg_write(REG_CONTROL, CTRL_START);
      model.bist_pending = 1'b1;
      if (!model.in_frame) fail("bench: START arrived after the frame ended");
      wait_bist_done(result, done_cycle);
      if (result !== expected) fail($sformatf("BIST_RESULT %h after a run in traffic, expected %h", result, expected));
      wait_idle();
      if (model.bist_resume <= model.bist_take) fail("bench: no BIST stop was seen in the stream");

      // ring reset around the hand-back, where a lost result reads 00
      ring_reset_sweep(expected);
    endtask

    // TEST: VECTORS
    function bit read_words(string path, ref logic [31:0] words[$]);
      int          fd;
      string       line;
      logic [31:0] word;
      words.delete();
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        for (int i = 0; i + 1 < line.len(); i++)
          if (line.substr(i, i + 1) == "//") begin
            line = line.substr(0, i - 1);
            break;
          end
        if ($sscanf(line, "%h", word) == 1) words.push_back(word);
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    task test_vectors();
      logic [31:0] sets[$];
      logic [31:0] pixels[$];
      logic [31:0] file_taps[$];
      int          count, in_base = 0, out_base = 0, tag;
      string       folder = "tests/cases/";

      if (!read_words({folder, "vectors_sets.hex"}, sets) || sets.size() == 0)
        fail("vectors_sets.hex missing or empty");
      if (!read_words({folder, "vectors_in.hex"}, pixels) || pixels.size() == 0)
        fail("vectors_in.hex missing or empty");
      if (!read_words({folder, "vectors_out.hex"}, model.vector_out) || model.vector_out.size() == 0)
        fail("vectors_out.hex missing or empty");
      if (!read_words({folder, "vectors_taps.hex"}, file_taps) || file_taps.size() != 1)
        fail("vectors_taps.hex missing or not one word");
      if (errors > 0) return;

      count = int'(sets[0]);
      if (count < 1 || sets.size() != 1 + 61 * count) begin
        fail($sformatf("vectors_sets.hex has %0d words for %0d frames", sets.size(), count));
        return;
      end

      wait_released();
      detect_taps();
      if (int'(file_taps[0]) != taps) begin
        fail($sformatf("vectors were made for TAPS %0d, the block has %0d", file_taps[0], taps));
        return;
      end

      for (int f = 0; f < count; f++) begin
        dbf_set s = new();
        int     set_id, pixels_in_frame;
        int     base = 1 + 61 * f;
        s.load_register(REG_WIDTH, sets[base][15:0]);
        s.load_register(REG_HEIGHT, sets[base + 1][15:0]);
        s.load_register(REG_EDGE, sets[base + 2][15:0]);
        s.load_register(REG_MASS_FLOOR, sets[base + 3][15:0]);
        s.load_register(REG_SHIFTS, sets[base + 4][15:0]);
        for (int n = 0; n < 8; n++) s.load_register(REG_AMP_TABLE + 8'(n), sets[base + 5 + n][15:0]);
        for (int n = 0; n < 48; n++) s.load_register(REG_RANGE_TABLE + 8'(n), sets[base + 13 + n][15:0]);
        pixels_in_frame = s.width * s.height;
        if (in_base + pixels_in_frame > pixels.size() || out_base + pixels_in_frame > model.vector_out.size()) begin
          fail($sformatf("vector files end inside frame %0d", f));
          return;
        end
        set_id = model.add_set(s);
        frame_source = new[pixels_in_frame];
        for (int i = 0; i < pixels_in_frame; i++) frame_source[i] = pixels[in_base + i];
        play_frame(set_id, 15, f % 2 ? 0 : 25, out_base, tag);
        in_base += pixels_in_frame;
        out_base += pixels_in_frame;
      end
      if (in_base != pixels.size() || out_base != model.vector_out.size())
        fail($sformatf("vector files hold %0d input and %0d output pixels, the sets use %0d", pixels.size(),
                       model.vector_out.size(), in_base));
      wait_idle();
      $display("INFO %0d vector frames, %0d pixels", count, in_base);
    endtask

    // TEST: WORKLOAD
    task test_workload();
      int     set_id, tag, pixels;
      longint span;
      real    rate;

      wait_released();
      detect_taps();
      set_id = model.add_set(make_set(1024, 40, 1'b0));
      commit_set(model.set_pool[set_id]);
      queued_set = set_id;
      make_checkerboard(1024, 40);
      play_frame(set_id, 0, 0, -1, tag);
      wait_idle();
      rate = model.throughput(tag, tag, pixels, span);
      if (pixels != 1024 * 40) fail($sformatf("workload accepted %0d pixels", pixels));
      $display("FIGURE pixels_per_cycle %0.4f", rate);
      $display("FIGURE workload_start_ns %0.3f", model.accept_first_ns[tag]);
      $display("FIGURE workload_end_ns %0.3f", model.last_output_ns + bus.period_ps / 1000.0);
    endtask

    // MAIN
    function new(virtual dbf_bench_if bus);
      this.bus = bus;
    endfunction

    task run();
      real watchdog_us;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
      rng = new(longint'(seed));
      junk = new(longint'(seed) + 1000);
      $display("INFO test %s seed %0d", test_name, seed);

      // watchdog at about three times the run's own length
      case (test_name)
        "smoke":                          watchdog_us = 30.0;
        "workload", "apply":              watchdog_us = 120.0;
        "geometry":                       watchdog_us = 200.0;
        "resets", "bist":                 watchdog_us = 400.0;
        "bist_fault":                     watchdog_us = 500.0;
        default:                          watchdog_us = 80.0;
      endcase

      fork
        run_clock();
        run_ring();
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
          verdict();
        end
      join_none

      case (test_name)
        "smoke":      test_smoke();
        "random":     test_random();
        "geometry":   test_geometry();
        "backtoback": test_backtoback();
        "commit":     test_commit();
        "apply":      test_apply();
        "errors":     test_errors();
        "resets":     test_resets();
        "bist":       test_bist();
        "bist_fault": test_bist_fault();
        "vectors":    test_vectors();
        "workload":   test_workload();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      clocks(40);
      verdict();
    endtask

  endclass

endpackage
