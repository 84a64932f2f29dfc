#!/bin/sh
# four-state simulation of a testbench around a gate-level netlist, from X, with the cells' specify blocks
# off: simulate_netlist_bench.sh FOLDER TOP TIMESCALE FILES... [+PLUSARGS], log in FOLDER/simulator.log,
# exit status of the simulator
set -e
out=$1
top=$2
timescale=$3
shift 3
command -v poppy > /dev/null || { echo "simulate_netlist_bench.sh: poppy not found" >&2; exit 2; }
mkdir -p "$out"
cd "$out"
status=0
poppy sim --top "$top" --timescale "$timescale" --threads 1 --build-threads 2 -nospecify "$@" > simulator.log 2>&1 || status=$?
exit $status
