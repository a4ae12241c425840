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

The RTL carries seven repairs since release 1.2 (review rows R39 to R44, run record *RTL repairs after
release 1.2*, and R46, run record *Late line clocks at power-up, and the layout of the repaired RTL*), so
the current RTL has no signed-off layout yet. Release 1.2's database (commit bd4f378) is the last one
signed off, and the first table gives its figures. The second table gives what has been measured on the
repaired RTL. Two trial layouts of it routed clean, but after extraction hold at FF missed at receive FIFO
write-data pins that global route's estimate had repaired, and the hold ECO's swaps left -4.3 ps on both
(review row R45). Global route's hold repair now gives those SRAMs' write clock pins 25 ps more hold
uncertainty (`flow/route_pre.tcl`). The third trial, with it, routed clean and its hold ECO reads +5.0 ps
at FF after one swap, with no buffer step. Sign-off of its database passed every check that was run on
it (slack, clocks, electrical, routing, crossings, equiv, rtl and 10 more), but drc, lvs, power, ir and
gatesim have not run on it, and its views are committed without a full sign-off. The next release is one
unbroken `make signoff SIGNOFF_ARGS=--record` from a clean checkout, which has not been started.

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
grid*) and the sign-off command's bars. The hold buffers by cause are in the integration notes, section
*Hold closure*, from the frozen-pin trial's database, which release 1.2 rebuilt exactly. Release 1.2's
gate-level runs used the testbench of that time, which released ahb_hresetn after eight hclk edges at
power-up. The testbench now releases it after one, the specification's minimum, so the next release's
gatesim runs with the one-edge reset.

### Repaired RTL

Figures on the repaired RTL, from run records *RTL repairs after release 1.2* (*RTL repairs*, RTL of
commit cba29d5), *Trial layout of the repaired RTL: hold at the SRAM write-data pins* (*Trial hold*, the
same RTL) and *Late line clocks at power-up, and the layout of the repaired RTL* (*Late clocks*, RTL of
commit 5b65eb5, unchanged since). A row run on the RTL of cba29d5 has not been repeated on 5b65eb5 unless
it says so.

| Target | Limit | Repaired RTL | Run, commit |
|---|---|---|---|
| Repair benches, `tests/repair_resets` and `tests/repair_traffic` | pass at IDLE_STAGE_DEPTH 4 and 12 | repair_resets 30 of 30 runs pass on 5b65eb5, of which late_clocks fails 10 of 16 on the RTL before it; the traffic bench passes in `make test` | *Late clocks*, 5b65eb5, `tests/repair_resets/run.sh`, `make test` |
| Function sign-off: lock, design, bench, coverage, mutants | pass | lock 3 of 3, design 14 of 14, bench 17 of 17 with bench_line_rate_pct 100, coverage 97.65% of lines and 96.92% of branches, mutants 28 of 30 (one equivalent) and 19 of 20 | *Late clocks*, 5b65eb5, `signoff run --only` |
| Gate-level simulation, ahb_hresetn after one edge | every run from three random starts and all ones | synthesized netlist 36 of 36 runs; synthesized and final netlist of the swap-only trial 18 of 18 items; not yet run on 5b65eb5 | *RTL repairs*, cba29d5, and *Trial hold*, `signoff run --only gatesim` |
| Four-state, synthesized netlist | no unknown output after reset | pass, 399 samples of 9 control outputs; not yet run on 5b65eb5 | *RTL repairs*, cba29d5, `scripts/four_state_sim.sh` |
| Trial flow to the hold ECO by swaps alone, sign-off without the function checks | SIGNOFF PASS | SIGNOFF FAIL on slack: hold -4.3 ps at FF in both modes at 2 receive FIFO write-data pins; setup +263.9 ps at SS; drc, lvs, routing, clocks (slew 54.1 ps), power 50.15 mW, IR 0.88% and 16 more pass | *Trial hold*, cba29d5 flow, 54d7bcf sign-off configuration |
| Trial flow with each SRAM gate fed one tree level higher, to the hold ECO's swaps | no violation | routed with 0 violations; before the swaps -11.8 ps at FF and 42 endpoints under 5 ps, after them -4.26 ps and 27 under 8 ps, all but two at receive FIFO write-data pins; stopped before the buffer step | *Late clocks*, 859ebb8 flow |
| Trial flow with 25 ps more hold uncertainty at the receive FIFO write clock pins in global route's repair | no violation | global route 1,741 hold buffers, no overflow, hold buffers 3.13% of cell area (0.58% at SRAM pins); routed with 0 violations; hold ECO before the swaps +2.2 ps at FF (one pin under 5 ps), after one swap +5.0 ps at FF, +13.7 ps at TT, +22.0 ps at SS, setup +243.6 ps at SS, no pin over a slew limit; sign-off --only slack (36 of 36, hold +5.041 ps, setup +243.63 ps), clocks 22 of 22, electrical, routing, parasitics, corners, size, equiv, rtl, structure, crossings 10 of 10, placement, macros, grid, sdc, constrained, exceptions pass; drc, lvs, power, ir, gatesim not run | *Late clocks*, 5769fe1 flow, the ECO's own timing and `signoff run --only` |
| Hold ECO with the buffer step | no violation | on the first trial 18 buffers at 16 pins placed; detailed routing 1,051 and 1,014 violations in its first two iterations, DRT-1231 retried, then 10,498 violations when stopped; not timed | *Trial hold*, 54d7bcf, by hand |

## Closed and open

Closed:

