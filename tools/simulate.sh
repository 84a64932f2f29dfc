#!/bin/sh
# four-state simulation of a testbench: simulate.sh FOLDER TOP FILES..., log in FOLDER/simulator.log
set -e
out=$1
top=$2
shift 2
mkdir -p "$out"
cd "$out"
poppy sim --top "$top" --threads 1 --build-threads 2 "$@" > simulator.log 2>&1 || true
