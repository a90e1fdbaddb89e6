source flow/setup.tcl
read_design $build_dir/3_3_placed.odb
source constraints/func.sdc

# WIRE MODEL
set_wire_rc -signal -layers {M3 M4}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of
# the registers, and hold repair then pays for the gap. Their clock pins come off the
# clock net here and get drivers of their own once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# CLOCK GATES
# Every gate drives its registers itself, with no tree below it, so that it is clocked
# with the ungated registers and its enable keeps most of the cycle. In run 10 the
# builder hung up to 187 registers over 130 um on one ICGx1, built a tree below it and
# clocked the gate up to 144 ps before the registers that drive its enable. A gate's
# registers are now cut into groups of at most 24 clock pins within 20 um (half
# perimeter), and each further group gets a copy of the gate on the same clock, enable
# and test enable. Each gate is sized to its group's load, one drive step for every
# 2.5 fF of clock pins (0.49 fF each) and wire (0.2 fF a micron of half perimeter), up
# to ICGx5. At 3.5 fF a step, an ICGx3 on 16 pins took 47 ps at SS and an ICGx1 on one
# pin 19 ps, and the difference was lost on the paths between them.
set group_pins 24
set group_span [expr {20 * $dbu}]

proc gate_master {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {0.49 * [llength $pins] + 0.2 * $span}]
  return ICGx[expr {min(5, max(1, int(ceil($load / 2.5))))}]_ASAP7_75t_L
}

proc pin_groups {pins limit span} {
  set points {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [pin_groups [lrange $sorted $half end] $limit $span]]
}

proc pin_centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set groups [pin_groups $pins $group_pins $group_span]
  $gate swapMaster [[ord::get_db] findMaster [gate_master [lindex $groups 0]]]
  $gate setLocation {*}[pin_centroid [lindex $groups 0]]
  set connections {}
  foreach term {CLK ENA SE} {
    lappend connections $term [[[$gate findITerm $term] getNet] getName]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy_$index"
    add_clock_driver [gate_master $group] $name GCLK "[$output getName]_copy_$index" $connections $group \
      {*}[pin_centroid $group]
    incr copies
  }
}
puts "cts: [llength $gates] clock gates, $copies copies for spread registers"

# CLOCK PORT BUFFERS
# The builder places its root buffer among the sinks, about 90 um from the clk pin, and
# the port's BUFx2 budget driver then took 105 ps and a 227 ps edge to reach it (run 10).
# A BUFx12 at each clock pin drives that wire instead, and the trees start at its output.
# The builder moves the driver of each tree it builds to the tree's root, so the port
# buffers are put back beside their pins once the trees stand.
set tree_nets {}
set port_buffers {}
foreach port {clk ring_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set loads {}
  foreach iterm [[$block findNet $port] getITerms] {
    lappend loads $iterm
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, [$pin_box yMin]))}]
  set buffer [add_clock_driver BUFx12_ASAP7_75t_L ${port}_port_buffer Y ${port}_root [list A $port] $loads $x $y]
  lappend port_buffers [list $buffer $x $y]
  lappend tree_nets ${port}_root
}

# CLOCK TREES
# The builder takes the clock gates as macro sinks. Its own default put them in groups
# of four up to 84 um across, which slowed the edge at the leaves that drive them. With
# eight gates (18 fF) within 30 um a BUFx8 leaf still took 53 ps at SS, so a leaf now
# drives six gates within 25 um.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 6 -macro_clustering_max_diameter 25 \
  -repair_clock_nets -clk_nets $tree_nets
foreach entry $port_buffers {
  lassign $entry buffer x y
  $buffer setLocation $x $y
}

# TRUNK SINKS
# The builder can hang a register straight on a trunk net, one leaf level above its
# neighbours. In run 11 u_axis_in/entry[48] sat so, 54 ps ahead of the mean at SS, and
# failed the port-register skew limit of 44 ps. Every register or gate on a net that
# also drives clock buffers moves to the nearest leaf of its own kind, a register to a
# leaf of registers and a gate to a leaf of gates. The builder's dummy loads, buffers
# with no output net, do not make a net a trunk.
proc tree_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[tree_below [$output getNet]]
      }
    }
  }
  return $nets
}

proc sink_kind {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
}

