#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/results/asap7/ondangwa_wis/base}
out=${OUT:-build/checks/final}
odb=$results/6_final.odb
mkdir -p "$out"
failed=()

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $out/$name.log"
    failed+=("$name")
  fi
}

if [ ! -f "$odb" ]; then
  echo "own_checks: FAIL, no final database $odb"
  exit 1
fi

finish() {
  if [ ${#failed[@]} -ne 0 ]; then
    echo "own_checks: FAIL, ${failed[*]}"
    exit 1
  fi
  echo "own_checks: all passed"
  exit 0
}

# HAND-OFF SDC
# The views' plain SDC of each mode and corner timed without the sign-off SDC library, against the sign-off
# run's worst slacks. A run on its own can name another sign-off report and views by SIGNOFF_REPORT and VIEWS.
# OWN_CHECKS_PART=before leaves this check out and OWN_CHECKS_PART=after runs only this one, so that make
# signoff can run the others beside the sign-off run, whose report this check reads.
part=${OWN_CHECKS_PART:-all}
case "$part" in
  all|before|after) ;;
  *) echo "own_checks: FAIL, OWN_CHECKS_PART is '$part', not all, before or after"; exit 1 ;;
esac
handoff_sdc() {
  check handoff_sdc env VIEWS="${VIEWS:-build/views}" REPORT="${SIGNOFF_REPORT:-build/signoff/full/report.json}" \
    OUT=$out/handoff_sdc bash tests/handoff_sdc/run.sh
}
if [ "$part" = after ]; then
  handoff_sdc
  finish
fi

# CLOCK TREES
# One session per corner and mode, six in parallel, each on one thread.
pids=()
for corner in slow typical fast; do
  for mode in func shift; do
    ODB=$odb CORNER=$corner MODE=$mode OUT=$out/clock_tree \
      openroad -exit -no_init -no_splash -threads 1 scripts/clock_tree_report.tcl \
      > "$out/clock_tree_${corner}_$mode.log" 2>&1 &
    pids+=("$!:clock_tree_${corner}_$mode")
  done
done
for entry in "${pids[@]}"; do
  if wait "${entry%%:*}"; then
    echo "${entry#*:}: pass"
  else
    echo "${entry#*:}: FAIL, see $out/${entry#*:}.log"
    failed+=("${entry#*:}")
  fi
done

# AREAS AND CELLS
check utilization_floorplan env ODB=$results/2_floorplan.odb UTILIZATION_TARGET=53 \
  openroad -exit -no_init -no_splash scripts/check_utilization.tcl
check utilization_final env ODB=$odb UTILIZATION_TARGET=report \
  openroad -exit -no_init -no_splash scripts/check_utilization.tcl
check vt_share env ODB=$odb openroad -exit -no_init -no_splash scripts/check_vt_share.tcl
check hold_buffers env ODB=$odb OUT=$out/hold_buffers \
  openroad -exit -no_init -no_splash scripts/hold_buffers.tcl
check sram_gates env ODB=$odb openroad -exit -no_init -no_splash scripts/check_sram_gates.tcl

# FLOORPLAN AND PINS
# The floorplan check reads the placed database of the flow's own variant. The pins of the views' abstract
# must be release 1.0's, as the pin table gives them.
base=${BASE_RESULTS:-build/flow/results/asap7/ondangwa_wis/base}
check floorplan openroad -exit -no_init -no_splash -python scripts/check_floorplan.py \
  --odb "$base/3_place.odb" --config flow/config.mk --pins flow/pins.txt --chains "$base/scan_chains.txt"
check_view_pins() {
  local lef=$1
  [ -s "$lef" ] || { echo "no abstract $lef"; return 1; }
  python3 scripts/pin_table.py --source "$lef" < "$lef" | grep -v '^#' > "$out/view_pins.txt" || return 1
  if diff <(grep -v '^#' flow/pins.txt) "$out/view_pins.txt"; then
    echo "view pins: $(wc -l < "$out/view_pins.txt") pins of $lef on their table rectangles"
  else
    echo "view pins: the abstract's pins differ from flow/pins.txt"
    return 1
  fi
}
check view_pins check_view_pins "${VIEWS:-build/views}/ondangwa_wis.lef"

# SIMULATIONS
# The final four-state run and the mode change run take the netlist that the scan run writes. SIM_ROOT names
# another tree whose scripts, tests and RTL the simulations take, such as the ECO's patched copies.
sims=${SIM_ROOT:-.}/scripts
check scan_shift env ODB=$odb CHAIN_LIST=$results/scan_chains_cts.txt OUT=$out/scan $sims/scan_shift_sim.sh
check four_state_synth env NETLIST=$results/1_2_yosys.v OUT=$out/four_state_synth $sims/four_state_sim.sh
if [ -f "$out/scan/netlist.v" ]; then
  check four_state_final env NETLIST=$out/scan/netlist.v OUT=$out/four_state_final $sims/four_state_sim.sh
  check mode_change env NETLIST=$out/scan/netlist.v CHAIN_LIST=$results/scan_chains_cts.txt OUT=$out/mode_change \
    $sims/mode_change_sim.sh
else
  echo "four_state_final: FAIL, the scan run wrote no final netlist"
  echo "mode_change: FAIL, the scan run wrote no final netlist"
  failed+=(four_state_final mode_change)
fi

if [ "$part" = all ]; then
  handoff_sdc
fi

# TIMING MODELS AT A TOP
# The views must be written from the same database first (make views), as make signoff does.
check model_top bash tests/model_top/run.sh --views "${VIEWS:-build/views}" --out "$out/model_top"

finish
