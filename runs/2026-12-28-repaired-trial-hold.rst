Trial layout of the repaired RTL: hold at the SRAM write-data pins
=================================================================

The trial flow of the repaired RTL (run record *RTL repairs after release 1.2*, section *Trial flow*) routed
clean, but its hold ECO left hold at -4.3 ps at FF in both modes on 2 receive FIFO write-data pins, and 16
pins under the ECO's 8 ps target, because every cell on their worst paths was already RVT. This record
finds the cause on that database, judges two remedies, and adds a buffer step to the hold ECO. The trial's
database is the one in the build folder of that record: flow inputs of commit cba29d5, 8 flow threads.

Cause
-----

OpenSTA read the trial's final database with its SPEF at FF, one mode and corner loaded as sign-off loads
them (``flow/eco_session.tcl``), and reported the hold path to ``wdata_in[36]`` of u_rx_fifo1 bank 0 with
the clock paths expanded::

    report_checks -path_delay min -to u_rx_fifo1/gen_bank[0].u_sram/u_macro/wdata_in[36] \
      -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 2

.. list-table:: Hold at u_rx_fifo1 bank 0 wdata_in[36], FF, func, before the swaps (ps)
   :header-rows: 1

   * - Point
     - Time
   * - Write-data register clock pin (launch)
     - 158.8
   * - Data at the macro pin (register, one BUFx2 hold buffer, an INVx2 that drives both banks' pins)
     - 243.5
   * - SRAM gate clock pin, at the end of the feed net clknet_3_7__leaf_rx1_clock_regs
     - 163.5, of which 31.2 ps of wire, slew 96.7 ps
   * - Macro write clock (capture)
     - 195.5
   * - Required: capture clock, 8 ps uncertainty, -5.7 ps pessimism removal, 50 ps hold time
     - 247.7
   * - Slack
     - -4.3

The SRAM gates of u_rx_fifo1 banks 0 and 1 hang on the input net of the nearest register leaf (review row
R28), which here has 13 loads (59.7 fF, 17.0 fF of it wire), spans about 70 by 55 um, and has both gates at
its southeast corner, about 47 um east of its driver. Extracted, that wire takes 31 ps to the gates with
98 ps of slew at FF, so the macro's write clock reaches the pins 37 ps after the write-data register's
clock.

The flow's global route had repaired these pins to its 10 ps margin on its estimate. A comparison of the
estimate with the extraction pin by pin was tried by reading the global route guides into a one-corner
session, but that session's estimate read no wire capacitance on the clock nets (0.00 fF on the feed net
above), so it gave no valid comparison and is not used here.

On the extraction, the 1,280 SRAM input pins had, at FF in func before the swaps, 90 pins under 10 ps of
hold, 515 under 20 ps and 813 under 30 ps. A wider hold margin for every SRAM pin at global route would
therefore buffer hundreds of pins for the few that the extraction takes under zero.

Remedy 1, not taken: a later launch clock
-----------------------------------------

The write-data registers of each receive FIFO sit behind one clock gate (ICGx1 LVT) and a BUFx16f SLVT.
Swapping both gates and both buffers of u_rx_fifo0 and u_rx_fifo1 to RVT, in the same FF session, moved the
pins as follows:

.. list-table:: Hold at FF, func, on the swapped database of the ECO (ps)
   :header-rows: 1

   * - Pin
     - As routed, after the ECO's swaps
     - Launch clock cells swapped to RVT
   * - u_rx_fifo1 bank 0 wdata_in[36]
     - -4.26
     - +1.59
   * - u_rx_fifo1 bank 1 wdata_in[36]
     - -3.85
     - +2.00
   * - u_rx_fifo0 bank 0 wdata_in[41]
     - +4.00
     - +10.24
   * - Worst hold into the write-data registers themselves
     - +6.41
     - -1.40

The later clock costs the paths into the write-data registers what it gives the macro pins, and leaves the
pins under the 8 ps target, so it was not taken.

Remedy 2, taken: a buffer step in the hold ECO
----------------------------------------------

