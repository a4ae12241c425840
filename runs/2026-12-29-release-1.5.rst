Release 1.5
===========

Release 1.5 is the layout of the RTL with every repair since release 1.2: review rows R39 to R44 and R46
(run records *RTL repairs after release 1.2* and *Late line clocks at power-up, and the layout of the
repaired RTL*) and R47, described below. Its flow is that of release 1.4 (run record *Release 1.4*), with
each SRAM gate fed one tree level above the register leaf (review row R32) and 25 ps more hold uncertainty
at the four receive FIFO write clock pins in global route's repair (review row R45).

Alarm latches after a late receive clock
----------------------------------------

After a power-up in which a receive clock started 1 to 3 us late, ALARM_LATCH of that port also held LOF,
AIS-P or both. A domain whose clock has not started keeps its power-up alarm state, and in its first edges
it steps from that state before its synchronized reset acts, while the register file masked its alarms
only in the 8 hclk cycles after ahb_hresetn. The alarms of each domain now read their reset values while
that domain's reset is seen in hclk, through the four-stage ``wis_reset_sync`` from the raw pin that the
counter transfers already use (commit 0fa0b29).

The repair bench's late_clocks test checks ALARM_LATCH in every run, in ``make test``. Three runs were
added whose seeds fail on port 1 before the repair. ``tests/repair_resets/run.sh`` on both RTLs:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - Failed
   * - 53fd45b, before the repair
     - 22 of 36
     - late_clocks seeds 11, 13, 15 and 17 on port 0 and 27, 35 and 42 on port 1, at both depths
   * - 0fa0b29
     - 36 of 36
     - none

::

    FAIL: 2 us after the last release: port 0 ALARM_LATCH: register 104 reads 0000003f, expected 0000002b
    FAIL: 2 us after the last release: port 1 ALARM_LATCH: register 204 reads 0000003b, expected 0000002b

A sweep of seeds 11 to 50 over eight patterns of late clocks passed 80 of 80 runs on the repaired RTL at
both depths, and failed 24 of 64 runs of seeds 19 to 50 on the RTL before it.

A probe of the bench showed that Verilator does not settle a stopped domain's combinational outputs from
its random start: the framer and pointer states held values such as HUNT and AIS, while OOF, LOF, LOP-P
and AIS-P of that port read 0 until its clock started. The bench therefore sees only the steps after the
late start. The repair covers both, since the alarms read their reset values for as long as the reset is
seen.

Flow
----

The first run was one unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of
commit 0fa0b29 with a new build folder, run by ``env -i`` with an empty HOME, at 8 flow threads, in a
folder beside the locked limits so that sign-off would compare them. It started at 16:17 and stopped at
18:50 in the hold ECO, with make's exit status 2.

.. list-table:: Stages of the first run
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 16:17 to 16:39
     - 58,204 cells synthesized (58,197 for release 1.4)
   * - Clock trees with repair
     - 16:39 to 16:56
     - clock drivers sized 52 of 53, worst clock-pin estimate 72.2 ps against 68
   * - Global route with repair
     - 16:56 to 17:20
     - no overflow, 1,804 hold buffers (1,741 for release 1.4), hold +10.0 ps at the estimate
   * - Detailed route
     - 17:20 to 18:39
     - 30,295, 4,509, 3,378, 186, 12 and 0 violations; 1 h 19 min, peak 30.4 GB
   * - Fill and final report
     - 18:39 to 18:50
     -
   * - Hold ECO, clock slew step
     - 18:50
     - stopped: one clock pin over 98% of 60 ps at TT that no threshold swap mends

::

    eco_slew: u_rx_term1/u_b2_check/ring[1][271]$_DFF_P_/CLK (63.26 ps against 58.80) cannot be mended by a threshold swap of clkbuf_leaf_53_rx1_clock_regs
    eco_slew: ondangwa_wis_func TT: 1 clock pins over 98% of their limit, 0 drivers swapped, 1 pins left

The leaf net clknet_leaf_53_rx1_clock_regs drives a dummy load and eight registers of
u_xfer_pointer_increments1 within 12 um of its buffer, at up to 20.9 ps, and the B2 check register ``ring[1][271]`` of port 1, 96 um away at
(51.8, 84.8) um, at 63.26 ps. The register did not move: it stands at the same place in the placed
database, and the tree builder hung it on that leaf. The tree stage's driver sizing reported the leaf
(72.2 ps against its 68 ps estimate, no size or flavour meeting it) and went on. In release 1.4's tree the
farthest register from its leaf was 74 um away and every leaf met the estimate (67.6 ps).

The tree stage now moves each register clock pin that is still over its estimate after the sizing to the
nearest leaf buffer of its own tree, and stops if any pin stays over (commit e0a2ea7). The run was
restarted at 19:31 with that commit, by the same command in the same checkout. Make reran from the tree
stage, since only its script changed. The tree stage then read:

