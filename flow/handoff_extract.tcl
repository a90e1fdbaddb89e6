set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir $::env(HANDOFF_BUILD)
set rules $platform_dir/rcx_patterns.rules

# RC CORNERS
# The platform's rules hold a single model, so the slow and the fast RC file are
# the same extraction. Rules with more models would need their own index here.
set models [regexp -all -line {^DensityModel\s+\d+} [exec cat $rules]]
if {$models != 1} {
  error "handoff extract: $rules holds $models models, expected one"
}

read_db $build_dir/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build_dir/handoff/dbf_rc_slow.spef
file copy -force $build_dir/handoff/dbf_rc_slow.spef $build_dir/handoff/dbf_rc_fast.spef
