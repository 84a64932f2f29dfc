set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode
# test_mode is high through capture; test_se stays free so that its fall ahead of the first
# capture pulse is timed
set_case_analysis 1 [get_ports test_mode]

# clock legs
# each controller passes only its pll clock once test_se has fallen, and the register domain runs on
# scan_clk; the scan leg's enable follows the free test_se, so the unused legs are cut at their merge
set_case_analysis 0 [get_pins {u_occ_rx.u_leg_or/B u_occ_host.u_leg_or/B u_reg_mux.u_or/A}]
set_case_analysis 0 [get_pins {u_occ_rx.u_flop_mux.u_or/B u_occ_host.u_flop_mux.u_or/B}]

source $constraints/ports.sdc
source /opt/signoff/sdc.tcl

port_budget rx_clk 270 $ingress_inputs $ingress_outputs
port_budget rx_clk 340 $agent_inputs $agent_outputs
port_budget host_clk 450 $host_inputs $host_outputs
port_budget scan_clk 4000 $register_inputs $register_outputs
port_budget scan_clk 5000 $test_inputs {}
port_budget scan_clk 5000 $scan_inputs $scan_outputs

set register_clock scan_clk
set chain_clocks {rx_clk host_clk}
source $constraints/crossings.sdc
source $constraints/controllers.sdc

# scan enable
# test_se falls at least one scan_clk period before a trigger, so its paths to every scan enable and
# clock gate test pin get 10 ns; it is asynchronous to the two pll clocks
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_se]
set_false_path -hold -from [get_ports test_se] -to [get_clocks {rx_clk host_clk}]
