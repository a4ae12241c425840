Detailed routing time
=====================

The detailed route of the first full pass took 3 h 24 min at 8 threads (32 GB peak). Iterations 0 to 5
took 27, 37, 28, 25, 14 and 9 minutes, and the last 8 violations took iterations 6 to 8, about 58
minutes, 47 of them in the router's pass over stubborn tiles. This study looks for the cause. It did not
produce a change that shortens the route.

Cause
-----

The register file (u_regs) is the densest routing area of the block, and its clock trees stack.

- The region at x 132.3 to 177.5, y 145.4 to 177.7 um has 17.8 signal pins per um2, against 8 to 14 in
  the SONET logic and 11 to 16 in the engines. The five busiest M2 global-route bins of the die are in it,
  at about 2.7 times the die mean (1,400 against 520 guide units per 5.4 um bin). Global routing reports
  no overflow, with M2 at 33% use.
- The floorplan sizes the register file and port 0's engines at the full placement density (0.62), and
  leaves port 1's engines, in the same east strip, at 0.40.
- u_regs has 30 clock gates of 32 flops each, and each gate's flops spread over the whole region. The
  tree builder builds 30 nearly equal trees of five BUFx16f each, and their first buffers land on one
  spot. In the window x 150 to 161, y 158 to 168 um there were 449 cells at placement and 571 after the
  tree (62 BUFx16f, 30 ICGx1), and the 5.4 um bin at (151.2, 162.0) went from 0.68 to 0.96 utilization,
  37% of it clock cells.
- The full route's iteration 0 had 30,452 violations (on M2, 8,107 recheck, 6,135 end-of-line keep-out,
  2,671 shorts), then 4,986, 3,611, 390, 141 and 20. 18 of the 20 left after iteration 5 lie within
  0.6 um of the M5 strap pairs at x 152.5 and 157.9 um, 12 of them against VDD or VSS. The strap via
  stacks (M2 to M5 on every rail under each M5 strap) are those of the stock grid, and they decide only
  where the stacked buffers fail.
- Routing cut-out windows again: the north-east window (x 138 to 177.5, y 150 to 177.7 um, 3.4% of the
  core) gave 5,116 violations in iteration 0, 17% of the full route's count. In the hotspot window
  (x 145 to 163, y 155 to 173 um) iteration 1 left 453, 240 of them in the one stacked bin.

Trials
------

.. list-table:: Padding of 4 sites on each side of every BUFx12f, BUFx16f and ICGx1 at the tree stage
   :header-rows: 1

   * - Figure
     - a93fc08
     - Padding
   * - Hotspot bin utilization after the tree
     - 0.964
     - 0.870
   * - Global route M2 / M3 use, overflow
     - 33.44% / 28.99%, 0
     - 33.62% / 29.03%, 0
   * - Setup WNS at global route
     - +12.5 ps
     - +27.9 ps
   * - Hotspot window, violations after iterations 0 and 1
     - 1,262 and 453
     - 1,434 and 570

Padding spread the stack by 1 to 3 um only, and the violations moved into the neighbouring bins. It was
rejected.

A floorplan that shares the east strip's height by area (about 0.51 of density for the register file and
both engines) was built into the rebuild of the flow. Its placement made a scan stitch take the output
net of the tx reset synchronizer, repair then buffered that high-fanout net, and the tree stage's scan
reorder stopped on chain 28 (the chain from scan_in[28] no longer reached scan_out[28] through buffers
alone). The change was taken back out of the rebuild, which now keeps the first pass's floorplan. Both
the stitch rule (no stitch from a net that also feeds the function with high fanout) and the floorplan
change remain to be done.

Why the trees stack
-------------------

A session on the rebuild's placed database (tree T3 rebuild, ``3_place.odb``) listed, for each of the 30
register-file clock gates, the flops that its output drives. Every gate has 32 flops, and every gate's
flops span nearly the whole register file (bounding boxes about x 133 to 176, y 146 to 177 um), because
the placer lines the flops up by bit (bit i of every register shares the write-data and read-mux nets
of bit i), not by register. The flops' centroids all lie within 3 um of (157.5, 164.2) um, the hotspot,
while the gates themselves sit apart along the region's edges (x 132 to 144 and 164 to 170 um). The tree
builder starts each gated tree at the centroid of its sinks, so the 30 trees put their first buffers on
the same spot. Padding cannot separate trees whose sinks are the same cloud. On the rebuild's tree-stage
database each of these gates (ICGx1, hung on one of the leaves clkbuf_leaf_6 to 13 of the AHB clock) has
seven or eight buffers below it in three levels, 238 buffers for the register file in all.

