SRAM gate feed study
====================

Release 1.2 has 1,421 hold buffers at the SRAM inputs (0.78% of cell area), against 0.64% at release
1.0 (run record *Release 1.2*). This record measures why, on the release database, and judges one
remedy at global route and then through sign-off. The remedy is not part of any release: the committed flow is release 1.2's.

Cause, measured on the release database
---------------------------------------

OpenSTA read the final database of release 1.2 with its SPEF, one corner at a time, in func, set up as
the ECO's sessions are (``flow/eco_session.tcl``), and reported the hold path to ``wdata_in[0]`` of three
banks with the clock paths expanded::

    source flow/eco_session.tcl
    report_checks -path_delay min -to [get_pins $macro/wdata_in[0]] \
      -format full_clock_expanded -digits 1 -fields {fanout cap}

.. list-table:: Hold at wdata_in[0], FF, func (ps)
   :header-rows: 1

   * - Bank
     - Write-data register clock
     - Gate's feed net, fanout and load
     - ICGx5 delay
     - Macro clock
     - Buffers on the path
     - Slack
   * - u_tx_fifo1 bank 2
     - 148.8
     - 10, 38.8 fF
     - 33.1
     - 192.0
     - 5
     - +19.6
   * - u_tx_fifo0 bank 2
     - 155.5
     - 12, 41.5 fF
     - 39.9
     - 198.3
     - 5
     - +35.8
   * - u_rx_fifo1 bank 0
     - 142.8
     - 11, 60.9 fF
     - 52.7
     - 187.6
     - 7
     - +39.6

Each SRAM gate is fed from the input net of the register leaf nearest its macro, the place of release
1.0's BUFx12f. That net has 9 to 11 other loads, and its slew sets the gate's delay, 33 to 53 ps
at FF, against 14 to 22 ps for the leaf buffers on the registers' clock paths. The write-data registers sit behind their own synthesized
clock gate, on another branch of the tree, and their clock arrives 43 to 45 ps before the macro's. With
the macro's 50 ps hold time, 8 ps of uncertainty and about 31 ps of clock-to-output, each write-data bit
needs about 60 ps of delay between the register and the macro. At SS and TT the same pins had 117 to
165 ps and 55 to 86 ps of slack, so FF sets the buffers.

A walk of the final database forward from ``sram_write_data[0]`` and ``[27]`` through buffers and
inverters found that each bit reaches ``wdata_in`` of all six banks of a transmit FIFO (two of a receive
FIFO) through one tree of 5 to 11 buffers and inverters. The shared part of that tree is set by the bank
whose clock comes latest, and a bank whose clock comes earlier keeps the surplus: u_tx_fifo0 bank 2 has
+35.8 ps at FF. Counting buffers back from one bank's pins therefore also counts buffers that another
bank needs. That is a likely reason for the rise at u_tx_fifo0 banks 2 and 3, whose own lag fell
slightly between the two trials; it was not traced buffer by buffer.

Remedy judged at global route
-----------------------------

The study fed each SRAM gate one tree level higher, from the input net of the buffer that drives the
leaf's input net. The gate stays an ICGx5 SLVT at the macro's pin edge and still drives its pin alone;
only its clock input moves up the tree. The one change, in a scratch working tree of e107ea7 (whose flow
is that of bd4f378), was this, after the line that sets ``feed`` in the SRAM gate loop of
``flow/cts_post.tcl``::

    set parent_driver [$feed getFirstOutput]
    if { $parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]] } {
      set feed [[[$parent_driver getInst] findITerm A] getNet]
    }

The results up to placement were copied from the release build, whose stage inputs have the same
content, and ``make grt`` ran the tree and global route stages at 8 threads (17 min 40 s and 26 min 1 s,
against 22 min 55 s and 32 min 7 s in the release run). The 32 gates hang on 9 nets, from one to six
gates a net. ``scripts/hold_buffers.tcl`` counted hold buffers on both databases, and
``scripts/clock_tree_report.tcl`` read both trees in func at SS and FF with its placement estimate.

