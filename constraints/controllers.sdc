# each trigger enters its controller through a synchronizer on the pll clock
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_trig_rx] -to [get_clocks rx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_trig_host] -to [get_clocks host_clk]
set_false_path -hold -from [get_ports test_trig_rx] -to [get_clocks rx_clk]
set_false_path -hold -from [get_ports test_trig_host] -to [get_clocks host_clk]
