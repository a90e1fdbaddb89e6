source flow/setup.tcl
read_design $build_dir/3_2_stitch.odb
source constraints/func.sdc

# SPARE CELLS
source flow/spares.tcl

# TIE CELLS
# One TIELO fed the 64 constant write-data pins of all eight SRAMs, and its wire broke
# the data slew of 187 ps at the far banks after routing (run 18). Every constant pin
# gets a tie cell of its own next to it. The spares' ties are another cell and stay.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# WIRE MODEL
set_wire_rc -signal -layers {M3 M4}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# TIMING REPAIR
# The tree, routing and extraction took 14 to 29 ps of setup slack at 889 ps (runs 08
# to 15), so setup is repaired to a 20 ps margin here.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/3_3_placed.odb

# REPORTS
estimate_parasitics -placement
set stage 3_3_placed
source flow/report_timing.tcl
