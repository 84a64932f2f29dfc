source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
set ::clock_tree_built 1
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
load_scenes 6_final func

# the model sweeps the slew at every input itself, so the constraints' driving cell does not enter it
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/budgets.tcl
budgets_on_wires func
set file $build/views/rpe_$view_corner.lib
file mkdir [file dirname $file]
write_timing_model -library_name rpe_$view_corner -cell_name rpe $file.part

# nominal conditions
# the model is written with 0.70 V and 25 C at every corner, so the conditions of the corner's own
# cell libraries are put in their place
set kit [lindex [dict get $corner_libraries $view_corner] 0]
set stream [open $kit]
if {[string match *.gz $kit]} {
  zlib push gunzip $stream
}
set header [read $stream 20000]
close $stream
set stream [open $file.part]
set text [read $stream]
close $stream
foreach key {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$key\\s*:\\s*(\[^;\]+);" $header -> value]} {
    error "timing view: $kit holds no $key"
  }
  if {![regsub "\\m$key : \[^;\]+;" $text "$key : [string trim $value];" text]} {
    error "timing view: the model holds no $key"
  }
}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([^)]+)\)} $header -> supply]} {
  error "timing view: $kit maps no VDD"
}
if {![regsub {voltage_map\("VDD", [^)]+\)} $text "voltage_map(\"VDD\", [string trim $supply])" text]} {
  error "timing view: the model maps no VDD"
}
set stream [open $file.part w]
puts -nonewline $stream $text
close $stream
file rename -force $file.part $file
