set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/dbf_1200/3_3_placed.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "flow/floorplan.tcl"}]
set failures 0

proc result {name figure pass} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
  if {!$pass} { incr failures }
}

# A missing setting stops the check, so it can never pass on a file it could not read.
proc setting {file pattern} {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    puts "FAIL no setting matching {$pattern} in $file"
    exit 2
  }
  return $value
}

# Scan inputs and output ports that a net reaches through buffers.
proc loads {net {seen {}}} {
  set scan_inputs {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell] && [[$inst findITerm Y] getNet] ne "NULL" && [$inst getName] ni $seen} {
      lappend seen [$inst getName]
      lassign [loads [[$inst findITerm Y] getNet] $seen] more_inputs more_ports
      lappend scan_inputs {*}$more_inputs
      lappend ports {*}$more_ports
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $cell]} {
      lappend scan_inputs $iterm
    }
  }
  return [list $scan_inputs $ports]
}

# Driving port of a net through buffers, inverters and clock gates, or empty.
proc source_port {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [source_port [[$inst findITerm CLK] getNet]] }
    if {[regexp {^(BUF|INV|HB)} $cell]} { return [source_port [[$inst findITerm A] getNet]] }
  }
  return ""
}

if {![file readable $db_file]} {
  puts "FAIL cannot read $db_file"
  exit 2
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# OUTLINE
set die_width [setting $floorplan_file {^\s*set die_width\s+([0-9.]+)}]
set aspect [setting $floorplan_file {^\s*set aspect\s+([0-9.]+)}]
set notch_width_fraction [setting $floorplan_file {^\s*set notch_width_fraction\s+([0-9.]+)}]
set notch_height_fraction [setting $floorplan_file {^\s*set notch_height_fraction\s+([0-9.]+)}]
set die [$block getDieArea]
set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]
result outline [format "%.3f x %.3f um (setting %.3f, aspect %.2f)" $die_x $die_y $die_width $aspect] \
  [expr {abs($die_x - $die_width) < 0.01 && abs($die_y - $die_width / $aspect) < 0.3}]

# UTILIZATION
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set core_area 0.0
for {set index 0} {$index < $count} {incr index} {
  set this [$points get $index]
  set next [$points get [expr {($index + 1) % $count}]]
  set core_area [expr {$core_area + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set core_area [expr {abs($core_area) / 2 / $dbu / $dbu}]
# Fill and decap cells are spacers and do not count, so a filled layout is judged
# as the placed one.
set used_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
  }
}
# A routed layout also holds the clock tree, the hold buffers and any ECO, which
# may add up to two points to the placed design's 53 +- 1.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100 * $used_area / $core_area}]
set band [expr {$routed ? {52 to 56, routed} : {52 to 54, placed}}]
result utilization [format "%.1f %% (%.1f of %.1f um2, target %s)" $utilization $used_area $core_area $band] \
  [expr {$utilization >= 52 && $utilization <= ($routed ? 56 : 54)}]

# NOTCH
# Anything overlapping the notch by more than its edge counts: cells, rows, pins, straps and wires.
# The corner is snapped down to the site grid, as the floorplan does.
set site [[lindex [$block getRows] 0] getSite]
set notch_x [expr {[$die xMin] + int($die_x * (1 - $notch_width_fraction) * $dbu) / [$site getWidth] * [$site getWidth]}]
set notch_y [expr {[$die yMin] + int($die_y * (1 - $notch_height_fraction) * $dbu) / [$site getHeight] * [$site getHeight]}]
set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend inside "cell [$inst getName]" }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend inside "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend inside "pin [$bterm getName]" }
    }
  }
}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend inside "[[$box getTechLayer] getName] strap of [$net getName]"
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  set wire_paths [odb::dbWirePathItr]
  $wire_paths begin [$net getWire]
  while {[$wire_paths getNextPath $path]} {
    while {[$wire_paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend inside "wire of [$net getName]" }
    }
  }
}
result notch [format "x > %.3f um, y > %.3f um: %d objects %s" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
  [llength $inside] [lrange [lsort -unique $inside] 0 4]] [expr {[llength $inside] == 0}]

