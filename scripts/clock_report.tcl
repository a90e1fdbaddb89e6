source flow/setup.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "clock report: missing $file"
    exit 1
  }
}
read_design $database
foreach corner {ss ff tt} {
  read_spef -corner $corner $parasitics
}

# Late arrival of the rising edge at a clock pin, by clock and corner.
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      dict set found $clock $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc sink_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    return gate
  } elseif {[string match fakeram* $cell]} {
    return sram
  }
  return register
}

# The worst setup and hold skew between launch and capture pins, with reconvergence
# credit, as report_clock_skew gives it.
proc path_skews {corner check} {
  global build_dir
  report_clock_skew -$check -scenes $corner -digits 1 > $build_dir/reports/clock_skew.tmp
  set text [exec cat $build_dir/reports/clock_skew.tmp]
  set skews {}
  foreach part [split [string map [list "\nClock " \x01] "\n$text"] \x01] {
    if {[regexp "(\[-\\d.\]+)\\s+$check skew" $part -> skew]} {
      dict set skews [lindex [split $part \n] 0] $skew
    }
  }
  return $skews
}

set ::clock_tree_built 1
set report [open $build_dir/reports/clock_tree.rpt w]
set header [format "%-6s %-9s %-7s %-9s %6s %8s %8s %8s %8s" mode clock corner sinks count "min ps" "mean ps" "max ps" "range"]
puts $report "Late arrival of the rising edge at each kind of clock pin"
puts $report $header

# Shift mode holds scan_en at 1, which OpenSTA passes through no clock gate, so scan_en
# and test_mode are left free there, as in the flow's shift repair.
set skews {}
foreach mode {func shift} {
  source constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  sta::worst_slack_cmd max
  set times {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set kind [sink_kind $pin]
    dict for {clock corners} [arrivals $pin] {
      dict for {corner time} $corners {
        dict lappend times [list $clock $corner $kind] $time
      }
    }
  }
  set setup_skews {}
  set hold_skews {}
  foreach corner {ss tt ff} {
    dict set setup_skews $corner [path_skews $corner setup]
    dict set hold_skews $corner [path_skews $corner hold]
  }
  foreach clock {clk ring_clk} {
    foreach corner {ss tt ff} {
      foreach check {setup hold} {
        if {![dict exists [set ${check}_skews] $corner $clock]} {
          error "clock report: no $check skew for $clock at $corner"
        }
      }
      foreach kind {register gate sram} {
        if {![dict exists $times [list $clock $corner $kind]]} continue
        set values [dict get $times [list $clock $corner $kind]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
        puts $report [format "%-6s %-9s %-7s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock $corner $kind \
          [llength $values] $low $mean $high [expr {$high - $low}]]
      }
      lappend skews [format "%-6s %-9s %-7s %11.1f %10.1f" $mode $clock $corner \
        [dict get $setup_skews $corner $clock] [dict get $hold_skews $corner $clock]]
    }
  }
}
puts $report ""
puts $report "Worst skew between launch and capture pins, with reconvergence credit"
puts $report [format "%-6s %-9s %-7s %11s %10s" mode clock corner "setup skew" "hold skew"]
puts $report [join $skews \n]
close $report
file delete $build_dir/reports/clock_skew.tmp
puts [exec cat $build_dir/reports/clock_tree.rpt]
