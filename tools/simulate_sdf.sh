#!/bin/sh
# four-state simulation of a gate-level netlist with the delays of an SDF file:
# simulate_sdf.sh FOLDER TOP SCOPE min|max SDF FILES..., log in FOLDER/simulator.log, timing check
# violations in FOLDER/timing_checks.tsv, exit status of the simulator
set -e
out=$1
top=$2
scope=$3
value=$4
sdf=$5
shift 5
command -v poppy > /dev/null || { echo "simulate_sdf.sh: poppy not found" >&2; exit 2; }

# paths taken before the change of folder, so that a relative build folder still resolves
mkdir -p "$out"
out=$(cd "$out" && pwd)
sdf=$(realpath "$sdf")
for argument in "$@"; do
  shift
  if [ -e "$argument" ]; then
    set -- "$@" "$(realpath "$argument")"
  else
    set -- "$@" "$argument"
  fi
done
cd "$out"

# notifiers rest, so that a timing check violation is only reported and a flop takes the old or the new
# value; the synchronizers' first stages see their inputs at every phase of the clock
status=0
poppy sim --top "$top" --threads 1 --build-threads 2 -sdf "$value:$top.$scope=$sdf" +no_notifier \
  -tchk_report timing_checks.tsv -I "$out" "$@" > simulator.log 2>&1 || status=$?
exit $status
