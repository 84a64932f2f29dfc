name,figure,value
rpe,bench_host_payload_bits_per_cycle,256
rpe,bench_replay_host_payload_bits_per_cycle,251.4
rpe,bench_rx_cycles_per_frame,2
rpe,bench_small_misaligned_rx_cycles_per_frame,2.458
rpe,cell_area_um2,17906.9
rpe,core_area_um2,69013.6
rpe,die_area_um2,69013.6
rpe,excepted_endpoints,89366
rpe,exceptions,31
rpe,hold_slack_ns,0.00622
rpe,max_delays_ns,10.678
rpe,period_ns,0.678
rpe,power_mw,352.362
rpe,setup_slack_ns,0.019296
rpe,synth_cells,99433
rpe,timed_endpoints,178377
rpe,wire_length_um,1.49491e+06
rpe-1.3,bench_host_payload_bits_per_cycle,256
rpe-1.3,bench_replay_host_payload_bits_per_cycle,251.4
rpe-1.3,bench_rx_cycles_per_frame,2
rpe-1.3,bench_small_misaligned_rx_cycles_per_frame,2.458
rpe-1.3,cell_area_um2,18008.7
rpe-1.3,core_area_um2,69013.6
rpe-1.3,die_area_um2,69013.6
rpe-1.3,excepted_endpoints,89000
rpe-1.3,exceptions,31
rpe-1.3,hold_slack_ns,0.007598
rpe-1.3,max_delays_ns,10.678
rpe-1.3,period_ns,0.678
rpe-1.3,power_mw,352.025
rpe-1.3,setup_slack_ns,0.013557
rpe-1.3,synth_cells,102150
rpe-1.3,timed_endpoints,177733
rpe-1.3,wire_length_um,1.52784e+06
