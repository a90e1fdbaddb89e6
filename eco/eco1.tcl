source flow/setup.tcl
interp recursionlimit {} 20000

read_design $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# The 1.0 synthesis and the patched one, each in a database of its own.
proc netlist_block {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}
set old_netlist [netlist_block $build_dir/1_0_synth.odb]
set new_netlist [netlist_block $build_dir/1_synth.odb]

# Synthesis names a register after its RTL signal and its cell type, and the type
# can change with the patch (an enable that goes away), so registers pair by signal.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc registers {netlist} {
  set found {}
  foreach inst [$netlist getInsts] {
    if {[is_register $inst]} { dict set found [register_name $inst] $inst }
  }
  return $found
}

# REGISTERS
# The patch changes the next state of these registers: the BIST acknowledge and
# its count since reset in dbf_ctrl, the START synchronizer that the count holds in
# reset, and the reset values of the acknowledge synchronizer, its edge register and
# the upper settle bit in dbf_ring. Sign-off's equivalence check proves every other
# register unchanged. Registers that only the patched netlist has are added.
set changed {
  u_ctrl/bist_ack
  {u_ctrl/bist_held\[0\]} {u_ctrl/bist_held\[1\]} {u_ctrl/bist_held\[2\]} {u_ctrl/bist_held\[3\]} {u_ctrl/bist_held\[4\]}
  u_ctrl/u_sync_bist/stage1 u_ctrl/u_sync_bist/sync_out
  u_ring/u_sync_bist_ack/stage1 u_ring/u_sync_bist_ack/sync_out
  u_ring/bist_ack_last {u_ring/bist_settle\[1\]}
}
set old_registers [registers $old_netlist]
set new_registers [registers $new_netlist]
foreach name $changed {
  if {![dict exists $old_registers $name] || ![dict exists $new_registers $name]} {
    error "eco1: register $name is not in both netlists"
  }
}
set added {}
dict for {name inst} $new_registers {
  if {![dict exists $old_registers $name]} { lappend added $name }
}
set removed {}
dict for {name inst} $old_registers {
  if {![dict exists $new_registers $name]} { lappend removed $name }
}
puts "eco1: [llength $changed] registers change their next state, [llength $added] are added: $added"
if {[llength $removed] > 0} {
  error "eco1: registers removed by the patch are not handled: $removed"
}

# LAYOUT BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set layout_registers [registers $block]

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# ADDED REGISTERS
# Each becomes a scan flop at once. Its clock and scan enable are joined after
# placement, and it is stitched below.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set new_flops {}
foreach name $added {
  set source [dict get $new_registers $name]
  set flop [odb::dbInst_create $block $scan_master [$source getName]]
  set output [odb::dbNet_create $block "[$source getName]_qn"]
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  dict set layout_registers $name $flop
  lappend new_cells $flop
  lappend new_flops $flop
}

# CONE COPY
# The patched netlist's cone of each changed or added register is built again from
# new gates, down to the registers, macros and ports that both designs share.
set copies {}
set copy_index 0
proc layout_net {net} {
  global block copies copy_index layout_registers new_cells db
  set key [$net getName]
  if {[dict exists $copies $key]} { return [dict get $copies $key] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [[$block findBTerm [$bterm getName]] getNet]
      dict set copies $key $result
      return $result
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst]} {
      set target [dict get $layout_registers [register_name $inst]]
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      set target [$block findInst [$inst getName]]
    } else {
      set target ""
    }
    if {$target ne ""} {
      set result [[$target findITerm $pin] getNet]
      if {$result eq "NULL"} {
        set result [odb::dbNet_create $block "eco1_net_[incr copy_index]"]
        [$target findITerm $pin] connect $result
      }
      dict set copies $key $result
      return $result
    }
    set gate [odb::dbInst_create $block [$db findMaster [[$inst getMaster] getName]] "eco1_cell_[incr copy_index]"]
    lappend new_cells $gate
    set result [odb::dbNet_create $block "eco1_net_$copy_index"]
    [$gate findITerm $pin] connect $result
    dict set copies $key $result
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      [$gate findITerm [[$input getMTerm] getName]] connect [layout_net [$input getNet]]
    }
    return $result
  }
  error "eco1: net [$net getName] of the patched netlist has no driver"
}

set old_inputs {}
foreach name [concat $changed $added] {
  set flop [dict get $layout_registers $name]
  set data [[[dict get $new_registers $name] findITerm D] getNet]
  set pin [$flop findITerm D]
  if {[$pin getNet] ne "NULL"} {
    lappend old_inputs [$pin getNet]
    $pin disconnect
  }
  set net [layout_net $data]
  $pin connect $net
}

