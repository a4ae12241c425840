# Ondangwa-WIS

Ondangwa-WIS is the dual-port 10GBASE-W to 10GBASE-R converter of a two-channel 10G OTN transponder. On
receive, each port frames an STS-192c stream from a 16-bit XSBI at 622.08 MHz, checks B1, B2 and B3,
follows the pointer, strips the overhead and hands 66-bit blocks to the OTN mapper on a 1.0 GHz core clock,
inserting idles to make up the rate. On transmit it deletes idles, drops whole frames on overflow and
rebuilds the SONET frame. An AHB-Lite register file holds configuration, alarms and error counters. The
block is built in ASAP7 as one flat design, `ondangwa_wis`, with 16 two-clock SRAMs, five asynchronous
clocks and a scan shift mode.

<img src="doc/images/routed.png" alt="Routed layout" width="360"> <img src="doc/images/placed.png" alt="Placed layout" width="360">

*Left: routed layout of the signed-off database (rebuild with the new tree, flow inputs of commit e8b9e55, `scripts/routed_picture.py` on the GDS), M2 blue, M3 green, M4 red, M5 yellow; the SRAMs are the dark blocks and the southwest keep-out is empty. Right: cell density of the trial placement (commit b777bef, `make picture`), from black (empty) through green to pale yellow (full), in 1.08 um bins; SRAMs in blue; the keep-out hatched in red; M7 straps dotted.*

## Status

The block is signed off. `signoff run` on the hold-repaired database of the rebuild with the new clock
tree (flow inputs of commit e8b9e55, RTL of fd57e14) ended in **SIGNOFF PASS**: 28 checks passed in both
modes at SS, TT and FF, and lock, frozen, antenna, levels, faults and record had nothing to judge (run
record *Rebuild with the new tree*). `scripts/own_checks.sh` passed every check on the same database.
`signoff/pending` is empty. Release 1.0 is not made: the run was made in one working tree whose stages
were built over several commits from the same committed content, not by one `make signoff` from a clean
checkout, which the release asks for.

What closed it, since the first full pass (which failed hold in shift at FF by 8.9 ps):

- Global route's hold repair reads every port budget that counts from a register 10 ps tighter, because
  sign-off chooses the reference register again on the routed tree (run records *Hold gap and the hold
  ECO*, *Hold at global route*).
- The hold ECO (`make eco`) times each mode alone at each corner as sign-off does and swaps cells on the
  worst path of each pin under 5 ps to another threshold flavour of the same size and pins, so no wire
  changes: on the rebuild it took hold at FF from +3.2 to +5.0 ps in both modes with three swaps.
- The tree stage with a calibrated clock wire, scan_clk legs one level shorter and the delay buffers
  trimmed brought shift insertion at SS to 329.4 ps and the legs to 95.4 ps (run record *Shift insertion
  at the tree stage*).

