Release history
===============

Release 1.2 is the signed-off release (run record *Release 1.2*). The status, tables and comparisons of
release 1.0, of the trial of release 1.1 and of the trials of release 1.2 are kept here with the run that
made each figure. The run records beside this file hold the tool's own lines and the diagnosis of each run.

Release 1.0
-----------

Release 1.0 is signed off, at commit 34a598d (its views) with the sign-off record of 9b23e8d. ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit f1112e7 built the flow to GDS in 2 h 25 min
at 8 threads. Its sign-off failed one item, the slew at 50 register clock pins at TT (62.2 ps against 60).
Commit 1a5ee81 added those pins to the ECO's slew step, and ``make signoff`` in the same working tree reran
the ECO, the views and the own checks. The earlier stages' inputs are the same in content and were not
rerun. Its sign-off run was started again by hand with the same command line, because the folder of the
stopped run stood in its way. That full ``signoff run`` on the ECO's database ended in SIGNOFF PASS. 29
checks passed in both modes at SS, TT and FF, and frozen, antenna, levels, faults and record had nothing
to judge. ``scripts/own_checks.sh`` passed every check on the same database, and ``signoff/pending`` was
empty. ``signoff run --release`` on the same database then found nothing open and ended in SIGNOFF PASS
with 30 checks passed. The run record is *Release 1.0*.

The release 1.0 database was therefore not built in one unbroken ``make signoff``. The flow to GDS came
from a clean checkout of f1112e7, and the ECO, views and sign-off of 1a5ee81 ran in the same working tree,
its sign-off started by hand because a stopped run had left its output folder behind. ``make signoff``
now empties its output folders first, and the trial run of 8921f42 ran unbroken.

In the table, "release" is the release database: the flow of commit f1112e7 to GDS, the ECO and views of
commit 1a5ee81, and the views as committed in 34a598d.

.. list-table:: Targets against release 1.0
   :header-rows: 1
   :widths: 22 18 40 20

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, 5 with nothing to judge
     - full ``signoff run --record``, release
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 30 checks passed (record 16 of 16), nothing open
     - ``signoff run --release``, release
   * - Throughput, ``bench_line_rate_pct``
     - 100
     - 100
     - full ``signoff run``, release
   * - Mutants caught (all, control)
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20. The last control mutant is proved to change no output.
     - full ``signoff run``, release
   * - Coverage of the RTL by the testbench
     - 90% of lines and branches
     - 98.60% of lines (1,413 of 1,433), 97.74% of branches (606 of 620)
     - full ``signoff run``, release
   * - Placed setup WNS at SS, core_clk
     - at least -50 ps
     - +59.2 ps
     - trial placement, b777bef
   * - Placed setup WNS at SS, rx_clk0, rx_clk1, tx_clk
     - at least -80 ps
     - +787.7, +792.0, +634.3 ps
     - trial placement, b777bef
   * - Placed setup WNS at SS, hclk
     - at least -125 ps
     - +389.8 ps
     - trial placement, b777bef
   * - map_rxN_ready to the output stage
     - met
     - +415.4 ps
     - trial placement, b777bef
   * - Setup and hold at SS, TT, FF, both modes, extracted
     - no violation
     - setup +37.4 ps (func, SS), hold +5.0 ps (FF, both modes), +11.7 ps at TT, +14.5 ps at SS
     - full ``signoff run``, release
   * - Clock-pin slew at TT
     - at most 60 ps
     - 58.7 ps
     - full ``signoff run``, release
   * - Insertion delay per domain, SS
     - at most 350 ps (100 to the mux, 250 below)
     - func 240.3 to 298.9 ps, shift 281.6 to 329.4 ps, below the mux 186.4 to 234.4 ps
     - ``scripts/own_checks.sh``, release
   * - Skew per domain, every corner
     - at most 80 ps
     - 31.5 to 52.0 ps
     - ``scripts/own_checks.sh``, release
   * - scan_clk legs, SS
     - within 100 ps, matched within 20 ps
     - 95.0 to 95.2 ps, matched within 0.2 ps
     - ``scripts/own_checks.sh``, release
   * - Hold buffers
     - under 10% of cell area
     - 3.24% (5,863 buffers), by cause in the table below
     - ``scripts/hold_buffers.tcl``, release
   * - SLVT share
     - at most 25% of cells
     - 22.20% (of 69,884)
     - ``scripts/own_checks.sh``, release
   * - Starting utilization
     - 53%
     - 53.13% at the floorplan, 58.34% routed
     - ``scripts/own_checks.sh``, release
   * - Outline
     - die area at most 31,920 um2
     - 178.578 x 178.740 um (31,919.0 um2), taken from the configuration. The floorplan check fails on
       any other.
     - full ``signoff run``, release (goals)
   * - Static IR drop per rail, 1.2 mW per SRAM
     - 2%
     - VDD 1.82%, VSS 1.44% at TT, fed from the bump points
     - full ``signoff run``, release
   * - Signal routing layers
     - M1 to M7
     - M2 to M7, 0 router violations, 0 opens or shorts, no DRC violation judged, no signal wire on M8
       or M9
     - full ``signoff run``, release
   * - Power, workload at TT
     - reported
     - 118.6 mW (SRAMs 1.2 mW each on top of Liberty)
     - full ``signoff run``, release
   * - Equivalence, gate-level simulation
     - pass
     - final netlist equal to the synthesized one and to the RTL, every test passing on both netlists
       from 4 starts
     - full ``signoff run``, release
   * - Placed cells
     - about 50,000
     - 69,884 routed (57,796 synthesized)
     - full ``signoff run``, release
   * - Control outputs known after reset, four-state
     - none unknown
     - none unknown in 399 samples of 9 outputs, synthesized and final netlist
     - ``scripts/own_checks.sh``, release
   * - Scan shift through every chain
     - every bit
     - 40 chains, 22,723 flops, 0 of 10,797 bits wrong
     - ``scripts/scan_shift_sim.sh`` on the final netlist, release
   * - Change of mode with traffic, func to shift and back
     - every frame and scan bit
     - 0 of 10,797 bits wrong, 63 frames after the change whole and in order on both ports and
       directions
     - ``scripts/mode_change_sim.sh`` on the final netlist, release
   * - Hand-off views equal a rebuild
     - pass
     - LEF and six Liberty models, 7 of 7 items
     - full ``signoff run``, release (rebuilt)
   * - Hand-off SDC against sign-off, every mode and corner
     - within 1 ps
     - 24 of 24 worst slacks within 0.05 ps
     - ``make handoff-sdc``, release database with views rebuilt by 7901ba2
   * - Detailed routing time
     - well under 2 h
     - 1 h 13 min for the route step (router iterations 1 h 7 min), and 56 min 53 s of router iterations
       on the clean run of 6befdad
     - release, and clean run of 6befdad

