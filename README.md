# Ondangwa-WIS

Ondangwa-WIS is the dual-port 10GBASE-W to 10GBASE-R converter of a two-channel 10G OTN transponder. On
receive, each port frames an STS-192c stream from a 16-bit XSBI at 622.08 MHz, checks B1, B2 and B3,
follows the pointer, strips the overhead and hands 66-bit blocks to the OTN mapper on a 1.0 GHz core clock,
inserting idles to make up the rate. On transmit it deletes idles, drops whole frames on overflow and
rebuilds the SONET frame. An AHB-Lite register file holds configuration, alarms and error counters. The
block is built in ASAP7 as one flat design, `ondangwa_wis`, with 16 two-clock SRAMs, five asynchronous
clocks and a scan shift mode.

<img src="doc/images/routed.png" alt="Routed layout" width="360"> <img src="doc/images/placed.png" alt="Placed layout" width="360">

*Left: routed layout of release 1.0 (`scripts/routed_picture.py` on the GDS of the release database), M2 blue, M3 green, M4 red, M5 yellow; the SRAMs are the dark blocks and the southwest keep-out is empty. Right: cell density of the trial placement (commit b777bef, `make picture`), from black (empty) through green to pale yellow (full), in 1.08 um bins; SRAMs in blue; the keep-out hatched in red; M7 straps dotted.*

<img src="doc/images/grid.png" alt="Supply grid" width="360">

*M7 (grey), M8 (blue) and M9 (yellow) of the trial run of release 1.1 (commit 8921f42, `scripts/routed_picture.py` with `supply`): M9 carries a VDD and a VSS strap in every 5 um.*

## Status

