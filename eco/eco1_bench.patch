--- a/tb/dbf_suite_pkg.sv
+++ b/tb/dbf_suite_pkg.sv
@@ -49,6 +49,37 @@
       while (model.messages.size() > 0) fail(model.messages.pop_front());
     endfunction
 
+    // STREAM STOPS
+    // A stop is a span with s_axis_tready low while the filter domain is out of reset, which with no pixels
+    // offered can only be a BIST run. A reset ends a stop as cut.
+    typedef struct {
+      longint from;  // first cycle with s_axis_tready low
+      longint to;    // first cycle with it high again, or the first cycle in reset
+      bit     cut;
+    } stop_t;
+
+    bit      watching = 1'b0;
+    bit      stream_stopped = 1'b0;
+    stop_t   stops[$];
+
+    function void watch_stream(bit ready);
+      bit    live = !in_reset && cycle >= release_cycle + 2;
+      stop_t stop;
+      if (stream_stopped) begin
+        if (!live || ready) begin
+          stops[stops.size() - 1].to = cycle;
+          stops[stops.size() - 1].cut = !live;
+          stream_stopped = 1'b0;
+        end
+      end else if (live && !ready) begin
+        stop.from = cycle;
+        stop.to = -1;
+        stop.cut = 1'b0;
+        stops.push_back(stop);
+        stream_stopped = 1'b1;
+      end
+    endfunction
+
     // CLOCK DOMAIN PROCESS
     bit      rst_seen = 1'b0;
     longint  trace_from = -1;
@@ -79,6 +110,7 @@
       end
 
       if (clk_started) begin
