#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

mode=${1:-pass}
case $mode in
  pass) runs="read:1 write:1" ;;
  broken) runs="read:0" ;;
  *) echo "usage: tests/proofs/gate_latch.sh [pass|broken]"; exit 2 ;;
esac

fail() {
  echo "FAIL: $*"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v z3 > /dev/null || fail "z3 not found"

for run in $runs; do
  gate=${run%:*}
  value=${run#*:}
  out=${PROOF_OUT:-build/proofs}/gate_latch_$mode/$gate
  log=$out/sby.log

  # RUN-TIME COPY OF THE RTL
  rm -rf "$out"
  mkdir -p "$out/rtl"
  for unit in wis_clock_gate fakeregfile_128x64 wis_sram_2clk; do
    cp "rtl/$unit.sv" "$out/rtl/" || fail "cannot copy rtl/$unit.sv"
  done
  cp tests/proofs/gate_latch.sby tests/proofs/wis_sram_gate_latch.sv "$out/" || fail "cannot copy the proof files"

  # MUTANT COPY
  # The latch output is replaced where it is used, which is what a stuck-at fault on enable_latch does.
  gate_copy=$out/rtl/wis_clock_gate_mutant.sv
  sram_copy=$out/rtl/wis_sram_2clk_mutant.sv
  use="assign gated_clk = clk \& enable_latch;"
  instance="wis_clock_gate u_${gate}_gate"
  [ "$(grep -c "$use" "$out/rtl/wis_clock_gate.sv")" = 1 ] || fail "expected one '$use' in rtl/wis_clock_gate.sv"
  [ "$(grep -c "$instance" "$out/rtl/wis_sram_2clk.sv")" = 1 ] || fail "expected one '$instance' in rtl/wis_sram_2clk.sv"
  sed -e 's/^module wis_clock_gate (/module wis_clock_gate_mutant (/' \
    -e "s/$use/assign gated_clk = clk \& 1'b$value;/" "$out/rtl/wis_clock_gate.sv" > "$gate_copy"
  sed -e 's/^module wis_sram_2clk (/module wis_sram_2clk_mutant (/' \
    -e "s/$instance/wis_clock_gate_mutant u_${gate}_gate/" "$out/rtl/wis_sram_2clk.sv" > "$sram_copy"
  grep -q "^module wis_clock_gate_mutant (" "$gate_copy" || fail "module not renamed in $gate_copy"
  grep -q "assign gated_clk = clk & 1'b$value;" "$gate_copy" || fail "latch not stuck at $value in $gate_copy"
  grep -q "^module wis_sram_2clk_mutant (" "$sram_copy" || fail "module not renamed in $sram_copy"
  [ "$(grep -c "wis_clock_gate_mutant u_${gate}_gate" "$sram_copy")" = 1 ] || fail "the $gate gate is not changed in $sram_copy"

  # PROOF
  # sby takes the paths under [files] from the current folder, not from the folder of the .sby file. After
  # its own timeout sby can print DONE and then hang, so it also runs under timeout with a later limit.
  (cd "$out" && timeout -k 10 120 sby -f -j 1 -d gate_latch gate_latch.sby) > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] && [ $status -ne 137 ] || fail "sby did not end within 120 s, see $log"
  grep -e 'summary: ' -e 'DONE (' "$log" | sed 's/^SBY *[0-9:]* //'
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$log")
  [ -n "$seconds" ] || fail "no elapsed time in $log"

  if [ "$mode" = pass ]; then
    [ $status -eq 0 ] || fail "sby exited with $status, see $log"
    grep -q 'DONE (PASS, rc=0)' "$log" || fail "no PASS line in $log"
    grep -q 'successful proof by k-induction' "$log" || fail "no induction proof in $log"
    echo "gate latch proof, $gate gate stuck at 1: PASS ($seconds s)"
  else
    [ $status -eq 2 ] || fail "sby exited with $status on the broken variant, not 2, see $log"
    grep -q 'DONE (FAIL, rc=2)' "$log" || fail "no FAIL line for the broken variant in $log"
    line=$(grep -n 'assert (read_data_equal);' tests/proofs/wis_sram_gate_latch.sv | cut -d: -f1)
    where=$(sed -n "s/.*failed assertion .* at \(wis_sram_gate_latch\.sv:$line\.[0-9.-]*\) \(step [0-9]*\)$/\1, \2/p" "$log" | head -n 1)
    [ -n "$where" ] || fail "the read data assertion did not fail on the broken variant, see $log"
    echo "gate latch proof, broken variant ($gate gate stuck at 0): FAIL as expected at $where ($seconds s, traces in $out/gate_latch/engine_0)"
  fi
done
