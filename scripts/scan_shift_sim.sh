#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/checks/scan}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "scan_shift_sim: FAIL, $1"
  exit 1
}

# NETLIST
# Physical-only cells carry no logic and have no model, so they are left out of the netlist.
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  netlist=$NETLIST
else
  [ -n "${ODB:-}" ] || fail "set ODB to the database, or NETLIST to a netlist written from it"
  [ -f "$ODB" ] || fail "no database $ODB"
  netlist=$out/netlist.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db {$ODB}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if { [\$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [\$master getType]] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$netlist}
EOF
  openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $out/write_netlist.log)"
fi
if [ -n "${CHAIN_LIST:-}" ]; then
  [ -f "$CHAIN_LIST" ] || fail "no chain list $CHAIN_LIST"
else
  echo "scan_shift_sim: no CHAIN_LIST, so the chains are taken as traced and not compared with the flow's list"
fi

# CELL MODELS
# Yosys builds each cell's model from its Liberty function. It leaves out the integrated clock gates,
# so they get a latch model of their own.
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
  ${CHAIN_LIST:+--chain-list "$CHAIN_LIST"} --out "$out/scan_chains.svh" | tee "$out/chains_traced.txt" \
  || fail "the chains could not be traced"

# BUILD AND SHIFT
verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$out/obj" \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY \
  -I"$out" "$out/cells.v" "$out/clock_gates.v" "$root/rtl/fakeregfile_128x64.sv" "$netlist" \
  "$root/tests/scan/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
  || fail "verilator could not build the bench (see $out/verilator.log)"

"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$out/shift.log" \
  || fail "the shift simulation reports wrong bits (see $out/shift.log)"
grep -q "^scan_shift: PASS" "$out/shift.log" || fail "the shift simulation did not finish"