After the swaps, the ECO times each mode alone at each corner again and lists every pin under its 8 ps
target (``hold_swapped_*.tsv``). Each pin under the ECO's 5 ps margin, and each other listed pin of the
same net, gets BUFx2 RVT cells of its own at the pin: one for each 10 ps that it lacks of the target, if its
worst setup path at SS keeps 30 ps with 30 ps counted for each buffer (``flow/eco_buffer_pick.tcl``). A net
is included whole because a buffered pin leaves the net and its driver gets faster. The buffers are
inserted and placed with every other cell locked, the nets whose pins changed lose their wires, and
incremental global route and the detailed router route them (``flow/eco_buffer.tcl``). The final report
and GDS steps then follow, and the hold and slew checks read the result.

On the trial's swapped database the picks were 16 pins, all receive FIFO write-data pins: wdata_in[36] of
u_rx_fifo1 banks 0 and 1 with 2 buffers each, and 14 pins with one (u_rx_fifo1 wdata_in[24], [28], [29],
[38], [39], [40] of both banks, u_rx_fifo0 wdata_in[41] of both banks). The worst setup on their paths at
SS was +1,237.8 ps, so none was left out. Detailed placement moved the 18 new cells at most 2.6 um, and the
wires of 8 nets were destroyed.

Routing the ECO
---------------

A first ``make eco`` with the step (15:25) stopped in the step's first lines on a pin lookup by name, which
the script now does through OpenSTA. It had listed 107 pins under 8 ps after the swaps, most of them between
5 and 8 ps, which is why the step buffers only pins under the 5 ps margin and their nets' neighbours. A
second ``make eco`` ran the stage from the trial's routed database in the same build folder (16:33). The swaps
repeated the trial's exactly (37 cells, the same figures in ``eco_timing.log``). The detailed router then
took pin access and routes of the whole block again. Its iteration 0 ended with 1,051 violations and
iteration 1 with 1,014, about 18 minutes each at 8 threads and 30 GB, and at the start of iteration 2 it
stopped with DRT-1231 ("Pin u_tx_build0/u_b2_ring/bank\[175\]$_DFF_P_/SI does not have access point"), a
pin of a net that the ECO did not touch.

``flow/eco_buffer.tcl`` now catches DRT-1231, destroys the wires of each net that the router names, routes
those nets globally again and starts the router again, at most five times. A second start of the step by
hand on the same swapped database (the stage's own command line) was stopped by the kernel's out-of-memory
killer in iteration 1, because a sign-off run had been started beside it. A third start (18:42) repeated
the first exactly: iteration 0 ended with 1,051 violations (18 min 48 s, 30 GB peak), iteration 1 with
1,014 (16 min 46 s), and iteration 2 stopped with the same DRT-1231. The retry caught it, destroyed the
wires of u_tx_build0/u_b2_ring/_1408_ and started the router again from the routes it had. That start's
iteration 0 went from 1,014 violations to 5,521 at 30% of the block and 10,498 at 70%, and it was stopped
there (19:45), about 65 minutes after the router first started, so that the sign-off run below could have
the memory.

The buffer step therefore did not finish on the trial database, and the record has no timing of a buffered
database. The violations were not located: the router writes its DRC report only at its end, and
``-drc_report_iter_step`` was not given. The router re-takes pin access and works through the whole block in
every iteration, and a flat route of this block took 1 h 26 min in the trial, so the step as written costs
at least about as much as a second detailed route whenever it is needed. Ways left to judge, none run:
the violations' location and kind from an iteration report; the SRAM gate fed from the leaf input net
nearest to the gate's own place rather than to the nearest leaf buffer, so that no gate sits at the far end
of a long feed net (tree stage, review rows R28 and R32); or a wider hold margin at global route for the
SRAM input pins alone, which costs buffers at hundreds of pins (section *Cause*).

Sign-off of the trial without the buffer step
---------------------------------------------

The trial's hold ECO database as the committed flow before the buffer step builds it (the swaps alone,
"swap-only" below) was copied to a folder of its own and judged with the sign-off configuration of commit
54d7bcf (unchanged from the trial's), so that every item other than the known hold miss is measured on the
repaired RTL's layout. ``make views`` wrote its views (about 25 minutes at 4 jobs), and then:

- ``signoff run --only gatesim -j 4`` (3,688 s): PASS, 18 of 18 items, on the synthesized and the final
  netlist, with the top-level testbench that releases ahb_hresetn just after the first hclk edge.
- ``signoff run -j 10`` with every group except bench, coverage, mutants and gatesim (the function checks
  were run on this RTL at aef2a81, run record *RTL repairs after release 1.2*; gatesim above), started at
  19:46 and ended at 20:15. A first start beside the buffer step's router had been stopped.
- ``scripts/own_checks.sh`` with ``OWN_CHECKS_PART=before`` beside it: all passed.

The sign-off run's last lines::

    FAIL  slack        34 of 36 items passed, 154 s
            fail hold/func/FF: -0.004257 ns (at least 0), u_rx_fifo1/sram_write_data[36]$_DFFE_PP_/QN to u_rx_fifo1/gen_bank[0].u_sram/u_macro/wdata_in[36]; 2 of 46671 endpoints miss, by 0.008109 ns in all
            fail hold/shift/FF: -0.004257 ns (at least 0), u_rx_fifo1/sram_write_data[36]$_DFFE_PP_/QN to u_rx_fifo1/gen_bank[0].u_sram/u_macro/wdata_in[36]; 2 of 46929 endpoints miss, by 0.008109 ns in all
    PASS  power        7 of 7 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  rtl          6 of 6 items passed, 1362 s
    FAIL  record       12 of 14 items passed, 0 s
            fail excepted_endpoints: 4528, recorded as 4516 (within 0.02)
            fail setup_slack_ns: 0.26387, recorded as 0.22563 (within 0.02)
    figures: synth_cells=58055 die_area_um2=31919 core_area_um2=31152 cell_area_um2=13258 wire_length_um=3.6749e+05 power_mw=50.149 period_ns=1 setup_slack_ns=0.26387 hold_slack_ns=-0.004257 timed_endpoints=94705 exceptions=20 excepted_endpoints=4528 max_delays_ns=16.715
    SIGNOFF FAIL ondangwa_wis (not signed off): 22 passed; failed: slack, rebuilt, goals, record; not applicable: frozen, antenna, levels, faults; not run: bench, coverage, mutants, gatesim

Sign-off read the same worst hold as the ECO's own session, -4.257 ps. Of the four failures, slack is the
miss that this record is about. Rebuilt compares these views with release 1.2's committed views (only the
LEF matches), goals found no bench_line_rate_pct because bench was left out, and record compares with
release 1.2's ``runs/signoff.csv``, whose setup slack the repaired layout beats by 38 ps. All three follow
from how this run was made and fall away in a release run with ``--record`` and committed views.

