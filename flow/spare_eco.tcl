source flow/setup.tcl
source flow/eco_changes.tcl

# DRY METAL-ONLY ECO
# One spare buffer goes into a ring-domain net on the final layout, between the net's
# driver and one of its loads, and only the nets whose pins change are routed again.
# The function stays as it was, so the result can be judged by the sign-off's frozen
# check (base layers kept) and by its equivalence check against the same synthesis.
read_design $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(SPARE_ECO_DIR)
file mkdir $eco_dir/reports

set ::clock_tree_built 1
source constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# SPARE AND NET
# The buffer of the group at the ring's cells, and the nearest two-pin net from a ring
# gate to the D pin of a ring register that is no synchronizer stage.
set spare [$block findInst spare_02_03_BUFx2]
lassign [$spare getLocation] spare_x spare_y
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match u_ring/* [$inst getName]] || [string match *sync* [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set load [$inst findITerm D]
  if {$load eq "NULL" || [set net [$load getNet]] eq "NULL"} continue
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} continue
  set driver [lsearch -all -inline -not -exact [$net getITerms] $load]
  if {![string match u_ring/* [[$driver getInst] getName]] || [[[$driver getInst] getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [list $net $load]
    set best_distance $distance
  }
}
lassign $best net load
puts [format "spare eco: %s into %s ahead of %s, %.1f um from the spare" [$spare getName] [$net getName] \
  [[$load getInst] getName]/[[$load getMTerm] getName] [expr {double($best_distance) / $dbu}]]

set cells [eco_cells $block]
set nets [eco_nets $block]

# Every wire's shapes before the ECO, to tell afterwards which nets and layers changed.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} { return $shapes }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $shapes]
}

set wires_before {}
foreach each [$block getNets] {
  if {[$each getSigType] in {POWER GROUND}} continue
  dict set wires_before [$each getName] [wire_shapes $each]
}

# RECONNECT
global_route -start_incremental
set tie [[$spare findITerm A] getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
$tie setDoNotTouch 1
[$spare findITerm A] connect $net
set branch [odb::dbNet_create $block spare_eco_net]
$load disconnect
$load connect $branch
[$spare findITerm Y] connect $branch

set changed_cells [eco_changed_cells $block $cells]
set changed_nets [eco_changed_nets $block $nets]
foreach changed $changed_nets {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
puts "spare eco: [llength $changed_cells] cells changed, nets routed again: [lmap changed $changed_nets { $changed getName }]"

# Nets whose pins an earlier attempt's router could not reach (see ROUTE).
set access_file $::env(SPARE_ECO_ACCESS_NETS)
set access_nets {}
if {[file exists $access_file]} {
  set access_nets [lsort -unique [split [string trim [exec cat $access_file]] "\n"]]
}
foreach name $access_nets {
  set access_net [$block findNet $name]
  if {$access_net eq "NULL"} {
    error "spare eco: no net $name of $access_file"
  }
  if {[$access_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$access_net getWire]
  }
}
puts "spare eco: nets routed again for pin access: $access_nets"
global_route -end_incremental

# ROUTE
# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net
# that the ECO did not touch: on release 2.0's layout it stopped so on
# u_axis_in/guard_width[1]/D in its third pass, as the ECO rounds did on other layouts
# (runs 07, 08 and 20c). The stage then adds each net so named to the file that
# SPARE_ECO_ACCESS_NETS names and fails, and the next attempt (make spare-eco makes up
# to four) destroys those nets' wires too, from a fresh session. A second route in the
# session that the error stopped left 33 spacing markers between clock trunks and the
# supply rails (run 21s, first try).
set drc_report $eco_dir/reports/spare_eco_drc.rpt
file delete $drc_report
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} route_error]} {
  set named [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $named] == 0} {
    error "spare eco: detailed route failed: $route_error"
  }
  set file [open $access_file a]
  foreach {line pin} $named {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "spare eco: no instance for the pin $pin that DRT-1231 names"
    }
    set access_net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $file [$access_net getName]
    puts "spare eco: DRT-1231 at $pin, [$access_net getName] is routed again in the next attempt"
  }
  close $file
  error "spare eco: DRT-1231, nets for the next attempt in $access_file"
}
if {![design_is_routed -verbose]} {
  error "spare eco: unrouted nets left"
}
set markers [router_markers $drc_report]
puts "spare eco: $markers router DRC markers"
if {$markers > 0} {
  error "spare eco: $markers router DRC markers left"
}

# CHANGED WIRES
set rewired 0
set layers {}
foreach each [$block getNets] {
  if {[$each getSigType] in {POWER GROUND}} continue
  set name [$each getName]
  set after [wire_shapes $each]
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  if {$after eq $before} continue
  incr rewired
  foreach shape [concat $before $after] {
    if {($shape in $before) != ($shape in $after)} {
      dict set layers [lindex $shape 0] 1
    }
  }
}
puts "spare eco: $rewired nets with changed wires, on layers [lsort [dict keys $layers]]"

write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
