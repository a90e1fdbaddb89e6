source flow/setup.tcl
read_design $build_dir/2_3_pdn.odb
source constraints/func.sdc

# WIRE MODEL
set_wire_rc -signal -layers {M3 M4}
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port gets its own buffer. buffer_ports skips the inputs under case
# analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[[$block findBTerm $port] getNet] getName]
  insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# DENSITY
# The L is sized for 53% of cells, taps and macros, so the standard cells fill a smaller
# share of the rows. The placer aims 10 points above that share, or above the real one
# if the cells have outgrown the outline, to leave room for repair buffers and the tree.
set core_area [core_area]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_share [expr {(0.53 * $core_area - $macro_area) / $row_area}]
set cell_share [expr {$cell_area / $row_area}]
set density [expr {min(max($target_share, $cell_share) + 0.10, 0.95)}]
puts [format "place: cells %.1f%% of the rows, %.1f%% at the target, density %.2f" \
  [expr {100 * $cell_share}] [expr {100 * $target_share}] $density]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

write_db $build_dir/3_1_place.odb
