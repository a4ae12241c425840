# Ondangwa-WIS

Ondangwa-WIS is the dual-port 10GBASE-W to 10GBASE-R converter of a two-channel 10G OTN transponder. On
receive, each port frames an STS-192c stream from a 16-bit XSBI at 622.08 MHz, checks B1, B2 and B3,
follows the pointer, strips the overhead and hands 66-bit blocks to the OTN mapper on a 1.0 GHz core clock,
inserting idles to make up the rate. On transmit it deletes idles, drops whole frames on overflow and
rebuilds the SONET frame. An AHB-Lite register file holds configuration, alarms and error counters. The
block is built in ASAP7 as one flat design, `ondangwa_wis`, with 16 two-clock SRAMs, five asynchronous
clocks and a scan shift mode.

<img src="doc/images/routed.png" alt="Routed layout of release 1.2" width="420">

*Release 1.2's routed GDS, rendered by `make picture` from the hold ECO's results folder: M2 blue, M3
green, M4 red, M5 yellow. The SRAMs are the dark blocks, and the southwest keep-out is empty.*

## Status

The RTL carries eight repairs since release 1.2 (review rows R39 to R44, run record *RTL repairs after
release 1.2*; R46, run record *Late line clocks at power-up, and the layout of the repaired RTL*; and R47,
run record *Release 1.5*). Release 1.2 (commit bd4f378) is the last release that passed the release bars,
and the first table gives its figures.

