source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 5_2_route $modes
set_mode func

# repair on extracted wires, then fill the rows
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin $hold_margin
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "route: final"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

source flow/check_layout.tcl
save_stage 5_3_fill