- Release 1.2 is signed off, as above, and release 1.0 before it (run record *Release 1.0*).
- Seven RTL repairs, each with a run in the repair benches that fails on the RTL before it and passes on
  the repaired RTL (review rows R39 to R44 and R46): no phantom count or latch after a power-up at the
  minimum reset lengths, no phantom count when a line clock starts after power-up, faults that begin
  inside a frame reach the far side in both directions, a break of the receive payload is never joined
  across, a held line reset keeps the ports closed, no stale transmit payload after a clock stop, and every
  receive drop is counted.
- The top-level testbench releases ahb_hresetn just after the first hclk edge at power-up, as its locked
  copy does, and the RTL passes it from random power-up states.
- Specification, interface, integration notes and the review table with rows R1 to R46 (`doc/`). The
  specification's recovery time after a stopped receive clock returns with the frame alignment moved is
  13 frames (1.625 ms), since a false pointer decoded from the misaligned frames can move the offset.
- Reference model, full RTL, testbench, unit and repair benches, constraints for both modes, the flow to
  GDS with its ECO, and the hand-off views built by `make signoff`.

Open:

- The layout of the repaired RTL and its sign-off in every mode and corner. On two trial layouts the
  extraction read about 22 ps more hold at FF at the receive FIFO write-data pins than global route's
  estimate, and the hold ECO's swaps left -4.3 ps (review row R45). With 25 ps more hold uncertainty at
  those SRAMs' write clock pins in global route's repair, the third trial's hold ECO reads +5.0 ps at FF,
  and every sign-off check run on it passed, but drc, lvs, power, ir and gatesim have not run on it, and
  its views are committed from it without a full sign-off. The hold ECO's buffer step
  has not been seen to converge in detailed routing, so a release run that needs it could stop there.
- Gate-level simulation with ahb_hresetn at its one-edge minimum passed on the last trial database (18 of
  18 items) but has not run on the RTL of 5b65eb5. The release run must pass it; the locked pending list
  no longer names it.
- Four-state simulation of the synthesized netlist has not run on the RTL of 5b65eb5.
- After a power-up with a late line clock, ALARM_LATCH is not checked by the repair bench: the clock
  monitors rightly latch the stopped clock, and whether alarm levels from the stopped domain's power-up
  state also reach the latch was not measured.
- After a stopped tx_clk returns, a payload word that the builder held when the clock stopped can still
  reach the line before the zeros (specification, Flush), and the repair bench does not check the first 8
  tx_clk cycles after the return.
- A line reset applied while its line clock is stopped still lets the core side of the FIFO finish its
  flush alone and reopen the port while the line logic is held (specification, Flush).
- R32: hold buffers at the SRAM inputs take 0.78% of cell area at release 1.2, against 0.64% at release
  1.0. The flow of the repaired RTL feeds each SRAM gate one tree level higher (run record *SRAM gate feed
  study*); on its global route database they take 0.58%, with the receive FIFO write pins' extra margin.
  No release has it yet.
- Release 1.3 was not released, and release 1.1 was not made (run records *Trial of release 1.3* and
  *Trial run of release 1.1*). Release 1.0's database was not built in one unbroken `make signoff`.
- The timing models' bounded-input and clock-tree-path arcs carry no derate, so a top must put the
  mode's cell derate (0.95 early, 1.05 late) on the block instance, and must time the port budgets one
  corner at a time (integration notes, section *Hand-off views*).
- The routed count of 70,312 cells is above the estimated 50,000 with the staging depth at its minimum
  of 4. No function was cut, and the estimate is corrected to the measured count.
- The floorplan's proportions moved. The SRAM blocks sit near the centre and the SONET logic takes about
  40% of the width, because the engines and register file need a 46 um east strip.

## Building and testing

The project needs `signoff` (the sign-off command, which judges every result and which nothing here wraps),
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, by default `/opt/orfs/flow`) and `openroad`,
`yosys` with its built-in SystemVerilog front end, `verilator` 5, `iverilog` 13, `python3` 3.11 and `klayout`.

| Command | What it does |
|---|---|
| `make test` | Model tests, the clear-order and SRAM clock gate proofs with their broken variants, the unit reset and counter benches, the repair benches (`tests/repair_resets`, `tests/repair_traffic`), and `signoff run --only lock,design,bench` on the RTL. This is the test command that CI (`.ci/run`, on every landing) calls. |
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
| `views/` | LEF abstract, Liberty timing models and plain SDC of the third trial layout of the repaired RTL (flow of commit 5769fe1, not signed off), and of the release 1.3 trial under `views/eco` (not built since commit c01f7bc) |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `eco/` | Release 1.3's AHB ERROR ECO on release 1.2's database: RTL, testbench and own-bench patches, its design file, the patch logic and the mutants of the new logic. Outside the build and CI; it runs at commit c01f7bc |
| `runs/` | Run table, run records, release history and worst paths |

## Which commit its figures come from

The first table's figures come from release 1.2's run (run record *Release 1.2*) on a clean checkout of
commit bd4f378, with the views of commit bc26592. The picture and the worst paths come from that run's
final database. The second table's figures come from the RTL of commit cba29d5 and its trial flow (run
records *RTL repairs after release 1.2* and *Trial layout of the repaired RTL: hold at the SRAM write-data
pins*, sign-off configuration and own checks of commit 54d7bcf), and from the RTL of commit 5b65eb5 with
the flows of commits 859ebb8 and 5769fe1 (run record *Late line clocks at power-up, and the layout of the
repaired RTL*), as each row names.
