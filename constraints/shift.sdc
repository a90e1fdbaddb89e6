source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode holds every scan flop on its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]

# DATA SLEW
# A quarter of the clk period less 10%: 0.9 x 833 / 4 = 187 ps, on every net.
set_max_transition 187 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK PORTS
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*] scan_en test_mode}]
lappend clk_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {s_axis_tready m_axis_*}]
lappend clk_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# RING_CLK PORTS
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]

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
