#!/bin/sh
# run.sh [--out FOLDER] [--break gate|delay] CORNER NETLIST SDF
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

out_root="$root/build/occ_sdf"
damage=${OCC_SDF_BREAK:-none}
while [ $# -gt 3 ]; do
  case "$1" in
    --out) out_root=$2; shift 2 ;;
    --break) damage=$2; shift 2 ;;
    *) echo "occ sdf: unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "occ sdf: run.sh [--out FOLDER] [--break gate|delay] CORNER NETLIST SDF"
  exit 2
fi
corner=$1
netlist=$2
sdf=$3
case "$corner" in
  SS) value=max ;;
  FF) value=min ;;
  *) echo "occ sdf: corner $corner is neither SS nor FF"; exit 2 ;;
esac
for file in "$netlist" "$sdf"; do
  if [ ! -s "$file" ]; then
    echo "occ sdf: $file missing"
    exit 2
  fi
done
stage=$corner
if [ "$damage" != none ]; then
  stage="${corner}_$damage"
fi
out="$out_root/$stage"
rm -rf "$out"
mkdir -p "$out"

cell_models=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cell_models="$cell_models $cells/asap7sc7p5t_$group.v"
done
cell_models="$cell_models $cells/empty.v"
for file in $cell_models; do
  [ -f "$file" ] || { echo "occ sdf: cell model $file missing"; exit 2; }
done

# copies of the netlist and the SDF that name every cell by its RVT twin, damaged on request
python3 "$root/tests/occ_sdf/prepare.py" --netlist "$netlist" --sdf "$sdf" --out-netlist "$out/netlist.v" \
  --out-sdf "$out/rpe.sdf" --out-nets "$out/rpe_occ_sdf_nets.svh" --damage "$damage" || exit 2
case "$damage" in
  gate) echo "occ sdf: u_occ_rx.u_pll_gate replaced by an and cell in $out/netlist.v" ;;
  delay) echo "occ sdf: fall of u_occ_rx.u_pll_gate with its enable low set to 1 ps in $out/rpe.sdf" ;;
esac

bench="$root/tests/occ_sdf/rpe_occ_sdf_watch.sv $root/tests/occ_sdf/rpe_occ_sdf_tb.sv"
result=0
start=$(date +%s)
"$root/tools/simulate_sdf.sh" "$out" rpe_occ_sdf_tb dut $value "$out/rpe.sdf" +corner=$corner \
  $cell_models $root/models/*.sv "$out/netlist.v" $bench || result=$?
echo "occ sdf: $corner run took $(( $(date +%s) - start )) s"
log="$out/simulator.log"
if [ ! -s "$log" ] || [ "$(grep -c "^OCC $corner \(rx\|host\) \(out\|leaf\): triggers" "$log")" -ne 4 ]; then
  tail -n 20 "$log" 2>/dev/null || true
  echo "occ sdf: the run did not finish, see $log"
  exit 2
fi

# every cell, path, wire and check of the file must be annotated
summary=$(grep -m 1 "^\[sdf\]" "$log" || true)
echo "$summary" | tr ';' '\n' | head -n 8
cells_matched=$(echo "$summary" | sed -n 's/.*cells \([0-9]*\)\/\([0-9]*\) matched (\([0-9]*\) not found, \([0-9]*\) CELLTYPE mismatch).*/\1 \2 \3 \4/p')
paths=$(echo "$summary" | sed -n 's/.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*/\1 \2/p')
set -- $cells_matched $paths
if [ $# -ne 6 ] || [ "$1" -ne "$2" ] || [ "$3" -ne 0 ] || [ "$4" -ne 0 ] || [ "$5" -ne "$6" ] || [ "$1" -eq 0 ] ||
   ! echo "$summary" | grep -q " 0 unresolved" || ! echo "$summary" | grep -q "parse errors 0"; then
  echo "occ sdf: the SDF was not annotated in full, see $log"
  exit 2
fi

grep "^PHASE \|^OCC \|^BENCH" "$log" || true
grep "miss:\|runt\|unknown at" "$log" | head -n 40 || true

status=0
if [ "$result" -ne 0 ]; then
  echo "occ sdf: simulator exit status $result, see $log"
  status=1
fi
python3 "$root/tests/occ_sdf/timing_checks.py" --report "$out/timing_checks.tsv" --log "$log" || status=1
for controller in rx host; do
  for point in out leaf; do
    if ! grep -q "^OCC $corner $controller $point: triggers [0-9]*, .*: PASS$" "$log"; then
      echo "occ sdf: controller $controller FAIL at its $point on $stage"
      status=1
    fi
  done
done
if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "occ sdf: both controllers pass at $corner"
fi
exit $status
