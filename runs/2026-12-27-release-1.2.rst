Release 1.2
===========

Release 1.2 gates each of the 32 SRAM clock pins by the enable that the macro samples, and holds the
mapper handshake outputs at 0 by the raw core_rst_n. Its flow inputs are those of the frozen-pin trial
(run record *Trial run of release 1.2 with frozen pins*, commit f53a71f), and its views were committed
from that trial (bc26592).

The run was one unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of
commit bd4f378 with a new build folder, run by ``env -i`` with an empty HOME, at 8 flow threads. It
started at 01:25, the views were complete at 05:42, and the command ended at 06:44 with exit status 0,
5 h 19 min in all. ``signoff run --release`` then ran on the same database in the same checkout, with
the record of this run and an output folder of its own, and ended in SIGNOFF PASS (section *Release bars*).

Flow
----

The flow repeated the frozen-pin trial exactly. Detailed placement ended with the same wirelength
(273,670.5 um), global route inserted the same 44 buffers, and detailed routing went through the same six
iterations (29,070, 4,511, 3,429, 111, 7 and 0 violations). The final DEF is byte for byte the trial's,
and the SPEF differs only in its date line. ``make views`` wrote the LEF and the six Liberty models
exactly as committed, and the SDC differ only in their comment lines.

Each step took longer than in the trial, the router by a fifth. Its CPU time rose in the same proportion
(12 h 15 min against 10 h 18 min), so the host ran slower while the results stayed the same.

.. list-table:: Stage times, frozen-pin trial against this run
   :header-rows: 1

   * - Stage
     - Trial
     - Release
   * - Clock trees with repair
     - 22 min 24 s
     - 22 min 55 s
   * - Global route with repair
     - 29 min 5 s
     - 32 min 7 s
   * - Detailed route step (router iterations)
     - 1 h 31 min 37 s (1 h 23 min 18 s)
     - 1 h 48 min 58 s (1 h 40 min 9 s)
   * - Start to views, whole command
     - 3 h 46 min, 5 h 26 min
     - 4 h 17 min, 5 h 19 min

The ECO made no slew swap, and 8 hold swaps in each mode at FF, which took the worst hold there from
+1.0 to +5.1 ps:

::

    eco_pick: ondangwa_wis_func FF: 8 endpoints, 8 swaps, 0 endpoints still under 8.0 ps
    eco_timing: ondangwa_wis_func FF: worst hold 5.1 ps, worst setup 375.7 ps, 0 register endpoints under 0.0 ps of hold

Sign-off
--------

The full ``signoff run --record`` of ``make signoff`` (``-j 10``, 05:42 to 06:42) passed:

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  power        7 of 7 items passed, 2773 s
    PASS  gatesim      18 of 18 items passed, 3026 s
    PASS  ir           2 of 2 items passed, 3072 s
    SIGNOFF PASS ondangwa_wis: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record wrote the 14 figures of ``runs/signoff.csv``, committed from this run.

.. list-table:: Sign-off figures, release 1.0 against this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
   * - Power at TT on the workload (target 60 mW)
     - 118.58 mW
     - 50.10 mW
   * - SRAMs, sequential, clock network, combinational
     - 91.10, 13.20, 11.69, 2.59 mW
     - 23.18, 13.19, 11.13, 2.61 mW
   * - Leakage
     - not compared
     - 2.46 mW
   * - SRAM clock edges on the 32 pins
     - every clock edge
     - 704.1 of 25,953 per us, 2.71%
   * - Setup at SS in func, hold at FF in both modes
     - +37.4 ps, +5.0 ps
     - +225.6 ps, +5.1 ps
   * - Hold at SS and TT
     - +14.5 ps, +11.7 ps
     - +23.2 ps, +13.3 ps
   * - Worst clock-pin slew at TT
     - 58.7 ps
     - 52.6 ps
   * - Static IR drop at TT, VDD and VSS
     - 1.82%, 1.44%
     - 0.79%, 0.71%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Gatesim, coverage of lines and branches
     - pass, 98.60%, 97.74%
     - 18 of 18, 98.60%, 97.74%
   * - Cells, synthesized cells, cell area
     - 69,884, 57,796, 13,192.5 um2
     - 70,312, 57,839, 13,231.6 um2

The SRAM clock activity comes from ``scripts/sram_clock_activity.py`` on this run's activity file. The
mutant survivors are those of the trial: the gate latch stuck at 1 (proved by
``tests/proofs/gate_latch.sh``) and control mutant 99, which the clear-order proof in ``make test`` shows to
change no output.

Own checks
----------

``scripts/own_checks.sh`` ran inside ``make signoff``, beside the sign-off run and, for the hand-off SDC,
after it. Every check passed.

.. list-table:: Own checks of this run
   :header-rows: 1

   * - Check
     - Result
   * - Insertion at SS, func and shift
     - 295.4 and 335.7 ps (core_clk), at most 350
   * - Skew, worst domain and corner
     - 59.2 ps (rx_clk1, SS), at most 80
   * - scan_clk legs at SS
     - 95.1 to 95.8 ps, within 0.7 ps
   * - Utilization, floorplan and routed
     - 53.16%, 58.47%
   * - SLVT share
     - 21.64% of 70,312 cells
   * - Hold buffers, all and at SRAM inputs
     - 3.42%, 0.78% (1,421 buffers)
   * - SRAM gates, floorplan, view pins
     - 32 of 32, 9 of 9, 516 pins on their rectangles
   * - Scan shift, four-state, mode change
     - 0 of 10,797 bits wrong, no unknown output, 63 frames after the change
   * - Timing models at a test top, hand-off SDC
     - 18 of 18, 24 of 24 within 1 ps of sign-off

The clock-tree tables and the hold-buffer table are identical to those of the frozen-pin trial, so the
integration notes, renewed from that trial's database, hold for this one.

Release bars
------------

``signoff run signoff/ondangwa_wis.toml --release -j 14 --out build/signoff/release -D
results=build/flow/results/asap7/ondangwa_wis/eco`` ran in the release checkout of bd4f378, with
``runs/signoff.csv`` as this run wrote it (committed in 649b332), from 08:06 to 08:47 the same day
(41 min). It read the same final database, and found nothing open. The tool's own lines, in part:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 417 s
    PASS  routing      6 of 6 items passed, 1408 s
    PASS  power        7 of 7 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 1927 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  mutants      2 of 2 items passed, 2197 s
    PASS  gatesim      18 of 18 items passed, 2510 s
    PASS  rtl          6 of 6 items passed, 2539 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_rate_pct=100 synth_cells=57839 die_area_um2=31919 core_area_um2=31152 cell_area_um2=13232 wire_length_um=3.6701e+05 power_mw=50.098 period_ns=1 setup_slack_ns=0.22563 hold_slack_ns=0.005113 timed_endpoints=94547 exceptions=20 excepted_endpoints=4516 max_delays_ns=16.715
    SIGNOFF PASS ondangwa_wis: 30 passed; not applicable: frozen, antenna, levels, faults

Its report lists no check as not run. Record compared every one of the 14 figures with the record of
this run and found each equal. The mutant survivors were the two named above.

A first ``--release`` run, started at 06:45 right after ``make signoff``, had passed every check up to drc
when the machine stopped it, before ir, mutants, gatesim, rtl and the release bars. It left no verdict and
is not counted.

Not done in this run
--------------------

- The hold buffers at the SRAM inputs stay at 0.78% of cell area against 0.64% at release 1.0. The cause
  is traced in the integration notes (section *Hold closure*), and no remedy is built.
