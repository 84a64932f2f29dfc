create_clock -name rx_clk -period 678 [get_ports rx_clk]
create_clock -name host_clk -period 833 [get_ports host_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 20 [get_clocks rx_clk]
set_clock_uncertainty -setup 25 [get_clocks host_clk]
set_clock_uncertainty -setup 200 [get_clocks {reg_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# clock slew
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have typical views only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]
