--- a/rtl/dbf.sv
+++ b/rtl/dbf.sv
@@ -70,6 +70,7 @@
   logic       commit_ack;
   logic       bist_req;
   logic       bist_ack;
+  logic       bist_captured;
   logic [7:0] bist_result;
   logic [3:0] stream_errors;
   logic       take;
@@ -307,6 +308,7 @@
     .commit_ack     (commit_ack),
     .bist_req       (bist_req),
     .bist_ack       (bist_ack),
+    .bist_captured  (bist_captured),
     .between_frames (between_frames),
     .pipeline_empty (pipeline_empty),
     .linebuf_idle   (linebuf_idle),
@@ -343,6 +345,7 @@
     .commit_ack            (commit_ack),
     .bist_req              (bist_req),
     .bist_ack              (bist_ack),
+    .bist_done             (bist_captured),
     .bist_result           (bist_result),
     .stream_errors         (stream_errors)
   );
--- a/rtl/dbf_ctrl.sv
+++ b/rtl/dbf_ctrl.sv
@@ -6,6 +6,7 @@
   output logic commit_ack,
   input  logic bist_req,          // START, ring_clk domain
   output logic bist_ack,
+  input  logic bist_captured,     // BIST_DONE, ring_clk domain
   input  logic between_frames,
   input  logic pipeline_empty,
   input  logic linebuf_idle,
@@ -28,8 +29,16 @@
   localparam logic [4:0] HOLD_LAST = 5'd31;
 
   // REQUEST SYNCHRONIZERS
-  logic commit_req_sync;
-  logic bist_req_sync;
+  // The START synchronizer stays in reset for 32 cycles after a reset. A reset just
+  // after the acknowledge rose can leave the ring capturing the result and clearing
+  // START up to three ring cycles later, and START must not be taken again meanwhile.
+  logic       commit_req_sync;
+  logic       bist_req_sync;
+  logic       bist_captured_sync;
+  logic [4:0] bist_held;          // cycles since reset
+  logic       bist_settled;
+
+  assign bist_settled = bist_held == HOLD_LAST;
 
   dbf_sync u_sync_commit (
     .clk      (clk),
@@ -40,11 +49,18 @@
 
   dbf_sync u_sync_bist (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (rst_n & bist_settled),
     .async_in (bist_req),
     .sync_out (bist_req_sync)
   );
 
+  dbf_sync u_sync_bist_captured (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .async_in (bist_captured),
+    .sync_out (bist_captured_sync)
+  );
+
   // COMMIT
   // The take loads the input side at once. The datapath loads either all at
   // once while the pipeline is empty, or stage by stage behind the marker on
@@ -91,10 +107,11 @@
   // BIST
   // From the take the stream stops. The run starts once the window has drained
   // and the line buffer is quiet, and the stream resumes as the result is handed back.
+  // The acknowledge stays high until BIST_DONE comes back, so that a ring reset
+  // of any length cannot lose the result.
   logic       bist_take;
   logic       bist_stop;
   logic       bist_run;
-  logic [4:0] bist_held;
 
   assign bist_take  = bist_req_sync & ~bist_ack & ~bist_stop & between_frames;
   assign bist_start = bist_stop & ~bist_run & ~bist_done & pipeline_empty & linebuf_idle;
@@ -113,13 +130,11 @@
 
       if (bist_done) begin
         bist_ack <= 1'b1;
-      end else if (!bist_req_sync && bist_held == HOLD_LAST) begin
+      end else if (bist_captured_sync) begin
         bist_ack <= 1'b0;
       end
 
-      if (!bist_ack) begin
-        bist_held <= '0;
-      end else if (bist_held != HOLD_LAST) begin
+      if (!bist_settled) begin
         bist_held <= bist_held + 5'd1;
       end
     end
--- a/rtl/dbf_ring.sv
+++ b/rtl/dbf_ring.sv
@@ -23,6 +23,7 @@
   input  logic                                            commit_ack,
   output logic                                            bist_req,             // START
   input  logic                                            bist_ack,
+  output logic                                            bist_done,            // BIST_DONE
   input  logic [7:0]                                      bist_result,
   input  logic [3:0]                                      stream_errors
 );
@@ -102,9 +103,12 @@
   assign class_index = packet_addr[5:3];
 
   // HANDSHAKE SYNCHRONIZERS
-  // Both acknowledges reset to 1, so after a ring reset the node stays busy
-  // until it has seen the filter domain's real level. The edge registers reset
-  // to 1 as well, so the reset value is never taken for a rising edge.
+  // The commit acknowledge resets to 1, so after a ring reset the node stays busy
+  // until it has seen the filter domain's real level, and its edge register resets
+  // to 1 as well, so the reset value is never taken for a rising edge. The BIST
+  // acknowledge and its edge register reset to 0 instead: the filter domain holds
+  // that acknowledge until BIST_DONE comes back, so a level still high after a ring
+  // reset belongs to a run whose result has not been captured.
   logic       commit_ack_sync;
   logic       commit_ack_last;
   logic       commit_ack_rise;
@@ -125,7 +129,7 @@
 
   dbf_sync #(
     .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .RESET_VALUE (1'b0)
   ) u_sync_bist_ack (
     .clk      (ring_clk),
     .rst_n    (rst_n),
@@ -146,7 +150,7 @@
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
       commit_ack_last <= 1'b1;
-      bist_ack_last   <= 1'b1;
+      bist_ack_last   <= 1'b0;
     end else begin
       commit_ack_last <= commit_ack_sync;
       bist_ack_last   <= bist_ack_sync;
@@ -164,10 +168,12 @@
   logic [1:0] commit_settle;
   logic [1:0] bist_settle;
 
+  // The BIST settle count resets to 2 and stands in for the synchronizer's reset
+  // value, so BIST_BUSY still reads 1 until the acknowledge has been resampled.
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
       commit_settle <= '0;
-      bist_settle   <= '0;
+      bist_settle   <= 2'd2;
     end else begin
       if (commit_ack_rise) begin
         commit_settle <= 2'd3;
@@ -222,7 +228,6 @@
   // always leaves REFUSED set.
   logic       refused;
   logic       geometry_error;
-  logic       bist_done;
   logic [7:0] bist_result_held;
 
   always_ff @(posedge ring_clk) begin
