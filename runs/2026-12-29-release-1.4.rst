Release 1.4
===========

Release 1.4 is the layout of the repaired RTL: release 1.2's design with the seven RTL repairs of review
rows R39 to R44 and R46 (run records *RTL repairs after release 1.2* and *Late line clocks at power-up, and
the layout of the repaired RTL*), laid out once. Its flow inputs are those of the third trial of that RTL
(run record *Late line clocks at power-up, and the layout of the repaired RTL*, section *Trial layout:
extra hold margin at the receive FIFO write pins*): the RTL of commit 5b65eb5 and the flow of commit
5769fe1, with each SRAM gate fed one tree level above the register leaf (review row R32) and 25 ps more
hold uncertainty at the four receive FIFO write clock pins in global route's repair (review row R45). Its
views were committed from that trial (a988b0f).

The run was one unbroken ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from a clean clone of
commit 439bc0e with a new build folder, run by ``env -i`` with an empty HOME, at 8 flow threads. It
started at 03:51:56 and ended at 08:07:57 with exit status 0, 4 h 16 min in all. The clone stood in a
folder with no locked limits beside it, so the sign-off command compared no lock (section *Sign-off*).
``signoff run --release`` did not run on this database (section *Release bars*).

Flow
----

The flow repeated the third trial. Detailed placement ended with the same half-perimeter wirelength (274,333.4
um), global route inserted the same 1,741 hold buffers, and detailed routing went through the
same seven iterations (28,588, 4,292, 3,426, 134, 8, 2 and 0 violations). The final DEF and netlist of the flow and of
the hold ECO are byte for byte the trial's, and the SPEF differs only in its date line. ``make views`` wrote
the LEF and the six Liberty models exactly as committed, and the SDC differ only in their comment lines.

.. list-table:: Stage times of this run, start to end of each step
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to detailed placement
     - 03:52 to 04:13
   * - Clock trees with repair
     - 04:13 to 04:34
   * - Global route with repair
     - 04:34 to 05:02
   * - Detailed route (router 1 h 17 min 46 s, peak 29.3 GB)
     - 05:02 to 06:27
   * - Fill and final report
     - 06:27 to 06:36
   * - Hold ECO
     - 06:36 to 06:51
   * - Views
     - 06:51 to 07:17
   * - Sign-off run and own checks
     - 07:17 to 08:07 (50 min)

Each step took longer than in the trial, the router by 30% (1 h 17 min 46 s against 59 min 36 s, with
9 h 36 min of CPU time against 7 h 22 min), and this run also wrote the flow's metrics
reports, which the trial left out. The results stayed the same.

The ECO made no slew swap and one hold swap in each mode at FF, ``u_tx_fifo0/sram_write[0]`` from LVT to
RVT, which took its pin (``wen_in`` of u_tx_fifo0 bank 0) from 2.17 to 12.20 ps and the worst hold at FF
from +2.2 to +5.0 ps. No pin was then under the 5 ps margin, so the buffer step did not run:

::

    eco_pick: ondangwa_wis_func FF: 1 endpoints, 1 swaps, 0 endpoints still under 8.0 ps
    eco: no register pin is short of 5 ps of hold after the swaps; no buffer is added
    eco_timing: ondangwa_wis_func FF: worst hold 5.0 ps, worst setup 378.6 ps, 52 register endpoints under 8.0 ps of hold
    eco_timing: ondangwa_wis_func SS: worst hold 22.0 ps, worst setup 243.6 ps, 0 register endpoints under 8.0 ps of hold
    eco_timing: ondangwa_wis_shift FF: worst hold 5.0 ps, worst setup 7002.7 ps, 53 register endpoints under 8.0 ps of hold

Sign-off
--------

