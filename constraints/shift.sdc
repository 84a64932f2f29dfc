set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode
# both test controls are high while the chains shift
set_case_analysis 1 [get_ports {test_mode test_se}]

# clock legs
# every flop shifts on scan_clk; the pll legs are cut at their merge because the pulse counter that
# closes them is cleared through a synchronizer, which the timer can't follow
set_case_analysis 0 [get_pins {u_occ_rx.u_leg_or/A u_occ_host.u_leg_or/A u_reg_mux.u_or/A}]
set_case_analysis 0 [get_pins {u_occ_rx.u_flop_mux.u_or/A u_occ_host.u_flop_mux.u_or/A}]

source $constraints/ports.sdc
source /opt/signoff/sdc.tcl

# the tester drives and strobes every port on scan_clk
foreach {inputs outputs} [list $ingress_inputs $ingress_outputs $agent_inputs $agent_outputs \
    $host_inputs $host_outputs $register_inputs $register_outputs $test_inputs {} \
    $scan_inputs $scan_outputs $reset_inputs {}] {
  port_budget scan_clk 5000 $inputs $outputs
}

source $constraints/controllers.sdc

# pll gates
# in shift the pulse counters run on scan_clk and hold both pll gates closed, so their enables cross
# from scan_clk into the pll clocks; they are bounded to one tester period like the other test inputs
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] \
  -to [get_pins {u_occ_rx.u_pll_gate.u_icg/ENA u_occ_host.u_pll_gate.u_icg/ENA}]
set_false_path -hold -from [get_clocks scan_clk] \
  -to [get_pins {u_occ_rx.u_pll_gate.u_icg/ENA u_occ_host.u_pll_gate.u_icg/ENA}]
