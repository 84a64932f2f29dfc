#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

damage=${OCC_BREAK:-0}
if [ "$1" = "--break" ]; then
  damage=1
  shift
fi
netlist=${1:-$root/build/flow/3_place.v}
if [ ! -s "$netlist" ]; then
  echo "occ netlist: $netlist missing"
  exit 2
fi
stage=$(basename "$netlist" .v)
if [ "$damage" != 0 ]; then
  stage="${stage}_broken"
fi
out="$root/build/occ_netlist/$stage"
rm -rf "$out"
mkdir -p "$out"

cell_models=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cell_models="$cell_models $cells/asap7sc7p5t_$group.v"
done
cell_models="$cell_models $cells/empty.v"
for file in $cell_models; do
  [ -f "$file" ] || { echo "occ netlist: cell model $file missing"; exit 2; }
done

# the kit has models of the RVT cells only, and the flavours differ in timing alone, so the copy of the
# netlist names every cell by its RVT twin
copy="$out/netlist.v"
sed -e 's/_ASAP7_75t_\(L\|SL\) /_ASAP7_75t_R /' "$netlist" > "$copy"
if grep -q "_ASAP7_75t_\(L\|SL\) " "$copy"; then
  echo "occ netlist: cells left without a model in $copy"
  exit 2
fi

# the check's own failing case: the rx controller's pll gate enable tied low
if [ "$damage" != 0 ]; then
  sed -i -e "/\\\\u_occ_rx\\.u_pll_gate\\.u_icg  *(/s/\\.ENA([^)]*)/.ENA(1'b0)/" "$copy"
  if [ "$(grep -c "u_occ_rx\.u_pll_gate\.u_icg .*\.ENA(1'b0)" "$copy")" -ne 1 ]; then
    echo "occ netlist: the enable of u_occ_rx.u_pll_gate was not tied off"
    exit 2
  fi
  echo "occ netlist: enable of u_occ_rx.u_pll_gate tied low in $copy"
fi

bench="$root/tests/occ_netlist/rpe_occ_watch.sv $root/tests/occ_netlist/rpe_occ_netlist_tb.sv"
result=0
"$root/tools/simulate_netlist.sh" "$out" rpe_occ_netlist_tb $cell_models $root/models/*.sv "$copy" $bench || result=$?
log="$out/simulator.log"
if [ ! -s "$log" ] || [ "$(grep -c "^OCC \(rx\|host\): triggers" "$log")" -ne 2 ]; then
  echo "occ netlist: the run did not finish, see $log"
  exit 2
fi
grep "^OCC \|^BENCH\|miss:\|runt\|unknown at" "$log" | head -40 || true

status=0
if [ "$result" -ne 0 ]; then
  echo "occ netlist: simulator exit status $result, see $log"
  status=1
fi
for controller in rx host; do
  if ! grep -q "^OCC $controller: triggers [0-9]*, .*: PASS$" "$log"; then
    echo "occ netlist: controller $controller FAIL on $stage"
    status=1
  fi
done
if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "occ netlist: both controllers pass on $stage"
fi
exit $status