Release 1.4 laid out the seven repairs before R47. One unbroken `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 439bc0e rebuilt the third trial of the repaired RTL exactly, and its full sign-off
ended in SIGNOFF PASS with 28 checks passed, gatesim at the one-edge ahb_hresetn among them. Every own
check passed. No locked limits stood beside its checkout, so the lock was not compared, and its release
bars were not run, because the repair of R47 changed the RTL (run record *Release 1.4*). The second table
gives its figures.

Release 1.5, the layout of the current RTL, is not signed off, and release 1.4 (commit 439bc0e, the RTL
before the repair of R47) is the last finished and signed-off layout; the committed hand-off views are of
it. Release 1.5's first unbroken `make signoff`, from a clean checkout of commit 0fa0b29, routed with no
violation, but the hold ECO's clock slew step stopped it: the tree builder had hung one rx1 register on a
leaf 96 um away, and its clock pin read 63.26 ps at TT against the 60 ps limit. The tree stage now moves
such a register to the nearest leaf of its own tree and stops if any clock pin stays over (commit
e0a2ea7). The second unbroken `make signoff`, from a clean checkout of commit 38091e9 beside the locked
limits, is the run that reached furthest: its tree stage moved that register to a leaf 4 um away (worst
clock-pin estimate 67.9 ps), global route ended with no overflow and 1,847 hold buffers, detailed routing
with no violation, and the hold ECO's slew steps found no pin over 98% of its limit. Its threshold swaps
took hold at FF from -0.7 ps to +5.0 ps in both modes (setup +256.7 ps at SS), so no hold buffer step
was needed, and its LEF abstract equals the committed one. Its Liberty views, sign-off and own checks were
running when this README was written (run record *Release 1.5*).

Release 1.3, the AHB-Lite ERROR response as an ECO on release 1.2's database, was not released. Its
change is not in the repaired RTL, since the top-level testbench reads ID 0x4F570001 and expects OKAY at
every address. Its patches (`eco/`), flow scripts (`flow/ahb_eco.tcl`, `flow/ahb_route.tcl`,
`scripts/eco_*`), configuration (`signoff/ondangwa_wis_eco.toml`) and views (`views/eco`) stay in the tree
outside the build and CI, and run at commit c01f7bc (`make ahb-eco`, `make signoff-eco` there). Release
1.1 was not made. Earlier releases, the trials and the landing runs are kept in
[runs/history.rst](runs/history.rst).

## Targets and results

Each figure comes from run record *Release 1.2* (commit bd4f378), either from its full `signoff run
--record` (sign-off), its `scripts/own_checks.sh` (own checks) or its `signoff run --release` (release
bars), or from `runs/signoff.csv`, which that run wrote (committed in 649b332).

| Target | Limit | Release 1.2 | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable | *Release 1.2*, bd4f378, sign-off |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed, record 16 of 16, nothing open | *Release 1.2*, bd4f378, release bars |
| Throughput, `bench_line_rate_pct` | at least 100 | 100 | *Release 1.2*, bd4f378, `runs/signoff.csv` |
| Setup at SS, hold at SS, TT and FF, extracted, 5% OCV | no violation | setup +225.6 ps (func); hold +5.1 ps at FF (both modes), +13.3 ps at TT, +23.2 ps at SS | *Release 1.2*, bd4f378, sign-off |
| Clock-pin slew at TT | at most 60 ps | 52.6 ps | *Release 1.2*, bd4f378, sign-off |
| Insertion delay at SS, func and shift | at most 350 ps | 295.4 and 335.7 ps (core_clk) | *Release 1.2*, bd4f378, own checks |
| Skew, worst domain and corner | at most 80 ps | 59.2 ps (rx_clk1, SS) | *Release 1.2*, bd4f378, own checks |
| scan_clk legs at SS | within 100 ps, matched within 20 ps | 95.1 to 95.8 ps, within 0.7 ps | *Release 1.2*, bd4f378, own checks |
| Hold buffers | under 10% of cell area | 3.42%, of which 0.78% at SRAM inputs (1,421 buffers) | *Release 1.2*, bd4f378, own checks |
| SLVT share | at most 25% of cells | 21.64% of 70,312 cells | *Release 1.2*, bd4f378, own checks |
| Utilization | 53% at the start | 53.16% at the floorplan, 58.47% routed | *Release 1.2*, bd4f378, own checks |
| Outline | die area at most 31,920 um2 | die 31,919 um2, core 31,151.9 um2 | *Release 1.2*, bd4f378, `runs/signoff.csv` |
| Static IR drop at TT, 1.2 mW per SRAM | 2% per rail | VDD 0.79%, VSS 0.71% | *Release 1.2*, bd4f378, sign-off |
| Power on the workload at TT | at most 60 mW | 50.10 mW: SRAMs 23.18, sequential 13.19, clock network 11.13, combinational 2.61 mW | *Release 1.2*, bd4f378, sign-off |
| Routing, DRC and LVS | signals on M1 to M7, no DRC or LVS error | routing 6 of 6, drc 3 of 3, lvs 7 of 7 items passed | *Release 1.2*, bd4f378, release bars |
| Mutants caught (all, control), coverage (lines, branches), gate-level simulation | 26 of 30, 14 of 20; 90%, 90%; pass | 29 of 30, 19 of 20, both survivors proved to change no output; 98.60%, 97.74%; 18 of 18 items | *Release 1.2*, bd4f378, sign-off |
| Cells | about 50,000 | 70,312 routed, 57,839 synthesized, 13,231.6 um2 | *Release 1.2*, bd4f378, sign-off |
| SRAM clock gates, floorplan, view pins | pass | 32 of 32, 9 of 9, 516 pins on their rectangles | *Release 1.2*, bd4f378, own checks |
| Scan shift, four-state, mode change | every bit, no unknown output, frames whole | 0 of 10,797 bits wrong, no unknown output, 63 frames after the change | *Release 1.2*, bd4f378, own checks |
| Timing models at a test top, hand-off SDC | 18 port groups, within 1 ps of sign-off | 18 of 18, 24 of 24 within 1 ps | *Release 1.2*, bd4f378, own checks |

The limits are the specification's (`signoff/ondangwa_wis.limits.toml`, the power limit in section *Power
grid*) and the sign-off command's bars. Release 1.2's gate-level runs used the testbench of that time,
which released ahb_hresetn after eight hclk edges at power-up. The testbench now releases it after one, the
specification's minimum, and release 1.4's gatesim ran with it.

### Release 1.4 and the current RTL

Release 1.4's figures come from run record *Release 1.4* (clean checkout of commit 439bc0e, the RTL before
the repair of R47), either from its full `signoff run --record` (sign-off, with no lock comparison) or its
`scripts/own_checks.sh` (own checks). Its database is byte for byte the third trial's, and the figures
agree with those that the trial's own runs gave. The last rows give what was measured on the current RTL.

| Target | Limit | Release 1.4 | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; lock (no locked limits beside the checkout), frozen, antenna, levels, faults and record not applicable | *Release 1.4*, 439bc0e, sign-off |
| Release bars | SIGNOFF PASS with `--release` | not run | *Release 1.4* |
| Throughput, `bench_line_rate_pct` | at least 100 | 100 | *Release 1.4*, 439bc0e, sign-off |
| Setup at SS, hold at SS, TT and FF, extracted, 5% OCV | no violation | setup +243.6 ps (func); hold +5.0 ps at FF (both modes), +13.7 ps at TT, +22.0 ps at SS | *Release 1.4*, 439bc0e, sign-off |
| Clock-pin slew at TT | at most 60 ps | 53.5 ps | *Release 1.4*, 439bc0e, sign-off |
| Insertion delay at SS, func and shift | at most 350 ps | 297.0 and 327.0 ps (tx_clk) | *Release 1.4*, 439bc0e, own checks |
| Skew, worst domain and corner | at most 80 ps | 46.5 ps (core_clk, SS) | *Release 1.4*, 439bc0e, own checks |
| scan_clk legs at SS | within 100 ps, matched within 20 ps | 95.3 to 96.0 ps, within 0.7 ps | *Release 1.4*, 439bc0e, own checks |
| Hold buffers | under 10% of cell area | 3.13%, of which 0.58% at SRAM inputs (5,686 buffers, 1,047 at SRAM inputs) | *Release 1.4*, 439bc0e, own checks |
| SLVT share | at most 25% of cells | 22.04% of 70,231 cells | *Release 1.4*, 439bc0e, own checks |
| Utilization | 53% at the start | 53.35% at the floorplan, 58.56% routed | *Release 1.4*, 439bc0e, own checks |
| Outline | die area at most 31,920 um2 | die 31,919 um2, core 31,151.9 um2 | *Release 1.4*, 439bc0e, sign-off |
| Static IR drop at TT, 1.2 mW per SRAM | 2% per rail | 0.77% (worst rail) | *Release 1.4*, 439bc0e, sign-off |
| Power on the workload at TT | at most 60 mW | 50.11 mW: SRAMs 23.18, sequential 13.25, clock network 11.13, combinational 2.56 mW | *Release 1.4*, 439bc0e, sign-off |
| Routing, DRC and LVS | signals on M1 to M7, no DRC or LVS error | routing 6 of 6, drc 3 of 3, lvs 7 of 7 items passed | *Release 1.4*, 439bc0e, sign-off |
| Mutants caught (all, control), coverage (lines, branches), gate-level simulation | 26 of 30, 14 of 20; 90%, 90%; pass | 28 of 30, 19 of 20; 97.65%, 96.92%; 18 of 18 items with ahb_hresetn after one hclk edge | *Release 1.4*, 439bc0e, sign-off |
| Cells | about 50,000 | 70,231 routed, 58,181 synthesized, 13,257.3 um2 | *Release 1.4*, 439bc0e, sign-off |
| SRAM clock gates, floorplan, view pins | pass | 32 of 32, 9 of 9, 516 pins on their rectangles | *Release 1.4*, 439bc0e, own checks |
| Scan shift, four-state, mode change | every bit, no unknown output, frames whole | 0 of 10,719 bits wrong, no unknown output in 399 samples of either netlist, 63 frames after the change | *Release 1.4*, 439bc0e, own checks |
| Timing models at a test top, hand-off SDC | 18 port groups, within 1 ps of sign-off | 18 of 18, 24 of 24 within 1 ps | *Release 1.4*, 439bc0e, own checks |
| Repair benches and survivor tests on the current RTL | pass at IDLE_STAGE_DEPTH 4 and 12 | repair_resets 36 of 36 runs (late_clocks fails 14 of them on the RTL before R47's repair), repair_traffic 10 of 10, and the three surviving mutants caught | `make test`, 6810ac5 |
| Function sign-off on the current RTL: lock, design, bench, coverage, mutants | pass | lock, design and bench pass with bench_line_rate_pct 100; coverage 3 of 3 items, mutants 2 of 2 items with survivors 7, 20 and 107 | `make test` and `signoff run --only coverage,mutants`, 0fa0b29 |

The hold buffers by cause are in the integration notes, section *Hold closure*, from the third trial's
database, which release 1.4 rebuilt exactly.

## Closed and open

Closed:

- Release 1.2 is signed off, as above, and release 1.0 before it (run records *Release 1.2* and *Release
  1.0*).
- Eight RTL repairs, each with a run in the repair benches that fails on the RTL before it and passes on
  the current RTL, in `make test` (review rows R39 to R44, R46 and R47): no phantom count or latch after a
  power-up at the minimum reset lengths, no phantom count or alarm latch when a line clock starts after
  power-up, faults that begin inside a frame reach the far side in both directions, a break of the receive
  payload is never joined across, a held line reset keeps the ports closed, no stale transmit payload
  after a clock stop, and every receive drop is counted.
- Release 1.4, the layout of the seven repairs before R47, passed the full sign-off and every own check:
  gate-level simulation at the one-edge ahb_hresetn, four-state simulation of both netlists, hold at the
  receive FIFO write-data pins after extraction (R45, +5.0 ps at FF after one swap and no buffer) and the
  SRAM-input hold buffers (R32, 0.58% of cell area against 0.78% at release 1.2).
- The three mutants that survive the locked top-level testbench (survivors 7, 20 and 107 of the sign-off
  draw) are each caught by a repair bench run on a copy of the RTL with that mutant forced
  (`tests/survivors`, in `make test`).
- The top-level testbench releases ahb_hresetn just after the first hclk edge at power-up, as its locked
  copy does, and the RTL passes it from random power-up states.
- Specification, interface, integration notes and the review table with rows R1 to R47 (`doc/`). The
  specification's recovery time after a stopped receive clock returns with the frame alignment moved is
  13 frames (1.625 ms), since a false pointer decoded from the misaligned frames can move the offset.
- Reference model, full RTL, testbench, unit and repair benches, constraints for both modes, the flow to
  GDS with its ECO, and the hand-off views built by `make signoff`.

Open:

- The layout of the current RTL (release 1.5) and its sign-off in every mode and corner, with the release
  bars and the lock compared. Its second run from a clean checkout passed routing and the hold ECO, and
  its views, sign-off and own checks had not ended when this README was written (see Status). Until they
  have, the committed views are release 1.4's, and `make signoff` from a clean checkout has not been seen
  to pass on the current RTL.
- Release 1.4's release bars were not run and its sign-off compared no lock.
- The hold ECO's buffer step has not been seen to converge in detailed routing (R45). Release 1.4 and
  release 1.5's second run did not need it.
- After a stopped tx_clk returns, a payload word that the builder held when the clock stopped can still
  reach the line before the zeros (specification, Flush), and the repair bench does not check the first 8
  tx_clk cycles after the return.
- A line reset applied while its line clock is stopped still lets the core side of the FIFO finish its
  flush alone and reopen the port while the line logic is held (specification, Flush).
- In the repair bench, Verilator does not settle a stopped domain's combinational outputs from its random
  start, so late_clocks sees a late domain's power-up alarm state only through the steps after its clock
  starts. Survivor 20 is caught by one late_clocks run (seed 18) only, and the survivor copies are built at
  IDLE_STAGE_DEPTH 4 only.
- Release 1.3 was not released, and release 1.1 was not made (run records *Trial of release 1.3* and
  *Trial run of release 1.1*). Release 1.0's database was not built in one unbroken `make signoff`.
- The timing models' bounded-input and clock-tree-path arcs carry no derate, so a top must put the
  mode's cell derate (0.95 early, 1.05 late) on the block instance, and must time the port budgets one
  corner at a time (integration notes, section *Hand-off views*).
- The routed count of 70,231 cells (release 1.4) is above the estimated 50,000 with the staging depth at
  its minimum of 4. No function was cut, and the estimate is corrected to the measured count.
- The floorplan's proportions moved. The SRAM blocks sit near the centre and the SONET logic takes about
  40% of the width, because the engines and register file need a 46 um east strip.
- The integration notes describe the third trial's database, which release 1.4 rebuilt, and give release
  1.2's SRAM gate delay and write-clock lag, which were not measured again.

## Building and testing

The project needs `signoff` (the sign-off command, which judges every result and which nothing here wraps),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, by default `/opt/orfs/flow`) and `openroad`,
`yosys` with its built-in SystemVerilog front end, `verilator` 5, `iverilog` 13, `python3` 3.11 and `klayout`.

| Command | What it does |
|---|---|
| `make test` | Model tests, the clear-order and SRAM clock gate proofs with their broken variants, the unit reset and counter benches, the repair benches (`tests/repair_resets`, `tests/repair_traffic`), the survivor tests (`tests/survivors`), and `signoff run --only lock,design,bench` on the RTL. This is the test command that CI (`.ci/run`, on every landing) calls. |
| `make synth`, `floorplan`, `place` | The flow stage by stage into `build/flow`. A stage reruns only when the content of its inputs changes. |
| `make check`, `early`, `timing` | The placed database against the floorplan and scan targets and for unconstrained endpoints, `signoff run --early` on it, and placed timing at SS by clock with a congestion estimate. |
| `make cts`, `grt`, `route`, `finish` | Clock trees, global route with hold repair, detailed route and GDS. |
| `make eco` | The slew and hold ECO, each mode timed alone at each corner: threshold-voltage swaps for slew within 2% of its limit and for hold under 5 ps, brought to 8 ps unless setup at SS falls under 30 ps; then BUFx2 cells at each pin still under 5 ps (and the other pins of its net under 8 ps), placed and routed incrementally (its routing has not been seen to converge on this block: review row R45). |
| `make views` | Hand-off views of the ECO's database into `build/views`: GDS, netlists, LEF, SPEF, and Liberty and plain SDC per mode and corner. `make handoff-sdc` and `make model-top` time them against sign-off and flat timing. |
| `make signoff` | From a clean checkout: the flow to GDS, its hold ECO, views, full `signoff run` in both modes at every corner and the own checks beside it. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make own-checks` runs the own checks alone. |
| `make paths` | The worst setup path of each clock at SS and hold path at FF, in both modes, on the ECO's database, into `build/paths`. The copies in `runs/paths/` were renewed by it from release 1.2's final database. |
| `make picture` | Renders the routed GDS in the hold ECO's results folder to `doc/images/routed.png`. `make placed-picture` renders the placed density to `doc/images/placed.png`. |
| `make sram-gates-test`, `make pin-table` | The SRAM clock gate check on a database and two broken copies, and `flow/pins.txt` from release 1.0's abstract. |
| `scripts/integration_tables.sh` | The integration notes' tables that come from the final database, its views and its sign-off report. |

