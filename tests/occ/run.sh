#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/occ"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

sources="$root/rtl/rpe_sync.sv $root/rtl/rpe_clock_gate.sv $root/rtl/rpe_clock_mux.sv $root/rtl/rpe_occ.sv $root/tests/occ/rpe_occ_tb.sv"
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module rpe_occ_tb -Mdir "$out/verilator" $sources $cell_models > "$out/verilator_build.log" 2>&1
"$out/verilator/Vrpe_occ_tb" > "$out/verilator.log" 2>&1 || true
tail -n 3 "$out/verilator.log"

# simulator
"$root/tools/simulate.sh" "$out" rpe_occ_tb $sources $cell_models
tail -n 3 "$out/simulator.log"

status=0
for log in verilator simulator; do
  if ! grep -q "^BENCH PASS" "$out/$log.log" || grep -q "BENCH FAIL" "$out/$log.log"; then
    echo "rpe_occ bench failed in $log, see build/occ/$log.log"
    status=1
  fi
done
exit $status