The full ``signoff run --record`` ended in SIGNOFF PASS with 28 checks passed and lock, frozen, antenna,
levels, faults and record not applicable. Lock was not applicable because no locked limits stood beside
the clone (the check's note says that nothing was compared), so the limits of
``signoff/ondangwa_wis.limits.toml`` were judged but not compared with their locked copy. Slack passed 36 of
36 items, clocks 22 of 22, drc 3 of 3, lvs 7 of 7, power 7 of 7 (50.115 mW), ir 2 of 2, gatesim 18 of 18
with ahb_hresetn released after one hclk edge, mutants 2 of 2 and rtl 6 of 6. The run wrote 14 figures to
``runs/signoff.csv``: bench_line_rate_pct 100, 58,181 synthesized cells, die 31,919 um2, core 31,152 um2,
cell area 13,257 um2, wire length 367,200 um and 50.115 mW among them. That file was not committed, since
the next release renews it.

Three mutants survived, within the bars: 7 (``u_rx_fifo0.gen_bank[0].u_sram.u_read_gate.enable_latch``
stuck at 1), 19 (``u_tx_reset_seen.stage[0].value`` stuck at 1) and 107 in control logic
(``u_rx_fifo0.line_break`` stuck at 0).

Own checks
----------

``scripts/own_checks.sh`` ran beside the sign-off run (``OWN_CHECKS_PART=before``) and after it (the
hand-off SDC check), and every check passed: ``own_checks: all passed`` and ``handoff_sdc: pass``. Since
the database is byte for byte the third trial's, the figures are those of the trial's own checks listed
in the README of that time.

Release bars
------------

Not run. Before ``signoff run --release`` was started, a defect of the RTL was found at the ports
(review row R47: ALARM_LATCH keeps LOF or AIS-P after a power-up with a late receive clock), whose repair
changes the RTL and needs a new layout. Release 1.4 is therefore not the signed-off release: it passed the
full sign-off without the lock comparison, and its release bars were not judged. Its RTL, flow and
database are those of commit 439bc0e, and release 1.5 lays out the RTL with the repair of R47.

Checks run on the trial database before this run
------------------------------------------------

While this run built the flow, the checks that had not yet run on the third trial's database ran on it
in the main working tree, from commit 439bc0e. ``signoff run --only gatesim,drc,lvs,power,ir -j 6`` passed
all five (lvs 7 of 7, power 7 of 7 with 50.115 mW, ir 2 of 2, drc 3 of 3, gatesim 18 of 18 with
ahb_hresetn released after one hclk edge), SIGNOFF PARTIAL as asked. ``scripts/own_checks.sh`` with
``OWN_CHECKS_PART=before`` passed every check on it, four-state simulation of its synthesized and final
netlists among them, the first four-state run on the RTL of 5b65eb5. ``make paths`` and
``scripts/integration_tables.sh`` ran on it too, and the integration notes were renewed from it.

Alarm latches after a late receive clock
----------------------------------------

The repair bench's late_clocks runs read ALARM but not ALARM_LATCH. A copy of the bench that printed
ALARM_LATCH, built from the RTL of 5b65eb5 at IDLE_STAGE_DEPTH 4, showed LOF, AIS-P or both latched on
port 0 in 7 of 12 runs, each with a late rx_clk0, on top of LOS and the unframed alarms. At commit eb0c810
the bench checked it with ``+latch``, outside ``make test``: seeds 11, 13, 15 and 17 failed at both depths,
for example port 0 ALARM_LATCH 0x3F where 0x2B is expected, and the other 8 runs passed. A second copy
that printed the framer and pointer alarms showed, at seed 15, AIS-P of port 0 rising at the first rx_clk0
edge after the late start and falling 3.2 ns later, when the sampled line reset acted. Review row R47
recorded it; its repair is part of release 1.5 (run record *Release 1.5*).

Not done in this run
--------------------

- The hold ECO's buffer step did not run, since no pin was under its 5 ps margin after the swaps, so it
  has still not been seen to converge in detailed routing (review row R45).
- ``signoff run --release`` and the lock comparison did not run on this database.
- R47 was open on this RTL.
