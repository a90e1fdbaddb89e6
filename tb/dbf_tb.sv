`timescale 1ns/1ps

module dbf_tb;
  import dbf_suite_pkg::*;

  dbf_bench_if bus ();
  dbf_suite    suite;
  real         period_ns = 0.889;
  wire  [7:0]  scan_out;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    bus.period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #1.0;
    forever begin
      bus.clk = 1'b1;
      #(real'(bus.period_ps / 2) / 1000.0);
      bus.clk = 1'b0;
      #(real'(bus.period_ps - bus.period_ps / 2) / 1000.0);
    end
  end

  // Ring clock phase is unrelated to clk and drifts against it.
  initial begin
    real phase_ns = 3.317;
    void'($value$plusargs("ring_phase_ns=%f", phase_ns));
    #(phase_ns);
    forever begin
      bus.ring_clk = 1'b1;
      #5.0;
      bus.ring_clk = 1'b0;
      #5.0;
    end
  end

  // DUT INPUTS
  // The suite writes the interface at falling edges, and the design reads copies taken 50 ps later. Writes
  // through a virtual interface do not wake the design's combinational logic in Verilator.
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;

  always @(negedge bus.clk) begin
    #0.05;
    rst_n = bus.rst_n;
    test_mode = bus.test_mode;
    s_axis_tvalid = bus.s_axis_tvalid;
    s_axis_tdata = bus.s_axis_tdata;
    s_axis_tuser = bus.s_axis_tuser;
    s_axis_tlast = bus.s_axis_tlast;
  end

  always @(negedge bus.ring_clk) begin
    #0.05;
    if (bus.ring_rst_lead_ps == 0) ring_rst_n = bus.ring_rst_n;
    ring_in_valid = bus.ring_in_valid;
    ring_in_data = bus.ring_in_data;
  end

  // With a lead set, ring_rst_n takes the value sampled at a ring_clk edge and applies it that long before the
  // next edge, so it reaches the design one ring cycle later than in the default timing.
  logic ring_rst_level;

  always @(posedge bus.ring_clk) begin
    if (bus.ring_rst_lead_ps > 0) begin
      ring_rst_level = bus.ring_rst_n;
      #(real'(10000 - bus.ring_rst_lead_ps) / 1000.0);
      ring_rst_n = ring_rst_level;
    end
  end

  assign bus.ring_rst_pin = ring_rst_n;

  // DUT
  dbf dut (
    .clk            (bus.clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (bus.s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tuser   (bus.m_axis_tuser),
    .m_axis_tlast   (bus.m_axis_tlast),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_data  (bus.ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial begin
    suite = new(bus);
    suite.run();
  end

endmodule