+        if (watching) watch_stream(ready);
         predicted = !in_reset && cycle >= release_cycle + 2 && !model.stopped && model.fifo.size() <= 1;
         if (bist_blind) begin
         end else if (model.stopped && ready === 1'b1 && !in_reset && cycle >= release_cycle + 2) begin
@@ -1515,6 +1547,246 @@
         wait_idle();
       end
       check_error_bits("resets");
+
+      // clk reset around the BIST hand-back
+      clk_reset_sweep(0);
+    endtask
+
+    // BIST HAND-BACK STEPS
+    // START is written inside a short frame whose last pixel is held back, so the take follows a frame end
+    // that the bench places to the clk cycle. A calibration run measures the take and the run length, and each
+    // later step uses them to land the hand-back (s_axis_tready high again) where it needs it against ring_clk.
+    localparam int     STEP_PLAIN = 0;
+    localparam int     STEP_RING = 1;
+    localparam int     STEP_CLK = 2;
+    localparam longint RING_PS = 10000;
+    localparam longint HELD = 64'd1 << 40;
+    localparam int     EARLY_RELEASE_PS[3] = '{-1000000, -100000, -50000};
+
+    int take_delay = 0;  // offer of the last pixel to the take, clk cycles
+    int run_length = 0;  // take to hand-back, clk cycles
+    bit step_failed = 1'b0;
+
+    // A cast straight from $realtime drops the fraction of a ns under Verilator, so it goes through a variable.
+    function longint now_ps();
+      realtime now = $realtime;
+      return longint'(now * 1000.0);
+    endfunction
+
+    function longint clk_edge_ps(longint at);
+      return longint'(edge_ns * 1000.0) + (at - cycle) * longint'(bus.period_ps);
+    endfunction
+
+    function longint ring_edge_ps(longint at);
+      return longint'(ring_edge_ns * 1000.0) + (at - ring_cycle) * RING_PS;
+    endfunction
+
+    function longint wrap(longint value, longint period);
+      return ((value % period) + period) % period;
+    endfunction
+
+    function string signed_ns(longint ps);
+      return $sformatf("%s%0.3f ns", ps < 0 ? "-" : "+", (ps < 0 ? -ps : ps) / 1000.0);
+    endfunction
+
+    task wait_ps(longint at);
+      longint now = now_ps();
+      if (at > now) #(real'(at - now) / 1000.0);
+    endtask
+
+    function void step_fail(string message);
+      if (!step_failed) fail(message);
+      step_failed = 1'b1;
+    endfunction
+
+    // Offer cycle that brings the predicted hand-back plus shift_ps closest to a ring_clk edge.
+    function longint offer_for(longint earliest, longint shift_ps);
+      longint best = earliest;
+      longint best_miss = RING_PS;
+      for (longint offer = earliest; offer < earliest + 120; offer++) begin
+        longint gap = clk_edge_ps(offer + take_delay + run_length) + shift_ps - ring_edge_ps(0);
+        longint miss = gap - RING_PS * ((gap + RING_PS / 2) / RING_PS);
+        if (miss < 0) miss = -miss;
+        if (miss < best_miss) begin
+          best = offer;
+          best_miss = miss;
+        end
+      end
+      return best;
+    endfunction
+
+    // STEP_RING releases ring_rst_n step ps from the hand-back. STEP_CLK releases rst_n step clk cycles from
+    // the hand-back, with the hand-back a quarter (phase 0) or three quarters (phase 1) of a ring cycle after
+    // a ring_clk edge.
+    task ack_step(int kind, int step, int phase, int set_id, logic [7:0] expected);
+      string       name = "BIST calibration";
+      longint      offer, take, handback, handback_ps;
+      longint      release_edge = 0, reset_cycle = 0, done_cycle = -1, offset_ps = 0, shift_ps = 0;
+      int          polls = 0, after = 0, limit = 800;
+      logic [15:0] status, value;
+
+      // frame with its last pixel held, START inside it
+      step_failed = 1'b0;
+      make_scene(16, 8, 5);
+      void'(queue_frame(model.add_plan(set_id, set_id, -1), 0, 0));
+      source_queue[source_queue.size() - 1].at = HELD;
+      stops.delete();
+      stream_stopped = 1'b0;
+      watching = 1'b1;
+      wait_frame_started(frames_queued);
+      reg_write(REG_CONTROL, CTRL_START);
+      model.bist_pending = 1'b1;
+      read_status(status, 1'b1);
+      if (status[ST_BIST_BUSY] !== 1'b1 || status[ST_BIST_DONE] !== 1'b0)
+        step_fail($sformatf("STATUS %h right after START, expected BIST_BUSY without BIST_DONE", status));
+      repeat (3) @(negedge bus.ring_clk);
+      while (source_queue.size() > 1 || offering) @(negedge bus.clk);
+
+      // frame end
+      if (kind == STEP_RING) shift_ps = step;
+      if (kind == STEP_CLK) shift_ps = phase ? -7500 : -2500;
+      offer = kind == STEP_PLAIN ? cycle + 4 : offer_for(cycle + 4, shift_ps);
+      source_queue[0].at = offer;
+      while (stops.size() == 0 && cycle < offer + 400) @(negedge bus.clk);
+      bist_blind = 1'b1;
+      if (stops.size() == 0) begin
+        fail($sformatf("no BIST take within 400 cycles of the frame end (last pixel offered in cycle %0d)", offer));
+        watching = 1'b0;
+        return;
+      end
+      take = stops[0].from;
+      if (kind == STEP_PLAIN) begin
+        take_delay = int'(take - offer);
+        handback = 0;
+      end else begin
+        handback = take + run_length;
+        if (take != offer + take_delay)
+          fail($sformatf("bench: BIST take in cycle %0d, %0d after the last pixel, the calibration gave %0d",
+                         take, take - offer, take_delay));
+      end
+      handback_ps = clk_edge_ps(handback);
+
+      // ring reset released around the hand-back
+      if (kind == STEP_RING) begin
+        release_edge = (handback_ps + step - ring_edge_ps(0) + RING_PS / 2) / RING_PS;
+        offset_ps = ring_edge_ps(release_edge) - handback_ps;
+        name = $sformatf("ring reset released at hand-back %s (phase %0d, ring edge %0.3f ns after clk)",
+                         signed_ns(offset_ps), phase, wrap(offset_ps, bus.period_ps) / 1000.0);
+        wait_ps(ring_edge_ps(release_edge - 5) + 100);
+        ring_rst_hold = 4;
+        wait_ps(ring_edge_ps(release_edge + 1) + 100);
+        if (ring_in_reset || ring_release != release_edge)
+          fail($sformatf("bench: %s: ring reset released at ring edge %0d, planned %0d", name, ring_release,
+                         release_edge));
+        limit = 25;
+        if (handback_ps > now_ps()) limit += int'((handback_ps - now_ps()) / RING_PS);
+      end
+
+      // clk reset released around the hand-back
+      if (kind == STEP_CLK) begin
+        reset_cycle = handback + step;
+        offset_ps = clk_edge_ps(reset_cycle) - handback_ps;
+        name = {$sformatf("clk reset released at hand-back %s (%0d cycles, ", signed_ns(offset_ps), step),
+                $sformatf("phase %0d, hand-back %0.3f ns after ring edge)", phase,
+                          wrap(handback_ps - ring_edge_ps(0), RING_PS) / 1000.0)};
+        fork
+          begin
+            wait_ps(clk_edge_ps(reset_cycle - 5) + 100);
+            rst_hold = 4;
+          end
+        join_none
+      end
+
+      // STATUS once a ring cycle, until BIST_DONE has stayed set for 40 reads
+      while (after < 40 || (kind == STEP_CLK && cycle < reset_cycle + 400)) begin
+        read_status(status);
+        polls++;
+        if (status[ST_BIST_DONE] === 1'b1) begin
+          if (done_cycle < 0) done_cycle = cycle;
+          if (stream_stopped) step_fail($sformatf("%s: BIST_DONE reads 1 while the stream is stopped", name));
+          if (status[ST_BIST_FAIL] !== (|expected))
+            step_fail($sformatf("%s: BIST_FAIL %b, expected %b", name, status[ST_BIST_FAIL], |expected));
+          after++;
+        end else if (done_cycle >= 0) begin
+          step_fail($sformatf("%s: BIST_DONE fell again, STATUS %h", name, status));
+          break;
+        end else if (polls > limit) begin
+          reg_read(REG_BIST_RESULT, value);
+          step_fail($sformatf("%s: BIST_DONE still 0 after %0d reads, STATUS %h, BIST_RESULT %h, expected %h", name,
+                              polls - 1, status, value, expected));
+          break;
+        end else if (kind != STEP_RING && status[ST_BIST_BUSY] !== 1'b1) begin
+          step_fail($sformatf("%s: STATUS %h shows neither BIST_BUSY nor BIST_DONE", name, status));
+          break;
+        end
+      end
+      reg_read(REG_BIST_RESULT, value);
+      if (value[7:0] !== expected) step_fail($sformatf("%s: BIST_RESULT %h, expected %h", name, value, expected));
+      if (kind == STEP_CLK && release_cycle != reset_cycle)
+        fail($sformatf("bench: %s: clk reset released in cycle %0d, planned %0d", name, release_cycle, reset_cycle));
+
+      // stops seen on s_axis_tready
+      while (stream_stopped && stops[stops.size() - 1].from + 6000 > cycle) @(negedge bus.clk);
+      foreach (stops[i])
+        if (done_cycle >= 0 && stops[i].from > done_cycle)
+          step_fail($sformatf("%s: stream stopped again in cycle %0d, after BIST_DONE read 1 in cycle %0d", name,
+                              stops[i].from, done_cycle));
+      if (stops[stops.size() - 1].cut || stops[stops.size() - 1].to < 0 ||
+          stops[stops.size() - 1].to - stops[stops.size() - 1].from < 2560)
+        step_fail($sformatf("%s: last stream stop from cycle %0d to %0d%s is not a full run", name,
+                            stops[stops.size() - 1].from, stops[stops.size() - 1].to,
+                            stops[stops.size() - 1].cut ? ", cut by reset" : ""));
+      if (kind != STEP_CLK && stops.size() != 1)
+        step_fail($sformatf("%s: stream stopped %0d times, expected one run", name, stops.size()));
+      if (kind == STEP_CLK && stops.size() > 2)
+        step_fail($sformatf("%s: stream stopped %0d times, expected one run or a cut run and its repeat", name,
+                            stops.size()));
+      if (kind == STEP_RING && stops[0].to != handback)
+        step_fail($sformatf("%s: hand-back in cycle %0d, the calibration gives %0d", name, stops[0].to, handback));
+      if (kind == STEP_PLAIN) begin
+        run_length = int'(stops[0].to - take);
+        $display("INFO BIST steps: take %0d cycles after the last pixel, hand-back %0d cycles after the take",
+                 take_delay, run_length);
+      end
+      $display("INFO %s: %0d stop(s), BIST_DONE read 1 in cycle %0d, BIST_RESULT %h", name, stops.size(),
+               done_cycle, value[7:0]);
+
+      watching = 1'b0;
+      model.stopped = 1'b0;
+      bist_blind = 1'b0;
+      if (kind == STEP_CLK) begin
+        settle_busy();
+        commit_only();
+        settle_busy();
+      end
+    endtask
+
+    task sweep_setup(output int set_id, input logic [7:0] expected);
+      wait_idle();
+      set_id = model.add_set(make_set(16, 8, 1'b1));
+      commit_set(model.set_pool[set_id]);
+      queued_set = set_id;
+      ack_step(STEP_PLAIN, 0, 0, set_id, expected);
+    endtask
+
+    // Ring reset released from 31.25 ns before the hand-back to 31.25 ns after it, in eighths of a ring cycle.
+    // Phase 1 steps lie an eighth off the quarter-cycle grid of phase 0. Three earlier releases inside the run
+    // come first, where a result captured too soon shows as BIST_DONE during the stop.
+    task ring_reset_sweep(logic [7:0] expected);
+      int set_id;
+      $display("INFO ring reset sweep at cycle %0d", cycle);
+      sweep_setup(set_id, expected);
+      foreach (EARLY_RELEASE_PS[i]) ack_step(STEP_RING, EARLY_RELEASE_PS[i], 0, set_id, expected);
+      for (int eighth = -25; eighth <= 25; eighth++)
+        ack_step(STEP_RING, 1250 * eighth, eighth % 2 != 0, set_id, expected);
+    endtask
+
+    // clk reset released from 36 cycles before the hand-back to 36 after it, every third cycle.
+    task clk_reset_sweep(int phase);
+      int set_id;
+      $display("INFO clk reset sweep at cycle %0d, phase %0d", cycle, phase);
+      sweep_setup(set_id, 8'h00);
+      for (int offset = -36; offset <= 36; offset += 3) ack_step(STEP_CLK, offset, phase, set_id, 8'h00);
     endtask
 
     // TEST: BIST
@@ -1594,6 +1866,9 @@
       play(set_a, 10, 0);
       wait_idle();
       check_error_bits("bist");
+
+      // clk reset around the hand-back, at the other phase
+      clk_reset_sweep(1);
     endtask
 
     task test_bist_fault();
@@ -1641,6 +1916,9 @@
       if (result !== expected) fail($sformatf("BIST_RESULT %h after a run in traffic, expected %h", result, expected));
       wait_idle();
       if (model.bist_resume <= model.bist_take) fail("bench: no BIST stop was seen in the stream");
+
+      // ring reset around the hand-back, where a lost result reads 00
+      ring_reset_sweep(expected);
     endtask
 
     // TEST: VECTORS
@@ -1763,9 +2041,11 @@
 
       // watchdog at about three times the run's own length
       case (test_name)
-        "smoke", "bist_fault":            watchdog_us = 30.0;
+        "smoke":                          watchdog_us = 30.0;
         "workload", "apply":              watchdog_us = 120.0;
         "geometry":                       watchdog_us = 200.0;
+        "resets", "bist":                 watchdog_us = 400.0;
+        "bist_fault":                     watchdog_us = 500.0;
         default:                          watchdog_us = 80.0;
       endcase
 
