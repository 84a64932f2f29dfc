# port budgets on extracted wires
# each port budget counts from a reference register that the constraints pick at the mean clock
# arrival of its clock when they are read. Read before extraction, they pick it on wires that take no
# time: on the final layout of r12 that register sat 12 ps after the rx mean at the slow corner, and
# an agent input read -7.9 ps in the route report. The sign-off reads its parasitics before the
# constraints, one corner a session. A session that times ports or writes them out therefore reads
# the constraints again once the wires are extracted, and extracts again, since a port load set after
# the parasitics is timed wrongly until they are read again (the sign-off's notes on timing)
proc budgets_on_wires {budget_modes} {
  global platform
  foreach budget_mode $budget_modes {
    read_sdc -mode $budget_mode constraints/$budget_mode.sdc
    set_mode $budget_mode
    set_propagated_clock [all_clocks]
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set_mode [lindex $budget_modes 0]
}