Figures below come from the runs named in the last column. `runs/` has the records, and
`runs/signoff.csv` holds the main figures of the last full sign-off run, written by `signoff run --record`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 with nothing to judge | full `signoff run`, rebuild, e8b9e55 |
| Throughput, `bench_line_rate_pct` | 100 | 100 | full `signoff run`, rebuild, e8b9e55 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the last control mutant is proved to change no output | full `signoff run`, rebuild, e8b9e55 |
| Coverage of the RTL by the testbench | 90% of lines and branches | 98.60% of lines (1,413 of 1,433), 97.74% of branches (606 of 620) | full `signoff run`, rebuild, e8b9e55 |
| Placed setup WNS at SS, core_clk | at least -50 ps | +59.2 ps | trial placement, b777bef |
| Placed setup WNS at SS, rx_clk0, rx_clk1, tx_clk | at least -80 ps | +787.7, +792.0, +634.3 ps | trial placement, b777bef |
| Placed setup WNS at SS, hclk | at least -125 ps | +389.8 ps | trial placement, b777bef |
| map_rxN_ready to the output stage | met | +415.4 ps | trial placement, b777bef |
| Setup and hold at SS, TT, FF, both modes, extracted | no violation | setup +55.4 ps (func, SS); hold +5.0 ps (FF, both modes), +13.5 ps at TT, +14.6 ps at SS | full `signoff run`, rebuild, e8b9e55; hold per mode and corner from `make eco` |
| Insertion delay per domain, SS | at most 350 ps (100 to the mux, 250 below) | func 252.8 to 294.6 ps; shift 290.1 to 329.4 ps; below the mux 194.7 to 234.5 ps | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Skew per domain, every corner | at most 80 ps | 31.1 to 48.2 ps | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| scan_clk legs, SS | within 100 ps, matched within 20 ps | 94.9 to 95.4 ps, matched within 0.5 ps | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Hold buffers | under 10% of cell area | 3.54% (6,436 buffers; by cause 0.21% domain crossing, 0.69% macro pin, 1.10% scan stitch, 0.68% B2 parity ring, 0.29% XSBI input port, 0.39% other input port, 0.18% other) | `scripts/hold_buffers.tcl`, rebuild, e8b9e55 |
| SLVT share | at most 25% of cells | 22.16% (of 70,587) | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Starting utilization | 53% | 53.13% at the floorplan, 58.55% routed | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Outline | die area at most 31,920 um2 | 178.578 x 178.740 um (31,919.6 um2), taken from the configuration; the floorplan check fails on any other | full `signoff run`, rebuild, e8b9e55 (goals) |
| Static IR drop per rail, 1.2 mW per SRAM | 2% | VDD 1.81%, VSS 1.50% at TT, fed from the bump points | full `signoff run`, rebuild, e8b9e55 |
| Signal routing layers | M1 to M7 | M2 to M7, 0 router violations, 0 opens or shorts, no DRC violation judged, no signal wire on M8 or M9 | full `signoff run`, rebuild, e8b9e55 |
| Power, workload at TT | reported | 118.5 mW (SRAMs 1.2 mW each on top of Liberty) | full `signoff run`, rebuild, e8b9e55 |
| Equivalence, gate-level simulation | pass | final netlist equal to the synthesized one and to the RTL; every test passes on both netlists from 4 starts | full `signoff run`, rebuild, e8b9e55 |
| Placed cells | about 50,000 | 70,587 routed (57,796 synthesized) | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Control outputs known after reset, four-state | none unknown | none unknown in 399 samples of 9 outputs, synthesized and final netlist | `scripts/own_checks.sh`, rebuild, e8b9e55 |
| Scan shift through every chain | every bit | 40 chains, 22,723 flops, 0 of 10,797 bits wrong | `scripts/scan_shift_sim.sh` on the final netlist, rebuild, e8b9e55 |
| Hand-off views equal a rebuild | pass | LEF and six Liberty models, 7 of 7 items | full `signoff run`, rebuild, e8b9e55 (rebuilt) |
| Detailed routing time | well under 2 h | 4 h 46 min on the rebuild, 3 h 24 min on the first pass (best); limited by the register file's hotspot | rebuild, e8b9e55; first pass, a93fc08 |

The landing script `.ci/run` passed on a clean clone of commit ac71f85 with an empty HOME and a new
build folder (about 30 minutes); the later commits change documents only.

### Closed

- Specification, interface and review table (`doc/`), with rows R1 to R24.
- Reference model with its tests (`model/`, `tests/test_model.py`).
- Full RTL of every unit at full size, both ports, 16 SRAMs, every clock, reset, scan and test port.
- Self-checking testbench: every run passes on the RTL, throughput 100%, 30 of 30 and 19 of 20 mutants
  caught, coverage above 90% of lines and branches. The one surviving control mutant is proved to change
  no output (testbench notes, section *Mutant survivors*; the proof runs in `make test`).
- Unit reset and counter benches: every reset alone and together at its minimum length, swept over each
  phase of the pointer, flush, counter and configuration handshakes.
- Func, shift and flow constraints; `signoff run --early` on the placed database passes sdc, constrained and
  exceptions in both modes.
- Flow to GDS with the project's own synthesis, floorplan, power-grid, scan and clock-tree hooks, global
  route's hold repair against tightened port budgets, and the hold ECO by threshold-voltage swaps.
- Sign-off: SIGNOFF PASS in both modes at SS, TT and FF on the rebuild (flow inputs of e8b9e55), and every
  own check passing; hold, shift insertion, scan_clk legs and the part of the tree below the muxes are
  all within their limits, and `signoff/pending` is empty.
- The outline is frozen in the configuration (die 178.578 x 178.740 um), and the floorplan check fails
  on any other.
- Hand-off views built by `make views` (and by `make signoff`) from the signed-off database, the LEF and
  Liberty committed under `views/` and checked by sign-off's rebuilt; worst paths per clock in
  `runs/paths/`; integration notes for chip integration.
