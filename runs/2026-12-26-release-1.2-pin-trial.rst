Trial run of release 1.2 with frozen pins
=========================================

The first trial of release 1.2 (run record *Trial run of release 1.2*) moved 129 of the 516 signal pins
by up to 0.24 um against release 1.0's abstract. The floorplan spread the mapper and AHB-Lite pins over
the width of the engines' region, and that width follows the synthesized area. A top built on release 1.0
would have needed new routing to the block.

The floorplan now places every pin at the centre of its rectangle in ``flow/pins.txt``, which
``scripts/pin_table.py`` writes from release 1.0's LEF (``make pin-table``). It stops on a port without a
row or a row without a port. The floorplan check has a pin-table row, and the own checks compare the
views' abstract with the table (``view_pins``). Both fail on the first trial's database and abstract
(129 pins). No other flow input changed.

The run was one unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of
commit f53a71f with a new build folder, run by ``env -i`` with an empty HOME, at 8 flow threads. It
started at 19:10, the views were written at 22:56, and the sign-off run ended at 23:54.

Flow
----

.. list-table:: Stage times of the run
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2 min 4 s
   * - Global placement, resizing, detailed placement
     - 3 min 16 s, 9 min 29 s, 4 min 24 s
   * - Clock trees with repair
     - 22 min 24 s
   * - Global route with repair
     - 29 min 5 s
   * - Detailed route step (router 1 h 23 min 18 s)
     - 1 h 31 min 37 s
   * - Final report and GDS, ECO's final report
     - 11 min 3 s, 11 min 9 s

The placed and routed figures of the flow:

- After the tree stage's repair, setup +219.9 ps and hold +8.0 ps on the flow's estimate.
- Global route ended with no overflow (M2 32.1%, M3 27.6% used).
- Detailed routing needed six iterations (29,070, 4,511, 3,429, 111, 7 and 0 violations). The first two
  took 25.6 and 30.5 minutes, against 20.5 and 25.0 minutes in the first trial. The step took 11 minutes
  longer than there and stays under two hours.

The ECO's slew steps made no swap in either mode. Its hold step swapped 8 cells in each mode at FF and
took the worst hold there from +1.0 to +5.1 ps, with no endpoint left under its 8 ps target:

::

    eco_pick: ondangwa_wis_func FF: 8 endpoints, 8 swaps, 0 endpoints still under 8.0 ps
    eco_setup: ondangwa_wis_func SS: 8 swapped cells, worst setup 225.6 ps
    eco_timing: ondangwa_wis_func FF: worst hold 5.1 ps, worst setup 375.7 ps, 0 register endpoints under 0.0 ps of hold

Pins and views
--------------

The floorplan check passed its nine rows on the placed database, among them the pin table with all 516
pins on their rectangles. ``make views`` wrote an abstract whose pins equal the table line for line. The
views were committed from this run (bc26592), and ``signoff run --only rebuilt`` on this database passed
7 of 7 with them. The supply shapes on M8 and M9 are those of release 1.1's grid, not release 1.0's.

Own checks
----------

``scripts/own_checks.sh`` of commit aa70df6 (the pin checks added) was run on this database beside the
sign-off run, into a folder of its own.

.. list-table:: Own checks, first trial against this run
   :header-rows: 1

   * - Figure
     - First trial
     - Frozen pins
   * - Insertion at SS, func and shift
     - 288.1, 323.4 ps
     - 295.4, 335.7 ps (core_clk)
   * - Skew, worst domain and corner
     - 58.4 ps
     - 59.2 ps (rx_clk1, SS)
   * - scan_clk legs at SS
     - within 0.7 ps
     - 95.1 to 95.8 ps, within 0.7 ps
   * - Utilization, floorplan and routed
     - 53.16%, 58.52%
     - 53.16%, 58.47%
   * - SLVT share
     - 21.49% of 70,550
     - 21.64% of 70,312
   * - Hold buffers, all and at SRAM inputs
     - 3.55%, 0.65%
     - 3.42%, 0.78% (1,421 buffers)
   * - SRAM gate check
     - 32 of 32
     - 32 of 32
   * - Scan shift, four-state, mode change
     - pass
     - pass: 0 of 10,797 bits wrong, no unknown output, 63 frames after the change
   * - Timing models at a test top
     - 18 of 18
     - 18 of 18

The hand-off SDC check failed in this run because it started before the sign-off report existed. Run
again alone against the finished report (``tests/handoff_sdc/run.sh``), it passed with all 24 worst
slacks within 0.05 ps of sign-off's.

Sign-off
--------

The full ``signoff run --record`` of ``make signoff`` (``-j 10``, 57 min 20 s to its last check) ended
in SIGNOFF FAIL with 28 checks passed and one failed:

::

    FAIL  rebuilt      0 of 7 items passed, 2 s
    SIGNOFF FAIL ondangwa_wis (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt compared the views of commit f53a71f, written from the first trial, with those of this run. With
this run's views committed (bc26592), ``signoff run --only rebuilt`` on the same database passed 7 of 7.
Record wrote ``runs/signoff.csv`` in the trial's checkout; that file is not committed, because the release
run writes its own.

.. list-table:: Sign-off figures, first trial against this run
   :header-rows: 1

   * - Figure
     - First trial
     - Frozen pins
   * - Power at TT on the workload
     - 50.09 mW
     - 50.10 mW
   * - SRAMs, sequential, clock network, combinational
     - 23.18, 13.19, 11.09, 2.64 mW
     - 23.18, 13.19, 11.13, 2.61 mW
   * - SRAM clock edges on the 32 pins
     - 704.1 per us, 2.71%
     - 704.1 per us, 2.71%
   * - Setup at SS in func, hold at FF
     - +258.9 ps, +3.4 ps
     - +225.6 ps, +5.1 ps
   * - Worst clock-pin slew at TT
     - 51.9 ps
     - 52.6 ps
   * - Static IR drop at TT, VDD and VSS
     - 0.74%, 0.71%
     - 0.79%, 0.71%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - Gatesim, coverage of lines and branches
     - 18 of 18, 98.60%, 97.74%
     - 18 of 18, 98.60%, 97.74%
   * - Cells, cell area
     - 70,550, 13,245.2 um2
     - 70,312, 13,231.6 um2

The mutation run drew the gate latch survivor of the first trial again (proved by
``tests/proofs/gate_latch.sh``) and, among the control mutants, mutant 99 (``u_rx_engine1.clear`` stuck
at 0), which the clear-order proof in ``make test`` shows to change no output. Both are listed by sign-off
as survivors.

Not done in this run
--------------------

- The own checks above come from the run of commit aa70df6 beside the sign-off run, on the same database
  and views. The own-checks step of ``make signoff`` itself (commit f53a71f, without the pin checks)
  started after the sign-off run, passed every check and ended at 00:36, 5 h 26 min after the start.
  ``make signoff`` exited with 1 because of rebuilt. Commit 85f4114 runs the own checks beside the
  sign-off run, which would have ended this run about 40 minutes earlier.
- The integration notes were not renewed from this database.
- The cause of the higher share of hold buffers at the SRAM inputs (0.78% against 0.65%) was not analysed.
