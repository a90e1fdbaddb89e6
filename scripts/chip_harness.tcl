set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set side $::env(HARNESS_SIDE)
set corner $::env(HARNESS_CORNER)
set sdc constraints/func.sdc
set check [expr {$corner eq "SS" ? "max" : "min"}]

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

if {$side eq "flat"} {
  # FLAT BLOCK
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_verilog $::env(HARNESS_NETLIST)
  link_design dbf
  read_spef $::env(HARNESS_SPEF)
  set ::clock_tree_built 1
  source $sdc
} else {
  # CHIP TOP
  # The platform's tech LEF has its OVERLAP layer commented out, so the harness
  # reads a run-time copy with it defined, or the block's outline would be lost.
  read_lef $::env(HARNESS_TECH_LEF)
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(HARNESS_LEF)
  read_liberty $::env(HARNESS_LIB)

  set ports {}
  set outline {}
  foreach line [split [string trim [exec cat $::env(HARNESS_PINS)]] \n] {
    if {[regexp {^# outline: die ([0-9.]+) x ([0-9.]+) um, notch x > ([0-9.]+) um and y > ([0-9.]+) um} $line -> width height notch_x notch_y]} {
      set outline [list $width $height $notch_x $notch_y]
    }
    if {[string match "#*" $line]} continue
    if {[llength $line] != 7} {
      error "harness: unparsed pin order line: $line"
    }
    lassign $line name edge order layer x y direction
    dict set ports $name [list $edge $layer $x $y $direction]
  }
  if {$outline eq ""} {
    error "harness: no outline line in $::env(HARNESS_PINS)"
  }

  # Top wrapper with every block port brought out under its own name.
  set buses {}
  foreach name [dict keys $ports] {
    set direction [lindex [dict get $ports $name] 4]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $high]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set declarations {}
  set connections {}
  dict for {base info} $buses {
    lassign $info direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $::env(HARNESS_WORK)/chip_top.v
  set file [open $wrapper w]
  puts $file "module chip_top ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  dbf u_dbf (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design chip_top

  # PLACEMENT
  set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
  initialize_floorplan -site [$site getName] -die_area {0 0 260 180} -core_area {5 5 255 175}
  set block [ord::get_db_block]
  set dbf [$block findInst u_dbf]
  set origin_x [ord::microns_to_dbu 21.6]
  set origin_y [ord::microns_to_dbu 21.6]
  $dbf setOrient R0
  $dbf setLocation $origin_x $origin_y
  $dbf setPlacementStatus FIRM

  # LEF CHECKS
  # The OVERLAP shapes must cover the L exactly, no shape of the block may reach
  # into the notch, and every pin must sit where the pin order says, on an outer
  # edge of the L.
  lassign [lmap value $outline {ord::microns_to_dbu $value}] width height notch_x notch_y
  set master [$dbf getMaster]
  set lef_errors {}
  set overlap_area 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set inside [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
    if {[$layer getType] eq "OVERLAP"} {
      set overlap_area [expr {$overlap_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    if {$inside} {
      lappend lef_errors "obstruction on [$layer getName] reaches the notch at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
  set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
  if {abs($overlap_area - $l_area) > 1} {
    lappend lef_errors [format "OVERLAP covers %.3f um2, the L %.3f um2" [expr {$overlap_area / 1e6}] [expr {$l_area / 1e6}]]
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $ports $name]} {
      lappend lef_errors "pin $name is not in the pin order"
      continue
    }
    lassign [dict get $ports $name] edge layer x y
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set center_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set center_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMax] >= $notch_x && [$box yMax] >= $notch_y} {
          lappend lef_errors "pin $name lies on the notch edge at ($center_x, $center_y)"
        } elseif {[[$box getTechLayer] getName] ne $layer || abs($center_x - $x) > 0.0015 || abs($center_y - $y) > 0.0015} {
          lappend lef_errors "pin $name at $center_x $center_y on [[$box getTechLayer] getName], the pin order has $x $y on $layer"
        }
      }
    }
  }

  # CONSTRAINTS
  # The block's SDC is read as signed off. Its budgets count from the mean clock
  # arrival inside the block, which the view states from the clock port, so each
  # port delay is moved by that arrival and hung on the block's clock pin.
  set arrivals {}
  foreach line [split [exec cat $::env(HARNESS_ARRIVAL)] \n] {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign $line mode view_corner clock late early
    if {$mode eq "func" && $view_corner eq $corner} {
      dict set arrivals $clock [dict create max $late min $early]
    }
  }
  if {![dict size $arrivals]} {
    error "harness: no func $corner arrivals in $::env(HARNESS_ARRIVAL)"
  }

  proc at_mean_arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    return [list -clock $clock -reference_pin [get_pins u_dbf/$clock]]
  }

  namespace eval ::harness {}
  foreach command {set_input_delay set_output_delay} {
    rename $command ::harness::$command
    proc $command {args} [string map [list COMMAND $command] {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      if {[lsearch -exact $args -reference_pin] < 0} {
        return [::harness::COMMAND {*}$args]
      }
      set sides {}
      foreach side {max min} {
        if {"-$side" in $args} {
          lappend sides $side
        }
      }
      if {$sides eq ""} {
        set sides {max min}
      }
      foreach side $sides {
        set words [lsearch -all -inline -not -regexp $args {^-(max|min)$}]
        set value [lindex $words end-1]
        set shift [dict get $::arrivals $clock $side]
        set value [expr {"COMMAND" eq "set_input_delay" ? $value + $shift : $value - $shift}]
        ::harness::COMMAND {*}[lreplace $words end-1 end-1 $value] -$side
      }
    }]
  }

  set text [exec cat $sdc]
  regsub -line {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $text "" text
  eval $text

  # The view carries the block's derates already.
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */dbf]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */dbf]
}

# PORT SLACKS
# Inputs take their worst path out, outputs their worst path in, at SS for setup
# and at FF for hold.
set out [open $::env(HARNESS_OUT) w]
if {$side ne "flat"} {
  foreach error $lef_errors {
    puts $out "lef\t$error"
  }
}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  if {[get_clocks -quiet $port] ne ""} continue
  set direction [get_property [get_ports $port] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path_ends [find_timing_paths $option [get_ports $port] -path_delay $check]
  if {$path_ends eq ""} {
    puts $out "$port\t$direction\tnone"
  } else {
    puts $out "$port\t$direction\t[format %.3f [get_property [lindex $path_ends 0] slack]]"
  }
}
close $out
puts "harness: $side $corner port slacks written"
