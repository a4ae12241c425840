First full pass to GDS
======================

This run takes the design from the third clock-tree round through routing and GDS to a full sign-off
run in both modes at SS, TT and FF. Synthesis, floorplan and placement are those of commit b8524ef
(RTL of fd57e14). The tree stage changed in commit a93fc08, and everything below it was rebuilt from
that stage.

Changes at the tree stage
-------------------------

- The scan reorder moved a function net. A chain that ends on scan_out through buffers is re-stitched by
  moving the input of the first buffer towards scan_out to the new last flop. Where that first buffer was
  a long-wire buffer of the old last flop's QN net, which also fed the function, the function was moved
  with it. Six chains ended this way. The four-state simulation of the third-round tree database found
  it: map_rx0_valid, map_rx1_valid, map_tx0_ready and map_tx1_ready were unknown in 377 to 386 of 399
  samples, while the synthesized and placed netlists passed. In one case tx_frame_cut[0] of the transmit
  engine was driven by the receive gearbox's window[40]. The reorder now moves the stitch only below the
  last buffer whose input net feeds nothing but the chain, and the four-state run of the new tree
  database passes. The third-round database was not routed further.
- Every SRAM clock pin hangs on a BUFx12f of its own, fed from the input net of the nearest register leaf.
  On the first routed database the 25 fF of an SRAM clock pin on a leaf took seven leaf nets over the
  60 ps clock slew limit at TT (worst 75.3 ps).
- Each scan_in port drives a BUFx2 beside it. The reorder had hung the first flop of a chain straight on
  its port, and sign-off found 10 of 40 scan inputs with no port buffer.

Tree database (placement parasitics)
------------------------------------

.. list-table:: Tree stage, flow constraints, SS and FF together
   :header-rows: 1

   * - Figure
     - Third round (b8524ef)
     - This run (a93fc08)
   * - Setup WNS (ps)
     - +94.7
     - +22.0
   * - Hold WNS (ps)
     - +9.4
     - +8.5
   * - Hold buffers, share of cell area
     - 6,450, 3.55%
     - 6,341, 3.49%
   * - Four-state simulation of the tree netlist
     - 4 outputs unknown
     - pass

Clock-tree trials
-----------------

While the database was routed, four trial trees were built on the same placement to test two ideas
against the insertion budget. They stop before timing repair and are measured at SS in func with
placement parasitics (``scripts/clock_tree_report.tcl``). The committed tree (a93fc08) is the
reference.

.. list-table:: Mux output to latest sink, and skew (ps), SS func
   :header-rows: 1

   * - Domain
     - Committed, ICGx1 LVT
     - ICGx2 SLVT and a trunk repeater (r4)
     - ICGx1 SLVT and a trunk repeater (r5)
     - ICGx2 SLVT (r6)
   * - core_clk
     - 305.9, 63.5
     - 292.2, 101.2
     - 292.2, 94.9
     - 321.1, 81.1
   * - rx_clk0
     - 282.2, 94.3
     - 257.7, 84.9
     - 274.3, 90.8
     - 257.7, 84.9
   * - rx_clk1
     - 295.2, 86.5
     - 280.2, 100.1
     - 298.0, 111.5
     - 289.0, 96.4
   * - tx_clk
     - 299.0, 57.5
     - 281.9, 70.1
     - 281.9, 64.1
     - 285.7, 55.1
   * - hclk
     - 229.2, 57.6
     - 189.6, 35.2
     - 204.7, 43.3
     - 213.2, 49.1

The trunk repeater (a BUFx16f halfway between the mux driver and its farthest load, where that is over
40 um) added 27 to 43 ps from the port to the mux in the four domains where it was placed and spread the
scan_clk legs by 43 ps, so it is rejected. ICGx2 SLVT clock gates in place of ICGx1 LVT bring the latest
sink 6 to 25 ps earlier in four domains, but the tree builder then balances core_clk differently and its latest sink comes
15 ps later. A trial with ICGx4 (r7) gave the same figures as ICGx2 within 0.2 ps. Neither idea meets
the 250 ps budget below the mux in any of the four large domains, so the committed tree stays.

Function sign-off at this commit
--------------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 6`` at commit 33b1053 passed all five
checks: line rate 100%, 98.46% of lines and 97.42% of branches covered, 27 of 30 mutants caught (90%)
and 16 of 20 in control logic (80%).

Routing
-------

Global routing had no overflow, and repair after it added 720 hold buffers. Detailed routing ran with
8 threads. The violations fell from 30,452 after the first pass to 4,986, 3,611, 390, 141 and 20, and
stood at 8 after the sixth and seventh passes (about 2 h 20 min). All eight lie in one spot of the
register file, at x 152 to 158 um and y 163 to 167 um near the north-east corner, and are shorts and
spacing between signal wires and the M3 supply. The eighth pass, over larger tiles, ran at about
45 minutes.
