Release 1.0
===========

Release 1.0 is the first database built by one ``make signoff`` from a clean checkout. Two clean runs led
to it. The first, of commit 6befdad, failed sign-off on slew alone. The second, of commit f1112e7, whose
ECO also mends slew, is the release.

Clean run of 6befdad
--------------------

Commit 6befdad was cloned into a new working tree with an empty build folder, and the flow ran from
synthesis at 8 threads with an empty HOME. Every stage but the ECO is the same in f1112e7, and the
release run repeated it figure for figure.

.. list-table:: Stages of the clean run of 6befdad, 8 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, placement
     - about 19 min
     - as the rebuild (same inputs)
   * - Tree stage
     - 16 min 6 s
     - setup +34.0 ps, hold +7.0 ps (estimates); hclk skew 36.5 ps
   * - Global route
     - 18 min 54 s
     - 1,661 hold buffers, setup +11.7 ps (estimate), no overflow
   * - Detailed route
     - 56 min 53 s
     - six iterations (28,947; 4,333; 2,998; 147; 28; 0), peak 28.7 GB
   * - Finish
     - about 8 min
     - GDS
   * - Hold ECO
     - about 11 min
     - 22 swaps; hold at FF +5.0 ps in both modes, setup at SS +37.4 ps (func)

The whole flow to the views took 2 h 20 min, against 4 h 46 min for the rebuild's detailed route alone.

Sign-off of 6befdad
-------------------

A first attempt passed ``--release`` and ``--record`` together. The tool refused it before any check:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record is therefore written by ``make signoff SIGNOFF_ARGS=--record``, and ``signoff run --release``
runs afterwards with its own output folder.

In the full run on the ECO's database, electrical found 8 pins over the 320 ps slew limit at SS. The
log of that run was lost with the machine, and its other results are not given here.

.. list-table:: Pins over the slew limit at SS, sign-off on the clean run of 6befdad
   :header-rows: 1

   * - Driver or pin
     - Slew (ps)
     - Cause
   * - u_rx_fifo0/_0870_/Y and the loads of pointer_increment[0]
     - 337.8, 325.3
     - RVT inverter with a long net
   * - u_rx_term0/u_pointer/_477_/Y
     - 320.8
     - RVT inverter
   * - u_regs/_9954__part2/SE
     - 320.03
     - scan_en buffer wire3065 (BUFx16f, 63 loads)

The flow's own slew at SS on its SPEF read the same values. The flow repairs slew with no margin, so a
net that ends just under the limit in the flow can end just over it in any later step.

Slew ECO
--------

Commit f1112e7 adds a slew step to the ECO (``flow/eco_slew.tcl``). At SS in each mode, the driver of
every net within 2% of its slew limit is swapped to the faster flavour of the same size (RVT to LVT, LVT to
SLVT), which keeps its footprint, pins and wires. The hold swaps then see the new flavour and leave it
alone, and the ECO's database fails if any pin is over its limit. Run on the unmended database, the check
failed with exactly sign-off's 8 pins. On the routed database of the clean run it picked 4 swaps
(u_rx_fifo0/_0870_, u_rx_fifo0/_0840_, u_rx_term0/u_pointer/_477_ and wire3065, all RVT to LVT) and left
no pin over its limit in either mode. The hold swaps stayed the same 22.

Release run of f1112e7
----------------------

Commit f1112e7 was cloned into a new working tree with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran with an empty HOME, the flow's stages at 8 threads. The flow
repeated the clean run of 6befdad figure for figure: 1,661 hold buffers at global route, the same six
detailed-route iterations with the same violation counts, the same 4 slew swaps and 22 hold swaps, and
the same ECO timing.

