source flow/setup.tcl

# The held layout from DEF, so that the router builds its access points afresh. Only
# the nets that the ECO changed are regular nets, and every other wire is a shape of
# a special net, which the router keeps as it is.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $build_dir/eco1_held.def
set block [ord::get_db_block]

# KEEP-OUTS
# The router keeps the minimum spacing to held shapes but does not check their corner
# spacing of 20 nm on M2 and M3 (M2.S.6 and M3.S.6 in sign-off's DRC). Where sign-off's
# routing check found a new wire at a held wire's corner, a small routing blockage on
# that layer keeps the new wire away.
set dbu [$block getDbUnitsPerMicron]
set half [expr {$dbu * 0.03}]
foreach line [split [string trim [exec cat eco/eco1_keepouts.txt]] \n] {
  if {[string match #* $line]} continue
  lassign $line layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {int($x - $half)}] [expr {int($y - $half)}] [expr {int($x + $half)}] [expr {int($y + $half)}]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

file mkdir $build_dir/reports
set drc_report $build_dir/reports/eco1_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers [router_markers $drc_report]
puts "eco1 route: $markers router DRC markers"
if {$markers > 0} {
  error "eco1 route: $markers DRC markers left"
}
write_def $build_dir/eco1_routed.def
