source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
load_scenes 6_final $modes
file mkdir $build/views

# port budgets with their reference registers taken on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/budgets.tcl
budgets_on_wires $modes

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

# reserved M7 tracks open in the abstract
# the abstract covers every used layer whole, which would bar the top's buses from the M7 tracks
# that the block leaves them, so the M7 cover is cut into strips that keep each reserved track
# and its spacing to the block's wires on the neighbouring tracks free
set stream [open $build/views/rpe.lef]
set text [read $stream]
close $stream
set obstruction [string first "\n  OBS\n" $text]
if {$obstruction < 0 || ![regexp -start $obstruction -indices {\n    LAYER M7 ;\n(\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n)} $text -> cover]} {
  error "views: no M7 obstruction in the abstract"
}
regexp -start $obstruction {\n    LAYER M7 ;\n\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n} $text -> left bottom right top
set half_gap [expr {$m7_pitch - $m7_pitch / 4.0}]
set strips ""
for {set track $m7_reserved} {$track < $right} {set track [expr {$track + $m7_period}]} {
  append strips [format "     RECT %.3f %s %.3f %s ;\n" $left $bottom [expr {$track - $half_gap}] $top]
  set left [expr {$track + $half_gap}]
}
append strips [format "     RECT %.3f %s %s %s ;\n" $left $bottom $right $top]
set text [string replace $text [lindex $cover 0] [lindex $cover 1] $strips]
set stream [open $build/views/rpe.lef w]
puts -nonewline $stream $text
close $stream
