source flow/setup.tcl
read_design $build_dir/6_2_eco_route.odb

# FILL
# The filler matches each gap to the threshold voltage of its neighbours, so every
# flavour in use needs its own fill cells.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Sign-off wants every row filled, so a site that the filler left empty stops the stage.
set block [ord::get_db_block]
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
        dict lappend covered [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set reach [$row_box xMin]
  foreach span [lsort -integer -index 0 [dict get $covered [$row_box yMin]]] {
    lassign $span left right
    if {$right <= $reach || $left >= [$row_box xMax]} continue
    if {$left > $reach} { incr gaps }
    set reach $right
  }
  if {$reach < [$row_box xMax]} { incr gaps }
}
if {$gaps > 0} {
  error "finish: $gaps gaps left in the rows after fill"
}

# OUTPUTS
write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical [concat TAPCELL_ASAP7_75t_L $fillers]
write_verilog -remove_cells $physical $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# GDS
# KLayout finds the LEFs named in the technology file relative to the DEF's folder, so
# the file is made for build/dbf_1200. Read from elsewhere, the DEF would lose its vias with
# only a warning. The SRAM has no layout and stays an empty cell.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x64.lef
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $build_dir

set cell_gds [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=dbf -rd in_def=$build_dir/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd layer_map= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/klayout.lyt -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/final.spef
}

set ::clock_tree_built 1
source constraints/shift.sdc
set stage 6_final_shift
source flow/report_timing.tcl

source constraints/func.sdc
set stage 6_final
source flow/report_timing.tcl
report_clock_skew -setup -scenes ss -digits 1 > $build_dir/reports/6_final_clock.rpt
report_clock_skew -hold -scenes ff -digits 1 >> $build_dir/reports/6_final_clock.rpt
