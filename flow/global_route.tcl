set ::clock_tree_built 1
source flow/settings.tcl
set stage_corners $corners
source flow/setup.tcl
load_scenes 4_cts $modes
set_mode func

# layer adjustments
# the lower layers keep their reserve for pin access; M5 to M7 hold no cell pins, and M6 over the
# parking buffer carries the wires between its pin channels, so they keep a smaller one
set_global_routing_layer_adjustment M2-M4 $route_adjustment
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_failing_paths -format tsv -max_count 200 -file $build/5_1_failing_before.tsv

# repair on the global routes, rerouting only the nets that it touches
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
puts "global route: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_failing_paths -format tsv -max_count 200 -file $build/5_1_failing.tsv

global_connect
source flow/check_layout.tcl
save_stage 5_1_grt
