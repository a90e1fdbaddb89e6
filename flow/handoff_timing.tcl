set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $build_dir/handoff/work
set view dbf_${mode}_$corner

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every view the
# slow corner's clock-to-output. The clock gates' arcs are mended as for the SDC views,
# or shift mode would lose every register behind a gate.
source $platform_dir/liberty_suppressions.tcl
source scripts/timer_liberty.tcl
set libraries [read_timer_liberty $platform_dir $corner 1 $work/liberty]

# DESIGN
read_db $build_dir/final.odb
read_spef [expr {$corner eq "FF" ? "$build_dir/handoff/dbf_rc_fast.spef" : "$build_dir/handoff/dbf_rc_slow.spef"}]

# The run-time SDC has no set_driving_cell, which write_timing_model would count
# into every arc through the clock port.
set ::clock_tree_built 1
source $work/$mode.sdc

# RAW MODEL
write_timing_model -library_name $view -cell_name dbf $work/$view.raw.lib

# DERATED ARCS
# write_timing_model sets the SDC's derates aside, so every arc is timed again here
# with them, and with the budget's drivers back on the inputs, so that the clock
# tree sees the slew it will have at the top. Each figure then loses the delay of
# the driver into the port's lumped load, which the top adds itself.
set constraint_lines [split [exec cat constraints/$mode.sdc] \n]
foreach line $constraint_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    eval $line
  }
}
sta::worst_slack_cmd max

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc pin_arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

# DRIVER PROBE
# OpenSTA runs the driver into a netlist of single buffers, one an input, each port
# loaded with its pin capacitance from the raw model as a top would see it.
set raw [exec cat $work/$view.raw.lib]
set clocks {}
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "clock [get_full_name $clock] does not rise at time 0"
  }
  lappend clocks [get_full_name $clock]
}
set inputs [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
set probe $work/$view.probe
set netlist [open $probe.v w]
set script [open $probe.tcl w]
puts $netlist "module probe ([join [lmap index [lsearch -all $inputs *] {string cat port_$index}] {, }]);"
foreach library $libraries {
  puts $script "read_liberty $library"
}
puts $script "read_verilog $probe.v\nlink_design probe"
foreach line $constraint_lines {
  if {[regexp {^\s*set_driving_cell\s} $line] || ([regexp {^\s*set_timing_derate\s} $line] && ![string match {*\[*} $line])} {
    puts $script $line
  }
}
puts $script "set_input_delay 0 \[all_inputs\]"
puts $script "set buffer_pin \[get_property \[get_lib_pins */BUFx2_ASAP7_75t_R/A\] capacitance\]"
foreach name $inputs index [lsearch -all $inputs *] {
  set pattern "pin\\(\"[string map {[ {\[} ] {\]}} $name]\"\\) \\x7b\\s*direction : input;\\s*(?:clock : true;\\s*)?capacitance : (\[0-9.\]+);"
  if {![regexp $pattern $raw -> load]} {
    error "no input pin $name in the raw model"
  }
  puts $netlist "  input port_$index;\n  BUFx2_ASAP7_75t_R load_$index (.A(port_$index));"
  puts $script "set_load -pin_load \[expr {$load - \$buffer_pin}\] \[get_ports port_$index\]"
}
puts $netlist "endmodule"
puts $script "sta::worst_slack_cmd max"
puts $script "foreach index \[lsearch -all {$inputs} *\] {"
puts $script "  set vertex \[lindex \[\[get_pins load_\$index/A\] vertices\] 0\]"
puts $script "  foreach edge {rise fall} { foreach side {max min} {"
puts $script "    puts \"PROBE \$index \$edge \$side \[\[sta::vertex_worst_arrival_path_rf \$vertex \$edge \$side\] arrival\]\""
puts $script "  } }\n}"
close $netlist
close $script
set drive {}
foreach {-> index edge side delay} [regexp -all -inline -line {^PROBE (\d+) (\w+) (\w+) (\S+)$} [exec sta -no_init -no_splash -exit $probe.tcl 2>@1]] {
  dict set drive [lindex $inputs $index] $edge $side $delay
}
if {[dict size $drive] != [llength $inputs]} {
  error "driver probe gave [dict size $drive] of [llength $inputs] inputs"
}

set arcs [open $work/$view.arcs w]
foreach port [lsort -dictionary -index 0 [lmap port [all_inputs] {list [get_full_name $port] $port}]] {
  lassign $port name port
  if {$name in $clocks} continue
  foreach edge {rise fall} {
    foreach side {max min} check {setup hold} {
      set worst {}
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
        if {[$path_end is_output_delay]} {
          error "$name reaches output [get_full_name [get_property $path_end endpoint]]: combinational arcs are not carried"
        }
        set clock [get_full_name [$path_end target_clk]]
        set start [pin_arrival [sta::get_port_pin $port] $edge $side]
        set data [expr {[$path_end data_arrival_time] - $start - [dict get $drive $name $edge $side]}]
        if {[$path_end is_path_delay]} {
          set margin [expr {$data + [$path_end margin]}]
        } elseif {$check eq "setup"} {
          set latency [expr {[$path_end target_clk_delay] - [dict get $drive $clock rise min]}]
          set margin [expr {$data - $latency + [$path_end margin]}]
        } else {
          set latency [expr {[$path_end target_clk_delay] - [dict get $drive $clock rise max]}]
          set margin [expr {$latency - $data + [$path_end margin]}]
        }
        if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
          dict set worst $clock $margin
        }
      }
      dict for {clock margin} $worst {
        puts $arcs "$check\t$name\t$edge\t$clock\t[picoseconds $margin]"
      }
    }
  }
}

# The fast view carries the early clock-to-output for hold at the top, the others
# the late one for setup.
set side [expr {$corner eq "FF" ? "min" : "max"}]
foreach port [lsort -dictionary -index 0 [lmap port [all_outputs] {list [get_full_name $port] $port}]] {
  lassign $port name port
  set load [sta::port_ext_pin_cap $port max]
  foreach edge {rise fall} {
    set worst {}
    foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 50 -endpoint_path_count 5] {
      set clock [get_full_name [get_property $path_end startpoint_clock]]
      set arrival [expr {[$path_end data_arrival_time] - [dict get $drive $clock rise $side]}]
      if {![dict exists $worst $clock] || ($side eq "max" ? $arrival > [dict get $worst $clock] : $arrival < [dict get $worst $clock])} {
        dict set worst $clock $arrival
      }
    }
    dict for {clock arrival} $worst {
      puts $arcs "clock_to_output\t$name\t$edge\t$clock\t[picoseconds $arrival]\t[format %.3f [expr {$load * 1e15}]]"
    }
  }
}

# BUDGET REFERENCE
# Port budgets count from the register that at_mean_arrival names, so the view
# states that register's clock arrival from the block's clock port.
foreach clock $clocks {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set late [expr {[pin_arrival $reference rise max] - [dict get $drive $clock rise max]}]
  set early [expr {[pin_arrival $reference rise min] - [dict get $drive $clock rise min]}]
  puts $arcs "reference\t[get_full_name $reference]\trise\t$clock\t[picoseconds $late]\t[picoseconds $early]"
}
close $arcs
puts "handoff timing: $view written"
