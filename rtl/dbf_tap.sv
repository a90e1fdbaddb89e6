// One filter tap from depth difference to weighted depth, stages P1 to P6.
module dbf_tap
  import dbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            table_clock,      // the range table's row-0 gated clock
  input  logic [5:0]                      stage_valid,      // valid at P0 to P5
  input  logic [DEPTH_W-1:0]              center_depth,     // P0
  input  logic [DEPTH_W-1:0]              depth,            // P0
  input  logic [WA_W-1:0]                 amp_weight,       // P0
  input  logic                            active,           // P0
  input  logic [3:0]                      shadow_range_shift,
  input  logic [TABLE_SIZE-1:0][WR_W-1:0] range_row,
  output logic [W_W-1:0]                  weight,           // P6
  output logic [WD_W-1:0]                 weighted_depth    // P6
);

  // Operands left after a number of 3:2 levels.
  function automatic int reduced_count(input int operands, input int levels);
    int count;
    count = operands;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int operands, input int target);
    int count;
    int levels;
    count  = operands;
    levels = 0;
    while (count > target) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // STAGE CLOCKS
  logic [6:1] stage_clock;

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // RANGE SHIFT
  // Each tap holds its own copy of the range shift. Every copy loads through the gate
  // of the table's row 0, in the cycle that loads the table, and from reset the same
  // way, so all copies are equal at all times; each select line then drives one tap's
  // shifter only.
  logic [3:0] range_shift;

  always_ff @(posedge table_clock) begin
    if (!rst_n) begin
      range_shift <= DEFAULT_RANGE_SHIFT;
    end else begin
      range_shift <= shadow_range_shift;
    end
  end

  // P1 DEPTH DIFFERENCE
  logic [DEPTH_W:0]   forward;
  logic [DEPTH_W-1:0] backward;
  logic [DEPTH_W-1:0] difference_p1;
  logic [DEPTH_W-1:0] depth_p1;
  logic [WA_W-1:0]    amp_weight_p1;
  logic               active_p1;

  assign forward  = {1'b0, depth} - {1'b0, center_depth};
  assign backward = center_depth - depth;

  always_ff @(posedge stage_clock[1]) begin
    difference_p1 <= forward[DEPTH_W] ? backward : forward[DEPTH_W-1:0];
    depth_p1      <= active ? depth : '0;
    amp_weight_p1 <= amp_weight;
    active_p1     <= active;
  end

  // P2 RANGE WEIGHT
  logic [DEPTH_W-1:0] shifted;
  logic [3:0]         range_index;
  logic [WR_W-1:0]    range_weight_p2;
  logic [DEPTH_W-1:0] depth_p2;
  logic [WA_W-1:0]    amp_weight_p2;
  logic               active_p2;

  assign shifted     = difference_p1 >> range_shift;
  assign range_index = (|shifted[DEPTH_W-1:4]) ? 4'd15 : shifted[3:0];

  always_ff @(posedge stage_clock[2]) begin
    range_weight_p2 <= range_row[range_index];
    depth_p2        <= depth_p1;
    amp_weight_p2   <= amp_weight_p1;
    active_p2       <= active_p1;
  end

  // P3 WEIGHT PRODUCT, PARTIAL
  // Bits 3:0 of the low partial product are dropped. Added to a multiple of 16
  // they never cross a multiple of 64, so the product >> 6 is unchanged.
  logic [11:0]        high_product_p3;   // wr * wa[7:4]
  logic [7:0]         low_product_p3;    // (wr * wa[3:0]) >> 4
  logic [DEPTH_W-1:0] depth_p3;
  logic               active_p3;

  always_ff @(posedge stage_clock[3]) begin
    high_product_p3 <= 12'(range_weight_p2) * 12'(amp_weight_p2[7:4]);
    low_product_p3  <= 8'((12'(range_weight_p2) * 12'(amp_weight_p2[3:0])) >> 4);
    depth_p3        <= depth_p2;
    active_p3       <= active_p2;
  end

  // P4 WEIGHT
  logic [W_W-1:0]     weight_p4;
  logic [DEPTH_W-1:0] depth_p4;

  always_ff @(posedge stage_clock[4]) begin
    weight_p4 <= active_p3 ? W_W'((high_product_p3 + 12'(low_product_p3)) >> 2) : '0;
    depth_p4  <= depth_p3;
  end

  // P5 WEIGHTED DEPTH, CARRY-SAVE
  // The rows w[i] * (d << i) are reduced to two with 3:2 compressors, and P6
  // adds the two. The reduction works modulo 2^22, which is exact because the
  // product fits 22 bits.
  localparam int LEVELS = levels_to(W_W, 2);

  logic [WD_W-1:0] sum_p5;
  logic [WD_W-1:0] carry_p5;
  logic [W_W-1:0]  weight_p5;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = reduced_count(W_W, level);
    localparam int GROUPS = COUNT / 3;

    logic [WD_W-1:0] source [COUNT];
    logic [WD_W-1:0] result [2 * GROUPS + COUNT % 3];

    // Level inputs
    for (genvar index = 0; index < COUNT; index++) begin : g_source
      if (level == 0) begin : g_row
        assign source[index] = weight_p4[index] ? WD_W'(depth_p4) << index : '0;
      end else begin : g_chained
        assign source[index] = g_level[level-1].result[index];
      end
    end

    // 3:2 compressors
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WD_W-1:0] a;
      logic [WD_W-1:0] b;
      logic [WD_W-1:0] c;

      assign a = source[3*group];
      assign b = source[3*group+1];
      assign c = source[3*group+2];

      assign result[2*group]   = a ^ b ^ c;
      assign result[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Leftover rows pass to the next level
    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    sum_p5    <= g_level[LEVELS-1].result[0];
    carry_p5  <= g_level[LEVELS-1].result[1];
    weight_p5 <= weight_p4;
  end

  // P6 WEIGHTED DEPTH
  always_ff @(posedge stage_clock[6]) begin
    weighted_depth <= sum_p5 + carry_p5;
    weight         <= weight_p5;
  end

endmodule
