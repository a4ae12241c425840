#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

odb=${ODB:-build/flow/results/asap7/ondangwa_wis/eco/6_final.odb}
out=${SRAM_GATES_TEST_OUT:-build/test/sram_gates}
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  exit 1
}

# UNMODIFIED DATABASE
ODB=$odb openroad -exit -no_init -no_splash -threads 1 scripts/check_sram_gates.tcl > "$out/unmodified.log" 2>&1
status=$?
grep '^sram_gates: ' "$out/unmodified.log"
[ $status -eq 0 ] || fail "check_sram_gates.tcl exited with $status on $odb"

# BROKEN COPIES
# One macro pin bypasses its gate, then two read gates swap their enables.
for fault in bypass enable; do
  ODB=$odb TEST_ODB=$out/$fault.odb FAULT=$fault openroad -exit -no_init -no_splash -threads 1 \
    tests/sram_gates/break_gate.tcl > "$out/break_$fault.log" 2>&1 ||
    fail "break_gate.tcl ($fault) failed, see $out/break_$fault.log"
  grep '^break_gate: ' "$out/break_$fault.log"
  ODB=$out/$fault.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_sram_gates.tcl \
    > "$out/$fault.log" 2>&1
  status=$?
  grep '^sram_gates: \|^  ' "$out/$fault.log"
  [ $status -eq 1 ] || fail "check_sram_gates.tcl exited with $status on the $fault copy, not 1"
  case $fault in
    bypass) pattern='is not driven by a clock gate' ;;
    enable) pattern='gate enable from' ;;
  esac
  [ "$(grep -c "$pattern" "$out/$fault.log")" -ge 1 ] || fail "no '$pattern' fault on the $fault copy"
  rm -f "$out/$fault.odb"
done
echo "sram_gates test: PASS (the database passes, the bypassed and the swapped copies fail)"
