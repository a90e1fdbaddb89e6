source flow/setup.tcl
set design [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build_dir/2_3_pdn.odb"}]
read_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# PLACEMENT
# Before global placement the cells are spread evenly over the rows of the L in
# a shuffled order, so that their power lands as a uniform density and no module
# of flops forms a block of its own. The database is not written back.
expr {srand(1)}
set unplaced {}
set cell_width 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [list [expr {rand()}] $inst]
    set cell_width [expr {$cell_width + [[$inst getMaster] getWidth]}]
  }
}
set unplaced [lmap pair [lsort -real -index 0 $unplaced] {lindex $pair 1}]

if {$unplaced eq ""} {
  estimate_parasitics -placement
  set placement "placed cells, wires estimated from placement"
} else {
  set rows [lsort -command {apply {{a b} {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    expr {[$boxa yMin] != [$boxb yMin] ? [$boxa yMin] - [$boxb yMin] : [$boxa xMin] - [$boxb xMin]}
  }}} [$block getRows]]
  set row_width 0
  foreach row $rows {
    set row_width [expr {$row_width + [[$row getBBox] dx]}]
  }
  set stride [expr {double($row_width) / $cell_width}]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  set row_index 0
  set row [lindex $rows 0]
  set row_start 0
  set used 0
  foreach inst $unplaced {
    set width [[$inst getMaster] getWidth]
    set position [expr {$used * $stride}]
    set used [expr {$used + $width}]
    while {$position - $row_start + $width > [[$row getBBox] dx] && $row_index < [llength $rows] - 1} {
      set row_start [expr {$row_start + [[$row getBBox] dx]}]
      set row [lindex $rows [incr row_index]]
      set position [expr {max($position, $row_start)}]
    }
    set x [expr {[[$row getBBox] xMin] + int(($position - $row_start) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  set placement "[llength $unplaced] unplaced cells spread evenly over the rows, no wires"
}

# POWER
# Without a clock tree and port buffers the slews on the clock and other wide nets
# reach tens of ns, where Liberty internal power is extrapolated far beyond its
# tables. Every input pin is held at a typical slew instead.
set corner ss
set slew 40
set_assigned_transition -scene $corner $slew [get_pins -hierarchical -filter "direction == input" *]

# Activity is in transitions per clk period. A global activity would overrule
# the constants of case analysis, so each pin gets its own instead: none where
# scan_en or test_mode hold it, the default elsewhere, and clock pins keep their
# clock's.
set activity 0.2
set constant_pins {}
set toggling_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant_pins $pin
  } elseif {[lindex [get_property $pin activity] 2] ne "clock"} {
    lappend toggling_pins $pin
  }
}
set_power_activity -pins $toggling_pins -activity $activity
set_power_activity -pins $constant_pins -activity 0

# Every SRAM gets its fixed figure on top of whatever its Liberty gives, as
# sign-off counts it.
set sram_power 0.0025
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}

# The platform gives M8 and M9 no resistance. These are the extraction rules'
# values, in the kohm per um of setRC.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SOURCES
# One source a bump, the size of its landing, centred on the bump grid point
# that its pin shapes on the M9 straps belong to.
foreach name {VDD VSS} {
  set centers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set column [expr {round(($x - $bump_origin) / $bump_pitch)}]
      set row [expr {round(($y - $bump_origin) / $bump_pitch)}]
      dict set centers "$column $row" 1
    }
  }
  set bumps($name) [lsort [dict keys $centers]]
}

# ANALYSIS
# Only the first scene gets power from the timer, so the drop is judged at the
# slow corner alone.
set volts 0.63
regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [exec cat signoff/dbf_1200.limits.toml] -> limit
report_power -scene $corner > $report_dir/ir_power_$corner.rpt
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [exec cat $report_dir/ir_power_$corner.rpt] -> total_power

set summary {}
set hot_spots {}
set over {}
foreach name {VDD VSS} {
  set level [expr {$name eq "VDD" ? $volts : 0.0}]
  set sources $report_dir/ir_$name.vsrc
  set stream [open $sources w]
  foreach bump $bumps($name) {
    lassign $bump column row
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" [expr {$bump_origin + $column * $bump_pitch}] \
      [expr {$bump_origin + $row * $bump_pitch}] $bump_landing $level]
  }
  close $stream

  set_pdnsim_net_voltage -net $name -voltage $level -corner $corner
  set voltages $report_dir/ir_${corner}_$name.csv
  analyze_power_grid -net $name -corner $corner -vsrc $sources -voltage_file $voltages

  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set tiles {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.1f, %.1f)" [string trim $instance] $x $y]
    }
    set tile "[expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]"
    if {![dict exists $tiles $tile] || [dict get $tiles $tile] < $drop} {
      dict set tiles $tile $drop
    }
  }
  close $stream

  set share [expr {100 * $worst / $volts}]
  lappend summary [format "%-3s %-4s %5.3f V  %6.1f mW  %5.2f mV  %5.2f %%  %d bumps  worst at %s" \
    $corner $name $volts [expr {$total_power * 1e3 + [llength $srams] * $sram_power * 1e3}] \
    [expr {$worst * 1e3}] $share [llength $bumps($name)] $worst_at]
  if {$share > $limit} {
    lappend over $name
  }
  foreach {tile drop} [lrange [lsort -stride 2 -index 1 -real -decreasing $tiles] 0 9] {
    lappend hot_spots [format "%-3s %-4s %-10s %5.2f mV" $corner $name $tile [expr {$drop * 1e3}]]
  }
}

# REPORT
set stream [open $report_dir/ir_floorplan.rpt w]
puts $stream "database     $design"
puts $stream "placement    $placement"
puts $stream "activity     $activity per clk period, none on [llength $constant_pins] constant pins, input slews $slew ps"
puts $stream "macros       [llength $srams] SRAMs at [expr {$sram_power * 1e3}] mW each on top of Liberty"
puts $stream "sources      M9 straps under $bump_landing um landings, $bump_pitch um pitch"
puts $stream ""
puts $stream "limit        $limit % of the supply"
puts $stream ""
puts $stream "corner rail  supply   power     worst drop"
puts $stream [join $summary \n]
puts $stream ""
puts $stream "hot spots, 10 um tiles by their lower-left corner"
puts $stream [join $hot_spots \n]
close $stream
puts [exec cat $report_dir/ir_floorplan.rpt]

if {$over ne ""} {
  error "static drop on $over is above the limit of $limit %"
}
