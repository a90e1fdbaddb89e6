// Filter-domain side of the commit and BIST handshakes, with the staged loads of a taken set.
module dbf_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,        // asserts at once with the reset pin
  input  logic commit_req,        // PENDING, ring_clk domain
  output logic commit_ack,        // low in reset
  input  logic bist_req,          // START, ring_clk domain
  output logic bist_ack,          // low in reset
  input  logic bist_captured,     // BIST_DONE, ring_clk domain
  input  logic between_frames,
  input  logic pipeline_empty,
  input  logic linebuf_idle,
  input  logic marker,            // first window of a frame in P0 with the apply marker
  output logic take,
  output logic errors_clear,      // 32 cycles after the take
  output logic apply_pending,
  output logic apply_all,
  output logic stop,
  output logic stop_next,
  output logic bist_start,
  input  logic bist_done
);

  // The mass floor is the last register to load, as the marked window enters P9.
  localparam int         FLOOR_STAGE = 9;
  localparam logic [3:0] SETTLE      = 4'(FLOOR_STAGE - 1);

  // An acknowledge stays high for 32 cycles, so that the ring domain samples it
  // even when the request has already fallen after a ring reset.
  localparam logic [4:0] HOLD_LAST = 5'd31;

  // REQUEST SYNCHRONIZERS
  // The START synchronizer stays in reset for 32 cycles after a reset. A reset just
  // after the acknowledge rose can leave the ring capturing the result and clearing
  // START up to three ring cycles later, and START must not be taken again meanwhile.
  logic       commit_req_sync;
  logic       bist_req_sync;
  logic       bist_captured_sync;
  logic [4:0] bist_held;          // cycles since reset
  logic       bist_settled;

  assign bist_settled = bist_held == HOLD_LAST;

  dbf_sync u_sync_commit (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_req),
    .sync_out (commit_req_sync)
  );

  dbf_sync u_sync_bist (
    .clk      (clk),
    .rst_n    (rst_n & bist_settled),
    .async_in (bist_req),
    .sync_out (bist_req_sync)
  );

  dbf_sync u_sync_bist_captured (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_captured),
    .sync_out (bist_captured_sync)
  );

  // COMMIT
  // The take loads the input side at once. The datapath loads either all at
  // once while the pipeline is empty, or stage by stage behind the marker on
  // the next frame's first window.
  logic       commit_ack_level;
  logic       staging;
  logic [3:0] settle;
  logic       loading;
  logic [4:0] commit_held;    // cycles the acknowledge has been high

  assign take          = commit_req_sync & ~commit_ack_level & between_frames;
  assign errors_clear  = commit_held == HOLD_LAST - 5'd1;
  assign apply_all     = (take | staging) & pipeline_empty;
  assign apply_pending = staging;
  assign loading       = staging | (settle != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack_level <= 1'b0;
      commit_held      <= '0;
      staging          <= 1'b0;
      settle           <= 4'd0;
    end else begin
      if (take) begin
        commit_ack_level <= 1'b1;
      end else if (!commit_req_sync && !loading && commit_held == HOLD_LAST) begin
        commit_ack_level <= 1'b0;
      end

      if (!commit_ack_level) begin
        commit_held <= '0;
      end else if (commit_held != HOLD_LAST) begin
        commit_held <= commit_held + 5'd1;
      end

      staging <= (take | staging) & ~pipeline_empty & ~marker;

      if (marker && staging) begin
        settle <= SETTLE;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
    end
  end

  // BIST
  // From the take the stream stops. The run starts once the window has drained
  // and the line buffer is quiet, and the stream resumes as the result is handed back.
  // The acknowledge stays high until BIST_DONE comes back, so that a ring reset
  // of any length cannot lose the result.
  logic       bist_ack_level;
  logic       bist_take;
  logic       bist_stop;
  logic       bist_run;

  assign bist_take  = bist_req_sync & ~bist_ack_level & ~bist_stop & between_frames;
  assign bist_start = bist_stop & ~bist_run & ~bist_done & pipeline_empty & linebuf_idle;
  assign stop       = bist_stop | bist_take;
  assign stop_next  = (bist_stop | bist_take) & ~bist_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_stop      <= 1'b0;
      bist_run       <= 1'b0;
      bist_ack_level <= 1'b0;
      bist_held      <= '0;
    end else begin
      bist_stop <= (bist_stop | bist_take) & ~bist_done;
      bist_run  <= (bist_run | bist_start) & ~bist_done;

      if (bist_done) begin
        bist_ack_level <= 1'b1;
      end else if (bist_captured_sync) begin
        bist_ack_level <= 1'b0;
      end

      if (!bist_settled) begin
        bist_held <= bist_held + 5'd1;
      end
    end
  end

  // LEVELS TO THE RING DOMAIN
  // Forced low from the moment the reset pin falls, as the ring domain may sample them
  // before this domain's first clock edge in reset.
  assign commit_ack = commit_ack_level & port_rst_n;
  assign bist_ack   = bist_ack_level & port_rst_n;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(marker && !staging));
      assert (!(bist_done && !bist_run));
    end
  end

endmodule
