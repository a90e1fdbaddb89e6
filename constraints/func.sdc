source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM Liberty has a typical view only, so its cells take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# DATA SLEW
# A quarter of the clk period less 10%: 0.9 x 833 / 4 = 187 ps, on every net.
set_max_transition 187 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK: PIXEL INPUT
# The outside budgets are 40.5% of the period for inputs and s_axis_tready, 49.5% for
# the other outputs, of the clock that each port is timed against.
set clk_outside [at_mean_arrival clk]
set pixel_inputs [get_ports {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*]}]
set_input_delay {*}$clk_outside -max 337.365 $pixel_inputs
set_input_delay {*}$clk_outside -min 0 $pixel_inputs
set_output_delay {*}$clk_outside -max 337.365 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# CLK: PIXEL OUTPUT
set_output_delay {*}$clk_outside -max 412.335 [get_ports m_axis_*]
set_output_delay {*}$clk_outside -min 0 [get_ports m_axis_*]

# CLK: SCAN AND TEST
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 337.365 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$clk_outside -min 0 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$clk_outside -max 412.335 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# RING_CLK: RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RING_CLK: SCAN
set_input_delay {*}$ring_outside -max 4050 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4950 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# The resets carry no port budget, since the bounds below time them.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n asserts asynchronously into its reset synchronizer: bound the wire.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n asserts asynchronously into its reset synchronizer: no removal check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously into its reset synchronizer: bound the wire.
set_max_delay 833 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n asserts asynchronously into its reset synchronizer: no removal check.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# clk and ring_clk are asynchronous, and every crossing passes a synchronizer or a
# qualified load: bound the wire to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing from clk to ring_clk: no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing from ring_clk to clk: bound the wire to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing from ring_clk to clk: no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
