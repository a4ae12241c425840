Clock gates split by area
=========================

On the rebuild, every detailed-route violation from iteration 5 on lay in two 5.4 um bins of the register
file, (151.2, 162.0) and (145.8, 162.0) um, and iterations 5 to 21 took about three of the route's 4 h 46
min on one thread (run record *Rebuild with the new tree*). The cause was found in the run record
*Detailed routing time*. Each of the register file's 30 counter clock gates drives 32 flops, the placer
lines those flops up by bit, so each gate's flops cover the whole register file, and the tree builder
starts all 30 gated trees at the same centroid.

Change
------

The tree stage (flow/cts.tcl) now splits each clock gate of at most 48 flops whose flops spread more than
20 um in both directions. The flops are halved at the median of the longer side until each part holds 8
flops at most. Each part gets its own ICGx2 with the gate's CLK, ENA and SE nets, placed at the centre of
its flops, and flow/cts_post.tcl takes out the buffers and dummy loads that the tree builder put below the
parts, so each part drives its 8 flops directly. Only the 30 counter gates meet the rule. They became 120
parts, and 362 tree cells came out below them. The hclk tree now ends on the 120 parts and the other hclk
registers.

The RTL and the synthesized netlist are unchanged. A part is a copy of a clock gate with the same inputs,
and sign-off's equivalence check proves clock gates as enables.

Trial from the rebuild's placement
----------------------------------

The tree stage and global route were run in a separate working tree from the rebuild's placed database
(flow inputs up to placement equal to those of 6befdad), at 8 threads.

.. list-table:: Rebuild against the split gates, same placement
   :header-rows: 1

   * - Figure
     - Rebuild
     - Split gates
   * - Utilization of the densest register-file bin after the tree
     - 0.964 at (151.2, 162.0)
     - 0.786 at (151.2, 162.0)
   * - Densest bin of the block after the tree
     - 0.974 at (81.0, 113.4), SRAM channel
     - 0.888 at (70.2, 54.0)
   * - Tree stage, setup and hold WNS (estimate)
     - +23.9 and +7.7 ps
     - +34.0 and +7.0 ps
   * - hclk at SS, latest sink and skew at the tree stage (estimate)
     - 491.5 and 20.8 ps
     - 487.5 and 36.5 ps
   * - Cells after the tree stage
     - 69,976
     - 70,203
   * - Global route: hold buffers, setup WNS (estimate), overflow
     - 1,614, +25.2 ps, 0
     - 1,661, +11.7 ps, 0
   * - Global route M2 and M3 use
     - 33.27% and 28.95%
     - 32.03% and 27.80%

The hotspot window (x 145 to 163, y 155 to 173 um) was then cut out of each tree-stage database, routed
globally by itself and detail-routed at 3 threads:

.. list-table:: Hotspot window, violations and time of each router iteration
   :header-rows: 1

   * - Iteration
     - Rebuild
     - Split gates
   * - 0
     - 1,485 (6 min 33 s)
     - 958 (58 s)
   * - 1
     - 494 (10 min 12 s)
     - 265 (47 s)
   * - 2
     - stopped after 11 min
     - 206 (41 s)
   * - 3
     - not run
     - 14 (21 s)

The window of the split gates routed its four iterations in 2 min 49 s, while the rebuild's window
needed more than 16 min for two. The rebuild's window was stopped in its third iteration once the
comparison was clear.

The skew of hclk at the tree stage rises from 20.8 to 36.5 ps, because the counter flops now sit one gate
below the hclk leaves instead of three buffer levels further down. It stays well within the 80 ps limit,
and hclk has a period of 2,500 ps.

Whole route
-----------

The clean run of 6befdad (run record *Release 1.0*) then routed the whole block at 8 threads. Its
detailed route took 56 min 53 s in six iterations and ended with no violation, against 4 h 46 min and
iterations 0 to 21 on the rebuild. The first iterations ran faster too, most likely because the register
file's region had held up every one of them.

.. list-table:: Whole detailed route, violations and minutes after each iteration
   :header-rows: 1

   * - Iteration
     - Rebuild
     - Split gates
   * - 0
     - 30,380 (24)
     - 28,947 (18)
   * - 1
     - 4,656 (33)
     - 4,333 (21)
   * - 2
     - 3,453 (24)
     - 2,998 (12)
   * - 3
     - 440 (22)
     - 147 (5)
   * - 4
     - 250 (16)
     - 28 (37 s)
   * - 5
     - 162 (12)
     - 0 (9 s)
   * - 6 to 21
     - 149 down to 0 (154 in all)
     - not needed
   * - Whole detailed route
     - 4 h 46 min, peak 31.4 GB
     - 56 min 53 s, peak 28.7 GB