# PINS
# West: pixel input. South: pixel output, then scan and test east of it. North: ring, west of the notch.
# Supply pins are the bump landings on M9 and are left to the notch check.
set misplaced {}
set m_axis_east [$die xMin]
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] { set m_axis_east [expr {max($m_axis_east, [[$pin getBBox] xMax])}] }
  }
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports $bterm }
}
foreach bterm $signal_ports {
  set name [$bterm getName]
  switch -glob $name {
    clk - rst_n - s_axis_* { set edge west }
    m_axis_* { set edge south }
    scan_* - test_mode { set edge south_test }
    ring_* { set edge north }
    default { set edge none }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced" }
  foreach pin $pins {
    set box [$pin getBBox]
    set placed [switch $edge {
      west { expr {[$box xMin] == [$die xMin]} }
      south { expr {[$box yMin] == [$die yMin]} }
      south_test { expr {[$box yMin] == [$die yMin] && [$box xMin] > $m_axis_east} }
      north { expr {[$box yMax] == [$die yMax] && [$box xMax] < $notch_x} }
      default { expr 0 }
    }]
    if {!$placed} { lappend misplaced "$name not on $edge" }
  }
}
result pins [format "%d signal ports, %d misplaced %s" [llength $signal_ports] [llength $misplaced] [lrange $misplaced 0 4]] \
  [expr {[llength $misplaced] == 0}]

# SRAM PAIRS
# Slot k: bank 2k mirrored (MY) on the west, bank 2k+1 in R0 on the east, pins facing.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set wrong {}
for {set slot 0} {$slot < 4} {incr slot} {
  if {![dict exists $banks [expr {2 * $slot}]] || ![dict exists $banks [expr {2 * $slot + 1}]]} {
    lappend wrong "slot $slot incomplete"
    continue
  }
  set west [dict get $banks [expr {2 * $slot}]]
  set east [dict get $banks [expr {2 * $slot + 1}]]
  set facing {}
  foreach inst [list $west $east] {
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
      incr pins
    }
    lappend facing [expr {$sum / $pins}]
  }
  lassign $facing west_pins east_pins
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { lappend wrong "slot $slot [$west getOrient]/[$east getOrient]" }
  if {abs($west_pins - [[$west getBBox] xMax]) > $dbu || abs($east_pins - [[$east getBBox] xMin]) > $dbu} {
    lappend wrong "slot $slot pins not facing"
  }
  if {[[$west getBBox] xMax] >= [[$east getBBox] xMin] || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    lappend wrong "slot $slot not side by side"
  }
}
result sram_pairs [format "%d banks, %s" [dict size $banks] [expr {[llength $wrong] ? $wrong : "MY/R0 facing in every slot"}]] \
  [expr {[dict size $banks] == 8 && [llength $wrong] == 0}]

# SCAN CHAINS
set lengths {}
set chained {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [loads $net] scan_inputs ports
    if {[llength $scan_inputs] + [llength $ports] != 1} {
      lappend broken "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $ports]} {
      if {[[lindex $ports 0] getName] ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on [[lindex $ports 0] getName]" }
      break
    }
    set last [[lindex $scan_inputs 0] getInst]
    if {[dict exists $chained [$last getName]]} {
      lappend broken "chain $chain loops at [$last getName]"
      break
    }
    dict set chained [$last getName] $chain
    if {[source_port [[$last findITerm CLK] getNet]] ne $clock} { lappend broken "chain $chain leaves $clock at [$last getName]" }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} { lappend broken "chain $chain ends on [$last getName]" }
  lappend lengths $length
}
# The scan plan leaves only the reset synchronizers' flops and the spare flops
# (flow/spares.tcl) out of the chains.
set unchained 0
set spare_flops 0
set unlisted {}
set enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match SDF* $cell]} { incr spare_flops }
    continue
  }
  if {[string match SDF* $cell] && ![dict exists $chained [$inst getName]]} { incr unchained }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell] && ![string match SDF* $cell]
      && ![regexp {u_(ring_)?reset_sync} [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
  if {[string match SDF* $cell] || [string match ICG* $cell]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend enables [$inst getName] }
  }
}
# Stitching cuts the clk chains to equal length. An ECO adds its flops to the chain
# of the flop whose clock they share, so a routed layout may differ by up to three.
set clk_lengths [lrange $lengths 0 6]
result scan_chains [format "lengths %s, %d scan flops outside, %d spare flops outside by plan, %d other flops outside the scan plan %s, %s" \
  $lengths $unchained $spare_flops \
  [llength $unlisted] [lrange $unlisted 0 4] [expr {[llength $broken] ? [lrange $broken 0 4] : "all stitched"}]] \
  [expr {[llength $broken] == 0 && $unchained == 0 && [llength $unlisted] == 0 && [lsearch $lengths 0] < 0 \
         && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= ($routed ? 3 : 1)}]
