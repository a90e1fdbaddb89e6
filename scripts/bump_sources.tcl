set db_file [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "build/dbf_1200/2_3_pdn.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The grid script leaves one M9 pin shape where each bump landing covers a strap of its
# own net. Each shape gets a feed point every 4 um along the strap, centred on the landing,
# because a 1.6 um M9 strap has about 4 ohm from one end of a landing to the other.
set step 4.0
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    puts stderr "bump sources: no $name bump pins in $db_file"
    exit 1
  }
  set points {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set vertical [expr {[$box getDY] >= [$box getDX]}]
      set length [expr {double(max([$box getDX], [$box getDY])) / $dbu}]
      set count [expr {max(1, int($length / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($index - ($count - 1) / 2.0) * $step}]
        lappend points [format {["M9", %.3f, %.3f]} \
          [expr {$vertical ? $x : $x + $offset}] [expr {$vertical ? $y + $offset : $y}]]
      }
    }
  }
  puts "sources.$name = \["
  puts "  [join $points ",\n  "],"
  puts "\]"
}
