// Radix-4 restoring divider for the rounded normalized depth, stages P10 to P15.
module dbf_div
  import dbf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,       // P9
  input  logic [MASS_W-1:0]  in_mass,
  input  logic [SUM_W-1:0]   in_sum,
  output logic               out_valid,      // P15
  output logic [Q_W-1:0]     out_quotient
);

  localparam int DIGITS    = Q_W / 2;
  localparam int LOW_W     = Q_W - 2;          // dividend bits below the first partial remainder
  localparam int PARTIAL_W = MASS_W + 2;

  // One radix-4 step: {quotient digit, remainder} for a partial remainder below 4M.
  function automatic logic [PARTIAL_W-1:0] divide_step(
    input logic [PARTIAL_W-1:0] partial,
    input logic [MASS_W-1:0]    divisor,
    input logic [PARTIAL_W-1:0] divisor_times_three
  );
    logic [PARTIAL_W:0] less_one;
    logic [PARTIAL_W:0] less_two;
    logic [PARTIAL_W:0] less_three;
    logic [1:0]         digit;
    logic [MASS_W-1:0]  remainder;

    less_one   = {1'b0, partial} - {3'b000, divisor};
    less_two   = {1'b0, partial} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, partial} - {1'b0, divisor_times_three};

    if (!less_three[PARTIAL_W]) begin
      digit     = 2'd3;
      remainder = less_three[MASS_W-1:0];
    end else if (!less_two[PARTIAL_W]) begin
      digit     = 2'd2;
      remainder = less_two[MASS_W-1:0];
    end else if (!less_one[PARTIAL_W]) begin
      digit     = 2'd1;
      remainder = less_one[MASS_W-1:0];
    end else begin
      digit     = 2'd0;
      remainder = partial[MASS_W-1:0];
    end
    return {digit, remainder};
  endfunction

  function automatic logic [PARTIAL_W:0] majority(
    input logic [PARTIAL_W:0] a,
    input logic [PARTIAL_W:0] b,
    input logic [PARTIAL_W:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // STAGE VALID
  logic [DIGITS:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DIGITS-1:1], in_valid};
    end
  end

  assign out_valid = valid[DIGITS];

  // FIRST DIGIT
  // N = S + (M >> 1) stays below 4096 * M, so N >> 10 is below 4M and serves as the
  // first partial remainder. N is not resolved first. The upper part S[26:10] + M[14:11]
  // and each subtrahend kM meet in 3:2 compressors, and the carry out of S[9:0] + M[10:1]
  // enters as carry-in, so a single add sits in front of the digit select.
  logic [LOW_W:0]       low_sum;          // {carry, N[9:0]}
  logic [PARTIAL_W:0]   upper;
  logic [PARTIAL_W:0]   half;
  logic [PARTIAL_W:0]   minus_one;        // ~M
  logic [PARTIAL_W:0]   minus_two;        // ~2M
  logic [PARTIAL_W:0]   one_sum;          // upper + half - M, carry-save
  logic [PARTIAL_W:0]   one_carry;
  logic [PARTIAL_W:0]   two_sum;          // upper + half - 2M, carry-save
  logic [PARTIAL_W:0]   two_carry;
  logic [PARTIAL_W:0]   three_sum;        // upper + half - 3M, carry-save
  logic [PARTIAL_W:0]   three_carry;
  logic [MASS_W-1:0]    less_zero;        // digit 0 keeps the partial remainder, which is below M
  logic [PARTIAL_W:0]   less_one;
  logic [PARTIAL_W:0]   less_two;
  logic [PARTIAL_W:0]   less_three;
  logic [1:0]           first_digit;
  logic [MASS_W-1:0]    first_remainder;
  logic [PARTIAL_W-1:0] mass_times_three;

  assign low_sum   = {1'b0, in_sum[LOW_W-1:0]} + {1'b0, in_mass[LOW_W:1]};
  assign upper     = {1'b0, in_sum[SUM_W-1:LOW_W]};
  assign half      = (PARTIAL_W+1)'(in_mass[MASS_W-1:LOW_W+1]);
  assign minus_one = ~(PARTIAL_W+1)'(in_mass);
  assign minus_two = ~(PARTIAL_W+1)'({in_mass, 1'b0});

  // The +1 of each two's complement fills the free low bit of a carry row.
  assign one_sum     = upper ^ half ^ minus_one;
  assign one_carry   = (majority(upper, half, minus_one) << 1) | (PARTIAL_W+1)'(1);
  assign two_sum     = upper ^ half ^ minus_two;
  assign two_carry   = (majority(upper, half, minus_two) << 1) | (PARTIAL_W+1)'(1);
  assign three_sum   = one_sum ^ one_carry ^ minus_two;
  assign three_carry = (majority(one_sum, one_carry, minus_two) << 1) | (PARTIAL_W+1)'(1);

  assign less_zero  = MASS_W'(upper + half + (PARTIAL_W+1)'(low_sum[LOW_W]));
  assign less_one   = one_sum + one_carry + (PARTIAL_W+1)'(low_sum[LOW_W]);
  assign less_two   = two_sum + two_carry + (PARTIAL_W+1)'(low_sum[LOW_W]);
  assign less_three = three_sum + three_carry + (PARTIAL_W+1)'(low_sum[LOW_W]);

  always_comb begin
    if (!less_three[PARTIAL_W]) begin
      first_digit     = 2'd3;
      first_remainder = less_three[MASS_W-1:0];
    end else if (!less_two[PARTIAL_W]) begin
      first_digit     = 2'd2;
      first_remainder = less_two[MASS_W-1:0];
    end else if (!less_one[PARTIAL_W]) begin
      first_digit     = 2'd1;
      first_remainder = less_one[MASS_W-1:0];
    end else begin
      first_digit     = 2'd0;
      first_remainder = less_zero;
    end
  end

  assign mass_times_three = PARTIAL_W'(in_mass) + {1'b0, in_mass, 1'b0};

  // DIGIT STAGES
  // Each stage adds one digit to the quotient. All but the last also pass on the
  // remainder, divisor, 3M and the dividend bits not yet shifted in.
  logic [DIGITS-1:0] stage_enable;

  assign stage_enable = {valid[DIGITS-1:1], in_valid};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    localparam int QUOTIENT_BITS = 2 * digit + 2;
    localparam int LOW_BITS      = LOW_W - 2 * digit;   // dividend bits left after this stage

    logic                     stage_clock;
    logic [MASS_W-1:0]        divisor;
    logic [PARTIAL_W-1:0]     divisor_times_three;
    logic [QUOTIENT_BITS-1:0] quotient_q;

    // The last stage keeps only the digit of its step.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PARTIAL_W-1:0]     step;
    /* verilator lint_on UNUSEDSIGNAL */

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[digit]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    // Stage inputs
    if (digit == 0) begin : g_source
      assign divisor             = in_mass;
      assign divisor_times_three = mass_times_three;
      assign step                = {first_digit, first_remainder};
    end else begin : g_source
      logic [PARTIAL_W-1:0] partial;

      assign partial             = {g_digit[digit-1].g_carry.remainder_q, g_digit[digit-1].g_carry.low_q[LOW_BITS+1 -: 2]};
      assign divisor             = g_digit[digit-1].g_carry.divisor_q;
      assign divisor_times_three = {g_digit[digit-1].g_carry.divisor_times_three_q, g_digit[digit-1].g_carry.divisor_q[0]};
      assign step                = divide_step(partial, divisor, divisor_times_three);
    end

    // Quotient
    if (digit == 0) begin : g_quotient
      always_ff @(posedge stage_clock) begin
        quotient_q <= step[PARTIAL_W-1:MASS_W];
      end
    end else begin : g_quotient
      always_ff @(posedge stage_clock) begin
        quotient_q <= {g_digit[digit-1].quotient_q, step[PARTIAL_W-1:MASS_W]};
      end
    end

    // Carried to the next digit
    if (digit < DIGITS - 1) begin : g_carry
      logic [MASS_W-1:0]    remainder_q;
      logic [MASS_W-1:0]    divisor_q;
      logic [PARTIAL_W-1:1] divisor_times_three_q;   // bit 0 of 3M is bit 0 of M
      logic [LOW_BITS-1:0]  low_q;

      always_ff @(posedge stage_clock) begin
        remainder_q           <= step[MASS_W-1:0];
        divisor_q             <= divisor;
        divisor_times_three_q <= divisor_times_three[PARTIAL_W-1:1];
      end

      if (digit == 0) begin : g_low
        always_ff @(posedge stage_clock) begin
          low_q <= low_sum[LOW_BITS-1:0];
        end
      end else begin : g_low
        always_ff @(posedge stage_clock) begin
          low_q <= g_digit[digit-1].g_carry.low_q[LOW_BITS-1:0];
        end
      end
    end
  end

  assign out_quotient = g_digit[DIGITS-1].quotient_q;

endmodule
