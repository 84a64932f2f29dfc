source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 5_3_fill $modes

# routing and wiring
# the router's own check runs again on the filled layout, and the CI gate reads its report
drt::check_drc -output_file $build/6_final_drc.rpt
set faults [check_wiring]
if {$faults > 0} {
  error "final: check_wiring found $faults faults"
}

save_stage 6_final

# the netlist is written last, so that it is never older than the database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
