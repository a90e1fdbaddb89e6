source flow/setup.tcl
source flow/eco_changes.tcl

# Each round starts from the routed database before it and that database's own
# extraction, and ends with an extraction of what it routed, so that the next round
# and the report below see the new wires.
set round $::env(ECO_ROUND)
set start [dict get {1 5_route 2 6_1_eco_route} $round]
set result [dict get {1 6_1_eco_route 2 6_2_eco_route} $round]
read_design $build_dir/$start.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source constraints/func.sdc
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/$start.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Master and placement of every instance, and the pins of every net, before the round,
# to find what it touched.
set before [eco_cells $block]
set nets_before [eco_nets $block]

# Every signal wire is taken off its net for the repairs and put back after them. The
# timing comes from the extraction read above, not from the wires, and a repair with the
# incremental global route open leaves the nets of the cells it touches without their
# wires, even where it only swapped a cell for its threshold-voltage twin, whose pins are
# the same (seen on run 20's routed database: 19 swaps, 56 nets left without a wire).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set held [$net getName] $wire
  }
}

global_route -start_incremental

# CLOCK PIN SLEW
# A leaf whose registers lie far apart can slow the edge at its far pins beyond the
# 60 ps limit at TT (run 09). Register clock pins above 54 ps there move to a buffer of
# their own, placed among them, before the hold repair below sees the new arrivals.
array set typical {-scenes tt}
set typical_scenes [sta::parse_scenes_or_all typical]

proc typical_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

set slew_limit 54.0
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] < $slew_limit || [typical_slew $pin $typical_scenes] < $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
set index 0
dict for {net_name iterms} $slow_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    puts "eco: [[$iterm getInst] getName] clock on clock_slew_buffer_${round}_$index from $net_name"
  }
  add_clock_driver BUFx4_ASAP7_75t_L clock_slew_buffer_${round}_$index Y clock_slew_${round}_$index \
    [list A $net_name] $iterms [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  incr index
}
global_connect

# ELECTRICAL AND TIMING REPAIR
# Timing comes from the routed wires' own extraction, with the derates of sign-off, and
# its hold slack equalled sign-off's to the picosecond (run 07). The stage therefore
# repairs only what sign-off would fail, because every edit costs a whole detailed route.
# As in the earlier stages, shift mode leaves scan_en free so that the links behind
# clock gates are timed. repair_design in shift mode stopped here with RSZ-0074 on a
# net whose incremental global route it could not rebuild (run 12), so the scan enable
# net's slew is repaired at global route and only checked below.
# Setup is repaired first by threshold-voltage swaps alone, which keep every wire, so the
# slack that the repair ends on is the slack of the routed block. Any other edit routes
# the whole block again (see REROUTED NETS), and that moved setup from the slack that
# the repair ended on by 7 to 32 ps either way (runs 20a and 20b: +0.6 to -10.5, +1.2 to
# -6.3, +15.2 to -16.9 ps); the other moves are therefore used only where the swaps leave
# a miss. The margin of 15 ps covers the difference between this extraction and
# sign-off's.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence vt_swap
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 15 -repair_tns 100
}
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
  if {[dict exists $before $name] && [eco_vt_family [lindex [dict get $before $name] 0]] eq \
      [eco_vt_family [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set swaps [eco_vt_swaps $block $before]
set changed {}
foreach inst [eco_changed_cells $block $before] {
  if {$inst ni $swaps} { lappend changed $inst }
}
set changed_nets [eco_changed_nets $block $nets_before]

# The held wires go back on their nets; the wire of a net that the repair removed goes.
dict for {name wire} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

# REROUTED NETS
# Threshold-voltage swaps need no routing. On this block the router's incremental mode
# stopped with DRT-1231 on pins of untouched nets, first next to the new cells and then,
# with those nets routed again too, on a scan enable pin (runs 07, 08 and 20c). Once
# anything else has changed, every signal wire is therefore routed again along the
# guides that the global route keeps. A repair can change a net's pins without changing
# any cell (a pin swap, or a buffer removed and put back by the same name): a change of
# pins counts as a change too, and so does a net left without a wire.
set unwired [eco_unwired_nets $block]
set rerouted 0
if {[llength $changed] > 0 || [llength $changed_nets] > 0 || [llength $unwired] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
}
puts "eco: round $round, [llength $swaps] threshold-voltage swaps, [llength $changed] other cells changed,\
  [llength $changed_nets] nets with changed pins, [llength $unwired] nets without a wire, $rerouted nets routed again"

# ROUTE
set drc_report $build_dir/reports/${result}_drc.rpt
file delete $drc_report
if {$rerouted > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}
if {![design_is_routed -verbose]} {
  error "the ECO left unrouted nets"
}
set markers [router_markers $drc_report]
puts "eco: $markers router DRC markers"
write_db $build_dir/$result.odb
if {$markers > 0} {
  error "the ECO route left $markers DRC markers"
}

# EXTRACTION
# Extraction rewrites the wires in memory, so nothing is written to the database after it.
if {$rerouted > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$result.spef
} else {
  file copy -force $build_dir/$start.spef $build_dir/$result.spef
}

# REPORT
# The last round must leave no miss on its own wires: slew, capacitance, setup and hold
# in func, and slew, capacitance and hold in shift, timed as the shift repair above
# times it.
source constraints/func.sdc
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/$result.spef
}
set stage ${result}
source flow/report_timing.tcl
set misses {}
foreach mode {func shift} {
  source constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set electrical $build_dir/reports/${result}_${mode}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $electrical
  if {[string trim [exec cat $electrical]] ne ""} {
    puts "eco: round $round, $mode: slew or capacitance over the limit, see $electrical"
    lappend misses "$mode/electrical"
  }
  foreach corner [sta::scenes] {
    set hold [sta::worst_slack -scene $corner -min]
    set setup [expr {$mode eq "func" ? [sta::worst_slack -scene $corner -max] : 0.0}]
    puts [format "eco: round %d, %s at %s: hold %.1f ps%s" $round $mode $corner $hold \
      [expr {$mode eq "func" ? [format ", setup %.1f ps" $setup] : ""}]]
    if {$hold < 0 || $setup < 0} {
      lappend misses "$mode/$corner"
    }
  }
}
if {$round == 2 && [llength $misses] > 0} {
  error "the ECO rounds leave timing misses in $misses"
}
