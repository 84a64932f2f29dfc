source flow/settings.tcl
set stage_corners [list $::env(CORNER)]
source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build/$stage.odb

# port drivers and loads
# no clock is defined, so every clock pin takes the slew of its own tree and not an ideal one; the
# derates of the constraints stay out of the file, which holds the corner's own delays
read_sdc constraints/ports.sdc

# wires of the corner
# the sign-off extraction of the same layout is read where it is given, and the wires are extracted
# here otherwise
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# no clock is defined, so arcs that no timed path uses get their values too
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_FILE)
