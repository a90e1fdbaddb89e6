source flow/setup.tcl
set ::clock_tree_built 1
set drc_report $build_dir/reports/5_2_route_drc.rpt

if {$::env(ROUTE_STEP) eq "global"} {
  read_design $build_dir/4_cts.odb
  source constraints/func.sdc
  set_routing_layers -signal M2-M7 -clock M4-M7

  # GLOBAL ROUTE
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt

  # REPAIR ON GLOBAL ROUTES
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_design.rpt

  # Setup keeps the 15 ps margin of the tree stage.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_timing -hold -hold_margin 12
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_timing.rpt

  # SHIFT MODE REPAIR
  # As after the tree, scan_en stays free so that the links behind clock gates are timed,
  # and the scan enable net, which case analysis holds in func, gets its slew repaired on
  # the global routes. After routing its edge reached 327 ps at FF in run 11 and 340 ps
  # in run 13 with a 10% margin here, against the Liberty limit of 320 ps, so the margin
  # is 25%.
  source constraints/shift.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -global_routing
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -hold -hold_margin 12
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_shift.rpt

  # SETUP AGAIN
  # The hold and shift-mode repairs above took setup from +15.2 to +3.1 ps at 833 ps
  # (run 18), so func setup is repaired once more to the same margin.
  source constraints/func.sdc
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 15 -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_setup.rpt

  check_placement -verbose
  global_connect
  write_db $build_dir/5_1_grt.odb

  # REPORTS
  source constraints/shift.sdc
  estimate_parasitics -global_routing
  set stage 5_1_grt_shift
  source flow/report_timing.tcl

  source constraints/func.sdc
  estimate_parasitics -global_routing
  set stage 5_1_grt
  source flow/report_timing.tcl

  # Detailed routing takes the better part of an hour, so a global route that is far
  # off stops the flow here. Overflow already stops global_route itself.
  foreach corner [sta::scenes] {
    if {[sta::worst_slack -scene $corner -max] < -50 || [sta::worst_slack -scene $corner -min] < -10} {
      error "timing at $corner is too far off for detailed routing, see $build_dir/reports/5_1_grt_slack.rpt"
    }
  }
} else {
  read_design $build_dir/5_1_grt.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {![grt::have_routes]} {
    error "$build_dir/5_1_grt.odb holds no global routes"
  }

  # DETAILED ROUTE
  file delete $drc_report
  detailed_route \
    -output_drc $drc_report -output_maze $build_dir/reports/5_2_route_maze.log \
    -drc_report_iter_step 5 -verbose 1

  # ANTENNAS
  # The ASAP7 technology LEF has no antenna rules and the platform no diode, so the
  # check is expected to find nothing and there is nothing to repair with.
  set antennas [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]

  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets"
  }
  set markers [router_markers $drc_report]
  puts "route: $markers router DRC markers, $antennas antenna violations"

  # The database is written either way, so that a failed route can be inspected.
  write_db $build_dir/5_route.odb
  if {$markers > 0 || $antennas > 0} {
    error "detailed routing left $markers DRC markers and $antennas antenna violations"
  }
}
