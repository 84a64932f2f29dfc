set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode
# the test controls rest low in functional mode, so every flop takes its data input
set_case_analysis 0 [get_ports {test_mode test_se}]

# clock legs
# the scan leg of each controller and of the register clock mux is cut at its merge, so that the pll
# clocks and reg_clk alone reach the flops, whatever the timer makes of a held clock gate
set_case_analysis 0 [get_pins {u_occ_rx.u_leg_or/B u_occ_host.u_leg_or/B u_reg_mux.u_or/B}]
set_case_analysis 0 [get_pins {u_occ_rx.u_flop_mux.u_or/B u_occ_host.u_flop_mux.u_or/B}]

source $constraints/ports.sdc
source /opt/signoff/sdc.tcl

port_budget rx_clk 270 $ingress_inputs $ingress_outputs
port_budget rx_clk 340 $agent_inputs $agent_outputs
port_budget host_clk 450 $host_inputs $host_outputs
port_budget reg_clk 4000 $register_inputs $register_outputs
port_budget scan_clk 5000 $test_inputs {}
port_budget scan_clk 5000 $scan_inputs $scan_outputs

set register_clock reg_clk
set chain_clocks {rx_clk host_clk reg_clk}
source $constraints/crossings.sdc
source $constraints/controllers.sdc