# The driver nearest to a point (Manhattan distance) among the drivers of a list of
# nets, as {instance net distance}, or an empty list if the nets have no driver. The
# first of equal distances wins.
proc nearest_leaf_driver {nets x y} {
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list [$iterm getInst] $net $distance]
      }
    }
  }
  return $best
}

set moved 0
foreach root $tree_nets {
  set leaves {}
  set trunk_sinks {}
  foreach net [tree_below [$block findNet $root]] {
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    }
    if {$buffers > 0} {
      lappend trunk_sinks {*}$sinks
    } elseif {[llength $sinks] > 0} {
      dict lappend leaves [sink_kind [lindex $sinks 0]] $net
    }
  }
  foreach pin $trunk_sinks {
    if {![dict exists $leaves [sink_kind $pin]]} {
      error "no leaf of [sink_kind $pin]s below $root for [[$pin getInst] getName]"
    }
    set best [lindex [nearest_leaf_driver [dict get $leaves [sink_kind $pin]] {*}[[$pin getInst] getLocation]] 1]
    puts "cts: [[$pin getInst] getName] moves from a trunk net to [$best getName]"
    $pin disconnect
    $pin connect $best
    incr moved
  }
}
puts "cts: $moved clock pins moved from trunk nets to leaves"

# The nets of the tree below a clock net that drive clock gates.
proc gate_leaf_nets {net} {
  set leaves {}
  foreach candidate [tree_below $net] {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal] && [sink_kind $iterm] eq "gate"} {
        lappend leaves $candidate
        break
      }
    }
  }
  return $leaves
}

# SRAM CLOCK DRIVERS
# An SRAM clock pin loads 25 fF, as much as 50 register clock pins, so each SRAM gets a
# BUFx12 of its own beside the pin. It is fed from the net that feeds the nearest leaf of
# the clock gates' tree, so that the SRAM is clocked about with the gates, ahead of the
# registers, and its inputs need few hold buffers for the SRAM's 50 ps hold time. Its
# write and read paths keep over 250 ps of setup slack. Where that leaf driver lies more
# than 20 um from the pin, a BUFx8 beside the driver takes the long wire, since a buffer
# and 40 um of wire on a net of the tree delayed every leaf below it by 25 ps, and a
# BUFx12 driving the pin over 50 um gave an 85 ps edge at TT.
set far_limit [expr {20 * $dbu}]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set pin_box [$pin getBBox]
  lassign [nearest_leaf_driver [gate_leaf_nets [$block findNet $root]] [$pin_box xMin] [$pin_box yMin]] \
    best leaf_net best_distance
  if {$best eq ""} {
    error "no leaf of the $root tree for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [add_clock_driver BUFx12_ASAP7_75t_L sram_clock_buffer_$index Y sram_clock_$index \
    [list A [$feed getName]] [list $pin] [$pin_box xMin] [$pin_box yMin]]
  if {$best_distance > $far_limit} {
    add_clock_driver BUFx8_ASAP7_75t_L sram_clock_feeder_$index Y sram_clock_feed_$index \
      [list A [$feed getName]] [list [$buffer findITerm A]] {*}[$best getLocation]
  }
  puts [format "cts: %s clk on sram_clock_buffer_%d from %s, leaf driver %.1f um away" \
    [[$pin getInst] getName] $index [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# FUNCTIONAL TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the constraints
# are read again. Setup is repaired to 15 ps, so that no later stage starts on a path
# that meets timing only on the estimate.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement

# SHIFT MODE REPAIR
# Every clock gate takes scan_en as its test enable, and OpenSTA passes no clock edge
# through a gate whose enable is held at 1, so with the mode's case analysis most scan
# links would go untimed. The pass leaves scan_en and test_mode free. Electrical repair
# runs here because the earlier passes skip the nets that case analysis holds, such
# as the scan enable that reaches every flop.
source constraints/shift.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# REPORTS
source constraints/shift.sdc
estimate_parasitics -placement
set stage 4_cts_shift
source flow/report_timing.tcl

source constraints/func.sdc
estimate_parasitics -placement
set stage 4_cts
source flow/report_timing.tcl

set clock_report $build_dir/reports/4_cts_clock.rpt
report_cts -out_file $clock_report
foreach corner {ss ff tt} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  puts [format "cts: mean arrival at %s: clk %.1f ps, ring_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]
}