- `make signoff` and `scripts/own_checks.sh`: the flow from a clean checkout to GDS, the hold ECO, the views,
  the sign-off run and the project's own checks on the final database.

### Open

- Release 1.0: it waits for one `make signoff` from a clean checkout that ends in SIGNOFF PASS, and for
  `signoff run --release`. The signed-off database was built in one working tree over several commits
  from the same committed content; a clean run takes the flow's whole time, above all the detailed route.
- Detailed routing time: 4 h 46 min on the rebuild (3 h 24 min on the first pass), against the aim of well
  under two hours. Every late violation lies in the register file, whose pin density is the block's
  highest and whose 30 gated clock trees all start on one spot, because each gate's 32 flops span the
  whole register file. Three attempts missed (run record *Detailed routing time*): padding the clock cells
  moved the violations; taking the gated trees out routed the hotspot window worse; sharing the east strip
  by area, with the reset synchronizers kept off the chains, eased the old window and made a new one.
  Placing each register's flops together, or splitting each gate's tree by area, is not yet tried.
- The timing models carry no on-chip-variation derate. At FF they read hold 11.0 ps (func) and 12.2 ps
  (shift) better than flat timing with the mode's derates on the first pass, and a top must add the
  derate (integration notes, section *Hand-off views*).
- The specification plans denser M8 and M9 straps over the SRAM blocks and the B2 rings; the routed
  database holds the uniform grid only, on which the IR figures (VDD 1.81%, VSS 1.50%) were measured.
- The hand-off SDC counts the port budgets with the sign-off command's SDC library (`at_mean_arrival`), so
  a top reads it only where that command is installed (integration notes, section *Port budgets*).
- Some tables of the integration notes (hold needed at the pin, the models' clock arcs, the mean clock
  arrival) still give the first pass's figures and were not measured again on the signed-off database.
- The placed count (70,587 routed) is above the planned 50,000 with the staging depth at its minimum of 4;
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
| `make test` | Reference model tests, the unit reset and counter benches, and `signoff run --only lock,design,bench` on the RTL. This is the test command. |
| `make synth`, `make floorplan`, `make place` | The flow stage by stage into `build/flow`; each stage reruns only when the content of its inputs changes. |
| `make check` | Fails on an unbounded endpoint, a constraint that matches nothing, an illegal macro or placement, or an unconnected supply, and holds the placed database and the flow settings to the floorplan and scan targets. |
| `make early` | `signoff run --early` on the placed database: constraints, exceptions and taps in both modes. |
| `make timing` | Placed timing at the slow corner by clock, worst paths, the mapper ready path and a congestion estimate. |
| `make picture` | Renders the placed database to `doc/images/placed.png`. |
| `make cts`, `make route`, `make finish` | Clock trees with repair, routing, and GDS. |
| `make eco` | The slew and hold ECO on the routed database (`flow/eco_session.tcl`, `flow/eco_slew.tcl`, `flow/eco_timing.tcl`, `flow/eco_pick.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`): each mode timed alone at each corner as sign-off does; the driver of every net within 2% of its slew limit at SS swapped to a faster flavour of the same size; on the worst path of each register pin under 5 ps, cells swapped to another flavour (same size, pins and wires) until the pin reaches 8 ps, unless setup at SS would fall under 30 ps; then the flow's final report and GDS, as the variant `eco`, and a check that no pin is over its slew limit. |
| `make paths` | The worst setup path of each clock at SS and the worst hold path of each clock at FF, in both modes, on the ECO's database (or `PATHS_RESULTS`), into `build/paths` (`scripts/worst_paths.tcl`); the final ones are committed in `runs/paths/`. |
| `make views` | Hand-off views of the ECO's database (or of `VIEWS_RESULTS`) into `build/views`: GDS, netlists, LEF, Liberty per mode and corner, SPEF, SDC. |
| `make signoff` | From a clean checkout: the flow to GDS, the hold ECO, the views, the full `signoff run` in both modes at every corner, and `scripts/own_checks.sh`, which runs the project's own checks on the final database. It fails if either fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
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
| `tests/` | Model tests, unit reset and counter benches, scan shift and four-state benches, test inputs in `tests/cases/` |
| `constraints/` | Sign-off SDC for the `func` and `shift` modes, and the flow's SDC, arranged by clock and interface |
| `flow/` | ORFS configuration and our own synthesis, floorplan, power-grid, scan and clock-tree hooks |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `views/` | The LEF abstract and the Liberty timing models, written by `make views` |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and a record of each run that decided something |
