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
The ninth pass (stubborn tiles) ended with no violation, 2 h 58 min after detailed routing started. Fill,
the final report and the GDS followed.

Full sign-off run
-----------------

``signoff run signoff/ondangwa_wis.toml --record -j 9`` on the GDS and database of commit a93fc08 (run at
commit 3032d76, whose changes since a93fc08 touch no flow input) ended with SIGNOFF FAIL: 27 checks
passed, one failed (slack), and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. The record check wrote ``runs/signoff.csv``, its first record. The failing item is now listed in
``signoff/pending``, and ``signoff run --only slack,record`` at commit 6578123 reads it as open (OPEN
slack, record within 2% of the file).

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 286 s
         fail hold/shift/FF: -0.008875 ns (at least 0), scan_in[22] to
              u_rx_term1/u_pointer/candidate[2]$_SDFFE_PP0P_/SI; 1 of 46743 endpoints miss
   PASS  clocks       22 of 22 items passed    (clock-pin slew at TT 45.9 ps, limit 60)
   PASS  electrical   13 of 13 items passed    (port_buffers: 0 ports meet logic with no buffer)
   PASS  ir           drop/VSS 1.4479 %, drop/VDD 1.8217 % (at most 2)
   PASS  power        total 118.3 mW on the run test=workload, mode func, corner TT
   PASS  equiv, rtl   22723 registers and 203 outputs proved equal
   PASS  gatesim      18 of 18 items passed (synthesized and final netlist, 9 tests, 4 starts each)
   PASS  drc          0 violations in 65 of 324 windows; routing 0 opens, 0 shorts
   SIGNOFF FAIL ondangwa_wis (not signed off): 27 passed; failed: slack

.. list-table:: Worst slack by mode and corner (ps), sign-off timing
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +48.3
     - +23.2
   * - func
     - TT
     - +255.6
     - +13.7
   * - func
     - FF
     - +367.6
     - +2.6
   * - shift
     - SS
     - +6,849.9
     - +8.6
   * - shift
     - TT
     - +6,933.5
     - +0.0
   * - shift
     - FF
     - +6,983.9
     - -8.9

.. list-table:: Worst path of each clock and mode (ps), first path of each group in the sign-off timing reports
   :header-rows: 1

   * - Mode
     - Clock
     - Setup at SS
     - Hold at FF
     - Worst hold endpoint at FF
   * - func
     - core_clk
     - +48.3
     - +4.9
     - u_tx_fifo0 SRAM bank 0 write enable
   * - func
     - rx_clk0
     - +517.9
     - +5.7
     - u_rx_term0/u_b2_check/ring[0][155]
   * - func
     - rx_clk1
     - +337.4
     - +2.6
     - u_rx_term1/u_b2_check/ring[0][96]
   * - func
     - tx_clk
     - +371.5
     - +4.1
     - u_tx_build0/u_b2_ring/ring[1303]
   * - func
     - hclk
     - +283.0
     - +7.7
     - u_xfer_b2_errors0/dst_delta[9]
   * - func
     - set_max_delay paths
     - +705.0
     - n/a
     - n/a
   * - shift
     - scan_clk
     - +6,849.9
     - -8.9
     - u_rx_term1/u_pointer/candidate[2] SI, from scan_in[22]

The worst setup paths by clock at SS are the core reset synchronizer to u_tx_fifo1/write_position[9]
(core_clk), XSBI receive data into the framers' line word (rx_clk0, rx_clk1, timed at the pins), the
transmit data register to xsbi_tx1_data[0] (tx_clk) and ahb_haddr[8] into the counter bank of the
register file (hclk). The worst setup path in func starts at the core reset synchronizer (u_core_reset_sync/stage[1]) and ends
at u_tx_fifo1/write_position[9]. The failing hold path runs from scan_in[22] through its port buffer
straight to the head of a chain deep in the receive terminator of port 1, whose leaf clock arrives 35 ps
after the mean that the port budget counts from:

