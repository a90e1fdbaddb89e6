// Amplitude weight lookup with its active table and shift.
module dbf_amp_weight
  import dbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            load,
  input  logic [3:0]                      shadow_amp_shift,
  input  logic [TABLE_SIZE-1:0][WA_W-1:0] shadow_amp_table,
  input  logic [AMP_W-1:0]                amplitude,
  output logic [WA_W-1:0]                 weight
);

  // ACTIVE TABLE
  logic                            table_clock;
  logic [3:0]                      amp_shift;
  logic [TABLE_SIZE-1:0][WA_W-1:0] amp_table;

  // The gate also opens during reset, because the defaults load through it.
  dbf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (!rst_n) begin
      amp_shift <= DEFAULT_AMP_SHIFT;
      for (int entry = 0; entry < TABLE_SIZE; entry++) begin
        amp_table[entry] <= default_amp_weight(entry);
      end
    end else begin
      amp_shift <= shadow_amp_shift;
      amp_table <= shadow_amp_table;
    end
  end

  // LOOKUP
  // A set taken in the cycle that forwards a frame's first pixel applies to that pixel.
  // Both tables are looked up at once, each in a module of its own so that synthesis
  // keeps them apart, and load picks the result. The take comes late from the commit
  // synchronizer, so it drives only the last mux.
  logic [WA_W-1:0] active_weight;
  logic [WA_W-1:0] shadow_weight;

  dbf_amp_lookup u_active (
    .weights   (amp_table),
    .shift     (amp_shift),
    .amplitude (amplitude),
    .weight    (active_weight)
  );

  dbf_amp_lookup u_shadow (
    .weights   (shadow_amp_table),
    .shift     (shadow_amp_shift),
    .amplitude (amplitude),
    .weight    (shadow_weight)
  );

  assign weight = load ? shadow_weight : active_weight;

endmodule
