#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

rtl_root=${1:-.}
out=${REPAIR_RESETS_OUT:-build/repair_resets}
depths=${REPAIR_RESETS_DEPTHS:-4 12}
mkdir -p "$out"

# Random power-up needs unique X values at build time and rand-reset 2 at run time.
for depth in $depths; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -Itb -GIDLE_STAGE_DEPTH=$depth --top-module repair_resets_tb \
    -Mdir "$out/depth_$depth" -o repair_resets_tb \
    "$rtl_root"/rtl/*.sv tests/repair_resets/repair_resets_tb.sv > "$out/build_$depth.log" 2>&1 || {
    cat "$out/build_$depth.log"
    echo "FAIL build depth $depth"
    exit 1
  }
done

# A run is test:seed, or late_clocks:seed:clocks with the line clocks that start late.
runs="power_up:1 power_up:2 power_up:3 power_up:4 resets_alone:5 line_reset_hold:6 tx_clock_stop:7
  late_clocks:11:rx0 late_clocks:12:rx1 late_clocks:13:rx0_rx1_tx late_clocks:14:tx
  late_clocks:15:rx0_rx1 late_clocks:16:rx1_tx late_clocks:17:rx0_rx1_tx late_clocks:18:rx0_tx
  late_clocks:27:rx1 late_clocks:35:rx0_rx1 late_clocks:42:rx1"
runs=${REPAIR_RESETS_RUNS:-$runs}

# Sets test, seed, late and name for a run and depth.
split_run() {
  test=${1%%:*}
  rest=${1#*:}
  seed=${rest%%:*}
  late=
  [ "$rest" = "$seed" ] || late=${rest#*:}
  name="${test}${late:+_$late}_seed${seed}_depth$2"
}

# Four runs side by side at most.
status=0
for depth in $depths; do
  pids=""
  for run in $runs; do
    split_run "$run" "$depth"
    "$out/depth_$depth/repair_resets_tb" +test="$test" +seed="$seed" ${late:+"+late=$late"} \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/$name.log" 2>&1 &
    pids="$pids $!:$name"
    set -- $pids
    if [ $# -ge 4 ]; then
      for entry in $pids; do
        wait "${entry%%:*}" || true
      done
      pids=""
    fi
  done
  for entry in $pids; do
    wait "${entry%%:*}" || true
  done
done

for depth in $depths; do
  for run in $runs; do
    split_run "$run" "$depth"
    # Verilator's own report lines start with a dash and follow $finish.
    if [ "$(grep -v '^- ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "PASS $name"
    else
      echo "FAIL $name"
      status=1
    fi
  done
done
exit $status
