source flow/setup.tcl

# The wires routed for the ECO's nets go into the database of the ECO, whose other
# nets keep the 1.0 wires as they are.
read_db $build_dir/5_1_eco1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nets 0
foreach line [split [string trim [exec cat $build_dir/eco1_wires.txt]] \n] {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco1 splice: no net [lindex $words 1]"
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    path { $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED }
    point { $encoder addPoint {*}[lrange $words 1 end] }
    via { $encoder addTechVia [$tech findVia [lindex $words 1]] }
    rect { $encoder addRect {*}[lrange $words 1 end] }
    end { $encoder end }
    default { error "eco1 splice: unread line $line" }
  }
}
puts "eco1 splice: $nets nets"
if {![design_is_routed -verbose]} {
  error "eco1 splice: unrouted nets are left"
}
write_db $build_dir/5_route.odb
