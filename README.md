# Ondangwa-WIS

Ondangwa-WIS is the dual-port 10GBASE-W to 10GBASE-R converter of a two-channel 10G OTN transponder. On
receive, each port frames an STS-192c stream from a 16-bit XSBI at 622.08 MHz, checks B1, B2 and B3,
follows the pointer, strips the overhead and hands 66-bit blocks to the OTN mapper on a 1.0 GHz core clock,
inserting idles to make up the rate. On transmit it deletes idles, drops whole frames on overflow and
rebuilds the SONET frame. An AHB-Lite register file holds configuration, alarms and error counters. The
block is built in ASAP7 as one flat design, `ondangwa_wis`, with 16 two-clock SRAMs, five asynchronous
clocks and a scan shift mode.

<img src="doc/images/routed.png" alt="Routed layout" width="360"> <img src="doc/images/placed.png" alt="Placed layout" width="360">

*Left: routed layout of the first full pass (commit a93fc08, `scripts/routed_picture.py` on the GDS), M2 blue, M3 green, M4 red, M5 yellow; the SRAMs are the dark blocks and the southwest keep-out is empty. Right: cell density of the trial placement (commit b777bef, `make picture`), from black (empty) through green to pale yellow (full), in 1.08 um bins; SRAMs in blue; the keep-out hatched in red; M7 straps dotted.*

## Status

The design is not signed off. The last full `signoff run` (first full pass, flow inputs of commit
a93fc08, RTL of fd57e14) passed 27 checks and failed one item, hold in shift mode at FF (-8.9 ps on one
scan input path, 1 of 46,743 endpoints), which `signoff/pending` lists. Since then:

- The gap between the flow's hold and sign-off's is found (run record *Hold gap and the hold ECO*): the
  flow fixed the scan ports' reference register at the tree stage, and sign-off chooses it again on the
  routed tree, 7.2 ps earlier at FF. Global route's hold repair now reads every port budget that counts
  from a register 10 ps tighter (run record *Hold at global route*, which also measures what the
  global-route estimate misses against extraction: 0.6 ps on average at FF, more than 9 ps on a dozen
  endpoints).
- The hold ECO (`make eco`, run by `make signoff`) times each mode alone at each corner as sign-off does,
  and now mends a short pin by swapping cells on its worst path to another threshold flavour of the same
  size and pins, so that no wire changes and no detailed route follows. On the first pass it took func
  hold at FF from +2.6 to +5.0 ps and shift hold at FF from -8.9 to -5.7 ps in 27 minutes, with setup
  unchanged; five scan input paths, whose cells are RVT already, stayed short. The buffer ECO of the last
  commits, whose detailed route could not finish, is gone.
- The rebuild of the flow with the new tree (tree T3, commit 49eb108 content) and the port allowance at
  global route (commit 247876b) was in detailed routing at this commit. Its route converges more slowly
  than the first pass's (108 violations after iteration 8, against 8), all of them in the register file's
  hotspot, so its routed figures, ECO and sign-off run are still to come.
- Routing time (run record *Detailed routing time*): each of the register file's 30 clock gates drives
  32 flops spread over the whole register file, so all 30 gated trees start on one spot. Taking those
  trees out removed the stack but routed the hotspot worse, and was rejected.
- Hand-off views (`make views`), worst paths per clock (`make paths`), the integration notes, six tests
  that catch the surviving mutants, and the outline frozen in the configuration.

