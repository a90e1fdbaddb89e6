source flow/setup.tcl
read_design $build_dir/3_2_stitch.odb
source constraints/func.sdc

# SPARE CELLS
source flow/spares.tcl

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
