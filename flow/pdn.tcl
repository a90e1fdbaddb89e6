source flow/setup.tcl
read_design $build_dir/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M8 and M6 carry the supply east and west. The south strip east of the last VDD bump
# column is 85 um long, so M6 takes the widest strap it allows at twice the density.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.072 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 1.0
# Straps wider than 1 um need 1 um of space beside a long run on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the V6 and V8 spacing rules of the DRC
# deck, so both arrays get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The M5 straps over each SRAM have 2.5 times the core density, sized for about
# 4 W/mm2 from its M4 supply stripes up to M6 and the core straps above.
define_pdn_grid -macro -name sram -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BUMP PINS
# Each landing becomes pin shapes on the M9 straps of its own net under it, so
# that analysis and sign-off feed the grid where the bumps are. Bumps over the
# notch are not ours.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} { lappend straps($name) $wire }
    }
  }
}

set half [ord::microns_to_dbu [expr {$bump_landing / 2}]]
set landings {}
for {set column 0} {[set x [ord::microns_to_dbu [expr {$bump_origin + $column * $bump_pitch}]]] < [$die xMax]} {incr column} {
  for {set row 0} {[set y [ord::microns_to_dbu [expr {$bump_origin + $row * $bump_pitch}]]] < [$die yMax]} {incr row} {
    if {$x > [$notch xMin] && $y > [$notch yMin]} continue
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set port [$block findBTerm $name]
    set shapes 0
    foreach wire $straps($name) {
      set x1 [expr {max($x - $half, [$wire xMin])}]
      set x2 [expr {min($x + $half, [$wire xMax])}]
      set y1 [expr {max($y - $half, [$wire yMin])}]
      set y2 [expr {min($y + $half, [$wire yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} continue
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      incr shapes
    }
    if {$shapes == 0} {
      error "the $name bump at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) lands on no M9 strap"
    }
    lappend landings [format "%-4s %7.2f %7.2f %d" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $shapes]
  }
}

# REPORT
file mkdir $build_dir/reports
set report [open $build_dir/reports/pdn.rpt w]
puts $report "net  x       y       strap pins"
puts $report [join $landings \n]
close $report
puts [exec cat $build_dir/reports/pdn.rpt]

# CHECKS
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] > [$notch xMin] && [$wire yMax] > [$notch yMin]} {
        error "a $name shape at ([ord::dbu_to_microns [$wire xMin]], [ord::dbu_to_microns [$wire yMin]]) reaches into the notch"
      }
    }
  }
}

check_power_grid -net VDD -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_vss.rpt

write_db $build_dir/2_3_pdn.odb