The routing time fell to 1 h 13 min for the release's route step because the split clock gates took the
register file's hotspot away (run record *Clock gates split by area*).

Hold buffers by cause on the release database, from ``scripts/hold_buffers.tcl`` (run by
``scripts/own_checks.sh``), against 13,192.5 um2 of standard cells:

.. list-table:: Hold buffers by cause, release 1.0
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of cell area
   * - Domain crossing
     - 396
     - 28.87
     - 0.22%
   * - Macro pin
     - 1,158
     - 84.42
     - 0.64%
   * - Scan stitch
     - 1,869
     - 136.25
     - 1.03%
   * - B2 parity ring
     - 912
     - 66.48
     - 0.50%
   * - XSBI input port
     - 524
     - 38.20
     - 0.29%
   * - Other input port
     - 659
     - 48.11
     - 0.36%
   * - Other
     - 345
     - 25.15
     - 0.19%
   * - Total
     - 5,863
     - 427.49
     - 3.24% (limit 10%)

The placed count of release 1.0 (69,884 routed) was above the estimated 50,000 with the staging depth at
its minimum of 4. No function was cut, and the estimate was corrected to the measured count.

Pictures
~~~~~~~~

Before ``make picture`` renewed it from release 1.2's final database (commit ebebedf),
``doc/images/routed.png`` held the routed layout of release 1.0, drawn by ``scripts/routed_picture.py``
from the GDS of the release database (M2 blue, M3 green, M4 red, M5 yellow).

.. figure:: ../doc/images/placed.png
   :width: 360px

   Cell density of the trial placement (commit b777bef), drawn by the placed-density picture, which was
   then ``make picture`` and is now ``make placed-picture``. The scale runs from black (empty) through
   green to pale yellow (full), in 1.08 um bins. SRAMs are blue, the keep-out is hatched in red and the M7
   straps are dotted.

Release 1.1
-----------

