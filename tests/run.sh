#!/bin/sh
# Model tests, the unit reset bench, the repair benches and the sign-off function checks on the RTL.
set -eu
cd "$(dirname "$0")/.."

echo "== model"
python3 -m unittest discover -s tests -p 'test_model*.py'

echo "== clear order proof"
sh tests/proofs/run.sh
sh tests/proofs/run.sh broken

echo "== gate latch proof"
sh tests/proofs/gate_latch.sh
sh tests/proofs/gate_latch.sh broken

echo "== reset bench"
sh tests/reset_bench/run.sh

echo "== repair benches"
sh tests/repair_resets/run.sh
sh tests/repair_traffic/run.sh

echo "== survivor tests"
sh tests/survivors/run.sh

echo "== lock, design, bench"
signoff run signoff/ondangwa_wis.toml --only lock,design,bench --out build/test/function
