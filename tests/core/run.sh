#!/bin/bash
# Unit tests of the rx core. Usage: tests/core/run.sh [test ...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CORE_OUT:-$root/build/core}
mkdir -p "$out"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
wrappers="$root/rtl/rpe_sram_128x64.sv $root/rtl/rpe_sram_256x128.sv $root/rtl/rpe_sram_256x64.sv $root/rtl/rpe_rf_32x46.sv $(ls "$root"/models/*.sv)"

tests=${*:-"key_check xlate top top_random"}

# each argument is one run, its plusargs joined without spaces
run_all() {
  local binary=$1 log=$2
  shift 2
  : > "$log"
  for run in "$@"; do
    "$binary" $(echo "$run" | sed 's/+verilator/ +verilator/g') >> "$log" 2>&1 || return 1
  done
}

failed=0
passed=0
for test in $tests; do
  flags=""
  runs="+verilator+seed+1"
  case $test in
    key_check) files="$root/rtl/rpe_key_check.sv" ;;
    xlate) files="$root/rtl/rpe_xlate.sv" ;;
    top) files="$(ls $root/rtl/rpe_*.sv | grep -v -e rpe_pkg.sv -e rpe_sram_ -e rpe_rf_) $root/rtl/rpe.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" ;;
    top_random)
      files="$(ls $root/rtl/rpe_*.sv | grep -v -e rpe_pkg.sv -e rpe_sram_ -e rpe_rf_) $root/rtl/rpe.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
      flags="--x-assign unique --x-initial unique"
      runs="+verilator+rand+reset+2+verilator+seed+1 +verilator+rand+reset+2+verilator+seed+2 +verilator+rand+reset+2+verilator+seed+3" ;;
    *) echo "unknown test $test"; exit 2 ;;
  esac
  dir=$out/$test
  rm -rf "$dir"
  if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ns/1ps \
       $flags --top-module tb_${test%_random} -Mdir "$dir" \
       "$root/rtl/rpe_pkg.sv" $wrappers $files "$root/tests/core/tb_${test%_random}.sv" > "$dir.build.log" 2>&1 \
     && run_all "$dir/Vtb_${test%_random}" "$dir.log" $runs; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (see $dir.build.log and $dir.log)"
    failed=$((failed + 1))
  fi
  tail -n 3 "$dir.log" 2>/dev/null
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
