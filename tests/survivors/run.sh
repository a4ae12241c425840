#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

out=${SURVIVORS_OUT:-build/survivors}
status=0

fail() {
  echo "FAIL: $*"
  exit 1
}

# Copies rtl/*.sv to $out/NAME/rtl and, given an instance, a signal and a value, forces that signal.
copy_rtl() {
  name=$1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/" || fail "cannot copy rtl/*.sv to $out/$name/rtl"
  if [ $# -eq 4 ]; then
    python3 tests/survivors/force_signal.py "$out/$name/rtl/ondangwa_wis.sv" "$2" "$3" "$4" ||
      fail "the $name mutant could not be applied"
  fi
}

# Sets verdict to passed, failed or broken from the output of a repair bench script.
bench_verdict() {
  if grep -q '^FAIL build' "$1" || ! grep -q '^\(PASS\|FAIL\) ' "$1"; then
    verdict=broken
  elif grep -q '^FAIL ' "$1"; then
    verdict=failed
  else
    verdict=passed
  fi
}

# Prints the bench's run lines, each failed run with the first fault that it found.
show_runs() {
  grep '^\(PASS\|FAIL\) ' "$out/$1/bench.log" | while read -r result run; do
    echo "  $result $run"
    if [ "$result" = FAIL ] && [ -f "$out/$1/bench/$run.log" ]; then
      grep -m 1 '^FAIL: ' "$out/$1/bench/$run.log" | sed 's/^/    /'
    fi
  done
}

# A survivor is caught when at least one run of the bench fails on its copy.
report() {
  number=$1
  name=$2
  bench_verdict "$out/$name/bench.log"
  show_runs "$name"
  case $verdict in
    failed)
      echo "CAUGHT survivor $number"
      ;;
    passed)
      echo "MISSED survivor $number"
      status=1
      ;;
    *)
      tail -n 20 "$out/$name/bench.log"
      fail "survivor $number: the bench did not build or run on $out/$name, see $out/$name/bench.log"
      ;;
  esac
}

# Verilator 5.046 stops with an internal fault when it elaborates the force on u_tx_reset_seen at
# IDLE_STAGE_DEPTH 5, 8 or 12, so every copy is built at the default depth 4 only.
traffic() {
  REPAIR_TRAFFIC_OUT=$out/$1/bench REPAIR_TRAFFIC_DEPTHS=4 REPAIR_TRAFFIC_TESTS=$2 \
    sh tests/repair_traffic/run.sh "$out/$1" > "$out/$1/bench.log" 2>&1
}

# SURVIVOR 7
# With the read gate of port 0 bank 0 stuck open the read data stays as it was (tests/proofs/gate_latch.sh
# proves that for wis_sram_2clk), so the probe at the macro pins has to catch it. The probe goes into the
# rtl folder of each copy, where the bench script compiles it with the RTL. The unmutated copy must pass
# first, or a probe that always fails would catch the mutant.
copy_rtl read_gate_unmutated
cp tests/survivors/wis_sram_read_clock_probe.sv "$out/read_gate_unmutated/rtl/"
traffic read_gate_unmutated "rx_drop_count rx_fault"
bench_verdict "$out/read_gate_unmutated/bench.log"
show_runs read_gate_unmutated
[ "$verdict" = passed ] || fail "the probe fails on the unmutated copy, see $out/read_gate_unmutated"
echo "PASS read clock probe on the unmutated RTL"

copy_rtl read_gate u_rx_fifo0 "gen_bank[0].u_sram.u_read_gate.enable_latch" "1'b1"
cp tests/survivors/wis_sram_read_clock_probe.sv "$out/read_gate/rtl/"
traffic read_gate "rx_drop_count rx_fault"
report 7 read_gate

# SURVIVOR 20
# A TX_FIFO_UNDERFLOWS source keeps its power-up state while tx_clk is stopped. With a late tx_clk, a
# request from that state arrives after hclk has left reset and only tx_rst_seen discards it, so the runs
# with a late tx_clk are the ones used here.
copy_rtl tx_reset_seen u_tx_reset_seen "stage[0].value" "1'b1"
late_tx="late_clocks:13:rx0_rx1_tx late_clocks:14:tx late_clocks:16:rx1_tx late_clocks:17:rx0_rx1_tx
  late_clocks:18:rx0_tx"
REPAIR_RESETS_OUT=$out/tx_reset_seen/bench REPAIR_RESETS_DEPTHS=4 REPAIR_RESETS_RUNS=$late_tx \
  sh tests/repair_resets/run.sh "$out/tx_reset_seen" > "$out/tx_reset_seen/bench.log" 2>&1
report 20 tx_reset_seen

# SURVIVOR 107
copy_rtl line_break u_rx_fifo0 line_break "1'b0"
traffic line_break "rx_oof rx_lop"
report 107 line_break

exit $status
