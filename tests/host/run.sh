#!/bin/sh
# Builds and runs the host path unit testbench. The memory and clock gate
# cell models come from MODELS (default build/host/models), because the
# wrappers instantiate kit cells.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/host
models=${MODELS:-$build/models}
mkdir -p "$build"
cd "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module host_tb -Mdir obj_host \
  "$root/rtl/rpe_pkg.sv" "$root/rtl/rpe_sync.sv" "$root/rtl/rpe_rf_32x46.sv" "$root/rtl/rpe_clock_gate.sv" \
  "$root/rtl/rpe_place.sv" "$root/rtl/rpe_cdc_fifo.sv" "$root/rtl/rpe_rsp_fifo.sv" "$root/rtl/rpe_axi_wr.sv" \
  "$models"/*.v "$root/tests/host/host_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }
./obj_host/Vhost_tb "$@" | tee run.log
grep -q '^PASS' run.log
