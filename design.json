{
 "top": "rpe",
 "files": [
  "rtl/rpe_pkg.sv",
  "rtl/rpe_axi_wr.sv",
  "rtl/rpe_cdc_fifo.sv",
  "rtl/rpe_clock_gate.sv",
  "rtl/rpe_clock_mux.sv",
  "rtl/rpe_cpl.sv",
  "rtl/rpe_csr.sv",
  "rtl/rpe_ctx_file.sv",
  "rtl/rpe_decide.sv",
  "rtl/rpe_ingress.sv",
  "rtl/rpe_key_check.sv",
  "rtl/rpe_miss.sv",
  "rtl/rpe_occ.sv",
  "rtl/rpe_place.sv",
  "rtl/rpe_reset_sync.sv",
  "rtl/rpe_revision.sv",
  "rtl/rpe_rf_32x46.sv",
  "rtl/rpe_rsp_fifo.sv",
  "rtl/rpe_sram_128x64.sv",
  "rtl/rpe_sram_256x128.sv",
  "rtl/rpe_sram_256x64.sv",
  "rtl/rpe_sync.sv",
  "rtl/rpe_xlate.sv",
  "rtl/rpe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "rx_clk",
   "period_ns": 0.678,
   "target_ns": 0.678
  },
  {
   "port": "host_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rx_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rpe_tb",
  "files": [
   "tb/rpe_tb_pkg.sv",
   "tb/rpe_tb_stream.sv",
   "tb/rpe_tb_host.sv",
   "tb/rpe_tb_agent.sv",
   "tb/rpe_tb_cpl.sv",
   "tb/rpe_tb_csr.sv",
   "tb/rpe_tb_rules.sv",
   "tb/rpe_tb.sv",
   "tb/rpe_tb_meet.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=framerate",
   "+test=shapes",
   "+test=errors",
   "+test=miss",
   "+test=order",
   "+test=backpressure",
   "+test=csr",
   "+test=reset_rx",
   "+test=reset_host",
   "+test=reset_sweep",
   "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/rpe_ref.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_host_payload_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
