#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

src=build/eco/src
out=build/eco/test
failed=()

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "$name: pass"
  else
    echo "$name: FAIL"
    failed+=("$name")
  fi
}

# PATCHED SOURCES
sh scripts/eco_sources.sh || { echo "eco_test: FAIL, the patches in eco/ do not apply"; exit 1; }
mkdir -p "$out"

# LOCK, DESIGN AND BENCH
# The sign-off command refuses an output folder with files that it did not write, so the folder is emptied.
rm -rf "$out/function"
check function signoff run signoff/ondangwa_wis_eco.toml --only lock,design,bench --out "$out/function" -j 4

# OWN BENCHES ON THE PATCHED RTL
# The simulation scripts take the RTL and benches of the tree they sit in, so copies are placed in the
# patched tree. The mode change bench needs the scan chains of the ECO's final netlist and runs only in
# the ECO's own checks, and the scan bench reads neither the ID nor the AHB response.
mkdir -p "$src/scripts"
cp scripts/four_state_sim.sh scripts/mode_change_sim.sh "$src/scripts/"

check reset_bench env RESET_BENCH_OUT="$PWD/$out/reset_bench" sh "$src/tests/reset_bench/run.sh"
check four_state env OUT="$PWD/$out/four_state" bash "$src/scripts/four_state_sim.sh"

if [ ${#failed[@]} -ne 0 ]; then
  echo "eco_test: FAIL, ${failed[*]}"
  exit 1
fi
echo "eco_test: all passed"
