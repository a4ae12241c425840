#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

out=${RESET_BENCH_OUT:-build/reset_bench}
rtl_root=${RESET_BENCH_RTL:-.}
mkdir -p "$out"

units=""
for unit in fakeregfile_128x64 wis_clock_gate wis_reset_sync wis_sram_2clk wis_rx_fifo wis_tx_fifo \
  wis_count_xfer wis_config_xfer wis_clock_monitor wis_regs; do
  units="$units $rtl_root/rtl/$unit.sv"
done

# An RTL whose counter transfer has no dst_src_reset port builds without that connection.
defines=""
grep -q dst_src_reset "$rtl_root/rtl/wis_count_xfer.sv" || defines="-DCOUNT_XFER_WITHOUT_SOURCE_RESET"

# The counter bench can power up at random, but only its late_source runs ask for it.
for variant in ideal metastable; do
  if [ "$variant" = ideal ]; then
    sync=$rtl_root/rtl/wis_sync.sv
  else
    sync=tests/reset_bench/wis_sync_model.sv
  fi
  for bench in wis_reset_tb wis_count_tb; do
    initial=""
    if [ $bench = wis_count_tb ]; then
      initial="--x-initial unique"
    fi
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $initial $defines \
      --top-module $bench -Mdir "$out/$variant.$bench" -o $bench \
      tests/reset_bench/$bench.sv $sync $units > "$out/$variant.$bench.build.log" 2>&1 || {
      cat "$out/$variant.$bench.build.log"
      echo "FAIL: $bench ($variant) did not build"
      exit 1
    }
  done
done

# The counter bench runs with the source on a line clock and on the core clock, and with a line
# clock that starts late from a random and from the worst power-up state.
for seed in ${*:-1}; do
  for variant in ideal metastable; do
    echo "== $variant synchronizers, seed $seed"
    for run in "wis_reset_tb" "wis_count_tb +source_period=1607" "wis_count_tb +source_period=1000" \
      "wis_count_tb +case=late_source +power_up=random +verilator+rand+reset+2 +verilator+seed+$seed" \
      "wis_count_tb +case=late_source +power_up=worst +verilator+rand+reset+2 +verilator+seed+$seed"; do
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
