#!/usr/bin/env python3
import argparse
import csv
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCES = "build/eco/src/"
TARGET = "rtl/wis_regs.sv"

parser = argparse.ArgumentParser(description="Mutants of the ECO's register file logic against the ECO bench")
parser.add_argument("--list", default="eco/mutants/mutants.toml")
parser.add_argument("--only", nargs="*", default=[], help="names of the mutants to run")
parser.add_argument("--out", default="build/eco/test_mutants")
parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
parser.add_argument("--run-limit", type=float, default=180.0, help="seconds after which a run counts as hung")
args = parser.parse_args()
os.chdir(ROOT)


def fail(message):
    print(f"mutants: FAIL, {message}", flush=True)
    sys.exit(1)


# DESIGN AND BENCH
design = json.loads(Path("eco/design.json").read_text())
config = tomllib.loads(Path("signoff/ondangwa_wis_eco.toml").read_text())
bench = design["bench"]
runs = bench["plusargs"]
period = design["clocks"][0]["period_ns"]
macro_models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
if not Path(SOURCES + TARGET).is_file():
    fail(f"no {SOURCES}{TARGET}; run scripts/eco_sources.sh first")

mutants = tomllib.loads(Path(args.list).read_text())["mutant"]
if args.only:
    mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    missing = set(args.only) - {mutant["name"] for mutant in mutants}
    if missing:
        fail(f"no mutant named {', '.join(sorted(missing))} in {args.list}")

# The patched sources are copied once, so that a later scripts/eco_sources.sh does not change them under a run.
out = Path(args.out)
shutil.rmtree(out, ignore_errors=True)
snapshot = out / "src"
shutil.copytree(SOURCES, snapshot)


def local(path, rtl):
    if path.startswith(SOURCES + "rtl/"):
        return str(rtl / path[len(SOURCES + "rtl/"):])
    if path.startswith(SOURCES):
        return str(snapshot / path[len(SOURCES):])
    return path


def build(folder, rtl):
    files = macro_models + [local(path, rtl) for path in design["files"]]
    files += [local(path, rtl) for path in bench["files"]]
    includes = [f"-I{local(path, rtl)}" for path in bench["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.jobs),
               "--top-module", bench["top"], "-Mdir", str(folder / "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *includes, *files]
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


# A run passes when its last line is BENCH PASS and nothing failed before it. A run that outlives the
# limit is counted as hung.
def run(folder, plusargs):
    name = plusargs.lstrip("+").replace(" +", ",")
    log_path = folder / f"run.{name}.log"
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2",
               *plusargs.split(), f"+period_ns={period}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.run_limit).returncode
        except subprocess.TimeoutExpired:
            return "hung", time.monotonic() - start
    seconds = time.monotonic() - start
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    text = "\n".join(lines)
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text \
        and "%Error" not in text and "Assertion failed" not in text
    return ("pass" if passed else "fail"), seconds


# BASELINE
# Every run must pass without a mutant. Later mutants try the runs from the shortest up and stop at the
# first that fails.
print(f"mutants: baseline build of {SOURCES}", flush=True)
baseline = out / "baseline"
baseline.mkdir()
if not build(baseline, snapshot / "rtl"):
    fail(f"the baseline bench does not build, see {baseline}/build.log")
durations = {}
for plusargs in runs:
    result, seconds = run(baseline, plusargs)
    durations[plusargs] = seconds
    print(f"  {plusargs:24s} {result:5s} {seconds:6.1f} s", flush=True)
    if result != "pass":
        fail(f"{plusargs} does not pass without a mutant, see {baseline}")
shutil.rmtree(baseline / "obj")
order = sorted(runs, key=lambda plusargs: durations[plusargs])

# MUTANTS
rows = []
for mutant in mutants:
    folder = out / mutant["name"]
    rtl = folder / "rtl"
    shutil.copytree(snapshot / "rtl", rtl)
    target = rtl / Path(TARGET).name
    lines = target.read_text().split("\n")
    index = mutant["line"] - 1
    if index >= len(lines) or lines[index].count(mutant["old"]) != 1:
        fail(f"{mutant['name']}: line {mutant['line']} of {TARGET} does not hold '{mutant['old']}' exactly once")
    lines[index] = lines[index].replace(mutant["old"], mutant["new"])
    target.write_text("\n".join(lines))

    if not build(folder, rtl):
        fail(f"{mutant['name']}: the bench does not build, see {folder}/build.log")
    verdict, caught_by, seconds = "survived", "", 0.0
    for plusargs in order:
        result, took = run(folder, plusargs)
        seconds += took
        if result != "pass":
            verdict, caught_by = ("hung" if result == "hung" else "caught"), plusargs
            break
    shutil.rmtree(folder / "obj")
    row = {"name": mutant["name"], "line": mutant["line"], "old": mutant["old"], "new": mutant["new"],
           "what": mutant["what"], "verdict": verdict, "run": caught_by, "seconds": f"{seconds:.1f}"}
    rows.append(row)
    print(f"  {mutant['name']:28s} line {mutant['line']:3d}  {verdict:8s} {caught_by:18s} {seconds:6.1f} s",
          flush=True)

# RESULT
with open(out / "mutants.csv", "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=list(rows[0]) if rows else ["name"])
    writer.writeheader()
    writer.writerows(rows)
survivors = [row["name"] for row in rows if row["verdict"] == "survived"]
print(f"mutants: {len(rows) - len(survivors)} of {len(rows)} caught; table in {out}/mutants.csv")
if survivors:
    fail(f"survived: {', '.join(survivors)}")
print("mutants: PASS")