`build/` is ignored by git and may be a link to a scratch disk.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review table, the project's own checks |
| `model/` | Python reference model of the SONET and 64b/66b functions and the rate adaptation |
| `rtl/` | SystemVerilog, one module per file, with `fakeregfile_128x64.sv` as the SRAM's behavioural model |
| `tb/`, `tests/` | Self-checking top-level testbench, unit and repair benches, scan, mode change and four-state benches |
| `constraints/` | Sign-off SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS configuration, the synthesis, floorplan, power-grid, scan and clock-tree hooks, and the ECO |
| `scripts/` | The project's own checks of targets that `signoff` does not measure, and pictures |
| `views/` | LEF abstract, Liberty timing models and plain SDC of release 1.4's layout, which is the third trial of the repaired RTL (flow of commit 5769fe1), rebuilt exactly by release 1.4; not yet of the current RTL; and of the release 1.3 trial under `views/eco` (not built since commit c01f7bc) |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `eco/` | Release 1.3's AHB ERROR ECO on release 1.2's database: RTL, testbench and own-bench patches, its design file, the patch logic and the mutants of the new logic. Outside the build and CI; it runs at commit c01f7bc |
| `runs/` | Run table, run records, release history and worst paths |

## Which commit its figures come from

The first table's figures come from release 1.2's run (run record *Release 1.2*) on a clean checkout of
commit bd4f378, with the views of commit bc26592. The picture and the worst paths come from that run's
final database. The second table's figures come from release 1.4's run on a clean checkout of commit
439bc0e (run record *Release 1.4*), whose database equals the third trial's (views of commit a988b0f), and
its last two rows from `make test` at commit 6810ac5 and from `signoff run --only coverage,mutants` at
commit 0fa0b29. Release 1.5's first run is the clean checkout of commit 0fa0b29, and its second run the clean checkout
of commit 38091e9 (run record *Release 1.5*).
