set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dbf"}]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Every way of not producing the report ends here, so that a make target fails with it.
proc stop {message} {
  puts "slew report: $message"
  exit 1
}

set database [setting SLEW_DB $build_dir/final.odb]
set parasitics [setting SLEW_SPEF $build_dir/final.spef]
set mode [setting SLEW_MODE func]
set corner [setting SLEW_CORNER SS]
set limit [setting SLEW_LIMIT]
set output [setting SLEW_OUT]
set net_names [setting SLEW_NETS]
set driver_pattern [setting SLEW_DRIVERS]

foreach file [list $database $parasitics constraints/$mode.sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "SLEW_LIMIT must be a slew in ps, not '$limit'"
}
if {$output eq ""} {
  stop "SLEW_OUT names no report file"
}
file mkdir [file dirname $output]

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

# DESIGN AND CONSTRAINTS
# Shift mode frees scan_en and test_mode, as the flow's shift repair does, so that the
# scan enable tree is timed.
if {[catch {
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
} message]} {
  stop "cannot time $database with $parasitics: $message"
}

# SELECTION
# A list of nets or a pattern of driver instance names narrows the report to those nets,
# for cells added by an ECO. Either must name at least one net.
set checking [expr {$net_names ne "" || $driver_pattern ne ""}]
if {$net_names ne ""} {
  set nets {}
  foreach name $net_names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      stop "no net $name"
    }
    lappend nets $net
  }
} elseif {$driver_pattern ne ""} {
  set nets {}
  foreach pin [get_pins -quiet -filter "direction == output" [lmap pattern $driver_pattern { string cat $pattern /* }]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    stop "no net is driven by an instance matching $driver_pattern"
  }
} else {
  set nets [get_nets *]
}

proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# WORST PIN SLEW OF EACH SIGNAL NET
# Output ports take their slew from the port's own pin. A net with any pin in a clock
# network is left out, since the clock tree has a limit of its own.
set output_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    dict lappend output_pins [[$bterm getNet] getName] [sta::get_port_pin [get_ports [$bterm getName]]]
  }
}
set scene [sta::cmd_scene]
set judged 0
set rows {}
foreach net $nets {
  set pins [get_pins -quiet -of_objects $net]
  set clock 0
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      set clock 1
      break
    }
  }
  if {$clock} continue
  if {[dict exists $output_pins [get_full_name $net]]} {
    lappend pins {*}[dict get $output_pins [get_full_name $net]]
  }
  if {![llength $pins]} continue
  incr judged

  set drivers {}
  set driver_slew 0.0
  set worst 0.0
  set worst_load ""
  set worst_load_slew -1.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {[$pin is_driver]} {
      lappend drivers $pin
      set driver_slew [expr {max($driver_slew, $slew)}]
    } elseif {$slew > $worst_load_slew} {
      set worst_load $pin
      set worst_load_slew $slew
    }
  }
  if {$worst <= $limit} continue

  set driver [lindex $drivers 0]
  set driver_name -
  set driver_cell port
  if {$driver ne ""} {
    set driver_name [get_full_name $driver]
    set driver_cell [get_property [$driver instance] ref_name]
  }
  set load_name [expr {$worst_load eq "" ? "-" : [get_full_name $worst_load]}]
  set module top
  foreach name [list $driver_name $load_name] {
    if {[regexp {^(u_[^/]+)/} $name -> found]} {
      set module $found
      break
    }
  }

  set xs {}
  set ys {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    lassign [location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {[llength $xs]} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set load [expr {[$net capacitance $scene max] * 1e15}]
  set fanout [expr {[llength $pins] - [llength $drivers]}]
  lappend rows [list $worst $driver_slew $load $fanout $module $driver_cell $span [get_full_name $net] $driver_name $load_name]
}
if {!$judged} {
  stop "no signal net to judge in $database"
}

# REPORT
set rows [lsort -real -decreasing -index 0 $rows]
set report [open $output w]
puts $report "# $mode $corner, $database with $parasitics, signal nets whose worst pin slew exceeds $limit ps"
puts $report [format "%-8s %-9s %-8s %-6s %-14s %-22s %-8s %s" "slew ps" "at driver" "load fF" fanout module "driver cell" "span um" "net, driver, worst load"]
foreach row $rows {
  lassign $row worst driver_slew load fanout module cell span net driver worst_load
  puts $report [format "%-8.1f %-9.1f %-8.2f %-6d %-14s %-22s %-8.1f %s %s %s" $worst $driver_slew $load $fanout $module $cell $span $net $driver $worst_load]
}

set over [llength $rows]
set summary [format "%s %s %s, %d of %d signal nets over %s ps" \
  [expr {$checking ? "slew check:" : "slew report:"}] $mode $corner $over $judged $limit]
if {$over} {
  lassign [lindex $rows 0] worst driver_slew load fanout module cell span net driver worst_load
  append summary [format ", worst %s %.1f ps at %s" $net $worst $worst_load]
}
puts $report $summary
close $report

if {$checking} {
  foreach row $rows {
    lassign $row worst driver_slew load fanout module cell span net driver
    puts [format "FAIL %s %.1f ps (at most %s), driven by %s" $net $worst $limit $driver]
  }
}
puts $summary
exit [expr {$checking && $over ? 1 : 0}]