.. list-table:: Stages of the clean run of f1112e7, 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2 min 27 s
   * - Floorplan
     - 4 min 45 s
   * - Placement
     - 14 min 40 s
   * - Tree stage
     - 15 min 53 s
   * - Global route
     - 23 min 57 s
   * - Detailed route (pin access and the router's iterations)
     - 1 h 13 min 12 s
   * - Finish (GDS)
     - 10 min 37 s
   * - Flow to GDS
     - 2 h 25 min 35 s

The router's own total for its six iterations was 1 h 6 min 52 s (20.7, 24.5, 13.7, 6.7, 0.9 and 0.3
min), against 56 min 53 s on the clean run of 6befdad with the same counts after every iteration. The
difference in time was not looked into. The peak memory of the route step was 29.3 GB.

The sign-off run on its ECO database passed every check it reached except clocks:

::

    FAIL  clocks       20 of 22 items passed, 650 s
            fail slew/func/TT: 62.165 ps (at most 60), u_regs/counter[1][378]$_DFFE_PP_/CLK; 50 of 22723 pins over
            fail slew/shift/TT: 62.165 ps (at most 60), u_regs/counter[1][378]$_DFFE_PP_/CLK; 50 of 22723 pins over

The 50 pins are all counter registers of the register file (31 of counter[0], 19 of counter[1]), each
clocked by one of the split clock gates, an ICGx2 in LVT that drives its 8 flops without a tree. The
sign-off limit on clock-pin slew (60 ps at TT for ASAP7) is not in the Liberty models, so neither the
flow's repair nor the ECO's slew step saw it. The run was stopped once macros had passed.

Clock-pin slew in the ECO
-------------------------

Commit 1a5ee81 adds a clock pass to the slew step. At TT in each mode, every register clock pin within 2%
of 60 ps gets the driver of its clock net swapped to a faster flavour of the same size, and the ECO's
database fails on any register clock pin over 60 ps. On the ECO database above, the check failed with
exactly sign-off's 50 pins (62.165 ps at worst). The pass found 72 pins over 58.8 ps and swapped 9 split
clock gates from LVT to SLVT, which left 55.6 ps at most on their pins.

.. list-table:: Clock-gate swaps at TT, func (shift the same)
   :header-rows: 1

   * - Gate
     - Worst pin before (ps)
     - After (ps)
   * - u_regs/_9937__part1
     - 62.16
     - 55.64
   * - u_regs/_9947_
     - 62.15
     - 55.86
   * - u_regs/_9948__part3
     - 61.34
     - 54.90
   * - u_regs/_9944_
     - 61.15
     - 54.82
   * - u_regs/_9933__part3
     - 60.36
     - 54.00
   * - u_regs/_9947__part1
     - 60.32
     - 54.00
   * - u_regs/_9929_
     - 60.13
     - 53.80
   * - u_regs/_9945__part1
     - 60.00
     - 53.64
   * - u_regs/_9930_
     - 59.46
     - 53.29

The working tree was then taken to commit 1a5ee81 and ``make signoff`` run again. Only the ECO and what
follows it reran, since the content of every earlier stage's inputs is the same as in f1112e7. The ECO
applied 35 swaps (4 data slew, 9 clock slew and the same 22 hold swaps) and kept none back for setup.

.. list-table:: ECO timing on the release database, each mode alone at each corner (ps)
   :header-rows: 1

   * - Mode and corner
     - Worst hold
     - Worst setup
   * - func FF
     - +5.0
     - +370.5
   * - func TT
     - +12.9
     - +251.2
   * - func SS
     - +22.5
     - +37.4
   * - shift FF
     - +5.0
     - +6,990.6
   * - shift TT
     - +11.7
     - +6,939.9
   * - shift SS
     - +14.5
     - +6,853.9

The swaps made the hclk minimum clock-tree arc of the func models at FF and TT 0.02 to 0.04 ps longer,
and those two models were committed again (34a598d). The other models and the LEF were identical.

The sign-off run of ``make signoff`` then stopped at once with
``SIGNOFF ERROR: ... holds files that signoff did not write; give another --out``, because the lock file
of the stopped run had been removed by hand. The output folder was deleted, and the sign-off run was
started again by hand with make signoff's own command line. ``scripts/own_checks.sh`` of the same
``make signoff`` had run to the end on the release database and passed every check.

