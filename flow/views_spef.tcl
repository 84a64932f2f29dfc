source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $build/6_final.odb
source $platform/setRC.tcl

# one model of the extraction rules a session
set model $::env(EXTRACTION_MODEL)
define_process_corner -ext_model_index $model rc$model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/rpe_rc$model.spef.part
file rename -force $build/views/rpe_rc$model.spef.part $build/views/rpe_rc$model.spef
