#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
out="$root/build/latency"

stages=${LATENCY_BREAK:-0}
if [ "$1" = "--break" ]; then
  shift
  stages=2
  case "$1" in
    [0-9]*) stages=$1; shift ;;
  esac
fi
# runs without resets or forced stalls, with shapes for every byte offset and the page crossings
runs=${*:-workload framerate shapes}

cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $cell_models; do
  [ -f "$file" ] || { echo "latency: cell model $file missing"; exit 2; }
done

# sources in the order of design.json
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") || exit 2
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$root/design.json") || exit 2
if [ -z "$rtl" ] || [ -z "$bench" ]; then
  echo "latency: no sources in design.json"
  exit 2
fi

# a scratch copy of the RTL with more register stages before the fifo write must fail. Two stages are
# needed, because the design writes at cycle 11 and one more stage still meets the limit.
rtl_root=$root
if [ "$stages" -gt 0 ]; then
  rtl_root="$out/broken"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root/rtl"
  cp "$root"/rtl/*.sv "$rtl_root/rtl/"
  last=$((stages - 1))
  {
    echo "  logic [$last:0]       late_wr_en;"
    echo "  logic [367:0] late_wr_data [$stages];"
    echo "  always_ff @(posedge rx_clk_i) begin"
    echo "    late_wr_en <= rx_rst ? '0 : $stages'({late_wr_en, fifo_wr_en});"
    echo "    late_wr_data[0] <= fifo_wr_data;"
    echo "    for (int stage = 1; stage < $stages; stage++) begin"
    echo "      late_wr_data[stage] <= late_wr_data[stage-1];"
    echo "    end"
    echo "  end"
  } > "$out/late_write.sv"
  sed -i -e "/^  logic         fifo_rd_valid;/r $out/late_write.sv" \
    -e "s/^    \.wr_en     (fifo_wr_en),/    .wr_en     (late_wr_en[$last]),/" \
    -e "s/^    \.wr_data   (fifo_wr_data),/    .wr_data   (late_wr_data[$last]),/" \
    "$rtl_root/rtl/rpe.sv"
  if [ "$(grep -c "(late_wr_en\[$last\]),\|(late_wr_data\[$last\]),\|always_ff @(posedge rx_clk_i)" "$rtl_root/rtl/rpe.sv")" -ne 3 ]; then
    echo "latency: the edit of the RTL copy did not apply"
    exit 2
  fi
  echo "latency: $stages more register stages before the crossing fifo write in $rtl_root/rtl/rpe.sv"
fi

sources=""
for file in $rtl; do
  sources="$sources $rtl_root/$file"
done
for file in $bench; do
  sources="$sources $root/$file"
done
sources="$sources $(ls "$root"/models/*.sv) $cell_models $root/tests/latency/rpe_latency_monitor.sv"

failed=""
broken=""
for run in $runs; do
  folder="$out/$run"
  if [ "$stages" -gt 0 ]; then
    folder="$out/broken_$run"
  fi
  rm -rf "$folder"
  mkdir -p "$folder/tests"
  ln -s "$root/tests/cases" "$folder/tests/cases"
  log="$folder/simulator.log"

  result=0
  "$root/tools/simulate_bench.sh" "$folder" rpe_tb 1ns/1ps $sources "+test=$run" || result=$?
  if [ ! -s "$log" ] || ! grep -q "^LATENCY frames [0-9]*:" "$log"; then
    echo "$run: the run did not finish, see $log"
    broken="$broken $run"
    continue
  fi
  grep "^LATENCY" "$log" | grep -v "^LATENCY ERROR" || true
  grep "^LATENCY ERROR" "$log" | head -5 || true

  verdict=pass
  if [ "$result" -ne 0 ]; then
    echo "$run: simulator exit status $result, see $log"
    verdict=FAIL
  fi
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "$run: the testbench did not pass, see $log"
    verdict=FAIL
  fi
  if ! grep -q "^LATENCY PASS$" "$log" || grep -q "^LATENCY FAIL" "$log"; then
    verdict=FAIL
  elif ! grep -q "^LATENCY count [0-9]* min [0-9]* max [0-9]* limit 12$" "$log"; then
    echo "$run: no latency figures in $log"
    verdict=FAIL
  fi
  echo "$run: latency $verdict"
  if [ $verdict != pass ]; then
    failed="$failed $run"
  fi
done

# 2 for a run that could not be judged, 1 for a failed check
if [ -n "$broken" ]; then
  exit 2
fi
if [ -n "$failed" ]; then
  exit 1
fi
