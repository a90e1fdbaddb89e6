// Amplitude weight of one table: the amplitude shifted, clamped to 16 entries and looked up.
module dbf_amp_lookup
  import dbf_pkg::*;
(
  input  logic [TABLE_SIZE-1:0][WA_W-1:0] weights,
  input  logic [3:0]                      shift,
  input  logic [AMP_W-1:0]                amplitude,
  output logic [WA_W-1:0]                 weight
);

  logic [AMP_W-1:0] shifted;
  logic [3:0]       index;

  assign shifted = amplitude >> shift;
  assign index   = (|shifted[AMP_W-1:4]) ? 4'd15 : shifted[3:0];
  assign weight  = weights[index];

endmodule
