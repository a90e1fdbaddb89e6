file mkdir $build_dir/reports
set report_prefix $build_dir/reports/$stage

# SLACK BY CORNER
set summary [open ${report_prefix}_slack.rpt w]
puts $summary [format "%-8s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner [sta::scenes] {
  puts $summary [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $summary

# WORST PATHS
# Setup at ss and hold at ff, the ten worst endpoints over every path group, stage by stage.
set fields {slew capacitance fanout input_pin net}
foreach {check corner} {max ss min ff} {
  set report ${report_prefix}_[expr {$check eq "max" ? "setup" : "hold"}].rpt
  set paths [lrange [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10 -sort_by_slack] 0 9]
  set endpoints [lmap path $paths {$path pin}]
  report_checks -path_delay $check -scenes $corner -group_path_count 10 -sort_by_slack -format end > $report
  foreach endpoint $endpoints {
    report_checks -path_delay $check -scenes $corner -to $endpoint -format full_clock_expanded \
      -fields $fields -digits 1 >> $report
  }
}

# UTILIZATION
# Cells, taps and macros over the L-shaped core.
set block [ord::get_db_block]
set core_area [core_area]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [switch [$master getType] { BLOCK { list macros } CORE_WELLTAP - ENDCAP { list taps } default { list cells } }]
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [open ${report_prefix}_utilization.rpt w]
puts $utilization [format "core L area   %9.1f um2" $core_area]
dict for {kind area} $areas {
  puts $utilization [format "%-13s %9.1f um2" $kind $area]
}
puts $utilization [format "utilization   %9.1f %%" [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
close $utilization

puts [exec cat ${report_prefix}_slack.rpt ${report_prefix}_utilization.rpt]
