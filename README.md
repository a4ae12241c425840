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

The design is not signed off. It has been taken through a first full pass to GDS (flow inputs of commit
a93fc08, RTL of fd57e14), and the full `signoff run` in both modes at SS, TT and FF passed 27 checks and
failed one item: hold in shift mode at FF misses by 8.9 ps on one scan input path (1 of 46,743
endpoints). That item is in `signoff/pending`, with the clock-tree budgets that our own checks still
find over; with the list in place the slack check reads OPEN (`signoff --only slack,record` at 6578123). A hold ECO stage on the routed database (`make eco`) is written to close the miss, but its
router rerouted every net and was stopped, so it has not produced a database.

Figures below come from the runs named in the last column; `runs/` has the records, and
`runs/signoff.csv` holds the main figures of the full sign-off run, written by `signoff run --record`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, `bench_line_rate_pct` | 100 | 100 | `make test` bench, fd57e14 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, 33b1053 |
| Coverage of the RTL by the testbench | 90% of lines and branches | 98.46% of lines (1,411 of 1,433), 97.42% of branches (604 of 620) | `signoff --only coverage`, 33b1053 |
| Placed setup WNS at SS, core_clk | at least -50 ps | +59.2 ps | trial placement, b777bef |
| Placed setup WNS at SS, rx_clk0, rx_clk1, tx_clk | at least -80 ps | +787.7, +792.0, +634.3 ps | trial placement, b777bef |
| Placed setup WNS at SS, hclk | at least -125 ps | +389.8 ps | trial placement, b777bef |
| map_rxN_ready to the output stage | met | +415.4 ps | trial placement, b777bef |
| Setup and hold at SS, TT, FF, both modes, extracted | no violation | setup +48.3 ps (func, SS); hold +2.6 ps in func, -8.9 ps in shift at FF (1 endpoint) | full `signoff run`, a93fc08 |
| Insertion delay per domain, SS | at most 350 ps (100 to the mux, 250 below) | func 250.9 to 317.2 ps; shift 309.9 to 371.6 ps; below the mux 196.9 to 258.8 ps (core_clk 258.8, tx_clk 253.4) | `scripts/own_checks.sh`, routed database, a93fc08 |
| Skew per domain, every corner | at most 80 ps | 31.8 to 61.3 ps | `scripts/own_checks.sh`, routed database, a93fc08 |
| scan_clk legs, SS | within 100 ps, matched within 20 ps | 112.3 to 113.0 ps, matched within 0.7 ps | `scripts/own_checks.sh`, routed database, a93fc08 |
| Hold buffers | under 10% of cell area | 3.87% (7,061 buffers; by cause 0.26% crossing, 0.77% macro pin, 1.16% scan stitch, 1.69% other) | `scripts/hold_buffers.tcl`, routed database, a93fc08 |
| SLVT share | at most 25% of cells | 21.95% (of 71,137) | `scripts/check_vt_share.tcl`, routed database, a93fc08 |
| Starting utilization | 53% | 53.13% at the floorplan, 58.66% routed | `scripts/check_utilization.tcl`, a93fc08 |
| Outline at 53% | near square | 178.578 x 178.740 um (cells 11,555.0 um2 counted as scan flops, SRAMs 4,494.3 um2) | floorplan of the RTL at fd57e14 |
| Static IR drop per rail, 1.2 mW per SRAM | 2% | VDD 1.82%, VSS 1.45% at TT, fed from the bump points | full `signoff run`, a93fc08 |
| Signal routing layers | M1 to M7 | M2 to M7, 0 router violations, 0 opens or shorts, DRC clean, no signal wire on M8 or M9 | full `signoff run`, a93fc08 |
| Power, workload at TT | reported | 118.3 mW (SRAMs 91.1 mW with 1.2 mW each on top of Liberty) | full `signoff run`, a93fc08 |
| Equivalence, gate-level simulation | pass | final netlist equal to the synthesized one and to the RTL; every test passes on both netlists from 4 starts | full `signoff run`, a93fc08 |
| Placed cells | about 50,000 | 71,137 routed (57,796 synthesized) | full `signoff run`, a93fc08 |
| Control outputs known after reset, four-state | none unknown | none unknown in 399 samples of 9 outputs, synthesized and final netlist | `scripts/own_checks.sh`, a93fc08 |
| Scan shift through every chain | every bit | 40 chains, 22,723 flops, 0 of 10,797 bits wrong | `scripts/scan_shift_sim.sh` on the final netlist, a93fc08 |


The landing script `.ci/run` passed on a clean clone of commit d971c68 with an empty HOME.

### Closed

- Specification, interface and review table (`doc/`), with rows R1 to R22.
- Reference model with its tests (`model/`, `tests/test_model.py`).
- Full RTL of every unit at full size, both ports, 16 SRAMs, every clock, reset, scan and test port.
- Self-checking testbench: every run passes on the RTL, throughput 100%, mutant bars met, coverage above
  90% of lines and branches.
