source flow/settings.tcl
set build [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

read_db $build/3_place.odb
write_verilog $build/3_place.v
