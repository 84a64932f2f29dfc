#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/csr"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out"

# the revision's tie cells are the kit's models
sources="$root/rtl/rpe_pkg.sv $root/rtl/rpe_sync.sv $root/rtl/rpe_reset_sync.sv $root/rtl/rpe_revision.sv $root/rtl/rpe_csr.sv $cells $root/tests/csr/rpe_csr_tb.sv"

# verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module rpe_csr_tb -Mdir "$out/verilator" $sources \
  > "$out/verilator_build.log" 2>&1
"$out/verilator/Vrpe_csr_tb" > "$out/verilator.log" 2>&1 || true
tail -n 3 "$out/verilator.log"

# simulator
"$root/tools/simulate.sh" "$out" rpe_csr_tb $sources
tail -n 3 "$out/simulator.log"

status=0
for log in verilator simulator; do
  if ! grep -q "^BENCH PASS" "$out/$log.log" || grep -q "BENCH FAIL" "$out/$log.log"; then
    echo "rpe_csr bench failed in $log, see build/csr/$log.log"
    status=1
  fi
done
exit $status
