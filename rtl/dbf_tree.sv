// Carry-save trees for weight mass and weighted-depth sum, stages P7 to P9.
module dbf_tree
  import dbf_pkg::*;
#(
  parameter int TAPS = 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,      // P6
  input  logic                       in_apply,      // P6
  input  logic [TAPS-1:0][W_W-1:0]   in_w,
  input  logic [TAPS-1:0][WD_W-1:0]  in_wd,
  output logic                       out_valid,     // P9
  output logic                       out_apply_p8,
  output logic [MASS_W-1:0]          out_mass,      // P9
  output logic [SUM_W-1:0]           out_sum        // P9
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

  // LEVEL PLAN
  // P7 reduces to at most six operands (four levels at 21 and 25 taps),
  // P8 to two (three levels), and P9 is the carry-propagate add.
  localparam int FIRST_LEVELS  = levels_to(TAPS, 6);
  localparam int FIRST_COUNT   = reduced_count(TAPS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to(FIRST_COUNT, 2);
  localparam int LEVELS        = FIRST_LEVELS + SECOND_LEVELS;

  // STAGE VALID AND APPLY
  // The edge unit takes the marker at P8, so apply stops there.
  logic [9:7] valid;
  logic [8:7] apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      apply <= '0;
    end else begin
      valid <= {valid[8:7], in_valid};
      apply <= {apply[7], in_apply};
    end
  end

  assign out_valid    = valid[9];
  assign out_apply_p8 = apply[8];

  // TREES
  // Tree 0 sums the weights and tree 1 the weighted depths. Each works modulo
  // its output width, which is exact because the true total fits that width.
  for (genvar tree = 0; tree < 2; tree++) begin : g_tree
    localparam int WIDTH = (tree == 0) ? MASS_W : SUM_W;

    logic [WIDTH-1:0] first_q [FIRST_COUNT];   // P7
    logic [WIDTH-1:0] second_q [2];            // P8
    logic [WIDTH-1:0] total_q;                 // P9

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT  = reduced_count(TAPS, level);
      localparam int GROUPS = COUNT / 3;

      logic [WIDTH-1:0] source [COUNT];
      logic [WIDTH-1:0] result [2 * GROUPS + COUNT % 3];

      // Level inputs
      for (genvar index = 0; index < COUNT; index++) begin : g_source
        if (level == 0 && tree == 0) begin : g_weight
          assign source[index] = WIDTH'(in_w[index]);
        end else if (level == 0) begin : g_weighted_depth
          assign source[index] = WIDTH'(in_wd[index]);
        end else if (level == FIRST_LEVELS) begin : g_registered
          assign source[index] = first_q[index];
        end else begin : g_chained
          assign source[index] = g_level[level-1].result[index];
        end
      end

      // 3:2 compressors
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = source[3*group];
        assign b = source[3*group+1];
        assign c = source[3*group+2];

        assign result[2*group]   = a ^ b ^ c;
        assign result[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // Leftover operands pass to the next level
      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
        assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < FIRST_COUNT; index++) begin
        first_q[index] <= g_level[FIRST_LEVELS-1].result[index];
      end
      second_q[0] <= g_level[LEVELS-1].result[0];
      second_q[1] <= g_level[LEVELS-1].result[1];
      total_q     <= second_q[0] + second_q[1];
    end
  end

  assign out_mass = g_tree[0].total_q;
  assign out_sum  = g_tree[1].total_q;

endmodule
