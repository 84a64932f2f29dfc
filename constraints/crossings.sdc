# rx_clk and host_clk
# the crossing fifo and the response fifo pass Gray pointers through synchronizers and hold each entry
# until its pointer has crossed, so every path between the two clocks is bounded to one rx_clk period
set_max_delay 678 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks host_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks rx_clk]

# register domain and rx_clk
# a register command crosses by a request and acknowledge pair through synchronizers, with its fields
# held from the request on, and the rx side takes them two rx_clk edges after the request; the status
# that goes back is held until the acknowledge, which the register side samples at its own period
set_max_delay 678 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks rx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks $register_clock]

# resets
# the reset pins are asynchronous and enter only the first stage of a reset synchronizer in each
# domain; the input delays of 0 only give the timer a start for the bound
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock host_clk [get_ports host_rst_n]
set_input_delay 0 -clock $register_clock [get_ports reg_rst_n]
set_max_delay 678 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan chain ends
# chains shift on scan_clk alone, so in this mode their ends are never sampled by the tester; they are
# bounded to the tester's period like any other asynchronous port
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to [get_clocks $chain_clocks]
set_false_path -hold -from $scan_inputs -to [get_clocks $chain_clocks]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks $chain_clocks] -to $scan_outputs
set_false_path -hold -from [get_clocks $chain_clocks] -to $scan_outputs