.. list-table:: Sign-off and own checks of the swap-only trial against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (run record *Release 1.2*)
     - Repaired RTL, swap-only trial
   * - Setup, worst over modes at SS
     - +225.6 ps
     - +263.9 ps (core_rst_n to map_tx1_ready, func)
   * - Hold at FF, TT, SS
     - +5.1, +13.3, +23.2 ps
     - -4.3 ps (2 endpoints, both modes), +13.5 ps (func), +15.2 ps (shift, SS; +25.6 ps in func)
   * - Clock-pin slew at TT
     - 52.6 ps
     - 54.1 ps
   * - Static IR drop at TT, VDD and VSS
     - 0.79%, 0.71%
     - 0.88%, 0.73%
   * - Power on the workload at TT
     - 50.10 mW
     - 50.15 mW (clock network 11.13 mW)
   * - drc, lvs, routing, clocks, sdc, constrained, exceptions, corners, parasitics, electrical
     - pass
     - pass (3, 7, 6, 22, 25, 19, 3, 11, 3 and 13 items)
   * - Gate-level simulation, ahb_hresetn after one edge
     - not run with the one-edge reset
     - 18 of 18 items pass (synthesized and final netlists)
   * - Insertion at SS, func and shift (own checks)
     - 295.4, 335.7 ps
     - 298.8 ps (tx_clk), 329.5 ps (core_clk)
   * - Skew, worst domain and corner
     - 59.2 ps (rx_clk1, SS)
     - 59.3 ps (tx_clk, SS)
   * - Hold buffers, all and at SRAM inputs
     - 3.42%, 0.78% (1,421)
     - 3.42%, 0.72% (1,305)
   * - SLVT share
     - 21.64% of 70,312 cells
     - 21.72% of 70,503 cells
   * - Utilization, floorplan and routed
     - 53.16%, 58.47%
     - 53.28%, 58.56%
   * - Scan shift, four-state (synthesized and final), SRAM gates, floorplan, view pins, mode change
     - all pass
     - all pass; 0 of 10,765 bits wrong on 40 chains of 22,755 flops

With the two write-data pins mended, this layout would meet every target that this run judged. The
release then still needs one unbroken ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, with
views committed from a trial that it rebuilds.
