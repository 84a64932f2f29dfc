source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 5_1_grt $modes
set_mode func

global_route -congestion_report_file $build/5_1_congestion.rpt
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

global_connect
save_stage 5_2_route