Fixes that follow from this: place each register's 32 flops together (the bit nets then grow), split
each gate's tree by area so that each part is driven from within its own part of the region, or drive
each gate's 32 flops without a tree of their own (skew then needs balancing at the gate).

Trial: no tree below the register-file gates
--------------------------------------------

The tree stage of the rebuild was run again from its placement with one addition at the start of
POST_CTS_TCL: below each register-file gate the tree buffers were taken out, the flops hung on the gate's
output, and the gate made an ICGx5 (SLVT). The hotspot window (x 145 to 163, y 155 to 173 um) was then cut
out of the global-routed database of each run and routed alone (three router iterations, 2 threads), as
in the cut-out runs above.

.. list-table:: Rebuild (tree T3) against the trial
   :header-rows: 1

   * - Figure
     - Rebuild
     - Trial
   * - Tree buffers below the register-file gates
     - 238
     - 0
   * - Utilization of the hotspot bin (151.2, 162.0) after the tree
     - 0.964
     - under 0.81 (the densest bin of the register file, 0.806 at (156.6, 162.0))
   * - hclk at SS in func: earliest and latest sink, skew (tree-stage estimate)
     - 159.0, 179.8, 20.8 ps
     - 124.8, 176.4, 51.6 ps
   * - Hold buffers at the tree stage and at global route
     - 4,298 and 1,614
     - 4,191 and 1,524
   * - Setup WNS at global route
     - +25.2 ps
     - +15.4 ps
   * - Cut-out window: cells, violations after iterations 0, 1 and 2
     - 1,515; 1,630, 604, 396
     - 1,348; 1,865, 666, 527

The stack went, but the window routed worse: the 30 gate outputs now each run across the whole register
file, on the tree's double-spacing rule, through the area that was already the densest in pins. The trial
was rejected and not committed. The register file's pin density itself (17.8 signal pins per um2) stays the
likely limit, which points to the floorplan (the register file at the placement density of port 1's engines)
rather than to the tree.

Trial: the east strip shared by area, reset synchronizers off the chains
-------------------------------------------------------------------------

The floorplan that shares the east strip's height by area (register file and both engines at about the
same density) was run again from synthesis of the rebuild, this time with a stitch rule: a synchronizer
whose last stage drives more than 16 loads stays off the chains, with its SI pins tied low. That kept
the four reset synchronizers (eight flops, 105, 47, 43 and 25 loads) off, the chains held 22,715 flops on
40 chains, and the tree stage's reorder passed, which the same floorplan without the rule had not. The tree
stage ended at setup +80.3 and hold +8.4 ps (the rebuild: +23.9 and +7.7), global route at setup +3.3 and
hold +6.4 ps (estimate; the rebuild +25.2 and +0.6), 1,601 hold buffers at global route. Shift insertion
at SS estimates 335.5 ps at most (tx_clk), skew at most 55.7 ps (rx_clk1).

The densest register-file bin after the tree moved to (151.2, 156.6) um at 0.938 (the rebuild: 0.964 at
(151.2, 162.0)). Two windows were cut out and routed alone, three iterations at 2 threads:

.. list-table:: Cut-out windows, violations after iterations 0, 1 and 2
   :header-rows: 1

   * - Window
     - Rebuild
     - Trial
   * - x 145 to 163, y 155 to 173 um (the rebuild's hotspot)
     - 1,630, 604, 396
     - 1,182, 360, 309
   * - x 142 to 160, y 147 to 165 um (the trial's densest bin)
     - 703, 100, 70
     - 799, 178, 158

The old hotspot eased and the densest area moved south with the register file's new height; the new
one routes worse than the same window of the rebuild. The gated trees still start on one spot, now
inside the taller register file. The change was not committed; the stitch rule is worth keeping with any
floorplan that moves the reset synchronizers, and the trees, not the floorplan, remain the thing to fix.

Open
----

- The route time stays at the first pass's figure until the floorplan change, with the stitch fix, runs
  through routing.
- Breaking up the 30 equal register-file trees (the flops of a gate placed near the gate, or no tree of
  its own for a 32-flop gate) was not tried.
- The port 0 SRAM channel (x 79.6 to 88.3, y 108 to 119 um) reaches 1.0 utilization after the tree with
  232 hold buffers and was not routed alone.