Sign-off
--------

``signoff run signoff/ondangwa_wis.toml --out build/signoff/full -j 10 -D results=<ECO results> --record``
on the release database ended in SIGNOFF PASS. The tool's own lines, in part:

::

    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  clocks       22 of 22 items passed, 731 s
    PASS  routing      6 of 6 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 2042 s
    PASS  gatesim      18 of 18 items passed, 2620 s
    PASS  ir           2 of 2 items passed, 2759 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ondangwa_wis: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Main figures, clean run of f1112e7 against the release
   :header-rows: 1

   * - Figure
     - f1112e7 (before the clock pass)
     - Release
   * - Clock-pin slew at TT (limit 60 ps)
     - 62.2 ps, 50 pins over
     - 58.7 ps
   * - Setup at SS, func
     - +37.4 ps
     - +37.4 ps
   * - Hold at FF, func and shift
     - +5.0 and +5.0 ps
     - +5.0 and +5.0 ps
   * - Hold at TT, func and shift
     - +12.9 and +12.9 ps
     - +12.9 and +11.7 ps
   * - Hold at SS, func and shift
     - +22.5 and +16.3 ps
     - +22.5 and +14.5 ps

Its other figures (``runs/signoff.csv``): power 118.6 mW (workload, func, TT), IR drop 1.817% (VDD) and
1.442% (VSS), cell area 13,192 um2 and 69,884 placed cells, wire length 366,693 um, 0 routing violations,
opens or shorts, no DRC violation judged (the deck's 258 rules on 65 of the die's 324 windows; 78,710
markers in 18 rules that the tool does not judge), 30 of 30 and 19 of 20 mutants caught, 98.60% of lines
and 97.74% of branches covered.

Own checks
----------

``scripts/own_checks.sh`` on the release database passed every check.

- Clock trees (extracted parasitics): insertion at SS at most 298.9 ps in func (tx_clk) and 329.4 ps in
  shift (tx_clk) against 350; scan_clk legs 95.0 to 95.2 ps; at most 234.4 ps below a mux (tx_clk); skew at
  most 52.0 ps (rx_clk0, SS).
- Utilization 53.13% at the floorplan, 58.34% routed; SLVT 22.20% of 69,884 cells.
- Hold buffers 3.24% of the standard-cell area (5,863 buffers): domain crossing 0.22%, macro pin 0.64%,
  scan stitch 1.03%, B2 parity ring 0.50%, XSBI input port 0.29%, other input port 0.36%, other 0.19%.
- Scan shift of the final netlist: 40 chains, 22,723 flops, 10,797 bits compared, none wrong.
- Four-state simulation of the synthesized and final netlists: no control output unknown in 399 samples.

Worst paths
-----------

``make paths`` on the release database (``runs/paths/``): setup at SS in func core_clk +37.4 ps (core
reset synchronizer to u_tx_fifo1/write_position[9]), hclk +219.7, rx_clk0 +561.9, rx_clk1 +413.8, tx_clk
+447.9 ps. Hold at FF: core_clk +5.5, hclk +6.9, rx_clk0 +5.0, rx_clk1 +5.0, tx_clk +5.1 ps in func,
scan_clk +5.0 ps in shift.

Release bars
------------

``signoff run signoff/ondangwa_wis.toml --release --out build/signoff/release -j 14 -D results=<ECO
results>`` then ran on the same database, after the record run had written ``runs/signoff.csv``. It
found nothing open and ended in SIGNOFF PASS:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  clocks       22 of 22 items passed, 692 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  gatesim      18 of 18 items passed, 2182 s
    PASS  ir           2 of 2 items passed, 2280 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ondangwa_wis: 30 passed; not applicable: frozen, antenna, levels, faults

Not done: a fully clean ``make signoff`` of the final commit in one run. The flow to GDS is that of the
clean checkout of f1112e7, and its stages' inputs are unchanged in content since then.