::

    Clock drivers that no size or flavour brings under 68.0 ps: clkbuf_leaf_53_rx1_clock_regs
      u_rx_term1/u_b2_check/ring[1][271]$_DFF_P_/CLK: from clknet_leaf_53_rx1_clock_regs to clknet_leaf_65_rx1_clock_regs, 4.0 um from its buffer
    Far sinks moved to a nearer leaf: 1, worst clock-pin slew 67.9 ps

The tree stage ran from 19:31 to 19:49. Global route ran from 19:49 to 20:14 with no overflow and
inserted 1,847 hold buffers, with hold at +10.0 ps on its own estimate. Detailed routing started at 20:14
(29,268 and 4,172 violations after its first two iterations, against 30,295 and 4,509 in the first
run). The restart was stopped there, and its build folder was not kept, so the ECO, views, sign-off, own
checks and release bars did not run on it.

Second run
----------

The second run was one unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone
of commit 38091e9, which holds e0a2ea7, with a new build folder, run by ``env -i`` with an empty HOME, at 8
flow threads, in a folder beside the locked limits. It started at 13:57 on 2026-12-30 on a newly laid
machine. Its router ran 2.2 times as long as in the first run for about the same work (2 h 51 min against 1
h 19 min, 21 h 23 min of CPU time), and every earlier stage took longer too.

.. list-table:: Stages of the second run
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 13:57 to 14:34
     -
   * - Clock trees with repair
     - 14:34 to 15:05
     - clock drivers sized 52 of 53, worst estimate 72.2 ps; one far sink moved, worst 67.9 ps against 68
   * - Global route with repair
     - 15:05 to 15:45
     - no overflow, 1,847 hold buffers, hold +10.0 ps at the estimate
   * - Detailed route
     - 15:45 to 18:43
     - 29,268, 4,172, 3,292, 129, 16, 9, 6, 6 and 0 violations; 2 h 51 min, peak 30.1 GB
   * - Fill and final report
     - 18:43 to 19:07
     -
   * - Hold ECO, slew steps
     - 19:07 to 19:14
     - no pin over 98% of its limit: clock pins at TT and all pins at SS, both modes
   * - Hold ECO, threshold swaps and their timing
     - 19:14 to about 19:40
     - hold before the swaps -0.7 ps at FF (5 register endpoints under 5 ps in func, 9 in shift); 21 swaps,
       no endpoint left under 5 ps, so no buffer step. After the ECO, each mode alone at each corner: hold
       +5.0 ps at FF, +13.3 ps at TT and +20.5 ps at SS; setup at SS +256.7 ps (func); no pin over its slew
       limit
   * - Views
     - from about 19:40
     - the LEF abstract equals the committed one byte for byte

The tree stage, global route and router repeated the restart's figures, as the same flow at a fixed thread
count does. The far-sink move brought the register of the first run's stop to a leaf 4 um away:

::

    Clock drivers that no size or flavour brings under 68.0 ps: clkbuf_leaf_53_rx1_clock_regs
      u_rx_term1/u_b2_check/ring[1][271]$_DFF_P_/CLK: from clknet_leaf_53_rx1_clock_regs to clknet_leaf_65_rx1_clock_regs, 4.0 um from its buffer
    Far sinks moved to a nearer leaf: 1, worst clock-pin slew 67.9 ps

and the hold ECO's slew steps, where the first run stopped, read:

::

    eco_slew: ondangwa_wis_func TT: 0 clock pins over 98% of their limit, 0 drivers swapped, 0 pins left
    eco_slew: ondangwa_wis_shift TT: 0 clock pins over 98% of their limit, 0 drivers swapped, 0 pins left
    eco_timing: ondangwa_wis_func FF: worst hold -0.7 ps, worst setup 383.8 ps, 5 register endpoints under 5.0 ps of hold
    eco_pick: ondangwa_wis_func FF: 5 endpoints, 7 swaps, 0 endpoints still under 8.0 ps
    eco_pick: ondangwa_wis_shift FF: 9 endpoints, 14 swaps, 1 endpoints still under 8.0 ps

The ECO's own timing after the swaps (extracted, each mode and corner in a session of its own):

::

    eco_timing: ondangwa_wis_func FF: worst hold 5.0 ps, worst setup 383.8 ps, 0 register endpoints under 0.0 ps of hold
    eco_timing: ondangwa_wis_func SS: worst hold 20.5 ps, worst setup 256.7 ps, 0 register endpoints under 0.0 ps of hold
    eco_timing: ondangwa_wis_shift FF: worst hold 5.0 ps, worst setup 7009.4 ps, 0 register endpoints under 0.0 ps of hold

The Liberty views, the sign-off and the own checks followed in the same run; they had not ended when this
record was last written.

Not done in this run
--------------------

- Sign-off, the own checks and the release bars had not ended on a layout of the current RTL when this
  record was last written.
- The committed views are release 1.4's, so the sign-off's rebuilt check compares the second run's views
  with them: it passes only if the Liberty figures agree within 1% and the LEF is unchanged.
- The restarted run is not a clean build: synthesis, floorplan and placement come from the first run,
  whose inputs are the same in content.