.. list-table:: Release 1.2 against the study, same placement
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Study
   * - Hold buffers inserted, tree stage and global route
     - 4,134 and 1,568
     - 3,357 and 1,287
   * - Macro-pin hold buffers after the tree stage
     - 1,103 (0.61%)
     - 499 (0.28%)
   * - Macro-pin hold buffers after global route
     - 1,421 (0.78%)
     - 583 (0.32%)
   * - All hold buffers after global route
     - 6,214 (3.42%)
     - 5,172 (2.86%)
   * - Domain-crossing hold buffers after global route
     - 362 (0.20%)
     - 494 (0.27%)
   * - Standard cells and area after global route (the flow's count)
     - 76,189, 13,398.7 um2
     - 75,255, 13,334.5 um2
   * - Worst setup and hold after global route (flow's estimate)
     - +214.8 ps, +3.1 ps
     - +207.5 ps, +9.1 ps
   * - Global route overflow, wirelength
     - 0, 490,779 um
     - 0, 488,087 um
   * - Skew at SS, core_clk, rx_clk0, rx_clk1, tx_clk, hclk
     - 43.1, 52.1, 50.2, 44.0, 38.8 ps
     - 32.4, 30.7, 48.8, 25.7, 38.8 ps
   * - Insertion at SS, core_clk, rx_clk0, rx_clk1, tx_clk
     - 296.8, 278.9, 299.7, 292.4 ps
     - 292.4, 278.6, 299.7, 292.2 ps
   * - Skew at FF, worst domain
     - 32.3 ps (rx_clk0)
     - 31.8 ps (rx_clk1)
   * - Shift insertion at SS, worst domain; scan_clk legs
     - 337.4 ps (core_clk); 104.5 to 105.9 ps
     - 333.0 ps (core_clk); 104.4 to 105.9 ps

The scan_clk legs read 104 to 106 ps on both databases with the placement estimate, over the 100 ps
limit, so the report failed on both; the release's routed and extracted database read 95.1 to 95.8 ps and
passed (run record *Release 1.2*). The estimate is compared here between the two, not judged.

The macro-pin share fell to half of release 1.0's, and the whole hold-buffer share by 0.56 points. Hold
buffers at domain crossings rose by 132, which was not traced.

Routed, with the ECO and the own checks
---------------------------------------

``make signoff SIGNOFF_JOBS=10`` then went on in the same scratch tree at 8 flow threads (09:44 to
13:15). Detailed routing took 1 h 42 min and ended with 0 violations after eight iterations (29,079,
4,288, 3,304, 202, 6, 3, 3, 0), against six on the release (29,070 to 0). After extraction, hold at FF
fell below zero at the receive FIFOs' write data, which had less surplus than on the release:

::

    eco_timing: ondangwa_wis_func FF: worst hold -3.8 ps, worst setup 384.3 ps, 28 register endpoints under 5.0 ps of hold
    eco_pick: ondangwa_wis_func FF: 28 endpoints, 19 swaps, 6 endpoints still under 8.0 ps
    eco_timing: ondangwa_wis_func FF: worst hold 3.7 ps, worst setup 384.3 ps, 0 register endpoints under 0.0 ps of hold
    eco_timing: ondangwa_wis_func SS: worst hold 17.5 ps, worst setup 231.6 ps, 0 register endpoints under 0.0 ps of hold

The six pins left under the ECO's 8 ps target are wdata_in[26], [49] and [59] of receive FIFO banks,
at +3.7 to +6.6 ps. The release had 8 endpoints under 5 ps before its ECO (worst +1.0 ps) and none
under 8 ps after it (+5.1 ps).

.. list-table:: Own checks, release 1.2 against the study (``scripts/own_checks.sh`` inside ``make signoff``)
   :header-rows: 1

   * - Check
     - Release 1.2
     - Study
   * - Insertion at SS, func and shift
     - 295.4, 335.7 ps
     - 292.3, 332.9 ps
   * - Skew, worst domain and corner
     - 59.2 ps (rx_clk1, SS)
     - 51.1 ps (rx_clk1, SS)
   * - scan_clk legs at SS
     - 95.1 to 95.8 ps
     - 95.3 to 96.0 ps
   * - Hold buffers, all and at SRAM inputs
     - 3.42%, 0.78% (1,421)
     - 2.86%, 0.32% (583)
   * - SLVT share
     - 21.64% of 70,312 cells
     - 21.94% of 69,410 cells
   * - Utilization, floorplan and routed
     - 53.16%, 58.47%
     - 53.16%, 58.27%
   * - SRAM gates, view pins, scan shift, four-state, mode change
     - all pass
     - all pass

Its full sign-off run (``-j 10``) ended in SIGNOFF FAIL on rebuilt alone, with 28 checks passed. Rebuilt
compared the study's views with release 1.2's committed views, so it fails by construction. Lock had
nothing to compare from the scratch tree's folder. Record compared the figures with release 1.2's
``runs/signoff.csv`` and passed 16 of 16. The tool's last lines:

::

    PASS  slack        36 of 36 items passed, 303 s
    PASS  power        7 of 7 items passed, 2519 s
    PASS  ir           2 of 2 items passed, 2746 s
    PASS  gatesim      18 of 18 items passed, 3136 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_rate_pct=100 synth_cells=57839 die_area_um2=31919 core_area_um2=31152 cell_area_um2=13170 wire_length_um=3.6386e+05 power_mw=50.026 period_ns=1 setup_slack_ns=0.23156 hold_slack_ns=0.003724 timed_endpoints=94547 exceptions=20 excepted_endpoints=4516 max_delays_ns=16.715
    SIGNOFF FAIL ondangwa_wis (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

.. list-table:: Sign-off figures, release 1.2 against the study
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Study
   * - Power at TT on the workload
     - 50.10 mW
     - 50.03 mW
   * - SRAMs, sequential, clock network, combinational, leakage
     - 23.18, 13.19, 11.13, 2.61, 2.46 mW
     - 23.18, 13.19, 11.12, 2.53, 2.46 mW
   * - Setup at SS, hold at FF, SS and TT
     - +225.6, +5.1, +23.2, +13.3 ps
     - +231.6, +3.7, +17.5, +11.1 ps
   * - Worst clock-pin slew at TT
     - 52.6 ps
     - 52.9 ps
   * - Cells, cell area, wirelength
     - 70,312, 13,231.6 um2, 367,010 um
     - 69,410, 13,170.2 um2, 363,860 um

The hand-off SDC check and every other own check passed after the sign-off run.

Not done
--------

- The study's views were not committed and its sign-off is not a release: rebuilt fails against release
  1.2's views, and the scratch tree's lock compared nothing.
- Its margin at FF is thinner: after extraction the receive FIFOs' write data read down to -3.8 ps at
  FF, where global route's repair works to a 10 ps margin on its estimate, and six pins end under the
  ECO's 8 ps target. A release would need a wider hold margin at the SRAM inputs at global route, at
  some cost in buffers; that was not tried.
- Feeding the gate above the register leaf departs from the tree position that review row R28 gives the
  gate (where release 1.0's BUFx12f stood). Building it needs that row and the specification changed,
  and a release of its own with a full ``make signoff``.
