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

Open
----

- Insertion is still 5 to 52 ps over 350 at SS in four domains, rx_clk0 skew is 94 ps and the legs
  are over 100 ps. The register trees still begin with the tree builder's delay buffers, which balance
  them against the clock-gate trees.
- The committed stage (tree, reorder, XSBI chains and repair together) was started on this placement
  and had not reached routing when this record was written, so no figure after repair is given here.
- The hold counts above are before repair, with placement parasitics, and include the SRAM input
  pins (about 1,000 at FF), which need buffers whatever the tree.
