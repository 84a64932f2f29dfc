#!/bin/sh
# shift through every scan chain of a stitched netlist: run.sh [NETLIST], default build/flow/3_place.v
# BREAK=cut ties one scan-in pin low and BREAK=swap exchanges two, in a copy of the netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/3_place.v}
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
damage=${BREAK:-}
if [ "$damage" = 1 ]; then
  damage=cut
fi
out="$root/build/scan/${damage:+break_}${damage:-shift}"

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

# inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
table="$(dirname "$netlist")/chains.tsv"
[ -f "$table" ] || fail "no chain table $table"
database="${netlist%.v}.odb"
if [ -f "$database" ] && [ "$database" -nt "$netlist" ]; then
  fail "$netlist is older than $database"
fi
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

# chains from the netlist
structure=0
python3 "$root/tests/scan/chains.py" prepare --netlist "$netlist" --table "$table" \
  --settings "$root/flow/settings.tcl" --out "$out" --seed "${SEED:-1}" --damage "$damage" \
  > "$out/structure.log" 2>&1 || structure=$?
cat "$out/structure.log"
[ "$structure" -le 1 ] || fail "chains could not be traced, see $out/structure.log"
[ -z "$damage" ] || netlist="$out/damaged.v"

# shift
start=$(date +%s)
"$root/tools/simulate_netlist.sh" "$out" scan_top +pattern=pattern.hex +dump=dump.txt \
  "$out/scan_top.sv" "$root/tests/scan/scan_tb.sv" "$netlist" "$root"/models/*.sv "$out"/cells/*.v \
  || fail "the simulator stopped, see $out/simulator.log"
grep -q "^SCAN DONE" "$out/simulator.log" || fail "the shift did not finish, see $out/simulator.log"
seconds=$(( $(date +%s) - start ))

shift=0
python3 "$root/tests/scan/chains.py" check --out "$out" > "$out/check.log" 2>&1 || shift=$?
cat "$out/check.log"

cycles=$(sed -n 's/^# chains [0-9]* cycles \([0-9]*\).*/\1/p' "$out/expect.tsv")
if [ "$structure" -ne 0 ] || [ "$shift" -ne 0 ]; then
  fail "structure $structure, shift $shift, $cycles cycles in ${seconds} s on $netlist"
fi
echo "scan shift: PASS, every chain of $netlist, $cycles cycles in ${seconds} s"