# DEAD LOGIC
# The old cones lose the loads that they served only, gate by gate back to the
# first one that still drives something.
set removed_cells {}
proc sweep {net} {
  global removed_cells
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs { sweep $input }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net $old_inputs { sweep $net }
puts "eco1: [llength $new_cells] cells added, [llength $removed_cells] removed"

# PLACEMENT
# New cells start at the centre of what they connect to and the legalizer moves
# only them, into the space that the fill left.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {CLK SE SI QN} && [string match SDF* [[$inst getMaster] getName]]} continue
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
    $inst setPlacementStatus PLACED
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# CLOCK AND SCAN ENABLE
# An added flop takes both from the nearest scan flop of its own module, so that it
# hangs on a leaf of the tree that already serves the logic around it.
set references {}
foreach flop $new_flops {
  set module_prefix [file dirname [file dirname [register_name $flop]]]
  set reference ""
  dict for {name candidate} $layout_registers {
    if {$candidate eq $flop || ![string match $module_prefix/* $name] || [string match *stage1* $name]} continue
    if {![string match SDFH* [[$candidate getMaster] getName]] || [lsearch -exact $new_flops $candidate] >= 0} continue
    if {$reference eq "" || [distance $candidate $flop] < [distance $reference $flop]} { set reference $candidate }
  }
  dict set references $flop $reference
  if {$reference eq ""} {
    error "eco1: no scan flop in $module_prefix to clock [$flop getName] from"
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$reference findITerm $pin] getNet]
  }
  puts "eco1: [$flop getName] added, clocked with [$reference getName] on [[[$reference findITerm CLK] getNet] getName]"
}

# SCAN
# Each added flop goes into the chain just ahead of the flop whose clock it shares,
# which is never a synchronizer's first stage. It takes over that flop's scan input,
# hold buffers included, and drives it, so both new links stay on one leaf of the tree.
# SDFH shifts through QN, so each flop inverts.
# A link can pass through hold buffers, so the walk goes on through buffers until
# it meets the next scan input.
proc chain_of {start} {
  set chain {}
  set front [list $start]
  while {[llength $front] > 0} {
    set next {}
    set reached {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend reached [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} {
      error "eco1: scan chain forks after [[lindex $chain end] getName]"
    }
    if {[llength $next] == 1} {
      lappend chain [lindex $next 0]
      set front [list [[[lindex $next 0] findITerm QN] getNet]]
    } else {
      set front $reached
    }
  }
  return $chain
}


set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [chain_of [$block findNet "scan_in_buffered\[$chain\]"]]
}
foreach flop $new_flops {
  set next [dict get $references $flop]
  set link [[$next findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  for {set chain 0} {$chain < 8} {incr chain} {
    set index [lsearch -exact [lindex $chains $chain] $next]
    if {$index >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] $index $flop]
      puts "eco1: [$flop getName] stitched into chain $chain ahead of [$next getName]"
      break
    }
  }
  if {$index < 0} {
    error "eco1: [$next getName] is in no scan chain"
  }
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance x_um y_um clock inversion"
for {set chain 0} {$chain < 8} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    lassign [$inst getLocation] x y
    puts $chain_file [format "%d %d %s %.3f %.3f %s %d" $chain $position [string map {\\ ""} [$inst getName]] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$chain < 7 ? "clk" : "ring_clk"}] [expr {$position % 2}]]
    incr position
  }
}
close $chain_file
global_connect

# GLOBAL ROUTE
# Timing is repaired after routing, on the routed wires' own extraction, by the ECO
# rounds of the 1.0 flow. On global-route estimates the untouched 1.0 paths read hold
# misses of up to 19 ps that the extraction does not show, and repair here put hold
# buffers on them.
global_route -end_incremental
write_db $build_dir/5_1_eco1_grt.odb

# NETS TO ROUTE
# A net is routed again when its pins differ from the 1.0 layout's. The detailed router's
# incremental mode stops on this block with DRT-1231 on pins of nets that the ECO never
# touched (runs 07 and 08 of 1.0, and here on a scan enable pin of tap 7), so every other
# routed net becomes a special net, its wires held as shapes, and the routing runs in a
# session of its own read from DEF (eco/eco1_route.tcl). A routed database read there
# crashes the router as it stores its access points.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]

proc pins {net} {
  set found {}
  foreach iterm [$net getITerms] { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  return [lsort $found]
}

set to_route {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set old [$start findNet [$net getName]]
  if {$old eq "NULL" || [pins $old] ne [pins $net]} {
    lappend to_route $net
  } elseif {[$net getWire] ne "NULL"} {
    lappend held $net
  }
}
set names [open $build_dir/eco1_nets.txt w]
foreach net $to_route {
  puts $names [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $names

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $held {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}
puts "eco1: [llength $to_route] nets to route, [llength $held] held"
write_def $build_dir/eco1_held.def

# SIZE
set cells_added 0
set cells_moved 0
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr cells_resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr cells_moved }
}
puts "eco1: size: $cells_added cells added, [llength $removed_cells] removed, $cells_resized resized, $cells_moved moved"
