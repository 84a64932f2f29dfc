#!/bin/sh
# usage: tools/eqcheck.sh WORK NETLIST STAGES RTL...
# a netlist with stitched chains is compared in functional mode, without the scan outputs; with
# PAIRED=1 the registers of two netlists of one RTL are paired one to one by their RTL names
set -e
work=$1
netlist=$2
stages=$3
shift 3
platform=$FLOW_HOME/platforms/asap7
rm -rf "$work"
mkdir -p "$work/in"
scan=no
if grep -q "SDFH" "$netlist"; then
  scan=yes
fi
bare=""
if [ "${PAIRED:-0}" = 1 ]; then
  bare=bare
fi
python3 scripts/netlist_for_proof.py "$netlist" "$work/in/rpe.v" $scan $bare
if [ -n "$bare" ]; then
  [ $# -eq 1 ] || { echo "eqcheck.sh: PAIRED=1 compares with one netlist" >&2; exit 4; }
  python3 scripts/netlist_for_proof.py "$1" "$work/in/golden.v" no bare
  set -- "$work/in/golden.v"
fi
cp -r "$stages" "$work/in/stages"
remove=""
constants=""
if [ $scan = yes ]; then
  remove="--remove-port test_so"
  constants="constants: {test_se: 0, test_mode: 0}"
fi
libs=""
for lib in $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_*.lib* \
    $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib; do
  libs="$libs --lib $lib"
done
claim="mode: replace"
if [ "${PAIRED:-0}" = 1 ]; then
  claim="mode: strict
registers: paired"
fi
gatesyn ref --top rpe $libs $remove -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"
liberty=$(ls $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_*.lib* \
  $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib \
  | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/rpe.v', 'in/ref.v.boxes']
verilog_design1_top: 'rpe'
verilog_design2_top: 'rpe'
liberty_files: [$liberty]
$claim
golden_x: free
coarse_cells: true
clock: ['rx_clk', 'host_clk', 'reg_clk', 'scan_clk']
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
$constants
JOB
cd "$work"
eqcheck --config job.yaml
