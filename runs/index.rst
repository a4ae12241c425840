Runs
====

One row per run that moved the design. Timing is at the slow corner with the flow's own constraints
(both modes at once); hold is the worst of all clocks. Area is standard cells plus 4,494 um2 of SRAMs.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 8 7 10 10

   * - Run
     - Commit
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, depth 8
     - 6cdf740
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,800 (74,664 cells)
     - first-synthesis
   * - synthesis, depth 4
     - bcd860a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,251 (71,242 cells)
     - first-synthesis
   * - trial placement
     - b777bef
     - detailed placement, ideal clocks
     - +59.2 (core_clk)
     - 0
     - -5.6 (scan_clk)
     - 0 (estimate)
     - not run
     - 16,429 (60,533 cells)
     - trial-placement
   * - first clock trees
     - 455d22b
     - clock tree, capped hold repair
     - +21.9
     - 0
     - -321.6 (rx_clk1 XSBI input)
     - 0 (global route)
     - not run
     - not measured
     - cts-tree
   * - second clock trees
     - c95b47e
     - clock tree, capped hold repair
     - +0.6
     - 0
     - -300.7
     - not run
     - not run
     - not measured
     - cts-round2
   * - first detailed route
     - 455d22b
     - detailed route and fill of the first trees, no repair after global route, extracted
     - no violation
     - 0
     - -274.4 (rx_clk1, slow)
     - 0
     - 0 router violations, 0 antenna
     - not measured
     - first-route
   * - third clock trees, trials
     - b8524ef
     - clock tree only (SLVT buffers, scan reorder), before repair
     - not run
     - not run
     - 618 misses at SS, 3,969 at FF
     - not run
     - not run
     - not measured
     - cts-round3
   * - third clock trees
     - b8524ef
     - clock tree, hold repair (15% cap), placement parasitics
     - +94.7
     - 0
     - +9.4
     - 0 (global route)
     - not run
     - 17,727 (70,450 cells)
     - cts-round3
   * - trees with the reorder mended
     - a93fc08
     - clock tree, hold repair, placement parasitics
     - +22.0
     - 0
     - +8.5
     - n/a
     - n/a
     - 17,729 (70,408 cells)
     - full-pass
   * - first full pass
     - a93fc08
     - routed, sign-off timing at SS, TT and FF, both modes
     - +48.3
     - 0
     - -8.9 (shift, FF, 1 endpoint)
     - 0 (global route)
     - 0
     - 17,782 (71,137 cells)
     - full-pass
   * - hold ECO, one mode and corner a session
     - 712235a
     - routed first pass, ECO timing and edits; detailed route stopped (DRT-1231)
     - +48.3
     - 0
     - -8.9 (shift, FF), 16 pins under 5 ps
     - n/a
     - not run
     - 17 BUFx2 added
     - hold-eco
   * - tree trials T1 to T4
     - 49eb108 (T3)
     - clock tree, calibrated estimate
     - +23.9 (T3)
     - 0
     - +7.7 (T3)
     - n/a
     - not run
     - 68,914 cells (T3)
     - tree-trials
   * - routing-time study
     - a93fc08
     - tree and global route with clock-cell padding, routed windows
     - +27.9 (padding)
     - 0
     - n/a
     - 0 (global route)
     - 1,434 in the hotspot window
     - n/a
     - route-study
   * - hold ECO by threshold-voltage swaps
     - 41a0663
     - routed first pass, ECO timing, swaps, final report
     - +48.3
     - 0
     - -5.7 (shift, FF; func FF +5.0)
     - n/a
     - not run
     - 19 SDFHx1 to RVT, no cell added
     - hold-eco
   * - global route with the port allowance
     - 247876b
     - global route of the rebuild (tree T3)
     - +25.2
     - 0
     - +0.6 (estimate, fast)
     - 0
     - not run
     - 76,524 cells, 1,614 hold buffers
     - route-hold
   * - no trees below the register-file gates
     - 247876b (trial, not committed)
     - tree and global route, routed hotspot window
     - +15.4 (global route)
     - 0
     - +2.0 (estimate, fast)
     - 0 (global route)
     - 527 in the hotspot window after three iterations (396 without the trial)
     - 76,091 cells
     - route-study
   * - rebuild with the new tree, signed off
     - e8b9e55 (flow inputs)
     - routed, hold ECO by swaps, sign-off timing at SS, TT and FF, both modes
     - +55.4
     - 0
     - +5.0 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,748 (70,587 cells)
     - rebuild
   * - clock gates split by area
     - 6befdad
     - tree and global route from the rebuild's placement, routed hotspot window
     - +11.7 (global route)
     - 0
     - +7.0 (tree stage estimate)
     - 0 (global route)
     - 14 in the hotspot window after four iterations (2 min 49 s)
     - 70,203 cells after the tree
     - gate-split
   * - clean run of 6befdad
     - 6befdad
     - routed in 56 min 53 s, hold ECO, sign-off (electrical failed on 8 pins over 320 ps at SS)
     - +37.4
     - 0
     - +5.0 (FF, both modes)
     - 0 (global route)
     - not kept
     - 17,687 (69,884 cells, as the release)
     - release
   * - release 1.0
     - f1112e7 to GDS, 1a5ee81 from the ECO
     - routed, slew and hold ECO, sign-off timing at SS, TT and FF, both modes
     - +37.4
     - 0
     - +5.0 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,687 (69,884 cells)
     - release
   * - trial run of release 1.1
     - 8921f42
     - routed, ECO, sign-off timing at SS, TT and FF, both modes
     - +27.6
     - 0
     - +5.0 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,693 (69,926 cells)
     - release-1.1-trial
   * - release 1.2 trial, main working tree
     - 95feec7, 37f3633
     - placed
     - +208.9 (core_clk)
     - 0
     - -5.1 (scan_clk, before repair)
     - n/a
     - n/a
     - 16,440 (placed)
     - release-1.2-trial
   * - release 1.2 trial, main working tree
     - 37f3633, views 083733c
     - routed, ECO, sign-off timing at SS, TT and FF, both modes
     - +258.9
     - 0
     - +3.4 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,740 (70,550 cells)
     - release-1.2-trial
   * - release 1.2 trial with frozen pins, clean checkout
     - f53a71f, views bc26592
     - routed, ECO, sign-off timing at SS, TT and FF, both modes
     - +225.6
     - 0
     - +5.1 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,726 (70,312 cells)
     - release-1.2-pin-trial
   * - release 1.2, clean checkout, make signoff --record
     - bd4f378, views bc26592
     - routed, ECO, sign-off at SS, TT and FF, both modes (SIGNOFF PASS)
     - +225.6
     - 0
     - +5.1 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,726 (70,312 cells)
     - release-1.2
   * - SRAM gates fed one tree level higher, study on the release 1.2 placement
     - bd4f378 with the record's change to the tree stage
     - global route (flow's estimate, both corners)
     - +207.5
     - 0
     - +9.1
     - 0
     - n/a
     - 17,829 (75,255 cells in the flow's count)
     - sram-gate-feed-study
   * - the same study, routed, ECO and sign-off
     - bd4f378 with the record's change to the tree stage
     - routed, ECO, sign-off at SS, TT and FF, both modes (SIGNOFF FAIL: rebuilt only)
     - +231.6
     - 0
     - +3.7 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,664 (69,410 cells)
     - sram-gate-feed-study
   * - release 1.3 trial: AHB ERROR ECO on release 1.2's final database
     - 4e4685b, views e51deab
     - ECO routed, sign-off at SS, TT and FF, both modes (SIGNOFF FAIL: rebuilt before the views were
       committed, record with no rows yet)
     - +216.0
     - 0
     - +5.1 (FF, both modes)
     - n/a (incremental)
     - 0
     - 17,728 (70,333 cells)
     - release-1.3-trial
   * - repaired RTL trial, hold ECO by swaps alone (the flow before the buffer step)
     - cba29d5 flow inputs, sign-off configuration of 54d7bcf
     - routed, ECO, sign-off at SS, TT and FF, both modes, without the function checks (SIGNOFF FAIL: slack
       hold at FF, rebuilt, goals and record by construction)
     - +263.9
     - 0
     - -4.3 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,752 (70,503 cells)
     - repaired-trial-hold
   * - the same trial's hold ECO with the buffer step (18 buffers at 16 pins)
     - 54d7bcf
     - detailed routing of the ECO, stopped at 10,498 violations after a DRT-1231 retry
     - not run
     - not run
     - not run
     - n/a (incremental)
     - not finished
     - not run
     - repaired-trial-hold
   * - repaired RTL with the late-clock repair, SRAM gates fed one tree level higher, to the ECO's swaps
     - 859ebb8
     - hold ECO swaps (extracted, one mode and corner a session)
     - +251.1 (func, after the swaps)
     - not read
     - -4.26 (FF, both modes, after the swaps)
     - 0 (global route)
     - 0
     - not read
     - late-clocks
   * - the same with 25 ps more hold uncertainty at the receive FIFO write clock pins in global route
     - 5769fe1
     - hold ECO swaps (extracted, one mode and corner a session)
     - +243.6 (func)
     - not read
     - +5.0 (FF, both modes, after one swap; +2.2 before)
     - 0 (global route)
     - 0
     - 17,751 (13,257.3 of standard cells, global route)
     - late-clocks
   * - release 1.4, clean checkout, one unbroken make signoff
     - 439bc0e
     - sign-off (extracted, each mode and corner alone)
     - +243.6 (func)
     - 0
     - +5.0 (FF, both modes)
     - 0 (global route)
     - 0
     - 17,751 (13,257.3 of standard cells, 70,231 cells)
     - release-1.4
   * - release 1.5, clean checkout, one unbroken make signoff
     - 0fa0b29
     - hold ECO, clock slew step (stopped)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0
     - not read
     - release-1.5
   * - release 1.5, second clean checkout, one unbroken make signoff
     - 38091e9
     - hold ECO (extracted, each mode and corner alone); views, sign-off not ended
     - +256.7 (func)
     - 0
     - +5.0 (FF, both modes; -0.7 before the swaps)
     - 0 (global route)
     - 0
     - not read
     - release-1.5

`Release history <history.rst>`_ keeps the status tables and comparisons of release 1.0, the trial of
release 1.1 and the trials of release 1.2, and lists the landing runs of ``.ci/run`` with their times.
``paths/`` holds the worst paths of release 1.2's final database, written by ``make paths``.

The commits give the RTL and flow that each run used. Runs whose record says "not run" stopped before that
figure exists.
