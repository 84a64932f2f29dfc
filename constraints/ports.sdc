# ingress stream, west
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]

# translation agent and completions, north
set agent_inputs [get_ports {xlt_req_ready xlt_rsp_data* xlt_rsp_valid cpl_ready}]
set agent_outputs [get_ports {xlt_req_data* xlt_req_valid xlt_rsp_ready cpl_data* cpl_valid}]

# host write master, east
set host_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set host_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]

# register port, south
set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]

# test control and scan chains, south
set test_inputs [get_ports {test_mode test_se test_trig_rx test_trig_host}]
set scan_inputs [get_ports test_si*]
set scan_outputs [get_ports test_so*]

# resets, south
set reset_inputs [get_ports {rx_rst_n host_rst_n reg_rst_n}]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

proc port_budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
