Clock trees, third round
========================

The second round left hold open at -300.7 ps after 3,500 hold buffers, when repair reached its cap
(RSZ-0060). This round finds where the hold misses come from and removes the causes that do not need
buffers. All trials start from the placement of the second round (same synthesis, floorplan and
placement inputs as commit c95b47e), build the tree, run our tree hooks and stop before timing repair.
Hold is counted with placement parasitics and the flow's constraints (both modes at once) re-read
after the tree.

Where the misses were
---------------------

On the second round's repaired database, hold misses at FF were spread over every domain, and most
were scan stitches (QN to SI with no logic between):

.. code-block:: text

   scan_clk -> scan_clk SI          4333   -68.6
   tx_clk   -> tx_clk   SI          1543   -51.1
   scan_clk -> scan_clk sram_pin     334   -44.5
   rx_clk1  -> rx_clk1  xsbi_in       16  -266.3

The chains were stitched by location after global placement, before the tree existed, so two
neighbours in a chain often hang on different leaves, one behind a clock gate and one not. The gated
registers reach their clock 40 to 60 ps after the free ones at FF, which a stitch cannot absorb.
The XSBI inputs are timed at the pins, so their capture flops carry the whole insertion delay as a
hold requirement, and repair stopped on them after two buffers each.

Changes
-------

- ``flow/scan_reorder.tcl``: after the tree, each chain is traced from its ports and walked again leaf
  by leaf (nearest leaf first, nearest flop within a leaf). Chains keep their flops, ports and
  synchronizer runs. Stitches within one leaf went from 7,945 to 20,039 of 22,683.
- SLVT clock buffers (BUFx16f and BUFx12f ``_SL``) for the tree, the mux drivers and the SRAM clock
  buffers.
- ``flow/xsbi_hold.tcl``: a chain of BUFx2 (RVT) in front of each XSBI capture flop, one cell a
  round until hold at FF and SS has the flow margin plus 5 ps.
- Hold repair may add buffers up to 15% of the instances, since the 16 SRAMs need about 50 ps of
  hold on more than 1,000 input pins.

Trials
------

.. list-table:: Hold misses before repair (count, worst ps), trial trees on one placement
   :header-rows: 1

   * - Trial
     - SS
     - FF
     - Worst insertion at SS (ps)
   * - LVT buffers, reorder (r0)
     - 1,553
     - 4,145
     - 443.1 (rx_clk1)
   * - LVT, reorder, ``-no_insertion_delay`` (r1)
     - 2,168
     - 3,711 (worst -176)
     - not measured
   * - SLVT buffers, reorder (r2)
     - 618
     - 3,969
     - 402.5 (rx_clk1)
   * - SLVT, reorder, ``-no_insertion_delay`` (r3)
     - 1,760
     - 3,234 (worst -162)
     - not measured

Without the tree builder's split into a clock-gate tree and a register tree (r1, r3), the gated
registers come 60 to 130 ps late, and misses inside each domain grow. The split stays. Per domain
at SS in func (our clock tree report, ps):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion, LVT (r0)
     - Insertion, SLVT (r2)
     - Skew, LVT
     - Skew, SLVT
   * - core_clk
     - 405.0
     - 374.1
     - 61.8
     - 64.2
   * - rx_clk0
     - 387.0
     - 359.0
     - 93.1
     - 94.1
   * - rx_clk1
     - 443.1
     - 402.5
     - 98.6
     - 75.9
   * - tx_clk
     - 417.1
     - 378.2
     - 62.9
     - 55.1
   * - hclk
     - 324.3
     - 295.2
     - 52.2
     - 57.6

The scan_clk legs are 127.2 to 128.1 ps with SLVT (limit 100) and matched within 0.9 ps.
A trial of the XSBI chains on the r2 database added 702 BUFx2 in 26 rounds and left no XSBI endpoint
short at either corner.

Committed stage
---------------

The committed tree stage (commit b8524ef) ran on the same placement: tree, reorder (20,039 of 22,683
stitches within one leaf), 593 BUFx2 in XSBI chains in 21 rounds, then setup and hold repair.
Hold repair found 4,386 endpoints and inserted 5,857 buffers (+2.4% area). The stage's own report,
placement parasitics, both modes at once:

.. code-block:: text

   worst slack max 94.7
   worst slack min 9.4
   tns max 0.0

Our clock tree report on ``4_cts.odb`` at SS (ps):

.. list-table::
   :header-rows: 1

   * - Domain
     - Port to mux (func)
     - Scan_clk to mux (shift)
     - Mux to latest sink
     - Insertion (func)
     - Skew
   * - core_clk
     - 64.1
     - 123.8
     - 305.9
     - 370.0
     - 64.1
   * - rx_clk0
     - 73.4
     - 124.1
     - 282.2
     - 355.5
     - 94.3
   * - rx_clk1
     - 113.7
     - 124.3
     - 284.8
     - 398.6
     - 76.1
   * - tx_clk
     - 77.6
     - 124.4
     - 296.7
     - 374.3
     - 55.2
   * - hclk
     - 62.1
     - 124.0
     - 229.2
     - 291.3
     - 57.6

The scan_clk legs are matched within 0.6 ps. The worst clock-pin slew is 230.5 ps (a leaf input in
rx_clk0). The first hold-buffer table, by ``scripts/hold_buffers.tcl`` on ``4_cts.odb``:

.. list-table:: Hold buffers by cause (standard-cell area 13,232.2 um2)
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of cell area (%)
   * - Domain crossing
     - 360
     - 26.24
     - 0.20
   * - Macro pin
     - 1,420
     - 103.52
     - 0.78
   * - Scan stitch
     - 1,993
     - 145.29
     - 1.10
   * - Other (XSBI chains included)
     - 2,677
     - 195.15
     - 1.47
   * - Total
     - 6,450
     - 470.21
     - 3.55

``scripts/check_vt_share.tcl`` on the same database: SLVT is 15,588 of 70,450 cells (22.1%).

Open
----

- Insertion is 5 to 49 ps over 350 at SS in func in four domains, and up to 80 ps over in shift,
  rx_clk0 skew is 94.3 ps, rx_clk1's port-to-mux leg is 113.7 ps and the scan_clk legs are about
  124 ps, against 100. The register trees still begin with the tree builder's delay buffers, which
  balance them against the clock-gate trees.
- The figures above use placement parasitics. Routing of this database was started and had not
  finished when this record was written.
- The worst clock-pin slew (230.5 ps at SS) is not bounded by the SDC, and the locked limit on
  clock-pin slew (60 ps at TT) has not been measured yet.
