# WHAT AN ECO ROUND TOUCHED
# flow/eco.tcl takes these before and after its repair. A cell counts as changed when its
# master, place or orientation differs or it is new; a net counts as changed when the
# set of instance pins and ports on it differs or it is new. Nets of the supplies are
# left out.

proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

proc eco_changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_changed_nets {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Signal nets with a driver and a load but no wire: what the round's routing must mend
# whatever else it found.
proc eco_unwired_nets {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unwired $net }
  }
  return $unwired
}

# A cell whose master changed only in its threshold-voltage flavour (the _R, _L and _SL
# masters of one cell differ only in their implant layers, so every pin shape is the
# same) at the same place and orientation keeps every wire as it is.
proc eco_vt_family {master_name} {
  regsub {_(R|L|SL)$} $master_name {} family
  return $family
}

proc eco_vt_swaps {block before} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y orient
    set now_master [[$inst getMaster] getName]
    if {$now_master eq $master} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} continue
    if {[eco_vt_family $now_master] eq [eco_vt_family $master]} {
      lappend swaps $inst
    }
  }
  return $swaps
}
