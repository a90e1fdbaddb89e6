source flow/setup.tcl
read_design $build_dir/1_synth.v
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc box_dbu {x1 y1 x2 y2} {
  return [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
}

proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [list [ord::dbu_to_microns [lindex $tracks 0]] \
               [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
}

# OUTLINE
set die_width 214.8
set aspect 1.6
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin 1.08

# The notch corner snaps down to the site and row grid, which can only enlarge it.
set die_height [format %.3f [expr {$die_width / $aspect}]]
set notch_x [snap [expr {$die_width * (1 - $notch_width_fraction)}] $site_width]
set notch_y [snap [expr {$die_height * (1 - $notch_height_fraction)}] $row_height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_y - $core_margin}]

# Rows follow the L polygon, so none are made in the notch.
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $inner_y \
                   $inner_x $inner_y $inner_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl
lassign [track_grid [$tech findLayer M4]] track_offset track_pitch

set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set row_top [ord::dbu_to_microns $row_top]

# NOTCH KEEPOUT
set notch [box_dbu $notch_x $notch_y $die_width $die_height]
odb::dbBlockage_create $block {*}$notch
for {set level 1} {$level <= 9} {incr level} {
  odb::dbObstruction_create $block [$tech findLayer M$level] {*}$notch
}

# SRAM PAIRS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in the macro name [$inst getName]"
  }
  dict set srams $bank $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $srams]]"
}

set sram_master [[dict get $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set channel 10.8            ;# prefetch, write pairing and hold buffers of one slot
set band 13.5               ;# input register and window between the pair rows
set halo 1.08

# Pin rows land on M4 tracks only when the macro origin sits on the track pitch.
set pair_width [expr {2 * $sram_width + $channel}]
set column_x [list $core_left [snap [expr {$bump_pitch + ($bump_pitch - $pair_width) / 2}] $site_width]]
set top_y [snap [expr {$row_top - $sram_height}] $track_pitch]
set row_y [list $top_y [snap [expr {$top_y - $band - $sram_height}] $track_pitch]]

for {set slot 0} {$slot < 4} {incr slot} {
  set x [lindex $column_x [expr {$slot % 2}]]
  set y [lindex $row_y [expr {$slot / 2}]]
  place_macro -macro_name [[dict get $srams [expr {2 * $slot}]] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $srams [expr {2 * $slot + 1}]] getName] \
    -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
source flow/pin_order.tcl

set west_low [expr {[lindex $row_y 1] + $sram_height + $halo}]
set west_high [expr {[lindex $row_y 0] - $halo}]
set north_low [expr {[lindex $column_x 1] + $pair_width + $halo}]
set north_high [expr {$notch_x - $core_margin}]
set pin_spans [dict create \
  west       [list M4 $west_low $west_high] \
  south      [list M5 [expr {0.40 * $die_width}] [expr {0.50 * $die_width}]] \
  south_test [list M5 [expr {0.55 * $die_width}] [expr {0.65 * $die_width}]] \
  north      [list M5 $north_low $north_high]]

set pin_length 0.084
set placed_pins {}
dict for {edge span} $pin_spans {
  lassign $span layer low high
  set names {}
  foreach pattern $pin_order($edge) {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {$matched eq ""} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  lassign [track_grid [$tech findLayer $layer]] offset pitch
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {[snap [expr {$low + ($index + 0.5) * $step - $offset}] $pitch] + $offset}]
    switch -glob $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $along] \
                -pin_size [list $pin_length $width] -force_to_die_boundary }
      south* { place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_length / 2}]] \
                -pin_size [list $width $pin_length] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $pin_length / 2}]] \
                -pin_size [list $width $pin_length] -force_to_die_boundary }
    }
    dict set placed_pins $name $edge
    incr index
  }
}

# CHECKS
foreach port [$block getBTerms] {
  if {![dict exists $placed_pins [$port getName]]} {
    error "port [$port getName] has no place in flow/pin_order.tcl"
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMax] > [lindex $notch 0] && [$shape yMax] > [lindex $notch 1]} {
        error "port [$port getName] lies on the notch"
      }
    }
  }
}

