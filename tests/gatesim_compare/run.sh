#!/bin/sh
# lock-step register comparison of two netlists under the top-level testbench
# run.sh [--build-only] [LEAD [SHADOW]], defaults build/flow/6_final.v and build/synth/rpe.v
# START=zero|ones|random (random), SEED=N (1), TEST=name (reset_min), OUT=folder (build/gatesim_compare)
# LEAD_NAME and SHADOW_NAME label the two in the report (final, synth)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/gatesim_compare"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
build_only=0
if [ "$1" = "--build-only" ]; then
  build_only=1
  shift
fi
lead=${1:-$root/build/flow/6_final.v}
shadow=${2:-$root/build/synth/rpe.v}
out=${OUT:-$root/build/gatesim_compare}
start=${START:-random}
seed=${SEED:-1}
test=${TEST:-reset_min}

fail() {
  echo "gatesim compare: FAIL, $1"
  exit 2
}

for file in "$lead" "$shadow"; do
  [ -s "$file" ] || fail "no netlist $file"
done
command -v verilator > /dev/null || fail "verilator not found"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$root/design.json") \
  || fail "cannot read the bench list from design.json"
mkdir -p "$out"

# sources
python3 "$here/cells.py" --kit "$kit" --out "$out/cells.v" "$lead" "$shadow" || fail "cell models"
python3 "$here/compare.py" --lead "$lead" --shadow "$shadow" --lead-name "${LEAD_NAME:-final}" \
  --shadow-name "${SHADOW_NAME:-synth}" --out "$out" || fail "comparison module"
sources="$here/start.sv $out/cells.v $root/models/*.sv $lead $out/shadow.v $out/compare.sv"
for file in $bench; do
  sources="$sources $root/$file"
done

# build, skipped when no input changed
stamp=$(cat $sources | md5sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  # the testbench's clocks and the comparison's sample points need the timing scheduler
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -j 4 \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -I"$root/tb" --top-module rpe_tb \
    --Mdir "$out/obj" -o bench $sources > "$out/build.log" 2>&1 || fail "build, see $out/build.log"
  echo "$stamp" > "$out/obj/stamp"
fi
[ "$build_only" = 1 ] && exit 0

# run from the root, where the testbench finds its cases
log="$out/run.$test.$start.$seed.log"
cd "$root"
case $start in
  zero) fill=0 ;;
  ones) fill=1 ;;
  *) fill=2 ;;
esac
status=0
"$out/obj/bench" +test="$test" +period_ns=0.678 +verilator+rand+reset+$fill +verilator+seed+"$seed" \
  +start="$start" +start_seed="$seed" > "$log" 2>&1 || status=$?
grep -E "^BENCH|^COMPARE (FIRST|SAME|[0-9])" "$log" | head -20
grep -q "^COMPARE \(FIRST\|SAME\)" "$log" || fail "the run did not finish (status $status), see $log"
echo "gatesim compare: log $log"
