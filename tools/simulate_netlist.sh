#!/bin/sh
# four-state simulation of a gate-level netlist from X, with the cells' specify blocks off:
# simulate_netlist.sh FOLDER TOP FILES..., log in FOLDER/simulator.log, exit status of the simulator
set -e
out=$1
top=$2
shift 2
command -v poppy > /dev/null || { echo "simulate_netlist.sh: poppy not found" >&2; exit 2; }
mkdir -p "$out"
cd "$out"
status=0
poppy sim --top "$top" --threads 1 --build-threads 2 -nospecify "$@" > simulator.log 2>&1 || status=$?
exit $status
