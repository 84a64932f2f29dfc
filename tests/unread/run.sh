#!/bin/sh
# run.sh FOLDER RTL_FILES...: flops of the RTL whose outputs reach nothing, from yosys before and after opt_clean
set -e
out=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# macros and kit cells are black boxes, and the assertions leave with the simulation
libs="$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
for macro in fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeregfile_32x46; do
  libs="$libs $lib/$macro.lib"
done

# flops are cut to single bits before the sweep, so a register read in part shows its unread bits
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $libs; read_slang --ignore-assertions $* --top rpe; \
  hierarchy -top rpe; proc; flatten; techmap t:\$*dff* t:\$*dffe* t:\$*latch*; write_json $out/before.json; \
  opt_clean; write_json $out/after.json" > /dev/null

python3 "$here/unread.py" "$out/before.json" "$out/after.json" "$here/intended.tsv"