Figures below come from the runs named in the last column. `runs/` has the records, and
`runs/signoff.csv` holds the main figures of the last full sign-off run, written by `signoff run --record`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, `bench_line_rate_pct` | 100 | 100 | `make test` bench, fd57e14 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the last control mutant is proved to change no output | `signoff --only mutants`, 05c6a9d |
| Coverage of the RTL by the testbench | 90% of lines and branches | 98.60% of lines (1,413 of 1,433), 97.74% of branches (606 of 620) | `signoff --only coverage`, 05c6a9d |
| Placed setup WNS at SS, core_clk | at least -50 ps | +59.2 ps | trial placement, b777bef |
| Placed setup WNS at SS, rx_clk0, rx_clk1, tx_clk | at least -80 ps | +787.7, +792.0, +634.3 ps | trial placement, b777bef |
| Placed setup WNS at SS, hclk | at least -125 ps | +389.8 ps | trial placement, b777bef |
| map_rxN_ready to the output stage | met | +415.4 ps | trial placement, b777bef |
| Setup and hold at SS, TT, FF, both modes, extracted | no violation | setup +48.3 ps (func, SS); hold +2.6 ps in func, -8.9 ps in shift at FF (1 endpoint) | full `signoff run`, a93fc08 |
| Insertion delay per domain, SS | at most 350 ps (100 to the mux, 250 below) | func 250.9 to 317.2 ps; shift 309.9 to 371.6 ps; below the mux 196.9 to 258.8 ps (core_clk 258.8, tx_clk 253.4). Tree-stage estimate of the new tree: shift 285.4 to 331.4 ps | `scripts/own_checks.sh`, routed database, a93fc08; tree trial T3, 49eb108 |
| Skew per domain, every corner | at most 80 ps | 31.8 to 61.3 ps | `scripts/own_checks.sh`, routed database, a93fc08 |
| scan_clk legs, SS | within 100 ps, matched within 20 ps | 112.3 to 113.0 ps, matched within 0.7 ps; new tree 104.2 to 105.6 ps on the estimate, which reads about 10 ps high | `scripts/own_checks.sh`, a93fc08; tree trial T3, 49eb108 |
| Hold buffers | under 10% of cell area | 3.87% (7,061 buffers; by cause 0.26% domain crossing, 0.77% macro pin, 1.16% scan stitch, 0.72% B2 parity ring, 0.33% XSBI input port, 0.29% other input port, 0.35% other) | `scripts/hold_buffers.tcl`, routed database of a93fc08, script at HEAD |
| SLVT share | at most 25% of cells | 21.95% (of 71,137) | `scripts/check_vt_share.tcl`, routed database, a93fc08 |
| Starting utilization | 53% | 53.13% at the floorplan, 58.66% routed | `scripts/check_utilization.tcl`, a93fc08 |
| Outline | die area at most 31,920 um2 | 178.578 x 178.740 um (31,919.6 um2), taken from the configuration; the floorplan check fails on any other | floorplan of the rebuild, 49eb108 |
| Static IR drop per rail, 1.2 mW per SRAM | 2% | VDD 1.82%, VSS 1.45% at TT, fed from the bump points | full `signoff run`, a93fc08 |
| Signal routing layers | M1 to M7 | M2 to M7, 0 router violations, 0 opens or shorts, DRC clean, no signal wire on M8 or M9 | full `signoff run`, a93fc08 |
| Power, workload at TT | reported | 118.3 mW (SRAMs 91.1 mW with 1.2 mW each on top of Liberty) | full `signoff run`, a93fc08 |
| Equivalence, gate-level simulation | pass | final netlist equal to the synthesized one and to the RTL; every test passes on both netlists from 4 starts | full `signoff run`, a93fc08 |
| Placed cells | about 50,000 | 71,137 routed (57,796 synthesized) | full `signoff run`, a93fc08 |
| Control outputs known after reset, four-state | none unknown | none unknown in 399 samples of 9 outputs, synthesized and final netlist | `scripts/own_checks.sh`, a93fc08 |
| Scan shift through every chain | every bit | 40 chains, 22,723 flops, 0 of 10,797 bits wrong | `scripts/scan_shift_sim.sh` on the final netlist, a93fc08 |
| Hand-off views equal a rebuild | pass | LEF and six Liberty models, 7 of 7 items | `signoff --only rebuilt`, routed database of a93fc08, 031ec52 |

The landing script `.ci/run` passed on a clone of commit 34be8fc with an empty HOME and a new build
folder (about 30 minutes); the later commits change documents and records only.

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
- Flow to GDS with our own synthesis, floorplan, power-grid, scan and clock-tree hooks, and a full
  `signoff run` of its first pass in both modes at every corner: 27 checks pass, among them clocks,
  electrical, ir, power, drc, lvs, routing, equiv, rtl, gatesim, crossings and structure.
