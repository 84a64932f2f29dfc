# port budgets on extracted wires
# the constraints pick each port budget's reference register at the mean clock arrival when they are
# read, so a session that times ports reads them again once the wires are extracted, and extracts again
# to time the port loads that they set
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
