#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/checks/four_state}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "four_state_sim: FAIL, $1"
  exit 1
}

[ -f "$platform/lib/NLDM/fakeregfile_128x64.lib" ] || fail "no platform at $platform"

# NETLIST
# A netlist from the flow is simulated with cell models built from Liberty. Without one, the RTL is
# synthesized here to generic gates with the SRAM kept as a black box. Its flops are then reduced
# to plain D flops, because a flop written with if (reset) or if (enable) hides an unknown reset or
# enable and would pass a design that the gates show unknown.
models=()
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  netlist=$NETLIST
  reads=""
  for vt in LVT RVT SLVT; do
    for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
      [ -f "$platform/lib/NLDM/asap7sc7p5t_$file" ] || fail "no Liberty file asap7sc7p5t_$file"
      reads+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$file; "
    done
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
  models=("$out/cells.v" "$out/clock_gates.v")
  echo "four_state_sim: netlist $netlist"
else
  netlist=$out/netlist.v
  sources=$(ls "$root"/rtl/*.sv | grep -v '/fakeregfile_128x64\.sv$' | tr '\n' ' ')
  yosys -q -l "$out/synth.log" -p "read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib; \
    read_slang $sources --top ondangwa_wis; hierarchy -top ondangwa_wis; synth -top ondangwa_wis -flatten; \
    dfflegalize -cell \$_DFF_P_ x -cell \$_DLATCH_N_ x; opt_clean -purge; write_verilog -noattr $netlist" > /dev/null 2>&1 \
    || fail "yosys could not synthesize the RTL (see $out/synth.log)"
  echo "four_state_sim: RTL synthesized by yosys to generic gates in $netlist"
fi

# RANDOM START
# The three clock monitor toggles have no reset and run freely, so they would stay unknown. Each of them,
# and no other flop, starts at a random 0 or 1 from FOUR_STATE_SEED. In a flow netlist the value goes into
# every state register of the toggle's flop cell.
RANDOM=${FOUR_STATE_SEED:-1}
{
  echo "module four_state_random_start;"
  echo "  initial begin"
  if [ -n "${NETLIST:-}" ]; then
    # The synthesized netlist keeps the hierarchy, so the flop sits in the monitor's module. The final
    # netlist is flat, with the hierarchy in escaped names such as \u_clock_monitor_tx/line_toggle$_DFF_P_.
    awk '$1 == "module" { module = $2 }
      $2 ~ /line_toggle/ && $3 ~ /^\(/ && $1 !~ /^(wire|reg|input|output|assign)$/ {
        instance = $2
        if (module ~ /u_clock_monitor_/) { unit = module; sub(/.*\./, "", unit); print $1, unit "." instance }
        else if (instance ~ /u_clock_monitor_/) print $1, instance
      }' "$netlist" > "$out/toggles.txt"
    while read -r cell instance; do
      value=$((RANDOM % 2))
      states=$(awk -v cell="$cell" '$1 == "module" && ($2 == cell || index($2, cell "(") == 1) { inside = 1 }
          inside && $1 == "reg" { gsub(";", "", $2); print $2 } inside && $1 == "endmodule" { exit }' "$out/cells.v")
      [ -n "$states" ] || { echo "    // no state register in $cell"; continue; }
      for state in $states; do
        echo "    four_state_tb.u_dut.$instance .$state = 1'b$value; // line_toggle"
      done
    done < "$out/toggles.txt"
  else
    grep -oE '^\s*reg \\u_clock_monitor_\w+\.line_toggle ' "$netlist" > "$out/toggles.txt" || true
    while read -r _ register; do
      echo "    four_state_tb.u_dut.$register = 1'b$((RANDOM % 2)); // line_toggle"
    done < "$out/toggles.txt"
  fi
  echo "  end"
  echo "endmodule"
} > "$out/random_start.v"
toggles=$(wc -l < "$out/toggles.txt")
[ "$toggles" -eq 3 ] || fail "found $toggles clock monitor toggle flops in the netlist, expected 3"
! grep -q 'no state register' "$out/random_start.v" || fail "a toggle flop's cell has no state register in $out/cells.v"
echo "four_state_sim: random start for the clock monitor toggles in $out/random_start.v"

# SIMULATE
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -s four_state_random_start "$root/tests/four_state/four_state_tb.sv" \
  "$out/random_start.v" "$netlist" "${models[@]}" "$root/rtl/fakeregfile_128x64.sv" > "$out/iverilog.log" 2>&1 \
  || fail "iverilog could not build the bench (see $out/iverilog.log)"
vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/four_state.log" \
  || fail "control outputs are unknown after reset (see $out/four_state.log)"
grep -q "^four_state: PASS" "$out/four_state.log" || fail "the simulation did not finish (see $out/four_state.log)"
