#!/bin/sh
# control outputs after the shortest resets, netlist against RTL: run.sh [NETLIST], default build/flow/3_place.v
# BREAK=1 (or BREAK=PORT) takes the reset off the flop behind cpl_valid (or PORT) in a copy of the netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/3_place.v}
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
damage=${BREAK:-}
if [ "$damage" = 1 ]; then
  damage=cpl_valid
fi
out="$root/build/reset_x/${damage:+break_}${damage:-run}"

fail() {
  echo "reset X: FAIL, $1"
  exit 1
}

# inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
database="${netlist%.v}.odb"
if [ -f "$database" ] && [ "$database" -nt "$netlist" ]; then
  fail "$netlist is older than $database"
fi
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "cannot read the RTL list from design.json"
[ -n "$rtl" ] || fail "design.json lists no RTL"
rm -rf "$out"
mkdir -p "$out/cells"

# cell models
# the kit has behavioural models of the RVT cells only, so the LVT and SLVT names are made from them
for file in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
  asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 empty; do
  [ -f "$cells/$file.v" ] || fail "no cell models $cells/$file.v"
  cp "$cells/$file.v" "$out/cells/R_$file.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/$file.v" > "$out/cells/${flavour}_$file.v"
  done
done

if [ -n "$damage" ]; then
  python3 "$root/tests/reset_x/damage.py" "$netlist" "$damage" "$out/damaged.v" || fail "cannot damage $damage"
  netlist="$out/damaged.v"
fi

# RTL
start=$(date +%s)
sources=""
for file in $rtl; do
  sources="$sources $root/$file"
done
"$root/tools/simulate.sh" "$out/rtl" reset_x_tb +samples=samples.txt $sources "$root"/models/*.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$root/tests/reset_x/reset_x_tb.sv"
grep -q "^RESET_X DONE" "$out/rtl/simulator.log" || fail "the RTL run did not finish, see $out/rtl/simulator.log"

# netlist
"$root/tools/simulate_netlist.sh" "$out/netlist" reset_x_tb +samples=samples.txt \
  "$root/tests/reset_x/reset_x_tb.sv" "$netlist" "$root"/models/*.sv "$out"/cells/*.v \
  || fail "the simulator stopped, see $out/netlist/simulator.log"
grep -q "^RESET_X DONE" "$out/netlist/simulator.log" || fail "the netlist run did not finish, see $out/netlist/simulator.log"
seconds=$(( $(date +%s) - start ))

status=0
python3 "$root/tests/reset_x/check.py" "$out/netlist/samples.txt" "$out/rtl/samples.txt" > "$out/check.log" 2>&1 \
  || status=$?
cat "$out/check.log"
[ "$status" -eq 0 ] || fail "see $out/check.log, runs took ${seconds} s, netlist $netlist"
echo "reset X: PASS, 8 control outputs known at every edge, RTL and $netlist agree, runs took ${seconds} s"
