`timescale 1ns/1ps

module port_tb;
  import dbf_ref_pkg::*;
  import port_bench_pkg::*;

  localparam int DEFAULT_WIDTH = 640;
  localparam int DEFAULT_HEIGHT = 480;
  localparam int COMPARED_SEED = 5;
  localparam int SET_A_SEED = 7;
  localparam int SET_B_SEED = 9;

  // OPTIONS
  string test_name = "";
  string part = "all";          // both_resets: all, power_up or sweep
  string order = "clk_first";   // power-up: clk_first or ring_first
  string corrupt = "";          // spoils one expected value, to see its check fail
  int    seed = 1;
  int    rows = 12;             // input rows of the default-geometry frame after each held-commit point
  int    error_limit = 40;
  bit    quick = 1'b0;
  int    period_ps = 833;
  real   ring_phase_ns = 3.3;
  real   watchdog_us = 20000.0;

  function automatic bit spoil(string name);
    if (corrupt != name) return 1'b0;
    corrupt = "";
    $display("INFO expected value of check %s spoiled", name);
    return 1'b1;
  endfunction

  // CLOCKS
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  bit     clk_on = 1'b0;
  bit     ring_on = 1'b0;
  real    period_ns = 0.833;
  real    clk_high_ns = 0.416;
  real    clk_low_ns = 0.417;
  real    clk_stretch_ns = 0.0;   // added once to the next low phase
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    real low_ns;
    wait (clk_on);
    while (clk_on) begin
      clk = 1'b1;
      clk_cycle++;
      #(clk_high_ns);
      clk = 1'b0;
      low_ns = clk_low_ns + clk_stretch_ns;
      clk_stretch_ns = 0.0;
      #(low_ns);
    end
  end

  initial begin
    wait (ring_on);
    while (ring_on) begin
      ring_clk = 1'b1;
      ring_cycle++;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  task automatic start_clocks();
    #1.0 clk_on = 1'b1;
    #(ring_phase_ns) ring_on = 1'b1;
  endtask

  // DUT
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [15:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [7:0]  scan_out;

  dbf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // VERDICT
  // The run ends by stopping both clocks, so that the verdict is the last line of the log.
  int    errors = 0;
  int    errors_by_check[string];
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void fail(string label, string message);
    errors++;
    if (errors_by_check.exists(label)) errors_by_check[label]++;
    else errors_by_check[label] = 1;
    if (first_error == "") first_error = {label, ": ", message};
    if (errors <= error_limit) $display("ERROR [%0.3f ns] %s: %s", $realtime, label, message);
  endfunction

  function automatic void finish_run();
    string counts = "";
    if (finished) return;
    finished = 1'b1;
    foreach (errors_by_check[label]) counts = {counts, $sformatf(" %s %0d", label, errors_by_check[label])};
    if (errors > 0) $display("INFO errors by check:%s", counts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    clk_on = 1'b0;
    ring_on = 1'b0;
  endfunction

  // NOISE
  int unsigned noise_state = 32'h1234_5677;

  function automatic int unsigned noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // PIXEL SOURCE
  // The pixel offered at a falling edge of clk is taken at the next rising edge when s_axis_tready is high now,
  // because s_axis_tready only changes on rising edges.
  typedef struct {
    longint from;    // first clk cycle with the pixel held back
    int     length;
    longint pixel;   // index of the held pixel among those accepted since the count was cleared
  } stall_t;

  beat_t  source[$];
  beat_t  offered;
  bit     offering = 1'b0;
  longint accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  stall_t stalls[$];
  bit     stalled = 1'b0;

  always @(negedge clk) begin
    int unsigned junk = noise();
    if (!offering && source.size() > 0) begin
      offered = source.pop_front();
      offering = 1'b1;
    end
    s_axis_tvalid = offering;
    s_axis_tdata = offering ? offered.data : noise();
    s_axis_tuser = offering ? offered.user : junk[3];
    s_axis_tlast = offering ? offered.last : junk[7];
    if (offering && s_axis_tready === 1'b1) begin
      if (first_accept < 0) first_accept = clk_cycle;
      last_accept = clk_cycle;
      accepted++;
      offering = 1'b0;
      stalled = 1'b0;
    end else if (offering && first_accept >= 0) begin
      if (!stalled) stalls.push_back('{from: clk_cycle, length: 0, pixel: accepted});
      stalls[stalls.size() - 1].length++;
      stalled = 1'b1;
    end
  end

  function automatic void clear_counts();
    accepted = 0;
    first_accept = -1;
    last_accept = -1;
    stalls.delete();
    stalled = 1'b0;
  endfunction

  function automatic void flush_source();
    source.delete();
    offering = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  function automatic void push_rows(int frame_seed, int width, int first_row, int row_count);
    for (int r = first_row; r < first_row + row_count; r++)
      for (int c = 0; c < width; c++)
        source.push_back('{user: r == 0 && c == 0, last: c == width - 1, data: scene_pixel(frame_seed, width, r, c)});
  endfunction

  // Gives up after four cycles a pixel, so that a stream the block has stopped taking ends the step.
  task automatic wait_source_empty();
    longint limit = clk_cycle + 4 * source.size() + 10000;
    while (source.size() > 0 || offering) begin
      @(negedge clk);
      if (clk_cycle > limit) begin
        fail("ready", $sformatf("%0d pixels still waiting, s_axis_tready %b", source.size() + offering, s_axis_tready));
        flush_source();
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    while (accepted < count) @(negedge clk);
  endtask

  // OUTPUT CAPTURE
  sample_t captured[$];
  bit      capturing = 1'b0;
  bit      mix_watch = 1'b0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      if (capturing)
        captured.push_back('{cycle: int'(clk_cycle - first_accept), user: m_axis_tuser, last: m_axis_tlast,
                             data: m_axis_tdata});
      if (mix_watch) mix_output(m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
  end

  // RING ACCESS
  // A packet is placed at a falling edge of ring_clk and its answer read at the next one. Accesses made in a row
  // take one ring cycle each.
  realtime ring_free_at = -1.0;
  int      range_classes = 4;

  task automatic ring_access(input logic [31:0] packet, output bit answered, output logic [31:0] answer);
    if ($realtime != ring_free_at) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    @(negedge ring_clk);
    answered = ring_out_valid === 1'b1;
    answer = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = noise();
    ring_free_at = $realtime;
  endtask

  task automatic reg_write(string label, logic [7:0] address, logic [15:0] value,
                           logic [1:0] expected = RESP_DONE);
    bit          answered;
    logic [31:0] answer;
    ring_access(ring_packet(1'b1, address, value), answered, answer);
    if (!answered) fail(label, $sformatf("no answer to the write of %h to register %h", value, address));
    else if (answer[25:24] !== expected)
      fail(label, $sformatf("write of %h to register %h answered RESP %0d, expected %0d", value, address,
                            answer[25:24], expected));
  endtask

  task automatic reg_read(string label, logic [7:0] address, output logic [15:0] value, output bit answered);
    logic [31:0] answer;
    ring_access(ring_packet(1'b0, address, 16'h0000), answered, answer);
    value = answer[15:0];
    if (!answered) fail(label, $sformatf("no answer to the read of register %h", address));
    else if (answer[25:24] !== RESP_DONE)
      fail(label, $sformatf("read of register %h answered RESP %0d", address, answer[25:24]));
  endtask

  task automatic read_status(string label, output logic [15:0] status);
    bit answered;
    reg_read(label, REG_STATUS, status, answered);
    if (!answered) status = 16'hxxxx;
  endtask

  task automatic wait_not_busy(string label, int limit = 400);
    logic [15:0] status;
    for (int polls = 0; polls < limit; polls++) begin
      read_status(label, status);
      if (status[ST_BUSY] === 1'b0) return;
    end
    fail(label, $sformatf("BUSY still set after %0d STATUS reads", limit));
  endtask

  task automatic detect_classes();
    bit          answered;
    logic [31:0] answer;
    range_classes = 4;
    for (int k = 4; k < 6; k++) begin
      ring_access(ring_packet(1'b0, REG_RANGE_TABLE + 8'(8 * k), 16'h0000), answered, answer);
      if (!answered || answer[25:24] !== RESP_DONE) break;
      range_classes = k + 1;
    end
  endtask

  task automatic write_settings(string label, settings_t s);
    reg_write(label, REG_WIDTH, 16'(s.width));
    reg_write(label, REG_HEIGHT, 16'(s.height));
    reg_write(label, REG_EDGE, s.edge_threshold);
    reg_write(label, REG_MASS_FLOOR, s.mass_floor);
    reg_write(label, REG_SHIFTS, s.shifts);
    for (int n = 0; n < 8; n++) reg_write(label, REG_AMP_TABLE + 8'(n), s.amp_words[n]);
    for (int n = 0; n < 8 * range_classes; n++) reg_write(label, REG_RANGE_TABLE + 8'(n), s.range_words[n]);
  endtask

  // RESETS
  // Both resets are held well past their minimum. The node answers from the second ring edge after the
  // release, so the next access is placed at the falling edge before it.
  task automatic clean_reset();
    flush_source();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $asserton;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_free_at = $realtime;
  endtask

  // After both resets PENDING and bits 8 to 11 must read 0 in every read, and BUSY must fall.
  task automatic check_reset_status(string where);
    logic [15:0] status;
    int          limit = spoil("busy") ? 1 : 100;
    bit          pending_expected = spoil("pending_after");
    for (int polls = 0; polls < limit; polls++) begin
      read_status("answer", status);
      if (status[ST_PENDING] !== pending_expected) begin
        fail("pending_after", $sformatf("%s: PENDING reads %b after both resets", where, status[ST_PENDING]));
        return;
      end
      if (status[11:8] !== 4'b0000) begin
        fail("errors", $sformatf("%s: STATUS error bits %b after both resets", where, status[11:8]));
        return;
      end
      if (status[ST_BUSY] === 1'b0) return;
    end
    fail("busy", $sformatf("%s: BUSY still set after %0d STATUS reads", where, limit));
  endtask

  // COMPARED FRAME
  // A default-geometry frame, or its first rows, offered in every cycle. Of a frame cut after n rows, output
  // rows 0 to n-3 are complete once the last row has been forwarded, and no other output follows.
  sample_t golden[$];
  sample_t first_frame[$];

  task automatic stream_compared(string where, int row_count);
    logic [15:0] status;
    longint      expected_span = longint'(row_count * DEFAULT_WIDTH);
    logic [3:0]  expected_errors = spoil("errors") ? 4'b0001 : 4'b0000;

    clear_counts();
    captured.delete();
    capturing = 1'b1;
    push_rows(COMPARED_SEED, DEFAULT_WIDTH, 0, row_count);
    wait_source_empty();
    repeat (2 * DEFAULT_WIDTH + 100) @(negedge clk);
    capturing = 1'b0;

    if (spoil("ready")) expected_span++;
    if (accepted != row_count * DEFAULT_WIDTH || last_accept - first_accept + 1 != expected_span)
      fail("ready", $sformatf("%s: %0d pixels accepted in %0d cycles, expected %0d in %0d (%0d stalls)", where,
                              accepted, last_accept - first_accept + 1, row_count * DEFAULT_WIDTH, expected_span,
                              stalls.size()));
    read_status("errors", status);
    if (status[11:8] !== expected_errors)
      fail("errors", $sformatf("%s: STATUS error bits %b after the frame", where, status[11:8]));
  endtask

  task automatic capture_golden();
    int expected_size = DEFAULT_WIDTH * DEFAULT_HEIGHT;
    int middle;
    stream_compared("golden frame", DEFAULT_HEIGHT);
    golden = captured;
    if (spoil("shape")) expected_size++;
    if (golden.size() != expected_size)
      fail("shape", $sformatf("golden frame has %0d output pixels, expected %0d", golden.size(), expected_size));
    foreach (golden[i])
      if (golden[i].user !== (i == 0) || golden[i].last !== (i % DEFAULT_WIDTH == DEFAULT_WIDTH - 1)) begin
        fail("shape", $sformatf("golden output %0d has tuser %b tlast %b", i, golden[i].user, golden[i].last));
        break;
      end
    if (spoil("golden")) begin
      middle = golden.size() / 2;
      golden[middle].data ^= 16'h0001;
    end
  endtask

  // A frame cut after n rows is compared with the first n-2 rows of the golden frame.
  function automatic bit compare_golden(string label, string where, sample_t result[$], int row_count);
    int differ = 0;
    int first = -1;
    int expected_size = (row_count < DEFAULT_HEIGHT ? row_count - 2 : DEFAULT_HEIGHT) * DEFAULT_WIDTH;
    if (result.size() != expected_size || golden.size() < expected_size) begin
      fail(label, $sformatf("%s: %0d output pixels, expected %0d", where, result.size(), expected_size));
      return 1'b0;
    end
    foreach (result[i])
      if (result[i] !== golden[i]) begin
        if (first < 0) first = i;
        differ++;
      end
    if (differ == 0) return 1'b1;
    fail(label, $sformatf("%s: %0d of %0d output pixels differ, first (%0d, %0d): %0d %b%b %h, golden %0d %b%b %h",
                          where, differ, result.size(), first / DEFAULT_WIDTH, first % DEFAULT_WIDTH,
                          result[first].cycle, result[first].user, result[first].last, result[first].data,
                          golden[first].cycle, golden[first].user, golden[first].last, golden[first].data));
    return 1'b0;
  endfunction

  // TEST: BOTH RESETS, POWER-UP
  // Clocks are stopped while both resets fall, so every flop outside the synchronizers holds its random
  // start value until its own clock runs.
  task automatic power_up();
    real  gap_ns = 0.2 + 9.0 * real'(mix(seed, 99, 0) % 1000) / 1000.0;
    string where = $sformatf("power-up, %s, seed %0d, gap %0.3f ns", order, seed, gap_ns);
    #0.9;
    if (order == "ring_first") begin
      ring_on = 1'b1;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      #(gap_ns);
      clk_on = 1'b1;
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      clk_on = 1'b1;
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      #(gap_ns);
      ring_on = 1'b1;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    repeat (2) @(negedge ring_clk);
    ring_free_at = $realtime;
    $asserton;
    $display("INFO %s", where);

    check_reset_status(where);
    stream_compared(where, DEFAULT_HEIGHT);
    first_frame = captured;

    clean_reset();
    wait_not_busy("busy");
    capture_golden();
    if (compare_golden("golden", where, first_frame, DEFAULT_HEIGHT))
      $display("INFO %s: first frame equals the golden frame", where);
  endtask

  // TEST: BOTH RESETS, HELD COMMIT
  // Set A is active, set B is committed while a frame is open, and both resets fall before the frame ends.
  // The reset orders are: 0 both fall together and each is released at its minimum, 1 both fall together and
  // rst_n is released four clk cycles after ring_rst_n, 2 rst_n falls during ring_rst_n and both are released
  // at their minimum, rst_n last.
  int    points = 0;
  int    failed_points = 0;
  string failed_offsets[3][3];

  task automatic held_commit_point(real offset_ns, real phase_ns, int phase_index, int reset_order);
    settings_t   set_a = random_settings(SET_A_SEED, DEFAULT_WIDTH, 8);
    settings_t   set_b = random_settings(SET_B_SEED, DEFAULT_WIDTH, 8);
    logic [15:0] status;
    realtime     ring_edge;
    realtime     drop_at;
    real         stretch;
    int          errors_before = errors;
    string       where = $sformatf("resets %0.1f ns after a ring edge, clk edge %0.3f ns after the fall, order %0d",
                                   offset_ns, phase_ns, reset_order);
    points++;
    set_b.edge_threshold = 16'd12;

    clean_reset();
    wait_not_busy("busy");
    write_settings("ring", set_a);
    reg_write("commit", REG_CONTROL, CTRL_COMMIT);
    wait_not_busy("busy");
    push_rows(SET_A_SEED, DEFAULT_WIDTH, 0, 8);
    wait_source_empty();
    write_settings("ring", set_b);
    push_rows(SET_B_SEED, DEFAULT_WIDTH, 0, 3);
    wait_source_empty();
    reg_write("commit", REG_CONTROL, CTRL_COMMIT, spoil("commit") ? RESP_REFUSED : RESP_DONE);
    read_status("pending", status);
    if (status[ST_PENDING] !== !spoil("pending") || status[ST_BUSY] !== 1'b1)
      fail("pending", $sformatf("%s: STATUS %h after COMMIT in an open frame, expected PENDING and BUSY", where,
                                status));

    // place the clk edges against the reset fall
    @(posedge ring_clk);
    ring_edge = $realtime;
    drop_at = ring_edge + 10.0 + offset_ns;
    @(posedge clk);
    stretch = drop_at + phase_ns - $realtime;
    stretch = stretch - period_ns * $floor(stretch / period_ns);
    clk_stretch_ns = stretch;
    #(drop_at - $realtime);

    ring_rst_n = 1'b0;
    if (reset_order != 2) rst_n = 1'b0;
    flush_source();
    fork
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        if (reset_order == 1) begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (reset_order == 0) begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end else if (reset_order == 2) begin
          repeat (4) @(posedge ring_clk);
          #2.5;
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    repeat (2) @(negedge ring_clk);
    ring_free_at = $realtime;

    check_reset_status(where);
    stream_compared(where, rows);
    void'(compare_golden("golden", where, captured, rows));
    if (errors != errors_before) begin
      failed_points++;
      failed_offsets[reset_order][phase_index] = {failed_offsets[reset_order][phase_index],
                                                  $sformatf(" %0.1f", offset_ns)};
    end
  endtask

  task automatic test_both_resets();
    real offsets[$];
    real phases[$];
    if (part == "sweep") begin
      start_clocks();
      clean_reset();
      wait_not_busy("busy");
      capture_golden();
    end else begin
      power_up();
    end
    if (part == "power_up") return;

    detect_classes();
    if (quick) offsets = '{9.7};
    else for (real offset = 0.3; offset < 9.75; offset += 0.4) offsets.push_back(offset);
    phases = quick ? '{0.45 * period_ns} : '{0.15 * period_ns, 0.5 * period_ns, 0.85 * period_ns};
    for (int reset_order = 0; reset_order < (quick ? 1 : 3); reset_order++)
      foreach (phases[p])
        foreach (offsets[o]) held_commit_point(offsets[o], phases[p], p, reset_order);
    for (int reset_order = 0; reset_order < 3; reset_order++)
      foreach (phases[p])
        if (failed_offsets[reset_order][p] != "")
          $display("INFO order %0d, clk edge %0.3f ns after the fall: failed at offsets (ns)%s", reset_order,
                   phases[p], failed_offsets[reset_order][p]);
    $display("INFO both_resets: %0d of %0d held-commit points failed", failed_points, points);
  endtask

  // TEST: LAST LINE ERROR
  // The last line of a frame breaks the framing while a COMMIT waits for the frame's end. STATUS is read in
  // every ring cycle from the COMMIT until 30 ring cycles after the last pixel. A TUSER on (7, W-1) with
  // amount 1 also carries TLAST, which ends the next frame's line 0 at once, so SHORT_LINE comes after the take
  // and must stay set.
  function automatic string error_name(int index);
    case (index)
      ST_SHORT_LINE: return "SHORT_LINE";
      ST_LONG_LINE:  return "LONG_LINE";
      ST_EARLY_FRAME: return "EARLY_FRAME";
      default:        return "NO_FRAME_START";
    endcase
  endfunction

  task automatic error_frame(int width, int error_bit, int amount);
    logic [15:0] status;
    logic [3:0]  others;
    logic [3:0]  kept = '0;     // bits expected after the take
    int          reads = 0;
    int          seen = 0;
    int          after = 0;
    int          frame_seed = width * 100 + error_bit * 16 + amount;
    string       where;

    case (error_bit)
      ST_LONG_LINE:  where = $sformatf("W %0d, last line %0d pixels long", width, amount);
      ST_SHORT_LINE: where = $sformatf("W %0d, last line %0d pixels short", width, amount);
      default:       where = $sformatf("W %0d, TUSER on (7, W-1)", width);
    endcase
    if (error_bit == ST_EARLY_FRAME && amount == 1) begin
      where = $sformatf("W %0d, TUSER and TLAST on (7, W-1)", width);
      kept[ST_SHORT_LINE - 8] = 1'b1;
    end

    clear_counts();
    push_rows(frame_seed, width, 0, 7);
    if (error_bit == ST_LONG_LINE) begin
      for (int c = 0; c < width + amount; c++)
        source.push_back('{user: 1'b0, last: c == width + amount - 1, data: scene_pixel(frame_seed, width, 7, c)});
    end else if (error_bit == ST_SHORT_LINE) begin
      for (int c = 0; c < width - amount; c++)
        source.push_back('{user: 1'b0, last: c == width - amount - 1, data: scene_pixel(frame_seed, width, 7, c)});
    end else begin
      // the next frame's first pixel in place of (7, W-1)
      for (int c = 0; c < width; c++)
        source.push_back('{user: c == width - 1, last: amount == 1 && c == width - 1,
                           data: scene_pixel(frame_seed, width, 7, c)});
      if (amount == 0)
        for (int c = 1; c < width; c++)
          source.push_back('{user: 1'b0, last: c == width - 1, data: scene_pixel(frame_seed + 1, width, 0, c)});
      push_rows(frame_seed + 1, width, 1, 7);
    end

    wait_accepted(2 * width);
    reg_write("commit", REG_CONTROL, CTRL_COMMIT);
    while (after < 30) begin
      read_status("ring", status);
      reads++;
      if (reads == 1 && status[ST_PENDING] !== !spoil("pending"))
        fail("pending", $sformatf("%s: PENDING reads %b right after the COMMIT", where, status[ST_PENDING]));
      if (status[error_bit] === 1'b1) seen++;
      others = status[11:8] & ~kept;
      others[error_bit - 8] = spoil("other") ? 1'b1 : 1'b0;
      if (others !== 4'b0000)
        fail("other", $sformatf("%s: STATUS error bits %b in read %0d, only %s expected", where, status[11:8], reads,
                                error_name(error_bit)));
      if (source.size() == 0 && !offering) after++;
    end
    if (seen < (spoil("seen") ? reads + 1 : 1))
      fail("seen", $sformatf("%s: %s read 1 in %0d of %0d STATUS reads", where, error_name(error_bit), seen, reads));
    if (spoil("cleared")) kept ^= 4'b0001;
    if (status[11:8] !== kept)
      fail("cleared", $sformatf("%s: STATUS error bits %b 30 ring cycles after the frame, expected %b", where,
                                status[11:8], kept));
    wait_not_busy("busy");
  endtask

  task automatic test_last_line_error();
    settings_t s = default_settings();
    start_clocks();
    clean_reset();
    wait_not_busy("busy");
    detect_classes();
    s.height = 8;
    for (int width = 64; width <= (quick ? 64 : 94); width += 2) begin
      s.width = width;
      if (width == 64) write_settings("ring", s);
      else reg_write("ring", REG_WIDTH, 16'(width));
      reg_write("commit", REG_CONTROL, CTRL_COMMIT);
      wait_not_busy("busy");
      for (int amount = 1; amount <= (quick ? 1 : 3); amount++) error_frame(width, ST_LONG_LINE, amount);
      for (int amount = 1; amount <= (quick ? 1 : 10); amount++) error_frame(width, ST_SHORT_LINE, amount);
      error_frame(width, ST_EARLY_FRAME, 0);
      error_frame(width, ST_EARLY_FRAME, 1);
    end
  endtask

  // TEST: RING RESET WRITE
  // A shadow write is placed in the ring cycle in which ring_rst_n falls, so the first edge of the reset samples
  // it. Variants: 0 the reset falls with the packet, 1 the reset falls 0.2 ns after the previous edge, 2 the reset
  // falls 0.1 ns before the sampling edge.
  task automatic lost_write(string name, logic [7:0] address, logic [15:0] old_value, logic [15:0] new_value,
                            real offset_ns, int hold, int variant);
    logic [15:0] value;
    logic [15:0] status;
    logic [31:0] answer;
    bit          answered;
    string       where = $sformatf("%s, packet %0.1f ns before the edge, variant %0d, %0d cycles", name, offset_ns,
                                   variant, hold);

    wait_not_busy("busy");
    reg_write("readback", address, old_value);
    reg_read("readback", address, value, answered);
    if (value !== (spoil("readback") ? new_value : old_value))
      fail("readback", $sformatf("%s: reads %h after writing %h", where, value, old_value));
    read_status("busy", status);
    if (status[ST_BUSY] !== spoil("busy"))
      fail("busy", $sformatf("%s: BUSY reads %b before the reset", where, status[ST_BUSY]));
    @(negedge ring_clk);

    @(posedge ring_clk);
    case (variant)
      0: begin
        #(10.0 - offset_ns);
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data = ring_packet(1'b1, address, new_value);
      end
      1: begin
        #0.2;
        ring_rst_n = 1'b0;
        #(9.8 - offset_ns);
        ring_in_valid = 1'b1;
        ring_in_data = ring_packet(1'b1, address, new_value);
      end
      default: begin
        #(10.0 - offset_ns);
        ring_in_valid = 1'b1;
        ring_in_data = ring_packet(1'b1, address, new_value);
        #(offset_ns - 0.1);
        ring_rst_n = 1'b0;
      end
    endcase

    @(posedge ring_clk);
    for (int edges = 1; edges <= hold + 2; edges++) begin
      @(negedge ring_clk);
      if (edges == 1) begin
        ring_in_valid = 1'b0;
        ring_in_data = noise();
      end
      if (ring_out_valid !== spoil("quiet")) begin
        fail("quiet", $sformatf("%s: ring_out_valid %b after ring edge %0d of the reset", where, ring_out_valid,
                                edges));
        break;
      end
      if (edges == hold) ring_rst_n = 1'b1;
    end

    ring_free_at = $realtime;
    ring_access(ring_packet(1'b0, REG_STATUS, 16'h0000), answered, answer);
    if (answered !== !spoil("answer"))
      fail("answer", $sformatf("%s: ring_out_valid %b for a packet sampled two edges after the release", where,
                               answered));
    repeat (3) @(negedge ring_clk);
    ring_free_at = $realtime;
    reg_read("value", address, value, answered);
    if (value !== (spoil("value") ? new_value : old_value))
      fail("value", $sformatf("%s: reads %h after the reset, expected %h", where, value, old_value));
  endtask

  task automatic test_ring_reset_write();
    string       names[7] = '{"WIDTH", "HEIGHT", "EDGE_THRESHOLD", "MASS_FLOOR", "SHIFTS", "AMP_TABLE 0x13",
                              "RANGE_TABLE 0x45"};
    logic [7:0]  addresses[7] = '{REG_WIDTH, REG_HEIGHT, REG_EDGE, REG_MASS_FLOOR, REG_SHIFTS, 8'h13, 8'h45};
    logic [15:0] old_values[7] = '{16'h0010, 16'h0010, 16'h0040, 16'h0020, 16'h0084, 16'h3F2F, 16'h8877};
    logic [15:0] new_values[7] = '{16'h0020, 16'h0020, 16'h0123, 16'h0456, 16'h0037, 16'hA55A, 16'h1234};
    int          point = 0;
    int          failed = 0;
    int          errors_at_start;

    start_clocks();
    clean_reset();
    for (int r = 0; r < (quick ? 1 : 7); r++)
      for (int variant = 0; variant < (quick ? 1 : 3); variant++)
        for (real offset = 0.3; offset < 9.75; offset += quick ? 10.0 : 0.4) begin
          errors_at_start = errors;
          lost_write(names[r], addresses[r], old_values[r], new_values[r], offset, 4 + point % 3, variant);
          point++;
          if (errors != errors_at_start) failed++;
        end
    $display("INFO ring_reset_write: %0d of %0d points failed", failed, point);
  endtask

  // TEST: WIDTH MIX
  // Frames A B A B A follow each other at once with the source valid in every cycle. Each COMMIT is written
  // during the frame before the one that uses the new set.
  localparam int MIX_FRAMES = 5;

  int          mix_width[MIX_FRAMES];
  int          mix_height[MIX_FRAMES];
  longint      mix_first[MIX_FRAMES + 1];   // index of each frame's first pixel among those accepted
  int          out_frame = 0;
  int          out_row = 0;
  int          out_column = 0;
  bit          out_reported = 1'b0;
  int          mix_count[MIX_FRAMES];
  logic [15:0] mix_data[$];

  function automatic string or_else(string text, string empty);
    if (text == "") return empty;
    return text;
  endfunction

  function automatic void mix_output(logic user, logic last, logic [15:0] data);
    int width;
    if (out_frame >= MIX_FRAMES) begin
      if (!out_reported) fail("frame", "output pixel after the last frame");
      out_reported = 1'b1;
      return;
    end
    width = mix_width[out_frame];
    if (!out_reported && (user !== (out_row == 0 && out_column == 0) || last !== (out_column == width - 1))) begin
      fail("frame", $sformatf("frame %0d output (%0d, %0d) has tuser %b tlast %b", out_frame, out_row, out_column,
                              user, last));
      out_reported = 1'b1;
    end
    mix_count[out_frame]++;
    mix_data.push_back(data);
    if (++out_column == width) begin
      out_column = 0;
      if (++out_row == mix_height[out_frame]) begin
        out_row = 0;
        out_frame++;
      end
    end
  endfunction

  task automatic test_width_mix();
    int        width_a = quick ? 128 : 320;
    int        height_a = quick ? 48 : 240;
    int        width_b = quick ? 64 : 160;
    int        height_b = quick ? 48 : 120;
    settings_t set_a = random_settings(31, width_a, height_a);
    settings_t set_b = random_settings(37, width_b, height_b);
    longint    cycles;
    longint    stall_total[MIX_FRAMES];
    string     span_text[MIX_FRAMES];
    string     span_rows[MIX_FRAMES];
    string     expected_rows;
    int        narrowing;

    start_clocks();
    clean_reset();
    wait_not_busy("busy");
    detect_classes();
    write_settings("ring", set_a);
    reg_write("commit", REG_CONTROL, CTRL_COMMIT);
    wait_not_busy("busy");
    write_settings("ring", set_b);

    mix_first[0] = 0;
    for (int k = 0; k < MIX_FRAMES; k++) begin
      mix_width[k] = k % 2 ? width_b : width_a;
      mix_height[k] = k % 2 ? height_b : height_a;
      mix_first[k + 1] = mix_first[k] + mix_width[k] * mix_height[k];
      stall_total[k] = 0;
      span_text[k] = "";
      span_rows[k] = "";
      mix_count[k] = 0;
    end

    clear_counts();
    mix_watch = 1'b1;
    for (int k = 0; k < MIX_FRAMES; k++) push_rows(k % 2 ? 43 : 41, mix_width[k], 0, mix_height[k]);

    for (int k = 0; k < MIX_FRAMES - 1; k++) begin
      wait_accepted(mix_first[k] + 1);
      if (k > 0) begin
        wait_not_busy("busy");
        write_settings("ring", k % 2 ? set_a : set_b);
      end
      reg_write("commit", REG_CONTROL, CTRL_COMMIT);
      if (accepted >= mix_first[k + 1])
        fail("bench", $sformatf("COMMIT for frame %0d written after its start", k + 1));
    end
    wait_source_empty();
    repeat (2 * width_a + 200) @(negedge clk);
    mix_watch = 1'b0;

    // stalls by frame
    foreach (stalls[i]) begin
      int     k = 0;
      longint row;
      while (k < MIX_FRAMES - 1 && stalls[i].pixel >= mix_first[k + 1]) k++;
      row = (stalls[i].pixel - mix_first[k]) / mix_width[k];
      stall_total[k] += stalls[i].length;
      span_text[k] = {span_text[k], $sformatf(" %0d at pixel (%0d, %0d)", stalls[i].length, row,
                                              (stalls[i].pixel - mix_first[k]) % mix_width[k])};
      span_rows[k] = {span_rows[k], $sformatf(" %0d in row %0d", stalls[i].length, row)};
    end

    cycles = last_accept - first_accept + 1;
    $display("FIGURE width_mix_pixels %0d", accepted);
    $display("FIGURE width_mix_cycles %0d", cycles);
    $display("FIGURE width_mix_pixels_per_cycle %0.5f", real'(accepted) / real'(cycles));
    for (int k = 1; k < MIX_FRAMES; k++) begin
      $display("FIGURE width_mix_ready_low_%0d %0d", k, stall_total[k]);
      $display("INFO frame %0d to %0d (%0d x %0d to %0d x %0d): s_axis_tready low %0d cycles in spans:%s", k - 1, k,
               mix_width[k - 1], mix_height[k - 1], mix_width[k], mix_height[k], stall_total[k],
               or_else(span_text[k], " none"));
    end

    if (accepted != mix_first[MIX_FRAMES])
      fail("bench", $sformatf("%0d pixels accepted, %0d offered", accepted, mix_first[MIX_FRAMES]));
    if (stall_total[0] != 0)
      fail("stall", $sformatf("s_axis_tready low %0d cycles in the first frame", stall_total[0]));
    // A narrower frame's pixel (1, c) waits until T+W+c and (2, 0) until T+2W+1, which is W-W'-1 cycles before
    // row 1 and W-W'+1 before row 2. The pixel held at the source is two behind the FIFO head, in the same row.
    for (int k = 1; k < MIX_FRAMES; k++) begin
      narrowing = mix_width[k - 1] - mix_width[k];
      expected_rows = "";
      if (narrowing > 1) expected_rows = $sformatf(" %0d in row 1", narrowing - 1);
      if (narrowing > 0) expected_rows = {expected_rows, $sformatf(" %0d in row 2", narrowing + 1)};
      if (k == 1 && spoil("stall")) expected_rows = {expected_rows, " 1 in row 3"};
      if (span_rows[k] != expected_rows)
        fail("stall", $sformatf("frame %0d to %0d: s_axis_tready low%s, expected%s", k - 1, k,
                                or_else(span_rows[k], " never"), or_else(expected_rows, " never")));
    end

    for (int k = 0; k < MIX_FRAMES; k++) begin
      int expected_pixels = mix_width[k] * mix_height[k];
      if (k == 0 && spoil("frame")) expected_pixels++;
      if (mix_count[k] != expected_pixels)
        fail("frame", $sformatf("output frame %0d has %0d pixels, expected %0d x %0d", k, mix_count[k],
                                mix_width[k], mix_height[k]));
    end
    if (mix_data.size() != mix_first[MIX_FRAMES]) return;
    if (spoil("repeat")) mix_data[0] ^= 16'h0001;
    for (int k = 2; k < MIX_FRAMES; k++)
      for (longint i = 0; i < mix_first[k + 1] - mix_first[k]; i++)
        if (mix_data[mix_first[k] + i] !== mix_data[mix_first[k - 2] + i]) begin
          fail("repeat", $sformatf("output frame %0d differs from frame %0d at pixel %0d, with the same input and set",
                                   k, k - 2, i));
          break;
        end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("corrupt=%s", corrupt));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    quick = $test$plusargs("quick");
    period_ns = real'(period_ps) / 1000.0;
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    noise_state ^= 32'(seed);
    $display("INFO test %s, clk %0d ps, ring phase %0.3f ns, seed %0d", test_name, period_ps, ring_phase_ns, seed);
    if (quick) $display("INFO quick run, one point of each sweep");

    // The RTL's own assertions stay off until both resets have been through their clocks, because every flop
    // starts from a random value.
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        while (!finished && $realtime < watchdog_us * 1000.0) #1000.0;
        if (!finished) begin
          fail("watchdog", $sformatf("test %s still running after %0.0f us", test_name, watchdog_us));
          finish_run();
        end
      end
    join_none

    case (test_name)
      "both_resets":      test_both_resets();
      "last_line_error":  test_last_line_error();
      "ring_reset_write": test_ring_reset_write();
      "width_mix":        test_width_mix();
      default: fail("bench", $sformatf("unknown test '%s'", test_name));
    endcase
    if (corrupt != "") fail("bench", $sformatf("check %s was never reached", corrupt));
    finish_run();
  end

endmodule
