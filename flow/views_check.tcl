source flow/settings.tcl
set stage_corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# the hand-off netlist, one mode's constraints and the parasitics, as the top reads them
read_verilog $::env(VIEW_NETLIST)
link_design rpe
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# outputs that drive nothing have no wire and so no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set loadless 0
foreach name [regexp -all -inline {\S+/\S+} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL}
      && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
  } else {
    incr loadless
  }
}
if {![regexp {(\d+) partially unannotated} $annotation -> partial]} {
  error "views check: no count of partly annotated drivers"
}
puts "views check: $missing drivers with loads and no parasitics, $partial in part, $loadless drivers without loads"

puts "views check: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts "views check: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