set m4_offset [ord::microns_to_dbu $track_offset]
set m4_pitch [ord::microns_to_dbu $track_pitch]
dict for {bank inst} $srams {
  set box [$inst getBBox]
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "bank $bank is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {($center - $m4_offset) % $m4_pitch} {
      error "bank $bank pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# Judged within each row alone, which is stricter than along the shared wells.
set tap_limit 30.0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centers {}
  if {[dict exists $taps [$box yMin]]} {
    foreach center [dict get $taps [$box yMin]] {
      if {$center > [$box xMin] && $center < [$box xMax]} { lappend centers $center }
    }
  }
  if {$centers eq ""} {
    error "row [$row getName] has no tap"
  }
  set centers [lsort -integer $centers]
  set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  if {[ord::dbu_to_microns $reach] > $tap_limit} {
    error [format "row %s reaches %.1f um from a tap" [$row getName] [ord::dbu_to_microns $reach]]
  }
}

# Each bump cell is the 50 um square around one bump, counted in SRAM areas.
set sram_area [expr {$sram_width * $sram_height}]
set bump_load {}
dict for {bank inst} $srams {
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
  for {set column [expr {int($x1 / $bump_pitch)}]} {$column * $bump_pitch < $x2} {incr column} {
    for {set row [expr {int($y1 / $bump_pitch)}]} {$row * $bump_pitch < $y2} {incr row} {
      set overlap_x [expr {min($x2, ($column + 1) * $bump_pitch) - max($x1, $column * $bump_pitch)}]
      set overlap_y [expr {min($y2, ($row + 1) * $bump_pitch) - max($y1, $row * $bump_pitch)}]
      set load [expr {[dict exists $bump_load "$column $row"] ? [dict get $bump_load "$column $row"] : 0.0}]
      dict set bump_load "$column $row" [expr {$load + $overlap_x * $overlap_y / $sram_area}]
    }
  }
}
dict for {cell load} $bump_load {
  if {$load > 2.0} {
    error [format "bump cell %s carries %.2f SRAMs" $cell $load]
  }
}

# REPORT
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]

set core_area [core_area]
set row_area 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  switch [[$inst getMaster] getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
foreach name {row_area cell_area tap_area macro_area} {
  set $name [expr {[set $name] / $dbu_area}]
}

puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "notch              x > %.3f um, y > %.3f um" $notch_x $notch_y]
puts $report [format "core L area        %.1f um2 (rows %.1f um2)" $core_area $row_area]
puts $report [format "synthesized cells  %.1f um2" $cell_area]
puts $report [format "taps               %.1f um2" $tap_area]
puts $report [format "macros             %.1f um2" $macro_area]
puts $report [format "utilization        %.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
puts $report "bank  orient  x1        y1        x2        y2"
dict for {bank inst} [lsort -stride 2 -integer $srams] {
  set box [$inst getBBox]
  puts $report [format "%-5d %-7s %-9.3f %-9.3f %-9.3f %-9.3f" $bank [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report [format "channel between the banks of a slot  %.3f um" $channel]
puts $report [format "gap between the pair columns         %.3f um" [expr {[lindex $column_x 1] - [lindex $column_x 0] - $pair_width}]]
puts $report [format "band between the pair rows           %.3f um" [expr {[lindex $row_y 0] - [lindex $row_y 1] - $sram_height}]]
puts $report ""
puts $report "bump cell  SRAMs"
dict for {cell load} [lsort -stride 2 $bump_load] {
  puts $report [format "%-10s %.2f" $cell $load]
}
puts $report ""
puts $report "edge        pins  from      to"
dict for {edge span} $pin_spans {
  set count [llength [dict keys [dict filter $placed_pins value $edge]]]
  puts $report [format "%-11s %-5d %-9.3f %-9.3f" $edge $count [lindex $span 1] [lindex $span 2]]
}
close $report
puts [exec cat $build_dir/reports/floorplan.rpt]

write_db $build_dir/2_1_floorplan.odb