- The outline is frozen in the configuration (die 178.578 x 178.740 um), and the floorplan check fails
  on any other.
- The flow-to-sign-off hold gap is explained, and the hold ECO's timing agrees with sign-off's.
- Hand-off views built by `make views` (and by `make signoff`), the LEF and Liberty committed under
  `views/` and checked by sign-off's rebuilt; integration notes for chip integration.
- `make signoff` and `scripts/own_checks.sh`: the flow from a clean checkout to GDS, the hold ECO, the views,
  the sign-off run and the project's own checks on the final database.

### Open

- Hold in shift mode at FF (`signoff/pending`): -8.9 ps from scan_in[22] to the head of its chain on the
  routed first pass, and func hold at FF +2.6 ps. The swap ECO mends the register-to-register paths but
  not scan input paths whose port buffers are RVT already (-5.7 ps left on the first pass); those rely on
  global route's repair with the tightened port budgets, which the rebuild's routed database will show.
- Shift insertion (`signoff/pending`, own rows): on the routed first pass, core_clk 371.6 ps and tx_clk
  366.4 ps at SS against 350, scan_clk legs 112.3 to 113.0 ps against the 100 ps allocation, and below the
  mux 258.8 and 253.4 ps against 250. The new tree estimates within 350 ps at the tree stage, and its
  routed and extracted figures are still to come from the rebuild.
- Detailed routing takes 3 h 24 min at 8 threads on the first pass, and longer on the rebuild, on
  violations in the register file, whose pin density is the block's highest and where the 30 gated clock
  trees stack their first buffers (run record *Detailed routing time*). Padding the clock cells and taking
  the gated trees out were both tried and rejected. A floorplan that shares the east strip by area is
  written but made a scan stitch take a reset synchronizer's output net, on which the tree stage's reorder
  stopped; that floorplan with a stitch rule that keeps chains off high-fanout functional nets is the next
  step.
- The timing models carry no on-chip-variation derate. At FF they read hold 11.0 ps (func) and 12.2 ps
  (shift) better than flat timing with the mode's derates, and a top must add the derate
  (integration notes, section *Hand-off views*).
- The specification plans denser M8 and M9 straps over the SRAM blocks and the B2 rings; the routed
  database holds the uniform grid only (34 M9 straps, all 1.6 um wide), on which the IR figures were
  measured.
- The hand-off SDC counts the port budgets with the sign-off command's SDC library (`at_mean_arrival`), so
  a top reads it only where that command is installed (integration notes, section *Port budgets*).
- Release 1.0 waits for a `make signoff` from a clean checkout that ends in SIGNOFF PASS. The views in
  `views/` and the figures of the integration notes come from the routed first pass (a93fc08), not from
  a signed-off database.
- The placed count (71,137 routed) is above the planned 50,000 with the staging depth at its minimum of 4;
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
| `make eco` | The hold ECO on the routed database (`flow/eco_session.tcl`, `flow/eco_timing.tcl`, `flow/eco_pick.tcl`, `flow/eco_setup.tcl`, `flow/eco_apply.tcl`): each mode timed alone at each corner as sign-off does; on the worst path of each register pin under 5 ps, cells swapped to their RVT twin (same size, pins and wires) until the pin reaches 8 ps, unless setup at SS would fall under 30 ps; then the flow's final report and GDS, as the variant `eco`. |
| `make paths` | The worst setup path of each clock at SS and the worst hold path of each clock at FF, in both modes, on the ECO's database (or `PATHS_RESULTS`), into `build/paths` (`scripts/worst_paths.tcl`); the final ones are committed in `runs/paths/`. |
| `make views` | Hand-off views of the ECO's database (or of `VIEWS_RESULTS`) into `build/views`: GDS, netlists, LEF, Liberty per mode and corner, SPEF, SDC. |
| `make signoff` | From a clean checkout: the flow to GDS, the hold ECO, the views, the full `signoff run` in both modes at every corner, and `scripts/own_checks.sh`, which runs the project's own checks on the final database. It fails if either fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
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