Release 1.1 was not made. It corrected the hand-off without any RTL change. Its trial run, one unbroken
``make signoff`` from a clean checkout of commit 8921f42, ran in 4 h 15 min with no slew swap in its ECO
and ended in SIGNOFF FAIL on rebuilt (it compared release 1.0's views) and gatesim. The gatesim miss is a
defect of the frozen RTL (review row R31), so it could not pass without an RTL change. Its run record is
*Trial run of release 1.1*. Release 1.2 carries all of its changes.

These changes were shown on the trial run of 8921f42 and on its database:

- The tree stage sizes every clock driver against sign-off's 60 ps clock-pin slew at TT (49 split gates
  ICGx2 to ICGx3 in LVT).
- Global route ends with a slew repair 20% below the limits, so the ECO's slew steps made no swap.
- M9 carries a strap pair in every 5 um (IR 1.73% and 1.31% against 1.82% and 1.44%). The specification
  records that denser straps over the SRAM blocks and B2 rings alone brought no gain.
- The hand-off SDC is plain SDC for each mode and corner and gives sign-off's worst slacks in OpenSTA
  without the SDC library.
- The timing models carry the block's derates and match flat timing at a test top.
- A gate-level simulation changes test_mode with traffic before and after.
- ``make signoff`` empties its output folders first.

.. figure:: ../doc/images/grid.png
   :width: 360px

   M7 (grey), M8 (blue) and M9 (yellow) of the trial run of release 1.1 (commit 8921f42), drawn by
   ``scripts/routed_picture.py`` with ``supply``. M9 carries a VDD and a VSS strap in every 5 um.

Release 1.2 and its trials
--------------------------

Release 1.2 gates each of the 32 SRAM clock pins by the enable that the macro samples (``wis_sram_2clk``),
and holds the mapper handshake outputs at 0 by the raw core_rst_n from power-up, the fix for R31. The tree
stage feeds each SRAM gate, an ICGx5 SLVT at the macro's pin edge, from a register leaf, and a new own
check fails unless each macro clock pin has its own gate on the bank's enable. The floorplan places every
pin at its rectangle in release 1.0's abstract (``flow/pins.txt``). Its release run was one unbroken
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean checkout of commit bd4f378, with an
empty HOME and 8 flow threads, in 5 h 19 min. Its full sign-off run ended in SIGNOFF PASS with 29 checks
passed in both modes at SS, TT and FF (rebuilt among them, with the views of bc26592), every own check
passed, and power at TT on the workload was 50.10 mW against the target of 60 mW (118.58 mW at release
1.0). The run rebuilt the frozen-pin trial's database exactly (the same DEF), and ``runs/signoff.csv``
holds its record. ``signoff run --release`` on the same database, in the same checkout with that record,
then found nothing open and ended in SIGNOFF PASS with 30 checks passed (record 16 of 16). The run record
is *Release 1.2*.

The table compares release 1.0 with these runs:

- The trial run of release 1.1: clean checkout of 8921f42, ``make signoff SIGNOFF_JOBS=6``. The hand-off
  SDC, model and mode change rows were run on its database from commit 1a34359.
- The trial of release 1.2, in the main working tree: flow of 95feec7 to placement and of 37f3633 from the
  tree stage, the ECO by ``make signoff``, views by ``make views`` of 083733c, then the full ``signoff
  run`` and ``scripts/own_checks.sh`` started by hand side by side. Run record *Trial run of release 1.2*.
