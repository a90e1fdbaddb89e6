// Dragonet-DBF amplitude-guided joint bilateral depth filter.
module dbf
  import dbf_pkg::*;
#(
  parameter int TAPS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,        // stitched after floorplan
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  logic port_rst_n;
  logic logic_rst_n;
  logic ring_rst_sync_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic ring_logic_rst_n;            // the ring domain runs on its port reset alone
  /* verilator lint_on UNUSEDSIGNAL */

  dbf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  dbf_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (ring_rst_sync_n),
    .logic_rst_n (ring_logic_rst_n)
  );

  // SHADOW REGISTERS
  logic [COL_W-1:0]                               shadow_width;
  logic [ROW_W-1:0]                               shadow_height;
  logic [DEPTH_W-1:0]                             shadow_edge_threshold;
  logic [MASS_W-1:0]                              shadow_mass_floor;
  logic [3:0]                                     shadow_range_shift;
  logic [3:0]                                     shadow_amp_shift;
  logic [TABLE_SIZE-1:0][WA_W-1:0]                shadow_amp_table;
  logic [CLASS_MAX-1:0][TABLE_SIZE-1:0][WR_W-1:0] shadow_range_table;

  // HANDSHAKES AND CONTROL
  logic       commit_req;
  logic       commit_ack;
  logic       bist_req;
  logic       bist_ack;
  logic       bist_captured;
  logic [7:0] bist_result;
  logic [3:0] stream_errors;
  logic       take;
  logic       errors_clear;
  logic       apply_pending;
  logic       apply_all;
  logic       stop;
  logic       stop_next;
  logic       between_frames;
  logic       pipeline_empty;
  logic       linebuf_idle;
  logic       marker;

  // INPUT STAGE
  logic [AMP_W-1:0]    amplitude;
  logic [WA_W-1:0]     amp_weight;
  logic                fwd_valid;
  logic [STORED_W-1:0] fwd_pixel;
  logic [ROW_W-1:0]    fwd_row;
  logic [COL_W-1:0]    fwd_column;
  logic                fwd_col_last;
  logic                fwd_frame_last;
  logic [1:0]          fwd_line;
  logic [COL_W-1:0]    frame_width;

  dbf_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .port_rst_n     (port_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .stop           (stop),
    .stop_next      (stop_next),
    .take           (take),
    .errors_clear   (errors_clear),
    .shadow_width   (shadow_width),
    .shadow_height  (shadow_height),
    .between_frames (between_frames),
    .errors         (stream_errors),
    .amplitude      (amplitude),
    .amp_weight     (amp_weight),
    .fwd_valid      (fwd_valid),
    .fwd_pixel      (fwd_pixel),
    .fwd_row        (fwd_row),
    .fwd_column     (fwd_column),
    .fwd_col_last   (fwd_col_last),
    .fwd_frame_last (fwd_frame_last),
    .fwd_line       (fwd_line),
    .frame_width    (frame_width)
  );

  dbf_amp_weight u_amp_weight (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .load             (take),
    .shadow_amp_shift (shadow_amp_shift),
    .shadow_amp_table (shadow_amp_table),
    .amplitude        (amplitude),
    .weight           (amp_weight)
  );

  // LINE BUFFER AND WINDOW
  logic                                consume;
  logic [1:0]                          read_base;
  logic [COL_W-1:0]                    line_width;
  logic [3:0][STORED_W-1:0]            rows;
  logic                                bist_active;
  logic                                bist_ce;
  logic                                bist_we;
  logic [7:0]                          bist_addr;
  logic [63:0]                         bist_wdata;
  logic [7:0][63:0]                    bist_rdata;
  logic                                in_valid;
  logic                                in_apply;
  logic                                in_sof;
  logic                                in_last;
  logic [WINDOW_SIZE-1:0][DEPTH_W-1:0] in_depth;
  logic [WINDOW_SIZE-1:0][WA_W-1:0]    in_wa;
  logic [WINDOW_SIZE-1:0]              in_active;
  logic [CONF_W-1:0]                   in_conf;

  dbf_linebuf u_linebuf (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .fwd_valid   (fwd_valid),
    .fwd_pixel   (fwd_pixel),
    .fwd_column  (fwd_column[COL_W-2:0]),
    .fwd_line    (fwd_line),
    .consume     (consume),
    .read_base   (read_base),
    .line_width  (line_width),
    .rows        (rows),
    .idle        (linebuf_idle),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  dbf_window u_window (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .fwd_valid      (fwd_valid),
    .fwd_pixel      (fwd_pixel),
    .fwd_row        (fwd_row),
    .fwd_column     (fwd_column),
    .fwd_col_last   (fwd_col_last),
    .fwd_frame_last (fwd_frame_last),
    .fwd_line       (fwd_line),
    .frame_width    (frame_width),
    .consume        (consume),
    .read_base      (read_base),
    .line_width     (line_width),
    .rows           (rows),
    .apply_pending  (apply_pending),
    .pipeline_empty (pipeline_empty),
    .in_valid       (in_valid),
    .in_apply       (in_apply),
    .in_sof         (in_sof),
    .in_last        (in_last),
    .in_depth       (in_depth),
    .in_wa          (in_wa),
    .in_active      (in_active),
    .in_conf        (in_conf)
  );

  assign marker = in_valid & in_apply;

  // DATAPATH
  logic                      weight_valid;
  logic                      weight_apply;
  logic [TAPS-1:0][W_W-1:0]  tap_weight;
  logic [TAPS-1:0][WD_W-1:0] tap_weighted_depth;
  logic                      mass_valid;
  logic                      apply_p8;
  logic [MASS_W-1:0]         mass;
  logic [SUM_W-1:0]          sum;
  logic                      quotient_valid;
  logic [Q_W-1:0]            quotient;

  dbf_weight #(
    .TAPS (TAPS)
  ) u_weight (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_apply           (in_apply),
    .in_depth           (in_depth),
    .in_wa              (in_wa),
    .in_active          (in_active),
    .apply_all          (apply_all),
    .shadow_range_shift (shadow_range_shift),
    .shadow_range_table (shadow_range_table),
    .out_valid          (weight_valid),
    .out_apply          (weight_apply),
    .out_w              (tap_weight),
    .out_wd             (tap_weighted_depth)
  );

  dbf_tree #(
    .TAPS (TAPS)
  ) u_tree (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .in_valid     (weight_valid),
    .in_apply     (weight_apply),
    .in_w         (tap_weight),
    .in_wd        (tap_weighted_depth),
    .out_valid    (mass_valid),
    .out_apply_p8 (apply_p8),
    .out_mass     (mass),
    .out_sum      (sum)
  );

  dbf_div u_div (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .in_valid     (mass_valid),
    .in_mass      (mass),
    .in_sum       (sum),
    .out_valid    (quotient_valid),
    .out_quotient (quotient)
  );

  dbf_edge #(
    .TAPS (TAPS)
  ) u_edge (
    .clk                   (clk),
    .rst_n                 (logic_rst_n),
    .port_rst_n            (port_rst_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_apply              (in_apply),
    .in_sof                (in_sof),
    .in_last               (in_last),
    .in_depth              (in_depth),
    .in_active             (in_active),
    .in_conf               (in_conf),
    .mass_valid            (mass_valid),
    .mass                  (mass),
    .apply_p8              (apply_p8),
    .quotient_valid        (quotient_valid),
    .quotient              (quotient),
    .apply_all             (apply_all),
    .shadow_edge_threshold (shadow_edge_threshold),
    .shadow_mass_floor     (shadow_mass_floor),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tdata          (m_axis_tdata)
  );

  // CONTROL
  logic bist_start;
  logic bist_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic bist_running;                 // dbf_ctrl keeps its own run state
  /* verilator lint_on UNUSEDSIGNAL */

  dbf_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .port_rst_n     (port_rst_n),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_captured  (bist_captured),
    .between_frames (between_frames),
    .pipeline_empty (pipeline_empty),
    .linebuf_idle   (linebuf_idle),
    .marker         (marker),
    .take           (take),
    .errors_clear   (errors_clear),
    .apply_pending  (apply_pending),
    .apply_all      (apply_all),
    .stop           (stop),
    .stop_next      (stop_next),
    .bist_start     (bist_start),
    .bist_done      (bist_done)
  );

  // RING AND BIST
  dbf_ring #(
    .TAPS (TAPS)
  ) u_ring (
    .ring_clk              (ring_clk),
    .rst_n                 (ring_rst_sync_n),
    .scan_en               (scan_en),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .shadow_width          (shadow_width),
    .shadow_height         (shadow_height),
    .shadow_edge_threshold (shadow_edge_threshold),
    .shadow_mass_floor     (shadow_mass_floor),
    .shadow_range_shift    (shadow_range_shift),
    .shadow_amp_shift      (shadow_amp_shift),
    .shadow_amp_table      (shadow_amp_table),
    .shadow_range_table    (shadow_range_table),
    .commit_req            (commit_req),
    .commit_ack            (commit_ack),
    .bist_req              (bist_req),
    .bist_ack              (bist_ack),
    .bist_done             (bist_captured),
    .bist_result           (bist_result),
    .stream_errors         (stream_errors)
  );

  dbf_bist u_bist (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .result      (bist_result),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

endmodule