- Unit reset and counter benches: every reset alone and together at its minimum length, swept over each
  phase of the pointer, flush, counter and configuration handshakes.
- Func, shift and flow constraints; `signoff run --early` on the placed database passes sdc, constrained and
  exceptions in both modes.
- Flow to detailed placement with our own synthesis, floorplan, power-grid and scan scripts; placed timing
  met at SS for every clock; no global-route overflow; floorplan and scan checks pass.
- First full pass to GDS and a full `signoff run` in both modes at every corner (`runs/signoff.csv` is
  its record): 27 checks pass, among them clocks, electrical, ir, power, drc, lvs, routing, equiv, rtl,
  gatesim, crossings and structure.
- `make signoff` and `scripts/own_checks.sh`: the flow from a clean checkout to GDS, the sign-off run and
  the project's own checks on the final database.
- Clock-tree stage with our own hooks: SRAM clock pins on their domain's register leaves, mux output
  drivers, SLVT tree buffers, scan chains reordered by leaf after the tree, delay chains in front of the
  XSBI capture flops (timed at the pins), setup and hold repaired at placement with 3.55% of the cell
  area in hold buffers.

### RTL freeze

The RTL is proposed for freeze at commit fd57e14, the last change to `rtl/`. The runs since then (placement,
trees, routing and the full sign-off run) have called for no RTL change: the final netlist is proved equal
to the RTL, and setup has 48.3 ps to spare at SS after routing. At that commit, synthesis gives
11,555.0 um2 of standard cells (plain flops counted as their scan twins) and 4,494.3 um2 of SRAMs, and 53%
utilization with the 30 x 30 um keep-out gives a core of 176.418 x 176.580 um and a die of
178.578 x 178.740 um, which is fixed from here on. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

### Open

- Hold in shift mode at FF: -8.9 ps from scan_in[22] to the head of its chain, 1 of 46,743 endpoints
  (`signoff/pending`). The flow repairs hold with both modes in one session and saw the path met. The hold
  ECO stage (`make eco`) times shift alone at FF and buffers each endpoint under 5 ps, but after its
  incremental global route the detailed router took up all 71,120 nets (772,852 violations in its first
  pass) and was stopped. It is not part of `make signoff`; routing only the changed nets is next.
- Clock-tree budgets at SS, extracted from the routing (`signoff/pending`, own rows): core_clk 258.8 ps and
  tx_clk 253.4 ps below the mux against 250, the scan_clk leg to the muxes 112.3 to 113.0 ps against 100,
  and so 371.6 and 366.4 ps of insertion in shift against 350. In func every domain meets 350 ps of
  insertion and 80 ps of skew. Three tree builds (LVT against SLVT buffers, the gate and register tree
  split, stronger SLVT clock gates with and without a trunk repeater) have not met the below-mux budget
  in the large domains; the tree builder's delay buffers that balance the register tree against the
  clock-gate branches remain the cause.
- The placed count (71,137 routed) is above the planned 50,000 with the staging depth at its minimum of 4;
  no function was cut, and the planned size is corrected to the measured one.
- Three of 30 mutants and four of 20 in control logic survive the testbench (bars met); the survivors are
  listed by the mutants check.
- The tree stage's CTS_ARGS are set in its hook (`flow/cts.tcl`), which overrides the older value still
  in `flow/config.mk`; the line in `config.mk` goes at the next change that reruns synthesis.
- The plan's floorplan proportions moved: the SRAM blocks sit near the centre and the SONET logic takes
  about 40% of the width, because the engines and register file need a 46 um east strip.
- Detailed routing took 2 h 58 min, nearly an hour of it on eight violations in one spot of the register
  file near the north-east corner.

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
| `make eco` | The hold ECO on the routed database (`flow/eco_hold.tcl`), meant to be written with its own final report and GDS as the variant `eco`; its routing step does not work yet (see Open). |
| `make signoff` | From a clean checkout: the flow to GDS, the full `signoff run` in both modes at every corner, and `scripts/own_checks.sh`, which runs the project's own checks on the final database. It fails if either fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `.ci/run` | What CI runs on every landing. |

`build/` is ignored by git and may be a link to a scratch disk.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface (ports and registers), design review table, the project's own checks |
| `model/` | Python reference model of the SONET and 64b/66b functions and the rate adaptation |
| `rtl/` | SystemVerilog, one module per file; `fakeregfile_128x64.sv` is the SRAM's behavioural model |
| `tb/` | Self-checking top-level testbench written from the specification |
| `tests/` | Model tests, unit reset and counter benches, scan shift and four-state benches, test inputs in `tests/cases/` |
| `constraints/` | Sign-off SDC for the `func` and `shift` modes, and the flow's SDC, arranged by clock and interface |
| `flow/` | ORFS configuration and our own synthesis, floorplan, power-grid, scan and clock-tree hooks |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and a record of each run that decided something |
