# SPARE CELLS
# Spare gates for metal-only ECOs, about 0.5% of the cells, placed before the tree and
# legalized with the rest. The kit of each group follows the gates that the functional
# ECO eco1 needed (15 INVx1, 7 AND2x2, 6 BUFx2, 3 NAND2x1, 3 NOR2x1, 3 OA21x2, 2 AO21x1,
# 2 AND3x1, 2 OA211x2, 2 SDFHx1 and single others), cut down to one group of 16 cells.
# Every input, the flop's clock, scan input and scan enable too, is tied low by the
# group's own TIELO, so that a spare neither switches nor is timed; its output is left
# open. Spares and their tie nets are dont_touch, so that repair neither sizes nor
# removes them. A metal-only ECO takes a spare's inputs off the tie net and its output
# onto the net that it drives, and changes wires and vias only.
#
# Six groups sit at the cells of the modules most likely to change (u_ctrl, u_ring and
# u_axis_in, two each), nine evenly over the standard-cell area: the cells, sorted by x,
# are cut into three columns of equal count and each column by y into three, and a
# group goes to the middle of each of the nine parts.
#
# Sourced by flow/repair.tcl after global placement and stitching, before repair and
# legalization. Spare instances are named spare_<group>_<index>_<kind>, their ties
# spare_<group>_tie on the net spare_<group>_low.

set spare_kit {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  AND3x1_ASAP7_75t_R OR2x2_ASAP7_75t_R OA211x2_ASAP7_75t_R
  SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_modules {u_ctrl u_ring u_axis_in}

proc spare_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

proc place_spares {} {
  global spare_kit spare_tie spare_modules
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Placed standard cells, by module.
  set cells {}
  set by_module {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cells $point
    set top [lindex [split [$inst getName] /] 0]
    if {$top in $spare_modules} { dict lappend by_module $top $point }
  }

  # Two groups at each module's cells: the centres of its western and eastern halves.
  set sites {}
  foreach module $spare_modules {
    set points [lsort -integer -index 0 [dict get $by_module $module]]
    set half [expr {[llength $points] / 2}]
    lappend sites [spare_centre [lrange $points 0 [expr {$half - 1}]]]
    lappend sites [spare_centre [lrange $points $half end]]
  }

  # Nine groups over all cells, three columns of equal count, each in three by y.
  set by_x [lsort -integer -index 0 $cells]
  set count [llength $by_x]
  for {set column 0} {$column < 3} {incr column} {
    set part [lrange $by_x [expr {$column * $count / 3}] [expr {($column + 1) * $count / 3 - 1}]]
    set by_y [lsort -integer -index 1 $part]
    set rows [llength $by_y]
    for {set row 0} {$row < 3} {incr row} {
      lappend sites [spare_centre [lrange $by_y [expr {$row * $rows / 3}] [expr {($row + 1) * $rows / 3 - 1}]]]
    }
  }

  # Each group as two rows of cells around its site, for the legalizer to settle.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spares {}
  set ties {}
  set group 0
  foreach site $sites {
    lassign $site x y
    set name [format "spare_%02d" $group]
    set low [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $low
    set offset 0
    set index 0
    foreach kind $spare_kit {
      set master [$db findMaster $kind]
      set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $name $index [lindex [split $kind _] 0]]]
      set line [expr {$index % 2}]
      $inst setLocation [expr {$x + $offset}] [expr {$y + ($line ? $row_height : -$row_height)}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect $low
      }
      if {$line} { incr offset [$master getWidth] }
      lappend spares $inst
      incr index
    }
    lappend spares $tie
    lappend ties $low
    puts [format "spares: group %s at (%.2f, %.2f) um, %d cells" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $index]
    incr group
  }

  # Supplies first: global_connect skips instances that are dont_touch.
  global_connect
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts "spares: [expr {[llength $spares] - $group}] cells in $group groups, each tied low by its own $spare_tie"
}

place_spares
