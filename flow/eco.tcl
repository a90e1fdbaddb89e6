source flow/setup.tcl
read_design $build_dir/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source constraints/func.sdc
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/5_route.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Master and placement of every instance before the round, to find what it touched.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# CLOCK PIN SLEW
# A leaf whose registers lie far apart can slow the edge at its far pins beyond the
# 60 ps limit at TT (run 09). Register clock pins above 57 ps there move to a buffer of
# their own, placed among them, before the hold repair below sees the new arrivals.
proc typical_slew {pin} {
  array set keys {-scenes tt}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

set slew_limit 57.0
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] < $slew_limit || [typical_slew $pin] < $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {net_name iterms} $slow_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $buffer_master clock_slew_buffer_$index]
  set branch [odb::dbNet_create $block clock_slew_$index]
  $branch setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
    puts "eco: [[$iterm getInst] getName] clock on clock_slew_buffer_$index from $net_name"
  }
  incr index
}
global_connect

# ELECTRICAL AND HOLD REPAIR
# Timing comes from the routed wires' own extraction, with the derates of sign-off, and
# its hold slack equalled sign-off's to the picosecond (run 07). The stage therefore
# repairs only what sign-off would fail, because every edit costs a whole detailed route.
# As in the earlier stages, shift mode leaves scan_en free so that the links behind
# clock gates are timed.
repair_design
repair_timing -hold -hold_margin 0
source constraints/shift.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0

# LEGALIZATION
# Only the new and resized cells may move, so that the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    lappend changed $inst
  }
}

# REROUTED NETS
# On this block the router's incremental mode stopped with DRT-1231 on pins of untouched
# nets, first next to the new cells and then, with those nets routed again too, on a scan
# enable pin (runs 07 and 08). Once anything has changed, every signal wire is therefore
# routed again along the guides that the global route keeps.
set rerouted 0
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $changed] cells changed, $rerouted nets routed again"
global_route -end_incremental

# ROUTE
set drc_report $build_dir/reports/6_1_eco_drc.rpt
file delete $drc_report
if {$rerouted > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}
if {![design_is_routed -verbose]} {
  error "the ECO left unrouted nets"
}
set markers [router_markers $drc_report]
puts "eco: $markers router DRC markers"
write_db $build_dir/6_1_eco_route.odb
if {$markers > 0} {
  error "the ECO route left $markers DRC markers"
}
