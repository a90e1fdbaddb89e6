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

# Latency and skew over the clock pins of every register, SRAM and clock gate, from
# report_clock_latency, and the worst setup and hold skew between launch and capture
# pins, with reconvergence credit, from report_clock_skew.
proc latency_range {clock corner} {
  global build_dir
  report_clock_latency -clock $clock -scenes $corner -digits 1 > $build_dir/reports/clock_latency.tmp
  set text [exec cat $build_dir/reports/clock_latency.tmp]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> low high]} {
    error "clock report: no latency for $clock at $corner"
  }
  return [list $low $high]
}

proc path_skew {clock corner check} {
  global build_dir
  report_clock_skew -$check -scenes $corner -digits 1 > $build_dir/reports/clock_skew.tmp
  set text [exec cat $build_dir/reports/clock_skew.tmp]
  set block ""
  foreach part [split [string map [list "\nClock " \x01] "\n$text"] \x01] {
    if {[lindex [split $part \n] 0] eq $clock} {
      set block $part
    }
  }
  if {![regexp "(\[-\\d.\]+)\\s+$check skew" $block -> skew]} {
    error "clock report: no $check skew for $clock at $corner"
  }
  return $skew
}

set ::clock_tree_built 1
set report [open $build_dir/reports/clock_tree.rpt w]
set header [format "%-6s %-9s %-7s %9s %9s %9s %9s %11s %10s" mode clock corner "min ps" "mean ps" "max ps" "range ps" "setup skew" "hold skew"]
puts $report $header
puts $header
# Shift mode holds scan_en at 1, which OpenSTA passes through no clock gate, so scan_en
# and test_mode are left free there, as in the flow's shift repair.
foreach mode {func shift} {
  source constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach clock {clk ring_clk} {
    foreach corner {ss tt ff} {
      lassign [latency_range $clock $corner] low high
      set line [format "%-6s %-9s %-7s %9.1f %9.1f %9.1f %9.1f %11.1f %10.1f" $mode $clock $corner $low \
        [mean_clock_arrival $clock $corner] $high [expr {$high - $low}] \
        [path_skew $clock $corner setup] [path_skew $clock $corner hold]]
      puts $report $line
      puts $line
    }
  }
}
close $report
file delete $build_dir/reports/clock_latency.tmp $build_dir/reports/clock_skew.tmp