result scan_enable [format "%d SE pins not on scan_en %s" [llength $enables] [lrange $enables 0 4]] [expr {[llength $enables] == 0}]

# SPARE CELLS
# The plan of flow/spares.tcl: groups of the kit's 16 cells, each tied low by its own
# TIELO, every input on the tie net, the output open, dont_touch, placed and on the
# supply nets.
set spare_plan [exec cat flow/spares.tcl]
regexp {set spare_kit \{([^\}]*)\}} $spare_plan -> spare_kit
set spare_kinds [llength $spare_kit]
set spare_cells 0
set spare_groups {}
set spare_wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\d+|tie)} $name -> group index]} continue
  set tie_net [$block findNet spare_${group}_low]
  if {$index ne "tie"} {
    incr spare_cells
    dict incr spare_groups $group
  }
  if {![$inst isDoNotTouch]} { lappend spare_wrong "$name not dont_touch" }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { lappend spare_wrong "$name not placed" }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    switch -- [$mterm getSigType] {
      POWER - GROUND {
        set supply [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $supply} { lappend spare_wrong "$name [$mterm getName] off $supply" }
      }
      default {
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || $net ne $tie_net)} { lappend spare_wrong "$name [$mterm getName] not tied" }
        if {[$mterm getIoType] eq "OUTPUT" && $index ne "tie" && $net ne "NULL"} { lappend spare_wrong "$name [$mterm getName] not open" }
        if {[$mterm getIoType] eq "OUTPUT" && $index eq "tie" && ($net eq "NULL" || $net ne $tie_net)} { lappend spare_wrong "$name not on its tie net" }
      }
    }
  }
}
set short_groups [lmap {group count} $spare_groups { expr {$count == $spare_kinds ? [continue] : $group} }]
result spares [format "%d spare cells in %d groups of %d, %d of them flops, %s" $spare_cells [dict size $spare_groups] $spare_kinds \
  $spare_flops [expr {[llength $spare_wrong] || [llength $short_groups] ? "[lrange $spare_wrong 0 4] groups short: $short_groups" : "all tied, open, dont_touch and placed"}]] \
  [expr {$spare_cells >= 200 && [llength $spare_wrong] == 0 && [llength $short_groups] == 0}]

# ROUTING LAYERS
set min_layer [setting $config_file {^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*[?:]?=\s*(\S+)}]
set max_layer [setting $config_file {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)}]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm $signal_ports {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set wire_paths [odb::dbWirePathItr]
  $wire_paths begin [$net getWire]
  while {[$wire_paths getNextPath $path]} {
    while {[$wire_paths getNextShape $shape]} {
      if {[[$shape cget -layer] getRoutingLevel] > $top_level} { lappend high "wire of [$net getName]" }
    }
  }
}
result routing_layers [format "%s to %s, %d signal shapes above M7 %s" $min_layer $max_layer [llength $high] [lrange $high 0 4]] \
  [expr {$min_layer eq "M2" && $max_layer eq "M7" && [llength $high] == 0}]

# THRESHOLD VOLTAGE
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0}]
result slvt_share [format "%.1f %% (%d of %d cells, limit 32 %%)" $slvt_share $slvt_cells $cells] [expr {$cells > 0 && $slvt_share <= 32}]

puts "check floorplan: [expr {$failures ? "$failures failed" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
