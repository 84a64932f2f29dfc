source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
load_scenes 6_final $modes
file mkdir $build/views

# constraints, one file a mode
# write_sdc names the slow corner's library in every set_driving_cell, which the timer refuses
# beside the libraries of another corner, so the name is taken out and the cell found by its own
foreach view_mode $modes {
  set file $build/views/rpe_$view_mode.sdc
  write_sdc -mode $view_mode -digits 3 $file.part
  set stream [open $file.part]
  set text [read $stream]
  close $stream
  regsub -all { -library \S+ -lib_cell } $text { -lib_cell } text
  set stream [open $file.part w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $file.part $file
}

# abstract
write_abstract_lef -bloat_occupied_layers $build/views/rpe.lef
