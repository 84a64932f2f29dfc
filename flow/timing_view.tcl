source flow/settings.tcl
set stage_corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 6_final func

# the view is written against an ideal driver, since the driving cell of the constraints would
# otherwise be counted into every arc
set_drive 0 [all_inputs]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name rpe_$::env(VIEW_CORNER) -cell_name rpe $build/views/rpe_$::env(VIEW_CORNER).lib
