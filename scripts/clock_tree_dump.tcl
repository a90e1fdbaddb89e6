set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dbf_1200"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set dump_file [expr {[info exists ::env(CLOCK_DUMP)] ? $::env(CLOCK_DUMP) : "[file dirname $database]/clock_tree.txt"}]
read_db $database
set block [ord::get_db_block]
set dump [open $dump_file w]

proc microns {args} {
  return [lmap value $args {ord::dbu_to_microns $value}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [microns $x $y]
}

# OUTLINE AND MACROS
set die [$block getDieArea]
puts $dump "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $dump "blockage [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $dump "macro [$inst getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# CLOCK NETS FROM EACH PORT
# The walk goes through every cell whose output net is a clock net (buffers, inverters and
# ICGs). The CTS dummy loads have an open output, so they stay leaves like the registers.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set driver_xy [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set front [list [list [$bterm getNet] $driver_xy]]
  set level 0
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net driver_xy
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set output $term
          }
        }
        if {$output ne ""} {
          set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
          lappend next [list [$output getNet] [pin_xy $output]]
        } elseif {[[$inst getMaster] isBlock]} {
          set kind sram
        } else {
          set kind sink
        }
        puts $dump "load $port $level $kind $driver_xy [pin_xy $iterm]"
      }
    }
    set front $next
    incr level
  }
}
close $dump
puts "clock tree dump: $dump_file"
