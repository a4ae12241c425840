#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
args = parser.parse_args()

line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
gate_pattern = re.compile(r"^(u_(rx|tx)_fifo\d)\.gen_bank\\\[(\d)\\\]\.u_sram\.u_(write|read)_gate\.(GCLK|CLK)$")

rates = {}
with open(args.activity) as activity:
    for line in activity:
        match = line_pattern.match(line)
        if not match:
            continue
        gate = gate_pattern.match(match.group(1))
        if gate:
            key = (gate.group(1), int(gate.group(3)), gate.group(4))
            rates.setdefault(key, {})[gate.group(5)] = float(match.group(2))

if len(rates) != 32 or any(len(pins) != 2 for pins in rates.values()):
    sys.exit(f"sram_clock_activity: found {len(rates)} gates with both pins annotated, not 32")

# TABLE
# Rates are transitions per second, so a clock pin's rising edges per second are half of them.
print("fifo,bank,pin,gated_edges_per_us,clock_edges_per_us,share_pct")
totals = {"gated": 0.0, "clock": 0.0}
for (fifo, bank, side), pins in sorted(rates.items()):
    gated = pins["GCLK"] / 2e6
    clock = pins["CLK"] / 2e6
    totals["gated"] += gated
    totals["clock"] += clock
    pin = "wclk" if side == "write" else "rclk"
    print(f"{fifo},{bank},{pin},{gated:.2f},{clock:.2f},{100 * gated / clock:.2f}")
print(f"all,32,both,{totals['gated']:.2f},{totals['clock']:.2f},{100 * totals['gated'] / totals['clock']:.2f}")