Release 1.0 is signed off, at commit 34a598d (its views) with the sign-off record of 9b23e8d. `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit f1112e7 built the flow to GDS in 2 h 25 min
at 8 threads. Its sign-off failed one item, the slew at 50 register clock pins at TT (62.2 ps against 60).
Commit 1a5ee81 added those pins to the ECO's slew step, and `make signoff` in the same working tree reran
the ECO, the views and the own checks; the earlier stages' inputs are the same in content and were not
rerun. Its sign-off run was started again by hand with the same command line, because the folder of the
stopped run stood in its way. That full `signoff run` on the ECO's database ended in **SIGNOFF PASS**: 29
checks passed in both modes at SS, TT and FF, and frozen, antenna, levels, faults and record had nothing
to judge. `scripts/own_checks.sh` passed every check on the same database, and `signoff/pending` is empty.
`signoff run --release` on the same database then found nothing open and ended in SIGNOFF PASS with 30
checks passed. The run record is *Release 1.0*.

Release 1.1 was not made. It corrected the hand-off without any RTL change: the tree stage sizes the
clock drivers against sign-off's clock-pin limit, global route ends with a slew repair that keeps a
margin, M9 carries a strap pair in every 5 um, the hand-off SDC is plain SDC for each mode and corner, the
timing models carry the block's derates, a gate-level simulation changes test_mode with traffic before
and after, and `make signoff` empties its output folders before it runs. Its trial run, one unbroken
`make signoff` from a clean checkout of commit 8921f42, ran in 4 h 15 min with no slew swap in its ECO
and ended in SIGNOFF FAIL on rebuilt (it compared release 1.0's views) and gatesim. The gatesim miss is a
defect of the frozen RTL (review row R31), so it cannot pass without an RTL change. Its run record is
*Trial run of release 1.1*. Release 1.2 carries all of these changes with it.

Release 1.2 gates each of the 32 SRAM clock pins by the enable that the macro samples (`wis_sram_2clk`),
and holds the mapper handshake outputs at 0 by the raw core_rst_n from power-up, the fix for R31. The tree
stage feeds each SRAM gate, an ICGx5 SLVT at the macro's pin edge, from a register leaf, and a new own
check fails unless each macro clock pin has its own gate on the bank's enable. The floorplan places every
pin at its rectangle in release 1.0's abstract (`flow/pins.txt`). Its release run was one unbroken `make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` from a clean checkout of commit bd4f378, with an empty
HOME and 8 flow threads, in 5 h 19 min. Its full sign-off run ended in **SIGNOFF PASS** with 29 checks
passed in both modes at SS, TT and FF (rebuilt among them, with the views of bc26592), every own check
passed, and power at TT on the workload was 50.10 mW against the target of 60 mW (118.58 mW at release
1.0). The run rebuilt the frozen-pin trial's database exactly (the same DEF), and `runs/signoff.csv`
holds its record. `signoff run --release` on the same database, in the same checkout with that record,
then found nothing open and ended in **SIGNOFF PASS** with 30 checks passed (record 16 of 16). Release
1.2 is signed off. The run record is *Release 1.2*, and its figures are in the last column of the table
under *Release 1.2* below.

Figures below come from the runs named in the last column. "Release" is the release database: flow of
commit f1112e7 to GDS, ECO and views of commit 1a5ee81, views as committed in 34a598d. `runs/` has the
records. `runs/signoff.csv` holds the main figures of release 1.2's sign-off run, written by `signoff
run --record`; the table below keeps release 1.0's figures, and release 1.2's are under *Release 1.2*.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 with nothing to judge | full `signoff run --record`, release |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed (record 16 of 16), nothing open | `signoff run --release`, release |
| Throughput, `bench_line_rate_pct` | 100 | 100 | full `signoff run`, release |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the last control mutant is proved to change no output | full `signoff run`, release |
| Coverage of the RTL by the testbench | 90% of lines and branches | 98.60% of lines (1,413 of 1,433), 97.74% of branches (606 of 620) | full `signoff run`, release |
| Placed setup WNS at SS, core_clk | at least -50 ps | +59.2 ps | trial placement, b777bef |
| Placed setup WNS at SS, rx_clk0, rx_clk1, tx_clk | at least -80 ps | +787.7, +792.0, +634.3 ps | trial placement, b777bef |
| Placed setup WNS at SS, hclk | at least -125 ps | +389.8 ps | trial placement, b777bef |
| map_rxN_ready to the output stage | met | +415.4 ps | trial placement, b777bef |
| Setup and hold at SS, TT, FF, both modes, extracted | no violation | setup +37.4 ps (func, SS); hold +5.0 ps (FF, both modes), +11.7 ps at TT, +14.5 ps at SS | full `signoff run`, release |
| Clock-pin slew at TT | at most 60 ps | 58.7 ps | full `signoff run`, release |
| Insertion delay per domain, SS | at most 350 ps (100 to the mux, 250 below) | func 240.3 to 298.9 ps; shift 281.6 to 329.4 ps; below the mux 186.4 to 234.4 ps | `scripts/own_checks.sh`, release |
| Skew per domain, every corner | at most 80 ps | 31.5 to 52.0 ps | `scripts/own_checks.sh`, release |
| scan_clk legs, SS | within 100 ps, matched within 20 ps | 95.0 to 95.2 ps, matched within 0.2 ps | `scripts/own_checks.sh`, release |
| Hold buffers | under 10% of cell area | 3.24% (5,863 buffers; by cause 0.22% domain crossing, 0.64% macro pin, 1.03% scan stitch, 0.50% B2 parity ring, 0.29% XSBI input port, 0.36% other input port, 0.19% other) | `scripts/hold_buffers.tcl`, release |
| SLVT share | at most 25% of cells | 22.20% (of 69,884) | `scripts/own_checks.sh`, release |
| Starting utilization | 53% | 53.13% at the floorplan, 58.34% routed | `scripts/own_checks.sh`, release |
| Outline | die area at most 31,920 um2 | 178.578 x 178.740 um (31,919.0 um2), taken from the configuration; the floorplan check fails on any other | full `signoff run`, release (goals) |
| Static IR drop per rail, 1.2 mW per SRAM | 2% | VDD 1.82%, VSS 1.44% at TT, fed from the bump points | full `signoff run`, release |
| Signal routing layers | M1 to M7 | M2 to M7, 0 router violations, 0 opens or shorts, no DRC violation judged, no signal wire on M8 or M9 | full `signoff run`, release |
| Power, workload at TT | reported | 118.6 mW (SRAMs 1.2 mW each on top of Liberty) | full `signoff run`, release |
| Equivalence, gate-level simulation | pass | final netlist equal to the synthesized one and to the RTL; every test passes on both netlists from 4 starts | full `signoff run`, release |
| Placed cells | about 50,000 | 69,884 routed (57,796 synthesized) | full `signoff run`, release |
| Control outputs known after reset, four-state | none unknown | none unknown in 399 samples of 9 outputs, synthesized and final netlist | `scripts/own_checks.sh`, release |
| Scan shift through every chain | every bit | 40 chains, 22,723 flops, 0 of 10,797 bits wrong | `scripts/scan_shift_sim.sh` on the final netlist, release |
| Change of mode with traffic, func to shift and back | every frame and scan bit | 0 of 10,797 bits wrong, 63 frames after the change whole and in order on both ports and directions | `scripts/mode_change_sim.sh` on the final netlist, release |
| Hand-off views equal a rebuild | pass | LEF and six Liberty models, 7 of 7 items | full `signoff run`, release (rebuilt) |
| Hand-off SDC against sign-off, every mode and corner | within 1 ps | 24 of 24 worst slacks within 0.05 ps | `make handoff-sdc`, release database with views rebuilt by 7901ba2 |
| Detailed routing time | well under 2 h | 1 h 13 min for the route step (router iterations 1 h 7 min); 56 min 53 s of router iterations on the clean run of 6befdad | release; clean run of 6befdad |

Hold buffers by cause on the release database, from `scripts/hold_buffers.tcl` (run by `scripts/own_checks.sh`), against 13,192.5 um2 of standard cells:

| Cause | Buffers | Area (um2) | Share of cell area |
|---|---|---|---|
| Domain crossing | 396 | 28.87 | 0.22% |
| Macro pin | 1,158 | 84.42 | 0.64% |
| Scan stitch | 1,869 | 136.25 | 1.03% |
| B2 parity ring | 912 | 66.48 | 0.50% |
| XSBI input port | 524 | 38.20 | 0.29% |
| Other input port | 659 | 48.11 | 0.36% |
| Other | 345 | 25.15 | 0.19% |
| Total | 5,863 | 427.49 | 3.24% (limit 10%) |

### Release 1.2

Release 1.0 against the trial runs of release 1.1 (clean checkout of 8921f42, `make signoff
SIGNOFF_JOBS=6`; hand-off SDC, model and mode change rows on its database from commit 1a34359) and of
release 1.2 (main working tree: flow of 95feec7 to placement and of 37f3633 from the tree stage, the ECO
by `make signoff`, views by `make views` of 083733c, then the full `signoff run` and
`scripts/own_checks.sh` started by hand side by side; run record *Trial run of release 1.2*) and of
release 1.2 with frozen pins (clean checkout of f53a71f, one unbroken `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` with an empty HOME; own checks of aa70df6 on its database beside
the sign-off run; run record *Trial run of release 1.2 with frozen pins*) and of the release 1.2 run
(clean checkout of bd4f378, the same command; own checks inside it; run record *Release 1.2*):

| Figure | Release 1.0 | Trial of release 1.1 | Trial of release 1.2 | Trial of release 1.2, frozen pins | Release 1.2 (bd4f378) |
|---|---|---|---|---|---|
| Power on the workload at TT (limit 60 mW for 1.2) | 118.58 mW | 118.58 mW | 50.09 mW | 50.10 mW | 50.10 mW |
| SRAMs, sequential, clock network, combinational | 91.10, 13.20, 11.69, 2.59 mW | same within 0.01 mW | 23.18, 13.19, 11.09, 2.64 mW | 23.18, 13.19, 11.13, 2.61 mW | 23.18, 13.19, 11.13, 2.61 mW |
| SRAM clock edges on the 32 pins | every clock edge | every clock edge | 704.1 per us, 2.71% of 25,953 | 704.1 per us, 2.71% | 704.1 per us, 2.71% |
| ECO slew swaps, clock pins and data | 9 and 4 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Worst clock-pin slew at TT (sign-off) | 58.7 ps | 53.2 ps | 51.9 ps | 52.6 ps | 52.6 ps |
| Insertion at SS, func and shift (own check) | 298.9, 329.4 ps | 299.0, 329.0 ps | 288.1, 323.4 ps | 295.4, 335.7 ps | 295.4, 335.7 ps |
| Skew, worst domain and corner | 52.0 ps | 51.9 ps | 58.4 ps | 59.2 ps | 59.2 ps |
| SLVT share | 22.20% | 22.18% | 21.49% of 70,550 | 21.64% of 70,312 | 21.64% of 70,312 |
| Setup at SS (func), hold at FF (both modes) | +37.4 ps, +5.0 ps | +27.6 ps, +5.0 ps | +258.9 ps, +3.4 ps | +225.6 ps, +5.1 ps | +225.6 ps, +5.1 ps |
| Static IR drop at TT, VDD and VSS | 1.82%, 1.44% | 1.73%, 1.31% | 0.74%, 0.71% | 0.79%, 0.71% | 0.79%, 0.71% |
| Hold buffers, all and at SRAM inputs | 3.24%, 0.64% | 3.24% | 3.55%, 0.65% | 3.42%, 0.78% | 3.42%, 0.78% |
| Detailed route step | 1 h 13 min | 1 h 12 min | 1 h 20 min | 1 h 32 min | 1 h 49 min (slower host, same result) |
| Gate-level simulation, both netlists, 4 starts | pass | final netlist fails from seed1 | pass, 18 of 18 | pass, 18 of 18 | pass, 18 of 18 |
| Mutants caught, all and control | 30 of 30, 19 of 20 | same | 29 of 30, 20 of 20; the survivor is proved to change no output | 29 of 30, 19 of 20; both survivors are proved to change no output | 29 of 30, 19 of 20; both survivors are proved to change no output |
| SRAM clock gate check (own) | not built | not built | 32 of 32 pins on their own gate | 32 of 32 pins on their own gate | 32 of 32 pins on their own gate |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rebuilt, gatesim | SIGNOFF FAIL: rebuilt, record (see below) | SIGNOFF FAIL: rebuilt only (see below) | **SIGNOFF PASS**, 29 checks |
| Release bars, `signoff run --release` | SIGNOFF PASS, 30 checks | not run | not run | not run | **SIGNOFF PASS**, 30 checks, record 16 of 16 |
| Hand-off SDC in OpenSTA against sign-off | needs the SDC library | 24 of 24 within 0.04 ps | 24 of 24 within 0.05 ps | 24 of 24 within 0.05 ps | 24 of 24 within 1 ps |
| Timing models at a test top, 18 port groups | 14 fail (no derate) | 18 pass | 18 pass | 18 pass | 18 pass |
| Change of mode with traffic | not run | pass | pass: 0 of 10,797 scan bits wrong, 63 frames after | pass: 0 of 10,797 scan bits wrong, 63 frames after | pass: 0 of 10,797 scan bits wrong, 63 frames after |

The release 1.2 trial's sign-off run failed two checks, both by construction. Rebuilt ran before `make
views` had finished and found no rebuilt LEF. With the views committed (2336e7c), `signoff run --only
rebuilt` on the same database passed 7 of 7. Record compares the figures with release 1.0's
`runs/signoff.csv`, and power (50.09 against 118.58 mW), setup slack (+258.9 against +37.4 ps) and the
excepted endpoints (4,516 against 4,500) moved as the change intends. The release run renews the record
with `--record`.

The frozen-pin trial's sign-off run failed rebuilt alone, with 28 checks passed. It compared the views
then committed, from the first trial, with its own. With its views committed (bc26592), `signoff run
--only rebuilt` on the same database passed 7 of 7. Its record step wrote the new figures in the trial's
checkout only, since the release run records its own.

The landing script `.ci/run` passed in CI on a clean checkout of commit cfc82e3 (release 1.2's record and
documents) in 40 min 42 s. Before that it passed on a clean clone of commit 9eb8356 (the pin table and its checks) with
an empty HOME and a new build folder in 38 min 14 s, beside the frozen-pin trial; the later commits change
views and documents only. Before that it passed on a clean clone of commit e80589a with an empty HOME and a new build
folder in 36 min 27 s, with the SRAM clock gate proofs in `make test`; the later commits change documents
only. Before that it passed on a clean clone of commit ffdc79a in 29 min 38 s. It also passed on a clean clone of
commit 1a34359 in 28 min 16 s beside the trial run, and before that on a clean clone of commit 263ca50 with an empty HOME and a new build
folder in 27 min 23 s.

### Closed

- Specification, interface and review table (`doc/`), with rows R1 to R32 (R30 closed at placement of
  the release 1.2 trial; R27, R28 and R31 built on that trial and closed by release 1.2's `make signoff`;
  R32 open, see *Open*).
- Reference model with its tests (`model/`, `tests/test_model.py`).
- Full RTL of every unit at full size, both ports, 16 SRAMs, every clock, reset, scan and test port.
- Self-checking testbench: every run passes on the RTL, throughput 100%, 30 of 30 and 19 of 20 mutants
  caught, coverage above 90% of lines and branches. The one surviving control mutant is proved to change
  no output (testbench notes, section *Mutant survivors*; the proof runs in `make test`).
- Unit reset and counter benches: every reset alone and together at its minimum length, swept over each
  phase of the pointer, flush, counter and configuration handshakes.
- Func, shift and flow constraints; `signoff run --early` on the placed database passes sdc, constrained and
  exceptions in both modes.
- Flow to GDS with the project's own synthesis, floorplan, power-grid, scan and clock-tree hooks, the
  register file's counter clock gates split by area, global route's hold repair against tightened port
  budgets, and the slew and hold ECO by threshold-voltage swaps.
- Release 1.0: SIGNOFF PASS in both modes at SS, TT and FF, every own check passing, and `signoff/pending`
  empty; hold, clock-pin slew, shift insertion, scan_clk legs and the part of the tree below the muxes are
  all within their limits.
- Detailed routing time: 1 h 13 min for the release's route step, since the split clock gates took the
  register file's hotspot away (run record *Clock gates split by area*).
- The outline is frozen in the configuration (die 178.578 x 178.740 um), and the floorplan check fails
  on any other.
- Hand-off views built by `make views` (and by `make signoff`) from the release database, the LEF and
  Liberty committed under `views/` and checked by sign-off's rebuilt, the SDC in plain SDC per mode and
  corner; worst paths per clock in `runs/paths/`; integration notes for chip integration, with every
  table from the release database.
- `make signoff` and `scripts/own_checks.sh`: the flow from a clean checkout to GDS, the ECO, the views,
  the sign-off run and the project's own checks on the final database.
- For release 1.1, shown on the trial run of 8921f42 and on its database: the tree stage sizes every
  clock driver against sign-off's 60 ps clock-pin slew at TT (49 split gates ICGx2 to ICGx3 in LVT), and
  global route ends with a slew repair 20% below the limits, so the ECO's slew steps made no swap; M9
  carries a strap pair in every 5 um (IR 1.73% and 1.31% against 1.82% and 1.44%), and the specification
  records that denser straps over the SRAM blocks and B2 rings alone brought no gain; the hand-off SDC is
  plain SDC for each mode and corner and gives sign-off's worst slacks in OpenSTA without the SDC library;
  the timing models carry the block's derates and match flat timing at a test top; a gate-level
  simulation changes test_mode with traffic before and after; `make signoff` empties its output folders
  first.
- For release 1.2, shown on its trial database: each SRAM clock pin has its own clock gate on the enable
  that the macro samples, and power at TT on the workload fell from 118.58 to 50.09 mW (target 60 mW);
  the handshake outputs are held at 0 by the raw core_rst_n, and gatesim passes from every start; the
  tree stage feeds each SRAM gate (ICGx5 SLVT at the pin edge) from a register leaf, and an own check
  (`scripts/check_sram_gates.tcl`, `make sram-gates-test`) fails unless every macro clock pin has its own
  gate on the bank's enable; the one surviving mutant of the new logic (a gate latch stuck at 1) is
  proved to change no output (`tests/proofs/gate_latch.sh`, run by `make test`); the gate enables had
  +406.2 ps of setup at SS when placed; the scan reorder follows repair buffers between a QN and the next
  SI; the timing models keep the core reset's bounded arcs beside its new combinational arcs.
- Pins frozen to release 1.0: the floorplan places each of the 516 signal pins at its rectangle in
  release 1.0's abstract (`flow/pins.txt`, `make pin-table`). The floorplan check and the own check
  `view_pins` passed on the frozen-pin trial and failed on the first trial's database and abstract (129
  pins off).
- Release 1.2's `make signoff SIGNOFF_ARGS=--record` from a clean checkout of bd4f378: SIGNOFF PASS
  with 29 checks passed, every own check passed, power 50.10 mW at TT on the workload against the 60 mW
  target (SRAMs 23.18 mW, against 91.10 mW at release 1.0), and `runs/signoff.csv` renewed. It rebuilt
  the frozen-pin trial's database exactly, so the integration notes, renewed from that database, and the
  committed views describe the release.
- Release 1.2's `signoff run --release` on that database, with the record of that run: SIGNOFF PASS
  with 30 checks passed, nothing open, record 16 of 16 (run record *Release 1.2*, section *Release
  bars*).

### Open

- Release 1.1 was not made, since the RTL defect of review row R31 needed an RTL change (run record
  *Trial run of release 1.1*).
- Hold buffers at the SRAM inputs take 0.78% of cell area on release 1.2 (1,421 buffers), against
  0.64% at release 1.0, which release 1.2 was to stay near. Two causes were measured on the release
  database (run record *SRAM gate feed study*): each SRAM gate sits on the loaded input net of a
  register leaf, where its delay at FF is 33 to 53 ps, so the gated write clock lags the write-data
  register's clock by 43 to 45 ps on the pins read; and each write-data bit feeds all banks of its FIFO
  through one buffer tree, sized for the latest bank. Feeding each gate one tree level higher, the gate
  unchanged and at the same place, gave 583 buffers (0.32%) and 2.86% of hold buffers in all at global
  route on the release placement, against 0.78% and 3.42%. Routed in a scratch tree, its ECO left hold
  at FF at +3.7 ps (6 SRAM data pins under the ECO's 8 ps target, against none on the release), every
  own check passed, and its sign-off run failed only rebuilt, which compares with release 1.2's views
  (power 50.03 mW). It moves the gate's clock input from the tree position that review row R28 gives
  it, so it is left for a later release; review row R32 records it.
- The release 1.0 database was not built in one unbroken `make signoff`: the flow to GDS came from a clean
  checkout of f1112e7, and the ECO, views and sign-off of 1a5ee81 ran in the same working tree, its
  sign-off started by hand because a stopped run had left its output folder behind (run record *Release
  1.0*). `make signoff` now empties its output folders first, and the trial run of 8921f42 ran unbroken.
- The timing models' arcs of the bounded inputs and their clock-tree-path arcs carry no derate, and a top
  must put the mode's cell derate (0.95 early, 1.05 late) on the block instance (integration notes,
  section *Hand-off views*). A top that times several corners in one session can hold only one reference
  pin per port budget, so it must time the port budgets one corner at a time.
- The placed count (69,884 routed) is above the planned 50,000 with the staging depth at its minimum of 4;
  no function was cut, and the planned size is corrected to the measured one.
- The plan's floorplan proportions moved: the SRAM blocks sit near the centre and the SONET logic takes
  about 40% of the width, because the engines and register file need a 46 um east strip.

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command, which judges
every result; nothing in this repository wraps or re-implements its checks), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with its built-in SystemVerilog front end, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout (pictures) and Python 3.11.

| Command | What it does |
|---|---|
| `make test` | Reference model tests, the clear-order and SRAM clock gate proofs with their broken variants, the unit reset and counter benches, and `signoff run --only lock,design,bench` on the RTL. This is the test command. |
| `make synth`, `make floorplan`, `make place` | The flow stage by stage into `build/flow`; each stage reruns only when the content of its inputs changes. |
| `make check` | Fails on an unbounded endpoint, a constraint that matches nothing, an illegal macro or placement, or an unconnected supply, and holds the placed database and the flow settings to the floorplan and scan targets. |
| `make early` | `signoff run --early` on the placed database: constraints, exceptions and taps in both modes. |
| `make timing` | Placed timing at the slow corner by clock, worst paths, the mapper ready path and a congestion estimate. |
| `make picture` | Renders the placed database to `doc/images/placed.png`. |
| `make cts`, `make route`, `make finish` | Clock trees with repair, routing, and GDS. |
| `make eco` | The slew and hold ECO on the routed database (`flow/eco_session.tcl`, `flow/eco_slew.tcl`, `flow/eco_timing.tcl`, `flow/eco_pick.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`): each mode timed alone at each corner as sign-off does; the driver of every net within 2% of its slew limit at SS, and of every clock net whose register clock pins come within 2% of the 60 ps clock-pin limit at TT, swapped to a faster flavour of the same size; on the worst path of each register pin under 5 ps, cells swapped to another flavour (same size, pins and wires) until the pin reaches 8 ps, unless setup at SS would fall under 30 ps; then the flow's final report and GDS, as the variant `eco`, and a check that no pin is over its slew limit and no register clock pin over 60 ps at TT. |
| `make pin-table` | Writes `flow/pins.txt`, the pin rectangles of release 1.0's abstract (`scripts/pin_table.py` on the LEF of commit 34a598d). The floorplan places every pin from it, and the floorplan check and the own check `view_pins` fail on any pin off its rectangle. |
| `make sram-gates-test` | The SRAM clock gate check (`scripts/check_sram_gates.tcl`, also an own check) on the ECO's database, or on `SRAM_GATES_ODB`, and on two broken copies of it, a bypassed gate and two swapped enables, which must fail. |
| `make paths` | The worst setup path of each clock at SS and the worst hold path of each clock at FF, in both modes, on the ECO's database (or `PATHS_RESULTS`), into `build/paths` (`scripts/worst_paths.tcl`); the final ones are committed in `runs/paths/`. |
| `make views` | Hand-off views of the ECO's database (or of `VIEWS_RESULTS`) into `build/views`: GDS, netlists, LEF, SPEF, and Liberty and plain SDC per mode and corner. A top reads the SDC of the mode and corner that it times, because sign-off picks the reference register of the port budgets again at each corner. |
| `make handoff-sdc` | Times each mode and corner from the views' netlist, SPEF and SDC in OpenSTA without the sign-off SDC library, and fails if a worst slack is more than 1 ps from the sign-off report in `HANDOFF_REPORT`. On the release database all 24 figures came within 0.05 ps. |
| `make model-top` | Times every clocked port group through the timing models in `build/views` (or `MODEL_TOP_VIEWS`) under a test top and flat on the block's netlist and SPEF, setup at SS and hold at FF in both modes (`tests/model_top`); fails unless every model slack lies between flat and 2 ps under it. Also one of the own checks. |
| `make signoff` | From a clean checkout: the flow to GDS, the hold ECO, the views, the full `signoff run` in both modes at every corner, and `scripts/own_checks.sh`, which runs the project's own checks on the final database beside the sign-off run (whose output goes to `build/signoff/run.log` and is printed when it ends) and the hand-off SDC check after it. It fails if either fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `scripts/integration_tables.sh` | The tables of the integration notes that come from the final database, its views and its sign-off report: hold needed at the pin through the models and flat, the models' clock-tree arcs, mean clock arrival, supply straps and scan chains. |
| `.ci/run` | What CI runs on every landing. |

`build/` is ignored by git and may be a link to a scratch disk.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface (ports and registers), integration notes, design review table, the project's own checks |
| `model/` | Python reference model of the SONET and 64b/66b functions and the rate adaptation |
| `rtl/` | SystemVerilog, one module per file; `fakeregfile_128x64.sv` is the SRAM's behavioural model |
| `tb/` | Self-checking top-level testbench written from the specification |
| `tests/` | Model tests, unit reset and counter benches, scan shift, mode change and four-state benches, test inputs in `tests/cases/` |
| `constraints/` | Sign-off SDC for the `func` and `shift` modes, and the flow's SDC, arranged by clock and interface |
| `flow/` | ORFS configuration and our own synthesis, floorplan, power-grid, scan and clock-tree hooks |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `views/` | The LEF abstract and the Liberty timing models, written by `make views` |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and a record of each run that decided something |
