// Weight array: the taps of the window with their active range table.
module dbf_weight
  import dbf_pkg::*;
#(
  parameter int TAPS = 21
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            in_valid,             // P0
  input  logic                                            in_apply,             // P0
  input  logic [WINDOW_SIZE-1:0][DEPTH_W-1:0]             in_depth,
  input  logic [WINDOW_SIZE-1:0][WA_W-1:0]                in_wa,
  input  logic [WINDOW_SIZE-1:0]                          in_active,
  input  logic                                            apply_all,
  input  logic [3:0]                                      shadow_range_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLASS_MAX-1:0][TABLE_SIZE-1:0][WR_W-1:0]  shadow_range_table,   // rows past the last class unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                            out_valid,            // P6
  output logic                                            out_apply,            // P6
  output logic [TAPS-1:0][W_W-1:0]                        out_w,
  output logic [TAPS-1:0][WD_W-1:0]                       out_wd
);

  localparam int CLASSES = class_count(TAPS);

  // STAGE VALID AND APPLY
  logic [6:1] valid;
  logic [6:1] apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      apply <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
      apply <= {apply[5:1], in_apply};
    end
  end

  assign out_valid = valid[6];
  assign out_apply = apply[6];

  // ACTIVE RANGE TABLE
  // The table serves P1 to P2, so it loads as the first window of a frame enters P1.
  logic                                         table_load;
  logic [CLASSES-1:0]                           row_clock;
  logic [CLASSES-1:0][TABLE_SIZE-1:0][WR_W-1:0] range_table;

  assign table_load = (in_apply & in_valid) | apply_all;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_row
    logic [TABLE_SIZE-1:0][WR_W-1:0] row;

    // The gate also opens during reset, because the defaults load through it.
    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock[class_index])
    );

    always_ff @(posedge row_clock[class_index]) begin
      if (!rst_n) begin
        for (int entry = 0; entry < TABLE_SIZE; entry++) begin
          row[entry] <= default_range_weight(class_index, entry);
        end
      end else begin
        row <= shadow_range_table[class_index];
      end
    end

    assign range_table[class_index] = row;
  end

  // The range shift loads through the gate of row 0, into a copy in each tap.

  // TAPS
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int POSITION    = tap_position(TAPS, tap);
    localparam int CLASS_INDEX = position_class(POSITION);

    dbf_tap u_tap (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .table_clock        (row_clock[0]),
      .stage_valid        ({valid[5:1], in_valid}),
      .center_depth       (in_depth[CENTER]),
      .depth              (in_depth[POSITION]),
      .amp_weight         (in_wa[POSITION]),
      .active             (in_active[POSITION]),
      .shadow_range_shift (shadow_range_shift),
      .range_row          (range_table[CLASS_INDEX]),
      .weight             (out_w[tap]),
      .weighted_depth     (out_wd[tap])
    );
  end

endmodule
