// Input stage with its two-entry FIFO, frame counting, error handling and the next-frame guard.
module dbf_axis_in
  import dbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [31:0]         s_axis_tdata,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                stop,               // BIST stop in force this cycle
  input  logic                stop_next,          // and in the next one
  input  logic                take,
  input  logic                errors_clear,       // 32 cycles after the take
  input  logic [COL_W-1:0]    shadow_width,
  input  logic [ROW_W-1:0]    shadow_height,
  output logic                between_frames,
  output logic [3:0]          errors,             // NO_FRAME_START, EARLY_FRAME, LONG_LINE, SHORT_LINE, low in reset
  output logic [AMP_W-1:0]    amplitude,
  input  logic [WA_W-1:0]     amp_weight,
  output logic                fwd_valid,
  output logic [STORED_W-1:0] fwd_pixel,
  output logic [ROW_W-1:0]    fwd_row,
  output logic [COL_W-1:0]    fwd_column,
  output logic                fwd_col_last,
  output logic                fwd_frame_last,
  output logic [1:0]          fwd_line,
  output logic [COL_W-1:0]    frame_width
);

  localparam int ENTRY_W = 34;     // TLAST, TUSER, TDATA
  localparam int SINCE_W = 12;

  localparam logic [STORED_W-1:0] PADDING = STORED_W'(1) << (STORED_W - FLAG_W + FLAG_INVALID);

  // FIFO
  // Two registers in arrival order: head holds the oldest pixel and tail the one after
  // it. The head decision reads the head's fields straight from flops, and the late
  // pop only enables the head's load; the value it loads is chosen by count, a flop.
  logic [ENTRY_W-1:0]      incoming;
  logic [ENTRY_W-1:0]      head;
  logic [ENTRY_W-1:0]      tail;
  logic [1:0]              count;
  logic                    accept;
  logic                    pop;
  logic                    head_load;
  logic                    tail_load;
  logic                    head_valid;
  logic                    head_user;
  logic                    head_last;
  logic [31:0]             head_data;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign incoming   = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign head_load  = (count == 2'd0) ? accept : pop;
  assign tail_load  = accept & ((count == 2'd1) ? ~pop : (count == 2'd2));
  assign head_valid = count != 2'd0;
  assign head_user  = head[32];
  assign head_last  = head[33];
  assign head_data  = head[31:0];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (count == 2'd2) ? tail : incoming;
    end
    if (tail_load) begin
      tail <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(accept) - 2'(pop);
    end
  end

  // READY
  // Ready for the next cycle needs room for one more pixel after this edge.
  logic ready_next;

  always_comb begin
    case (count)
      2'd0:    ready_next = 1'b1;
      2'd1:    ready_next = pop | ~accept;
      default: ready_next = pop;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & ~stop_next;
    end
  end

  // FRAME STATE
  logic             in_frame;
  logic             pad_line;           // short line padding to column W-1
  logic             pad_frame;          // early frame padding to (H-1, W-1)
  logic             dropping;           // long line tail up to TLAST
  logic [ROW_W-1:0] row;
  logic [COL_W-1:0] column;
  logic             col_last;
  logic             row_last;
  logic             row1_start;
  logic             row2_start;
  logic [1:0]       line;
  logic [COL_W-1:0] width;
  logic [ROW_W-1:0] height;

  // GUARD STATE
  logic [SINCE_W-1:0] since_end;
  logic [COL_W-1:0]   guard_width;
  logic               row1_open;
  logic               row2_open;
  logic               guard_block;

  assign guard_block = (row1_start & ~row1_open) | (row2_start & ~row2_open);

  // HEAD DECISION
  logic forward;
  logic padding;
  logic start;
  logic enter_pad_line;
  logic enter_pad_frame;
  logic enter_drop;
  logic leave_drop;
  logic set_short;
  logic set_long;
  logic set_early;
  logic set_no_start;

  always_comb begin
    forward         = 1'b0;
    padding         = 1'b0;
    pop             = 1'b0;
    start           = 1'b0;
    enter_pad_line  = 1'b0;
    enter_pad_frame = 1'b0;
    enter_drop      = 1'b0;
    leave_drop      = 1'b0;
    set_short       = 1'b0;
    set_long        = 1'b0;
    set_early       = 1'b0;
    set_no_start    = 1'b0;

    // BIST stop holds the head
    if (!stop) begin
      if (in_frame && (pad_line || pad_frame)) begin
        forward = ~guard_block;
        padding = 1'b1;
      end else if (head_valid && head_user && in_frame) begin
        // The pixel stays at the head and starts the next frame once this one is padded out.
        forward         = ~guard_block;
        padding         = 1'b1;
        enter_pad_frame = 1'b1;
        leave_drop      = 1'b1;
        set_early       = 1'b1;
      end else if (head_valid && head_user) begin
        forward        = 1'b1;
        pop            = 1'b1;
        start          = 1'b1;
        leave_drop     = 1'b1;
        enter_pad_line = head_last;
        set_short      = head_last;
      end else if (head_valid && dropping) begin
        pop        = 1'b1;
        leave_drop = head_last;
      end else if (head_valid && !in_frame) begin
        pop          = 1'b1;
        set_no_start = 1'b1;
      end else if (head_valid && !guard_block) begin
        forward        = 1'b1;
        pop            = 1'b1;
        enter_pad_line = head_last & ~col_last;
        set_short      = head_last & ~col_last;
        enter_drop     = ~head_last & col_last;
        set_long       = ~head_last & col_last;
      end
    end
  end

  // FRAME POSITION
  // Flags for the next position are prepared from the registers, so the late
  // forward decision only selects them.
  logic frame_end;
  logic line_end;
  logic next_col_last;
  logic next_row_last;
  logic row_is0;
  logic row_is1;

  assign line_end      = forward & col_last;
  assign frame_end     = line_end & row_last;
  assign next_col_last = (column + COL_W'(2)) == width;
  assign next_row_last = (row + ROW_W'(2)) == height;
  assign row_is0       = row == '0;
  assign row_is1       = row == ROW_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      pad_line   <= 1'b0;
      pad_frame  <= 1'b0;
      dropping   <= 1'b0;
      row        <= '0;
      column     <= '0;
      col_last   <= 1'b0;
      row_last   <= 1'b0;
      row1_start <= 1'b0;
      row2_start <= 1'b0;
      line       <= 2'd0;
    end else begin
      in_frame  <= (in_frame | start) & ~frame_end;
      pad_line  <= (pad_line | enter_pad_line) & ~line_end;
      pad_frame <= (pad_frame | enter_pad_frame) & ~frame_end;
      dropping  <= (dropping | enter_drop) & ~leave_drop;

      if (frame_end) begin
        row      <= '0;
        column   <= '0;
        col_last <= 1'b0;
        row_last <= 1'b0;
      end else if (line_end) begin
        row      <= row + ROW_W'(1);
        column   <= '0;
        col_last <= 1'b0;
        row_last <= next_row_last;
      end else if (forward) begin
        column   <= column + COL_W'(1);
        col_last <= next_col_last;
      end

      if (forward) begin
        row1_start <= line_end & row_is0;
        row2_start <= line_end & row_is1;
      end

      if (line_end) begin
        line <= line + 2'd1;
      end
    end
  end

  // GEOMETRY
  // The take may fall in the cycle that forwards (0, 0). Nothing in that cycle
  // depends on the geometry, so the new values simply apply from the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width  <= DEFAULT_WIDTH;
      height <= DEFAULT_HEIGHT;
    end else if (take) begin
      width  <= shadow_width;
      height <= shadow_height;
    end
  end

  // NEXT-FRAME GUARD
  // Rows 1 and 2 of the next frame overwrite slots that the drain of the
  // previous frame still reads. Only column 0 of each row needs the check,
  // because the forwards that follow it are at most one a cycle.
  logic [SINCE_W-1:0] since_next;

  assign since_next = since_end + SINCE_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= '0;
      row1_open <= 1'b1;
      row2_open <= 1'b1;
    end else if (frame_end) begin
      since_end <= SINCE_W'(1);
      row1_open <= 1'b0;
      row2_open <= 1'b0;
    end else if (!row2_open) begin
      since_end <= since_next;
      row1_open <= row1_open | (since_next >= SINCE_W'(guard_width));
      row2_open <= since_next > {guard_width, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      guard_width <= width;
    end
  end

  // ERRORS
  // A take clears the bits only 32 cycles later, so that an error just before it stays up
  // long enough for the ring domain's synchronizer. Bits set again from the take's cycle
  // on belong to the new set and stay.
  logic [3:0] error_set;
  logic [3:0] error_bits;
  logic [3:0] errors_since_take;

  assign error_set = {set_no_start, set_early, set_long, set_short};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits        <= '0;
      errors_since_take <= '0;
    end else begin
      error_bits        <= (errors_clear ? error_bits & errors_since_take : error_bits) | error_set;
      errors_since_take <= (take ? 4'b0000 : errors_since_take) | error_set;
    end
  end

  // Forced low from the moment the reset pin falls, as the ring domain may sample them
  // before the first clock edge in reset.
  assign errors = error_bits & {4{port_rst_n}};

  // FORWARD
  assign amplitude      = head_data[23:12];
  assign fwd_valid      = forward;
  assign fwd_pixel      = padding ? PADDING : {head_data[31:24], amp_weight, head_data[11:0]};
  assign fwd_row        = row;
  assign fwd_column     = column;
  assign fwd_col_last   = col_last;
  assign fwd_frame_last = col_last & row_last;
  assign fwd_line       = line;
  assign frame_width    = width;
  assign between_frames = ~in_frame;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(forward && row2_start && !row2_open));
      assert (!(forward && row1_start && !row1_open));
      assert (!(accept && count == 2'd2));
    end
  end

endmodule
