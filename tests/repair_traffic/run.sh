#!/bin/sh
# Usage: tests/repair_traffic/run.sh [RTL_ROOT]
set -eu
cd "$(dirname "$0")/../.."

rtl_root=${1:-.}
out=${REPAIR_TRAFFIC_OUT:-build/repair_traffic}
seed=${SEED:-1}
tests=${REPAIR_TRAFFIC_TESTS:-rx_lop rx_oof rx_fault rx_drop_count tx_fault}
depths=${REPAIR_TRAFFIC_DEPTHS:-4 12}
mkdir -p "$out"

for depth in $depths; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -Itb --top-module repair_traffic_tb -GIDLE_STAGE_DEPTH="$depth" \
    -Mdir "$out/depth$depth" -o repair_traffic_tb \
    "$rtl_root"/rtl/*.sv tests/repair_traffic/repair_traffic_tb.sv > "$out/build$depth.log" 2>&1 || {
    tail -20 "$out/build$depth.log"
    echo "FAIL build IDLE_STAGE_DEPTH $depth"
    exit 1
  }
done

# Four simulations at a time, then one verdict line per run from the last line of its log.
runs=""
for test in $tests; do
  for depth in $depths; do
    runs="$runs $test.depth$depth"
  done
done

set -- $runs
while [ $# -gt 0 ]; do
  for run in "$1" "${2:-}" "${3:-}" "${4:-}"; do
    [ -n "$run" ] || continue
    "$out/depth${run##*.depth}/repair_traffic_tb" +test="${run%.depth*}" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/$run.log" 2>&1 &
  done
  wait || true
  shift $(( $# < 4 ? $# : 4 ))
done

failed=0
for run in $runs; do
  if [ "$(grep -v '^- ' "$out/$run.log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $run"
  else
    grep '^FAIL\|^BENCH FAIL at' "$out/$run.log" | head -8
    echo "FAIL $run"
    failed=1
  fi
done
exit $failed
