source flow/setup.tcl
read_design $build_dir/3_1_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [clock_port [$inst findITerm CLK]] }
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} { return [clock_port [$inst findITerm A]] }
  }
  return ""
}

# The clock gate in front of a clock pin, or nothing for a flop on the free tree.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [$inst getName] }
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} { return [clock_gate [$inst findITerm A]] }
  }
  return ""
}

# Orders flops as a U: up the western half in bands, across, and down the eastern half,
# so that both ends of a chain lie at the south of its region, toward the scan pins.
proc serpentine {flops} {
  set band_height 2.7
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach column [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
    set bands {}
    foreach flop $column {
      dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
    }
    set turn 0
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
      lappend order {*}[lsort -real -$sense -index 1 [dict get $bands $band]]
      incr turn
    }
  }
  return $order
}

# DOMAINS
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_gate [$inst findITerm CLK]]]
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend clk_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default {
      puts "scan stitch: error, [$inst getName] is clocked from neither clk nor ring_clk"
      exit 1
    }
  }
}

# CHAINS
# A scan link between two branches of the clock tree needs hold delay for their skew.
# In run 10, 2,992 such links carried 3,632 hold buffers and the 3,675 links within one
# branch carried 160. Flops behind one clock gate therefore stay together, and the groups
# are visited as a U over their centroids. Ungated flops are grouped in strips 20 um wide.
proc group_order {flops} {
  set groups {}
  foreach flop $flops {
    lassign $flop inst x y gate
    if {$gate eq ""} {
      set gate "free_[expr {int($x / 20.0)}]"
    }
    dict lappend groups $gate $flop
  }
  set centroids {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend centroids [list $gate [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach centroid [serpentine $centroids] {
    lappend order {*}[serpentine [dict get $groups [lindex $centroid 0]]]
  }
  return $order
}

# The clk flops are cut into seven chains of equal count along that order.
set chains {}
set clk_count [llength $clk_flops]
set clk_order [group_order $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $clk_count / 7}]
  set last [expr {($chain + 1) * $clk_count / 7 - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains [group_order $ring_flops]

# A synchronizer's first stage must not drive scan_out, so the last other flop moves to the end.
set ordered {}
foreach order $chains {
  set index [llength $order]
  while {$index > 0 && [string match *stage1* [[lindex $order [expr {$index - 1}] 0] getName]]} {
    incr index -1
  }
  if {$index == 0} {
    puts "scan stitch: error, a chain holds only synchronizer first stages"
    exit 1
  }
  set last [lindex $order [expr {$index - 1}]]
  lappend ordered [concat [lreplace $order [expr {$index - 1}] [expr {$index - 1}]] [list $last]]
}

# SCAN PORTS
# The RTL ties every scan_out low. A tie cell goes when it drives nothing else, and a tie
# net that stays gives up its port name.
set tie_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
  }
}
# The tie nets are taken in name order. Sorted as database handles, which are memory
# addresses, their order followed the process environment, and so did the ids of every
# object made after them and the detailed route (run 12 against its clean rebuild).
set tie_names {}
foreach net $tie_nets {
  lappend tie_names [$net getName]
}
foreach name [lsort -unique $tie_names] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  } elseif {[string match scan_out* [$net getName]]} {
    $net rename "scan_out_tie"
  }
}

# Each chain end gets a buffer beside its pin, legalized with the other cells later.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set pin [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - $margin, [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - $margin, [$pin yMin]))}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# STITCH
# SDFH has QN only, so each stage inverts. The inversion column gives 1 where a flop
# holds the complement of the bit shifted in at scan_in.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance x_um y_um clock inversion"
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $ordered $chain]
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set in_buffer [port_buffer $scan_in scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file [format "%d %d %s %.3f %.3f %s %d" $chain $position [string map {\\ ""} [$inst getName]] $x $y $clock [expr {$position % 2}]]
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out connect [odb::dbNet_create $block "scan_out\[$chain\]"]
  set out_buffer [port_buffer $scan_out scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [$scan_out getNet]
  puts "scan stitch: chain $chain on $clock, [llength $order] flops, scan_out\[$chain\] inverted [expr {[llength $order] % 2}]"
}
close $chain_file
global_connect

write_db $build_dir/3_2_stitch.odb
