source flow/setup.tcl
read_design $build_dir/3_3_placed.odb
source constraints/func.sdc

# WIRE MODEL
set_wire_rc -signal -layers {M3 M4}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of
# the registers, and hold repair then pays for the gap. Their clock pins come off the
# clock net here and go onto the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# CLOCK TREES
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Collects the nets of the tree below a clock net that drive registers directly,
# stopping at clock gates, which have trees of their own.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM takes the leaf whose driver lies nearest its clock pin.
foreach entry $sram_clocks {
  lassign $entry pin root
  set pin_box [$pin getBBox]
  set best ""
  set best_distance ""
  foreach net [leaf_nets [$block findNet $root]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "cts: %s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# SRAM CLOCK BUFFERS
# No leaf lies near the top-row pairs, whose clock pins sit at the core's top edge. Two
# SRAM clock pins and about 40 um of wire on a leaf slowed the edge at every register of
# that leaf beyond the 60 ps limit, so a buffer beside the leaf driver takes the far pins.
# The edit is made in the database because the timer's name lookup does not take the
# escaped brackets of the SRAM pin names.
set far_limit 15.0
set far_pins {}
foreach entry $sram_clocks {
  set pin [lindex $entry 0]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - [[$pin getBBox] xMin]) + abs($y - [[$pin getBBox] yMin])}]
    if {[ord::dbu_to_microns $distance] > $far_limit} {
      dict lappend far_pins [$net getName] [list $pin $x $y]
    }
  }
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {net_name loads} $far_pins {
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  lassign [lindex $loads 0] first x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $branch
  foreach load $loads {
    set pin [lindex $load 0]
    $pin disconnect
    $pin connect $branch
    puts "cts: [[$pin getInst] getName] clk on sram_clock_buffer_$index from $net_name"
  }
  incr index
}
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# FUNCTIONAL TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the constraints
# are read again.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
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
