// Window registers of stage P0 with their shifts, drain, fills and centre masks.
module dbf_window
  import dbf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               fwd_valid,
  input  logic [STORED_W-1:0]                fwd_pixel,
  input  logic [ROW_W-1:0]                   fwd_row,
  input  logic [COL_W-1:0]                   fwd_column,
  input  logic                               fwd_col_last,
  input  logic                               fwd_frame_last,
  input  logic [1:0]                         fwd_line,
  input  logic [COL_W-1:0]                   frame_width,
  output logic                               consume,
  output logic [1:0]                         read_base,
  output logic [COL_W-1:0]                   line_width,
  input  logic [3:0][STORED_W-1:0]           rows,
  input  logic                               apply_pending,
  output logic                               pipeline_empty,
  output logic                               in_valid,
  output logic                               in_apply,
  output logic                               in_sof,
  output logic                               in_last,
  output logic [WINDOW_SIZE-1:0][DEPTH_W-1:0] in_depth,
  output logic [WINDOW_SIZE-1:0][WA_W-1:0]    in_wa,
  output logic [WINDOW_SIZE-1:0]              in_active,
  output logic [CONF_W-1:0]                   in_conf
);

  localparam int                 QUIET_W    = 5;
  localparam logic [QUIET_W-1:0] QUIET_DONE = QUIET_W'(LATENCY - 1);     // a window in P0 has left P17

  // STORED PIXEL FIELDS
  localparam int WA_LSB      = DEPTH_W;
  localparam int CONF_LSB    = DEPTH_W + WA_W;
  localparam int INVALID_BIT = STORED_W - FLAG_W + FLAG_INVALID;

  // DRAIN
  // The two lines after a frame's last pixel read the four slots for centre
  // rows H-2 and H-1, one column a cycle with no gaps.
  logic             drain_active;
  logic             drain_second;
  logic [COL_W-1:0] drain_column;
  logic [COL_W-1:0] drain_width;
  logic [1:0]       drain_line;
  logic             drain_col_last;
  logic             drain_start;

  assign drain_start    = fwd_valid & fwd_frame_last;
  assign drain_col_last = drain_column == (drain_width - COL_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_second <= 1'b0;
      drain_column <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_second <= 1'b0;
      drain_column <= '0;
    end else if (drain_active && drain_col_last) begin
      drain_active <= ~drain_second;
      drain_second <= 1'b1;
      drain_column <= '0;
    end else if (drain_active) begin
      drain_column <= drain_column + COL_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_width <= frame_width;
      drain_line  <= fwd_line + 2'd1;
    end else if (drain_active && drain_col_last) begin
      drain_line <= drain_line + 2'd1;
    end
  end

  // SHIFT DECODE
  logic             forward_shift;
  logic             line_shift;
  logic [COL_W-1:0] shift_column;
  logic             shift_col_last;
  logic             col_is0;
  logic             col_ge2;
  logic             col_ge3;
  logic             col_ge4;
  logic             sof_position;
  logic [4:0]       line_row_ok;     // bit i for window row i

  assign forward_shift  = fwd_valid & (|fwd_row[ROW_W-1:1]);
  assign line_shift     = forward_shift | drain_active;
  assign shift_column   = drain_active ? drain_column : fwd_column;
  assign shift_col_last = drain_active ? drain_col_last : fwd_col_last;
  assign col_is0        = shift_column == '0;
  assign col_ge2        = |shift_column[COL_W-1:1];
  assign col_ge3        = (|shift_column[COL_W-1:2]) | (&shift_column[1:0]);
  assign col_ge4        = |shift_column[COL_W-1:2];
  assign sof_position   = ~drain_active & (fwd_row == ROW_W'(2)) & (shift_column == COL_W'(2));

  always_comb begin
    if (drain_active && drain_second) begin
      line_row_ok = 5'b00111;
    end else if (drain_active) begin
      line_row_ok = 5'b01111;
    end else begin
      line_row_ok = {3'b111, |fwd_row[ROW_W-1:2] | (&fwd_row[1:0]), |fwd_row[ROW_W-1:2]};
    end
  end

  assign consume    = line_shift;
  assign read_base  = drain_active ? drain_line : fwd_line;
  assign line_width = drain_active ? drain_width : frame_width;

  // OWED OUTPUTS
  // The shift of column W-1 leaves the centres W-2 and W-1 of that line owed.
  // Every later shift pays one, and a cycle without a line shift pays by a fill.
  logic [1:0] owed;
  logic [4:0] owed_row_ok;
  logic [1:0] owed_bottom_ok;  // rows 3 and 4
  logic [1:0] owed_top_ok;     // rows 0 and 1
  logic       paying;
  logic       shift;
  logic       valid_next;
  logic       sof_next;
  logic       last_next;
  logic [4:0] row_ok_next;
  logic [4:0] col_ok_next;     // bit j for window column j

  assign paying      = owed != 2'd0;
  assign shift       = line_shift | paying;
  assign owed_row_ok = {owed_bottom_ok, 1'b1, owed_top_ok};

  always_comb begin
    if (paying) begin
      valid_next  = 1'b1;
      sof_next    = 1'b0;
      last_next   = ~owed[1];
      row_ok_next = owed_row_ok;
      col_ok_next = owed[1] ? 5'b01111 : 5'b00111;
    end else begin
      valid_next  = line_shift & col_ge2;
      sof_next    = line_shift & sof_position;
      last_next   = 1'b0;
      row_ok_next = line_row_ok;
      col_ok_next = {3'b111, col_ge3, col_ge4};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
    end else if (line_shift && shift_col_last) begin
      owed <= 2'd2;
    end else if (paying) begin
      owed <= owed - 2'd1;
    end
  end

  // The centre row is valid in every owed output, so only the other four rows are held.
  always_ff @(posedge clk) begin
    if (line_shift && shift_col_last) begin
      owed_bottom_ok <= line_row_ok[4:3];
      owed_top_ok    <= line_row_ok[1:0];
    end
  end

  // WINDOW REGISTERS
  // Every shift moves columns 1 to 4 down by one. Only a line shift loads the
  // newest column, so a fill leaves it in place, which keeps a new line's
  // column 0 next to its column 1 when a fill falls between them.
  logic [4:0][4:0][DEPTH_W-1:0] depth;
  logic [4:0][4:0][WA_W-1:0]    weight;
  logic [4:0][4:0]              invalid;
  logic [4:2][CONF_W-1:0]       conf;         // centre row only
  logic [4:0][STORED_W-1:0]     column_in;
  logic [4:0][4:0]              invalid_next;

  assign column_in[3:0] = rows;
  assign column_in[4]   = fwd_pixel;

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar col = 0; col < 4; col++) begin : g_shift
      always_ff @(posedge clk) begin
        if (shift) begin
          depth[row][col]   <= depth[row][col+1];
          weight[row][col]  <= weight[row][col+1];
          invalid[row][col] <= invalid[row][col+1];
        end
      end

      assign invalid_next[row][col] = invalid[row][col+1];
    end

    always_ff @(posedge clk) begin
      if (line_shift) begin
        depth[row][4]   <= column_in[row][DEPTH_W-1:0];
        weight[row][4]  <= column_in[row][WA_LSB +: WA_W];
        invalid[row][4] <= column_in[row][INVALID_BIT];
      end
    end

    assign invalid_next[row][4] = line_shift ? column_in[row][INVALID_BIT] : invalid[row][4];
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      conf[2] <= conf[3];
      conf[3] <= conf[4];
    end
    if (line_shift) begin
      conf[4] <= column_in[2][CONF_LSB +: CONF_W];
    end
  end

  // P0 OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_apply <= 1'b0;
    end else begin
      in_valid <= valid_next;
      in_apply <= valid_next & sof_next & apply_pending;
    end
  end

  logic [WINDOW_SIZE-1:0] invalid_flat;
  assign invalid_flat = invalid_next;

  always_ff @(posedge clk) begin
    in_sof  <= sof_next;
    in_last <= last_next;
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        in_active[5*row+col] <= row_ok_next[row] & col_ok_next[col] & ~invalid_flat[5*row+col];
      end
    end
  end

  for (genvar position = 0; position < WINDOW_SIZE; position++) begin : g_position
    assign in_depth[position] = depth[position/5][position%5];
    assign in_wa[position]    = weight[position/5][position%5];
  end

  assign in_conf = conf[2];

  // PIPELINE EMPTY
  // No line is half shifted, nothing is owed, no drain runs and the last valid
  // window has left P17. A line in progress counts as busy, so the first window
  // of a frame can never meet a load of every stage in the same cycle.
  logic               line_open;
  logic [QUIET_W-1:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      quiet     <= QUIET_DONE;
    end else begin
      if (line_shift) begin
        line_open <= (line_open | col_is0) & ~shift_col_last;
      end
      if (valid_next) begin
        quiet <= '0;
      end else if (quiet != QUIET_DONE) begin
        quiet <= quiet + QUIET_W'(1);
      end
    end
  end

  assign pipeline_empty = ~paying & ~drain_active & ~line_open & (quiet == QUIET_DONE);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_active && forward_shift));
      assert (!(drain_active && drain_start));
      assert (!(line_shift && paying && col_ge2));
    end
  end

endmodule
