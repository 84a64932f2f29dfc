#!/bin/sh
# the clock gate cell model is the kit's, read where it lies
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/host
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module host_tb -Mdir obj_host \
  "$root/rtl/rpe_pkg.sv" "$root/rtl/rpe_sync.sv" "$root/rtl/rpe_rf_32x46.sv" "$root/rtl/rpe_clock_gate.sv" \
  "$root/rtl/rpe_place.sv" "$root/rtl/rpe_cdc_fifo.sv" "$root/rtl/rpe_rsp_fifo.sv" "$root/rtl/rpe_axi_wr.sv" \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "$root"/models/fakeregfile_32x46.sv "$cells" "$root/tests/host/host_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }
./obj_host/Vhost_tb "$@" | tee run.log
grep -q '^PASS' run.log
