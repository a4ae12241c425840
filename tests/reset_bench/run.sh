#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

out=${RESET_BENCH_OUT:-build/reset_bench}
mkdir -p "$out"

units="rtl/fakeregfile_128x64.sv rtl/wis_clock_gate.sv rtl/wis_reset_sync.sv rtl/wis_sram_2clk.sv rtl/wis_rx_fifo.sv rtl/wis_tx_fifo.sv
  rtl/wis_count_xfer.sv rtl/wis_config_xfer.sv rtl/wis_clock_monitor.sv rtl/wis_regs.sv"

for variant in ideal metastable; do
  if [ "$variant" = ideal ]; then
    sync=rtl/wis_sync.sv
  else
    sync=tests/reset_bench/wis_sync_model.sv
  fi
  for bench in wis_reset_tb wis_count_tb; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench -Mdir "$out/$variant.$bench" -o $bench \
      tests/reset_bench/$bench.sv $sync $units > "$out/$variant.$bench.build.log" 2>&1 || {
      cat "$out/$variant.$bench.build.log"
      echo "FAIL: $bench ($variant) did not build"
      exit 1
    }
  done
done

# The counter bench runs with the source on a line clock and on the core clock.
for seed in ${*:-1}; do
  for variant in ideal metastable; do
    echo "== $variant synchronizers, seed $seed"
    for run in "wis_reset_tb" "wis_count_tb +source_period=1607" "wis_count_tb +source_period=1000"; do
      set -- $run
      bench=$1
      shift
      log="$out/$variant.$bench.seed_$seed.$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
      "$out/$variant.$bench/$bench" +seed="$seed" "$@" > "$log" 2>&1 || {
        grep -v '^- ' "$log"
        echo "FAIL: $bench $* ($variant, seed $seed)"
        exit 1
      }
      grep -v '^- ' "$log"
    done
  done
done
