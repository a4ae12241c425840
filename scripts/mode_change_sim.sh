#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/checks/mode_change}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
time_limit=${TIME_LIMIT:-1800}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "mode_change_sim: FAIL, $1"
  exit 1
}

# NETLIST
# The final netlist is the one that the scan run writes from the database.
netlist=${NETLIST:-$root/build/checks/final/scan/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "${CHAIN_LIST:-}" ]; then
  [ -f "$CHAIN_LIST" ] || fail "no chain list $CHAIN_LIST"
fi
echo "mode_change_sim: netlist $netlist"

# CELL MODELS
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
reads=""
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "no Liberty file $file"
  reads+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not model the cells (see $out/cells.log)"

: > "$out/clock_gates.v"
for cell in $(grep -oE '^\s*ICG\w+' "$netlist" | sort -u); do
  cat >> "$out/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

# CHAIN TABLE
python3 "$root/tests/scan/scan_chains.py" --netlist "$netlist" \
  --models "$out/cells.v" "$out/clock_gates.v" "$root/rtl/fakeregfile_128x64.sv" \
  ${CHAIN_LIST:+--chain-list "$CHAIN_LIST"} --out "$out/scan_chains.svh" > "$out/chains_traced.txt" \
  || fail "the chains could not be traced (see $out/chains_traced.txt)"

# BUILD AND RUN
# The bench takes its agents and checkers from tb/ and reads the model's vectors from tests/cases.
verilator --binary --timing -j 2 --top-module mode_change_tb -Mdir "$out/obj" --timescale 1ns/1fs \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY \
  -I"$out" -I"$root/tb" "$out/cells.v" "$out/clock_gates.v" "$root/rtl/fakeregfile_128x64.sv" "$netlist" \
  "$root/tests/mode_change/mode_change_tb.sv" > "$out/verilator.log" 2>&1 \
  || fail "verilator could not build the bench (see $out/verilator.log)"

cd "$root"
status=0
timeout "$time_limit" stdbuf -oL "$out/obj/Vmode_change_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/mode_change.log" 2>&1 \
  || status=$?
grep -E "^(mode_change|shift|before|after|func|idles|BENCH FAIL)" "$out/mode_change.log" || true
[ "$status" -ne 124 ] || fail "no result within $time_limit s (see $out/mode_change.log)"
[ "$status" -eq 0 ] || fail "the simulation reports errors (see $out/mode_change.log)"
grep -q "^mode_change: PASS" "$out/mode_change.log" || fail "the simulation did not finish (see $out/mode_change.log)"
