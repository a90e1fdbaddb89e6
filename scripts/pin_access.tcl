set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set work $::env(PIN_ACCESS_WORK)

# LIBRARIES
# The platform's tech LEF has its OVERLAP layer commented out, so a run-time copy
# with it defined is read, as in the chip harness.
read_lef $::env(PIN_ACCESS_TECH_LEF)
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PIN_ACCESS_LEF)

# CHIP TOP
# Only the block comes from Verilog. Its pins are wired to the buffers in the
# database, so that bus pins need no declarations.
set wrapper $work/chip_top.v
set file [open $wrapper w]
puts $file "module chip_top ();\n  dbf u_dbf ();\nendmodule"
close $file
read_verilog $wrapper
link_design chip_top

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
initialize_floorplan -site [$site getName] -die_area {0 0 260 180} -core_area {5 5 255 175}
source $platform_dir/openRoad/make_tracks.tcl

# The origin is a multiple of the M4 and M5 pitch (48 nm) and of the row height,
# so the block's pins stay on the chip's tracks.
set block [ord::get_db_block]
set dbf [$block findInst u_dbf]
set origin [ord::microns_to_dbu 21.6]
$dbf setOrient R0
$dbf setLocation $origin $origin
$dbf setPlacementStatus FIRM
set master [$dbf getMaster]
set width [$master getWidth]
set height [$master getHeight]

# BUFFERS
# Supply pins are left out. Each buffer is legalized from a spot 2 um out from the
# edge its pin is on.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set offset [ord::microns_to_dbu 2.0]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [$mterm getBBox]
  set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$origin + ([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set x [expr {$origin - $offset - [$buffer_master getWidth]}]
  } elseif {[$box xMax] == $width} {
    set x [expr {$origin + $width + $offset}]
  } elseif {[$box yMin] == 0} {
    set y [expr {$origin - $offset - [$buffer_master getHeight]}]
  } elseif {[$box yMax] == $height} {
    set y [expr {$origin + $height + $offset}]
  } else {
    error "pin access: pin $name is on no edge of the block"
  }

  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$dbf findITerm $name] connect $net
  set buffer [odb::dbInst_create $block $buffer_master access_[llength $pins]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [expr {[$mterm getIoType] eq "INPUT" ? "Y" : "A"}]] connect $net
  lappend pins $name
}
detailed_placement
check_placement -verbose
puts "pin access: [llength $pins] signal pins of [$master getName], each wired to a buffer of its own"

# ROUTING
# The router stops at the first pin it cannot reach (DRT-0073), and its own open-net
# check stops it as well (DRT-0206). Its messages are kept so that the verdict can
# name the pin or net.
set failures {}
set drc_report $work/drc.rpt
file delete $drc_report
set_routing_layers -signal M2-M7
set start [clock milliseconds]
utl::teeStringBegin
set routed [catch {
  pin_access
  global_route -verbose
  detailed_route -output_drc $drc_report -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$routed != 0} {
  foreach line [regexp -all -inline -line {^\[ERROR .*$} $route_log] {
    lappend failures "router: $line"
  }
  lappend failures "routing stopped: $message"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_db $work/pin_access.odb

# DRC MARKERS
if {![file exists $drc_report]} {
  lappend failures "no DRC report from the detailed router in $drc_report"
  set drc "no DRC report"
} else {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
  if {$markers > 0} {
    lappend failures "$markers DRC markers in $drc_report"
  }
  set drc "$markers DRC markers"
}

# ROUTED SHAPES
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set x [[$path_shape cget -point] getX]
      set y [[$path_shape cget -point] getY]
      set piece {}
      foreach box [[$shape getTechVia] getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend piece [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      lappend pieces $piece
    }
  }
  return $pieces
}

# CONNECTIVITY
# A net is routed when its wire pieces, merged wherever they touch on a layer, join
# the pin shapes of both ends.
proc find {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

proc connected {net pieces} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set piece {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend piece [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals [llength $pieces]
    lappend pieces $piece
  }

  set parents {}
  set flat {}
  foreach piece $pieces {
    set index [llength $parents]
    lappend parents $index
    foreach shape $piece {
      lappend flat [concat $index $shape]
    }
  }
  foreach one $flat {
    lassign $one piece layer x1 y1 x2 y2
    foreach other $flat {
      lassign $other other_piece other_layer u1 v1 u2 v2
      if {$other_piece > $piece && $layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        lset parents [find $parents $piece] [find $parents $other_piece]
      }
    }
  }
  set groups [lsort -unique [lmap terminal $terminals {find $parents $terminal}]]
  return [expr {[llength $terminals] == 2 && [llength $groups] == 1}]
}

# BLOCK OBSTRUCTIONS
# The router lets a wire into an obstruction that covers the pin it serves, so
# every routed shape is also checked against the block's own obstructions.
set obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] ne "ROUTING"} continue
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box yMin]}] \
          [expr {$origin + [$box xMax]}] [expr {$origin + [$box yMax]}]]
}

proc crossing {pieces obstructions} {
  foreach piece $pieces {
    foreach shape $piece {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $obstructions $layer]} continue
      foreach box [dict get $obstructions $layer] {
        lassign $box u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
          return [format "%s at (%.3f, %.3f)" $layer [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
      }
    }
  }
  return ""
}

set reached 0
if {$routed == 0} {
  foreach pin $pins {
    set net [$block findNet $pin]
    set pieces [wire_pieces $net]
    set crossed [crossing $pieces $obstructions]
    if {![connected $net $pieces]} {
      lappend failures "pin $pin is not connected to its buffer"
    } elseif {$crossed ne ""} {
      lappend failures "pin $pin is reached through the block's obstruction on $crossed"
    } else {
      incr reached
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "pin access: %d of %d signal pins routed, %s, routing took %.1f s" $reached [llength $pins] $drc $seconds]
if {[llength $failures]} {
  puts "PIN ACCESS FAIL: $::env(PIN_ACCESS_LEF), see the FAIL lines"
  exit 1
}
puts "PIN ACCESS PASS: every signal pin of [$master getName] reached from outside the block"