.. code-block:: text

   0.1830 v input external delay
   0.1840 v scan_in[22] (in)
   0.2021 v scan_in_22_buffer3150/Y (BUFx2_ASAP7_75t_R)
   0.2199 v u_rx_term1/u_pointer/candidate[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
   0.2182 ^ u_rx_term1/u_pointer/candidate[2]$_SDFFE_PP0P_/CLK
   0.2288   data required time (uncertainty 8.0 ps, hold 2.6 ps)
  -0.0089   slack (VIOLATED)

The flow's own repair times both modes in one session against its estimate of the routing and saw this
path met. A hold ECO stage (``make eco``, ``flow/eco_hold.tcl``) times shift mode alone at FF on
extracted parasitics and puts BUFx2 cells in front of each endpoint under 5 ps. Its extraction reads this
path at -5.4 ps, 3.5 ps better than sign-off's, so it aims at 15 ps.

Own checks on the final database
--------------------------------

``scripts/own_checks.sh`` on the same database, parasitics extracted from the routing:

.. list-table:: Clock trees at SS (ps)
   :header-rows: 1

   * - Domain
     - Port to mux, func
     - Below the mux, min and max
     - Insertion, func
     - Insertion, shift
     - Skew
   * - core_clk
     - 55.3
     - 197.5, 258.8
     - 314.1
     - 371.6
     - 61.3
   * - rx_clk0
     - 64.3
     - 170.0, 226.2
     - 290.5
     - 338.5
     - 56.2
   * - rx_clk1
     - 74.3
     - 182.3, 225.8
     - 300.1
     - 338.4
     - 43.5
   * - tx_clk
     - 63.8
     - 210.3, 253.4
     - 317.2
     - 366.4
     - 43.2
   * - hclk
     - 53.9
     - 160.2, 196.9
     - 250.9
     - 309.9
     - 36.8

Extracted from the routing, every domain meets 350 ps of insertion and 80 ps of skew in func at SS, and
skew stays between 31.8 and 61.3 ps at every corner and mode. The placement estimate of the same tree read
insertion up to 408.9 ps, because the platform's clock wire resistance (51 ohm/um) is far above that of
the M4 to M7 wires that the tree is routed on. Still over budget at SS: core_clk (258.8 ps) and tx_clk
(253.4 ps) below the mux against 250, the scan_clk leg to the muxes (112.3 to 113.0 ps) against 100, and
so the shift insertion of core_clk (371.6 ps) and tx_clk (366.4 ps) against 350. The scan_clk legs are
matched within 0.7 ps.

.. list-table:: Hold buffers by cause (6_final.odb, standard-cell area 13,288.1 um2)
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of cell area (%)
   * - Domain crossing
     - 465
     - 33.90
     - 0.26
   * - Macro pin
     - 1,409
     - 102.72
     - 0.77
   * - Scan stitch
     - 2,112
     - 153.96
     - 1.16
   * - Other
     - 3,075
     - 224.17
     - 1.69
   * - Total
     - 7,061
     - 514.75
     - 3.87

SLVT is 21.95% of 71,137 cells. Utilization of the final database is 58.66% (cells 13,288.1 um2, SRAMs
4,494.3 um2, over the core less the keep-out); the floorplan of the same commit reads 53.13%. The scan
shift simulation of the final netlist shifts all 40 chains (22,723 flops) with 0 of 10,797 bits wrong,
and the four-state simulation of the synthesized and the final netlist leaves no control output
unknown. The floorplan database is not kept by the routed build, so the floorplan utilization was taken
from a rebuild of that stage alone.

Hold ECO, first run
-------------------

``make eco`` (commit ed460af) read the final database, timed shift mode alone at FF on its own extraction
and found eight endpoints under 5 ps: the failing SI pin at -5.4 ps, six flops of the B2 ring buffers at
2.6 to 4.5 ps on their D pins, and one SRAM write enable at 4.9 ps. It placed 15 BUFx2 cells (legalized
with every other cell locked, at most 1.0 um of movement). The first run was killed for memory while the
sign-off run was still going. In the second, the detailed router read guides for all 71,120 nets after
the incremental global route and reported 772,852 violations halfway through its first pass, so it was
stopped: the existing wiring was being routed again. The ECO stage therefore has not produced a
database, and the hold item stays open. Routing only the changed nets (for example by giving the router
guides for those nets alone) is the next thing to try.

To separate the two causes, the unchanged final database was given the same incremental global route and
a one-pass detailed route, with the fill left in. The router again worked through every tile, and had
found 511 violations by half of its first pass (stopped there, after 20 minutes). A routed database is
therefore not left alone by the router, and taking the fill out, as the ECO does, is the likely source of
most of the 772,852.