- The trial of release 1.2 with frozen pins: clean checkout of f53a71f, one unbroken ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` with an empty HOME, and the own checks of aa70df6 on its database
  beside the sign-off run. Run record *Trial run of release 1.2 with frozen pins*.
- The release 1.2 run: clean checkout of bd4f378, the same command, with the own checks inside it. Run
  record *Release 1.2*.

.. list-table:: Release 1.0 against the trials of releases 1.1 and 1.2 and the release 1.2 run
   :header-rows: 1
   :widths: 20 13 13 18 18 18

   * - Figure
     - Release 1.0
     - Trial of release 1.1
     - Trial of release 1.2
     - Trial of release 1.2, frozen pins
     - Release 1.2 (bd4f378)
   * - Power on the workload at TT (limit 60 mW for 1.2)
     - 118.58 mW
     - 118.58 mW
     - 50.09 mW
     - 50.10 mW
     - 50.10 mW
   * - SRAMs, sequential, clock network, combinational
     - 91.10, 13.20, 11.69, 2.59 mW
     - same within 0.01 mW
     - 23.18, 13.19, 11.09, 2.64 mW
     - 23.18, 13.19, 11.13, 2.61 mW
     - 23.18, 13.19, 11.13, 2.61 mW
   * - SRAM clock edges on the 32 pins
     - every clock edge
     - every clock edge
     - 704.1 per us, 2.71% of 25,953
     - 704.1 per us, 2.71%
     - 704.1 per us, 2.71%
   * - ECO slew swaps, clock pins and data
     - 9 and 4
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Worst clock-pin slew at TT (sign-off)
     - 58.7 ps
     - 53.2 ps
     - 51.9 ps
     - 52.6 ps
     - 52.6 ps
   * - Insertion at SS, func and shift (own check)
     - 298.9, 329.4 ps
     - 299.0, 329.0 ps
     - 288.1, 323.4 ps
     - 295.4, 335.7 ps
     - 295.4, 335.7 ps
   * - Skew, worst domain and corner
     - 52.0 ps
     - 51.9 ps
     - 58.4 ps
     - 59.2 ps
     - 59.2 ps
   * - SLVT share
     - 22.20%
     - 22.18%
     - 21.49% of 70,550
     - 21.64% of 70,312
     - 21.64% of 70,312
   * - Setup at SS (func), hold at FF (both modes)
     - +37.4 ps, +5.0 ps
     - +27.6 ps, +5.0 ps
     - +258.9 ps, +3.4 ps
     - +225.6 ps, +5.1 ps
     - +225.6 ps, +5.1 ps
   * - Static IR drop at TT, VDD and VSS
     - 1.82%, 1.44%
     - 1.73%, 1.31%
     - 0.74%, 0.71%
     - 0.79%, 0.71%
     - 0.79%, 0.71%
   * - Hold buffers, all and at SRAM inputs
     - 3.24%, 0.64%
     - 3.24%
     - 3.55%, 0.65%
     - 3.42%, 0.78%
     - 3.42%, 0.78%
   * - Detailed route step
     - 1 h 13 min
     - 1 h 12 min
     - 1 h 20 min
     - 1 h 32 min
     - 1 h 49 min (slower host, same result)
   * - Gate-level simulation, both netlists, 4 starts
     - pass
     - final netlist fails from seed1
     - pass, 18 of 18
     - pass, 18 of 18
     - pass, 18 of 18
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - same
     - 29 of 30, 20 of 20. The survivor is proved to change no output.
     - 29 of 30, 19 of 20. Both survivors are proved to change no output.
     - 29 of 30, 19 of 20. Both survivors are proved to change no output.
   * - SRAM clock gate check (own)
     - not built
     - not built
     - 32 of 32 pins on their own gate
     - 32 of 32 pins on their own gate
     - 32 of 32 pins on their own gate
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL: rebuilt, gatesim
     - SIGNOFF FAIL: rebuilt, record (see below)
     - SIGNOFF FAIL: rebuilt only (see below)
     - SIGNOFF PASS, 29 checks
   * - Release bars, ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - not run
     - not run
     - not run
     - SIGNOFF PASS, 30 checks, record 16 of 16
   * - Hand-off SDC in OpenSTA against sign-off
     - needs the SDC library
     - 24 of 24 within 0.04 ps
     - 24 of 24 within 0.05 ps
     - 24 of 24 within 0.05 ps
     - 24 of 24 within 1 ps
   * - Timing models at a test top, 18 port groups
     - 14 fail (no derate)
     - 18 pass
     - 18 pass
     - 18 pass
     - 18 pass
   * - Change of mode with traffic
     - not run
     - pass
     - pass: 0 of 10,797 scan bits wrong, 63 frames after
     - pass: 0 of 10,797 scan bits wrong, 63 frames after
     - pass: 0 of 10,797 scan bits wrong, 63 frames after

The release 1.2 trial's sign-off run failed two checks, both by construction. Rebuilt ran before ``make
views`` had finished and found no rebuilt LEF. With the views committed (2336e7c), ``signoff run --only
rebuilt`` on the same database passed 7 of 7. Record compares the figures with release 1.0's
``runs/signoff.csv``, and power (50.09 against 118.58 mW), setup slack (+258.9 against +37.4 ps) and the
excepted endpoints (4,516 against 4,500) moved as the change intends. The release run renews the record
with ``--record``.

The frozen-pin trial's sign-off run failed rebuilt alone, with 28 checks passed. It compared the views
then committed, from the first trial, with its own. With its views committed (bc26592), ``signoff run
--only rebuilt`` on the same database passed 7 of 7. Its record step wrote the new figures in the trial's
checkout only, since the release run records its own.

What each step of release 1.2 showed:

- On the trial database, each SRAM clock pin has its own clock gate on the enable that the macro samples,
  and power at TT on the workload fell from 118.58 to 50.09 mW (target 60 mW). The handshake outputs are
  held at 0 by the raw core_rst_n, and gatesim passes from every start. The tree stage feeds each SRAM gate
  (ICGx5 SLVT at the pin edge) from a register leaf, and an own check (``scripts/check_sram_gates.tcl``,
  ``make sram-gates-test``) fails unless every macro clock pin has its own gate on the bank's enable. The
  one surviving mutant of the new logic (a gate latch stuck at 1) is proved to change no output
  (``tests/proofs/gate_latch.sh``, run by ``make test``). The gate enables had +406.2 ps of setup at SS
  when placed. The scan reorder follows repair buffers between a QN and the next SI, and the timing models
  keep the core reset's bounded arcs beside its new combinational arcs. Review row R30 was closed at
  placement of this trial, and rows R27, R28 and R31 were built on it.
- Pins frozen to release 1.0: the floorplan places each of the 516 signal pins at its rectangle in release
  1.0's abstract (``flow/pins.txt``, ``make pin-table``). The floorplan check and the own check
  ``view_pins`` passed on the frozen-pin trial and failed on the first trial's database and abstract (129
  pins off). Review rows R27, R28 and R31 give the figures of this trial as well.
- Release 1.2's ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of bd4f378 ended in SIGNOFF
  PASS with 29 checks passed, every own check passed, power 50.10 mW at TT on the workload against the
  60 mW target (SRAMs 23.18 mW, against 91.10 mW at release 1.0), and ``runs/signoff.csv`` renewed. It
  rebuilt the frozen-pin trial's database exactly, so the integration notes, renewed from that database,
  and the committed views describe the release. It closed review rows R27, R28 and R31.
- Release 1.2's ``signoff run --release`` on that database, with the record of that run, ended in SIGNOFF
  PASS with 30 checks passed, nothing open and record 16 of 16 (run record *Release 1.2*, section *Release
  bars*).

SRAM-input hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers at the SRAM inputs take 0.78% of cell area on release 1.2 (1,421 buffers), against 0.64% at
release 1.0, which release 1.2 was to stay near. Two causes were measured on the release database (run
record *SRAM gate feed study*). Each SRAM gate sits on the loaded input net of a register leaf, where its
delay at FF is 33 to 53 ps, so the gated write clock lags the write-data register's clock by 43 to 45 ps
on the pins read. Each write-data bit also feeds all banks of its FIFO through one buffer tree, sized for
the latest bank. Feeding each gate one tree level higher, with the gate unchanged and at the same place,
gave 583 buffers (0.32%) and 2.86% of hold buffers in all at global route on the release placement,
against 0.78% and 3.42%. Routed in a scratch tree, its ECO left hold at FF at +3.7 ps (6 SRAM data pins
under the ECO's 8 ps target, against none on the release), every own check passed, and its sign-off run
failed only rebuilt, which compares with release 1.2's views (power 50.03 mW). It moves the gate's clock
input from the tree position that review row R28 gives it, so it is left for a later release. Review row
R32 records it.

Release 1.2's status table
~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.4 the README gave these figures of release 1.2. Each comes from run record *Release 1.2*
(commit bd4f378), either from its full ``signoff run --record`` (sign-off), its ``scripts/own_checks.sh``
(own checks) or its ``signoff run --release`` (release bars), or from ``runs/signoff.csv`` as that run
wrote it (committed in 649b332).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Run, commit
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable
     - *Release 1.2*, bd4f378, sign-off
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 30 checks passed, record 16 of 16, nothing open
     - *Release 1.2*, bd4f378, release bars
   * - Throughput, ``bench_line_rate_pct``
     - at least 100
     - 100
     - *Release 1.2*, bd4f378, ``runs/signoff.csv``
   * - Setup at SS, hold at SS, TT and FF, extracted, 5% OCV
     - no violation
     - setup +225.6 ps (func); hold +5.1 ps at FF (both modes), +13.3 ps at TT, +23.2 ps at SS
     - *Release 1.2*, bd4f378, sign-off
   * - Clock-pin slew at TT
     - at most 60 ps
     - 52.6 ps
     - *Release 1.2*, bd4f378, sign-off
   * - Insertion delay at SS, func and shift
     - at most 350 ps
     - 295.4 and 335.7 ps (core_clk)
     - *Release 1.2*, bd4f378, own checks
   * - Skew, worst domain and corner
     - at most 80 ps
     - 59.2 ps (rx_clk1, SS)
     - *Release 1.2*, bd4f378, own checks
   * - scan_clk legs at SS
     - within 100 ps, matched within 20 ps
     - 95.1 to 95.8 ps, within 0.7 ps
     - *Release 1.2*, bd4f378, own checks
   * - Hold buffers
     - under 10% of cell area
     - 3.42%, of which 0.78% at SRAM inputs (1,421 buffers)
     - *Release 1.2*, bd4f378, own checks
   * - SLVT share
     - at most 25% of cells
     - 21.64% of 70,312 cells
     - *Release 1.2*, bd4f378, own checks
   * - Utilization
     - 53% at the start
     - 53.16% at the floorplan, 58.47% routed
     - *Release 1.2*, bd4f378, own checks
   * - Outline
     - die area at most 31,920 um2
     - die 31,919 um2, core 31,151.9 um2
     - *Release 1.2*, bd4f378, ``runs/signoff.csv``
   * - Static IR drop at TT, 1.2 mW per SRAM
     - 2% per rail
     - VDD 0.79%, VSS 0.71%
     - *Release 1.2*, bd4f378, sign-off
   * - Power on the workload at TT
     - at most 60 mW
     - 50.10 mW: SRAMs 23.18, sequential 13.19, clock network 11.13, combinational 2.61 mW
     - *Release 1.2*, bd4f378, sign-off
   * - Routing, DRC and LVS
     - signals on M1 to M7, no DRC or LVS error
     - routing 6 of 6, drc 3 of 3, lvs 7 of 7 items passed
     - *Release 1.2*, bd4f378, release bars
   * - Mutants caught (all, control), coverage (lines, branches), gate-level simulation
     - 26 of 30, 14 of 20; 90%, 90%; pass
     - 29 of 30, 19 of 20, both survivors proved to change no output; 98.60%, 97.74%; 18 of 18 items
     - *Release 1.2*, bd4f378, sign-off
   * - Cells
     - about 50,000
     - 70,312 routed, 57,839 synthesized, 13,231.6 um2
     - *Release 1.2*, bd4f378, sign-off
   * - SRAM clock gates, floorplan, view pins
     - pass
     - 32 of 32, 9 of 9, 516 pins on their rectangles
     - *Release 1.2*, bd4f378, own checks
   * - Scan shift, four-state, mode change
     - every bit, no unknown output, frames whole
     - 0 of 10,797 bits wrong, no unknown output, 63 frames after the change
     - *Release 1.2*, bd4f378, own checks
   * - Timing models at a test top, hand-off SDC
     - 18 port groups, within 1 ps of sign-off
     - 18 of 18, 24 of 24 within 1 ps
     - *Release 1.2*, bd4f378, own checks

Release 1.2's gate-level runs used the testbench of that time, which released ahb_hresetn after eight hclk
edges at power-up. The hold buffers by cause on that database are in the section above.

Trials of the repaired RTL
--------------------------

The RTL repairs after release 1.2 (review rows R39 to R44 and R46) were laid out in three trials before
release 1.4, from run records *RTL repairs after release 1.2* (*RTL repairs*, RTL of commit cba29d5),
*Trial layout of the repaired RTL: hold at the SRAM write-data pins* (*Trial hold*, the same RTL) and
*Late line clocks at power-up, and the layout of the repaired RTL* (*Late clocks*, RTL of commit 5b65eb5).
Until release 1.4 the README gave these figures. A row run on the RTL of cba29d5 was not repeated on
5b65eb5 unless it says so. Release 1.4 is the third trial's flow from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Repaired RTL
     - Run, commit
   * - Repair benches, ``tests/repair_resets`` and ``tests/repair_traffic``
     - pass at IDLE_STAGE_DEPTH 4 and 12
     - repair_resets 30 of 30 runs pass on 5b65eb5, of which late_clocks fails 10 of 16 on the RTL before it; the traffic bench passes in ``make test``
     - *Late clocks*, 5b65eb5, ``tests/repair_resets/run.sh``, ``make test``
   * - Function sign-off: lock, design, bench, coverage, mutants
     - pass
     - lock 3 of 3, design 14 of 14, bench 17 of 17 with bench_line_rate_pct 100, coverage 97.65% of lines and 96.92% of branches, mutants 28 of 30 (one equivalent) and 19 of 20
     - *Late clocks*, 5b65eb5, ``signoff run --only``
   * - Gate-level simulation, ahb_hresetn after one edge
     - every run from three random starts and all ones
     - synthesized netlist 36 of 36 runs; synthesized and final netlist of the swap-only trial 18 of 18 items; not yet run on 5b65eb5
     - *RTL repairs*, cba29d5, and *Trial hold*, ``signoff run --only gatesim``
   * - Four-state, synthesized netlist
     - no unknown output after reset
     - pass, 399 samples of 9 control outputs; not yet run on 5b65eb5
     - *RTL repairs*, cba29d5, ``scripts/four_state_sim.sh``
   * - Trial flow to the hold ECO by swaps alone, sign-off without the function checks
     - SIGNOFF PASS
     - SIGNOFF FAIL on slack: hold -4.3 ps at FF in both modes at 2 receive FIFO write-data pins; setup +263.9 ps at SS; drc, lvs, routing, clocks (slew 54.1 ps), power 50.15 mW, IR 0.88% and 16 more pass
     - *Trial hold*, cba29d5 flow, 54d7bcf sign-off configuration
   * - Trial flow with each SRAM gate fed one tree level higher, to the hold ECO's swaps
     - no violation
     - routed with 0 violations; before the swaps -11.8 ps at FF and 42 endpoints under 5 ps, after them -4.26 ps and 27 under 8 ps, all but two at receive FIFO write-data pins; stopped before the buffer step
     - *Late clocks*, 859ebb8 flow
   * - Trial flow with 25 ps more hold uncertainty at the receive FIFO write clock pins in global route's repair
     - no violation
     - global route 1,741 hold buffers, no overflow, hold buffers 3.13% of cell area (0.58% at SRAM pins); routed with 0 violations; hold ECO before the swaps +2.2 ps at FF (one pin under 5 ps), after one swap +5.0 ps at FF, +13.7 ps at TT, +22.0 ps at SS, setup +243.6 ps at SS, no pin over a slew limit; sign-off --only slack (36 of 36, hold +5.041 ps, setup +243.63 ps), clocks 22 of 22, electrical, routing, parasitics, corners, size, equiv, rtl, structure, crossings 10 of 10, placement, macros, grid, sdc, constrained, exceptions pass; drc, lvs, power, ir, gatesim not run
     - *Late clocks*, 5769fe1 flow, the ECO's own timing and ``signoff run --only``
   * - Hold ECO with the buffer step
     - no violation
     - on the first trial 18 buffers at 16 pins placed; detailed routing 1,051 and 1,014 violations in its first two iterations, DRT-1231 retried, then 10,498 violations when stopped; not timed
     - *Trial hold*, 54d7bcf, by hand

Release 1.4
-----------

Release 1.4 laid out the seven RTL repairs of review rows R39 to R44 and R46 with the third trial's flow.
One unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of commit 439bc0e
took 4 h 16 min and rebuilt the third trial's database byte for byte (DEF, netlists, LEF and Liberty; SPEF
and GDS apart from their dates). Its full sign-off ended in SIGNOFF PASS with 28 checks passed, gatesim
at the one-edge ahb_hresetn among them, and every own check passed. No locked limits stood beside the
clone, so lock was not applicable and nothing was compared with the locked copy, and ``signoff run
--release`` did not run. Before it could, the alarm latches were found to keep LOF or AIS-P after a
power-up with a late receive clock (review row R47), and its repair changed the RTL. The figures of that
database are those of the third trial in the table above. Drc (3 of 3), lvs (7 of 7), power (7 of 7,
50.115 mW), ir (2 of 2) and gatesim (18 of 18), which the trial's partial sign-off had left out, passed
in this run and in a separate ``signoff run --only`` on the trial database.
The run record is *Release 1.4*.

Items closed by release 1.0
---------------------------

- Specification, interface and review table (``doc/``).
- Reference model with its tests (``model/``, ``tests/test_model.py``).
- Full RTL of every unit at full size, both ports, 16 SRAMs, every clock, reset, scan and test port.
- Self-checking testbench: every run passes on the RTL, throughput 100%, 30 of 30 and 19 of 20 mutants
  caught, coverage above 90% of lines and branches. The one surviving control mutant is proved to change
  no output (testbench notes, section *Mutant survivors*, with the proof run by ``make test``).
- Unit reset and counter benches: every reset alone and together at its minimum length, swept over each
  phase of the pointer, flush, counter and configuration handshakes.
- Func, shift and flow constraints. ``signoff run --early`` on the placed database passes sdc, constrained
  and exceptions in both modes.
- Flow to GDS with the project's own synthesis, floorplan, power-grid, scan and clock-tree hooks, the
  register file's counter clock gates split by area, global route's hold repair against tightened port
  budgets, and the slew and hold ECO by threshold-voltage swaps.
- Release 1.0: SIGNOFF PASS in both modes at SS, TT and FF, every own check passing, and
  ``signoff/pending`` empty. Hold, clock-pin slew, shift insertion, scan_clk legs and the part of the tree
  below the muxes are all within their limits.
- Detailed routing time: 1 h 13 min for the release's route step.
- The outline is frozen in the configuration (die 178.578 x 178.740 um), and the floorplan check fails on
  any other.
- Hand-off views built by ``make views`` (and by ``make signoff``) from the release database, the LEF and
  Liberty committed under ``views/`` and checked by sign-off's rebuilt, the SDC in plain SDC per mode and
  corner. Integration notes for chip integration, with every table from the release database.
- ``make signoff`` and ``scripts/own_checks.sh``: the flow from a clean checkout to GDS, the ECO, the
  views, the sign-off run and the project's own checks on the final database.

Worst paths
-----------

``runs/paths/`` holds the worst setup path of each clock at SS and the worst hold path of each clock at FF
in both modes, written by ``make paths`` from release 1.2's final database (commit ebebedf). Their worst
figures match the release's sign-off: setup +225.63 ps at SS in func (hclk, ahb_haddr[3] to a counter
register) and hold +5.11 ps at FF in both modes (u_tx_build0's B2 parity ring, ``ring[1038]`` to
``ring[1022]``). The paths quoted in the run records *Rebuild with the new tree* and *Release 1.0* were
written from those runs' databases and have since been replaced in ``runs/paths/``.

Landing runs in CI
------------------

The landing script ``.ci/run`` passed on each of these commits, latest first. The record of the run on
33b1053 gives its time only.

.. list-table:: Landing runs of ``.ci/run``
   :header-rows: 1
   :widths: 12 50 14 24

   * - Commit
     - Checkout
     - Time
     - Note
   * - 4e4685b
     - clean clone, empty HOME, new build folder
     - 15 min 12 s
     - jobs side by side: the flow to placement (12 min 19 s, without the ORFS metrics reports) beside
       ``make test`` (1 min 50 s), the release 1.3 bench (2 min 55 s) and the function sign-off with
       mutants (7 min 19 s), then the floorplan check and the early sign-off side by side (3 min). Beside
       the release 1.3 ECO flow. Its placed database wrote a DEF equal byte for byte to release 1.2's.
   * - cfc82e3
     - clean checkout in CI
     - 40 min 42 s
     - release 1.2's record and documents, after release 1.2's ``make signoff``
   * - 9eb8356
     - clean clone, empty HOME, new build folder
     - 38 min 14 s
     - the pin table and its checks, beside the trial with frozen pins. The later commits change views
       and documents only.
   * - e80589a
     - clean clone, empty HOME, new build folder
     - 36 min 27 s
     - with the SRAM clock gate proofs in ``make test``, after the release 1.2 trial. The later commits
       change documents only.
   * - ffdc79a
     - clean clone, empty HOME
     - 29 min 38 s
     -
   * - 1a34359
     - clean clone
     - 28 min 16 s
     - beside the trial run of release 1.1
   * - 263ca50
     - clean clone, empty HOME, new build folder
     - 27 min 23 s
     -
   * - 54358ff
     - clean clone
     - 28 min 13 s
     - beside the release run's first stages
   * - 6befdad
     - clean clone
     - 25 min 58 s
     -
   * - ac71f85
     - clean clone
     - about 30 min
     -
   * - 34be8fc
     - clone
     - about 30 min
     -
   * - 41a0663
     - clean clone
     - about 25 min
     - the same flow and test inputs
   * - ea950e6
     - clean clone
     - 25 min 45 s
     - with coverage added to its function sign-off
   * - 33b1053
     - not recorded
     - 28 min
     - time only
   * - f956035
     - clean clone
     - 42 min
     - the model tests, both unit benches, lock, design and bench (17 of 17 items), mutants (beside the
       flow, 878 s), the flow to detailed placement, every placed-design and floorplan check, and the
       early sign-off (placement, exceptions, sdc and constrained)
