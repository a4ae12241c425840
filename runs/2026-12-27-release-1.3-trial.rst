Trial of release 1.3: the AHB ERROR ECO on release 1.2's database
==================================================================

Release 1.3 answers a transfer to an undefined address with the two-cycle AHB-Lite ERROR response and
reads ID 0x4F570002 (interface, section AHB-Lite slave). It is built as an ECO on release 1.2's final
database (specification, section Release 1.3 ECO). This trial ran the ECO's flow and its own sign-off
configuration, ``signoff/ondangwa_wis_eco.toml``, on the final database of the release 1.2 run (run record
*Release 1.2*, commit bd4f378), linked into the build folder as the ``eco`` results. It is not the release
run: that is one unbroken ``make signoff`` from a clean checkout, which was not started.

The flow inputs were those of commit 4e4685b, with the trial's variants named ``ahb_patch2`` and
``ahb_eco2`` (``AHB_PATCH_VARIANT``, ``AHB_VARIANT``) beside an earlier attempt. The views under
``views/eco`` (commit e51deab) come from this trial's database.

The change
----------

``eco/ahb_patch.v`` holds the next state of the two response flops and the two ID bits. Yosys mapped it to
21 RVT cells, and ``flow/ahb_eco.tcl`` copied them into the database with the two flops, named as synthesis
names them in the patched RTL (``u_regs/ahb_hreadyout$_SDFF_PP1_``, ``u_regs/ahb_hresp$_SDFF_PP0_``). From
``ahb_eco.txt`` of the run:

- The address and ahb_hwrite taps are the nets after each port's hold and input buffers, and the patch
  also reads ``u_regs/transfer`` and ``ahb_rst``.
- The tie cells ``u_regs/_10074__763`` (TIEHIx1) and ``u_regs/_10073__378`` (TIELOx1) were removed, and the
  two output buffers are now driven by the patch.
- Both flops joined ``clknet_leaf_12_ahb_clock_regs``, the leaf of the ahb_hrdata flops. The query found
  only buffers from that leaf up to the clock mux and port hclk, with no clock gate. With 22 sinks, the
  leaf's worst clock-pin slew was 20.2 ps on the placement estimate.
- Both flops went into hclk chain 11 after ``u_regs/ahb_hrdata[0]``, which took it from 554 to 556 flops.
  There are still 40 chains, and the longest is still 581.
- The ECO's own hold check found every new endpoint above its 15 ps target on the placement estimate.
  The lowest were the new flops' scan inputs at 21.4 and 22.9 ps, and the two ports were at 61.3 and
  65.7 ps, so no delay buffer was inserted.
- 23 cells were added, 2 removed and 0 start cells moved, and 41 nets were left without wires for
  rerouting.

An earlier attempt mapped the ID bits with the rest of the patch. It put an inverter and a NAND2 after
the late read-multiplexer output of ``ahb_hrdata[1]``, and setup at SS fell to +200.1 ps on that path. The
trial places one AND2 and one OR2 by hand on those two bits.

Routing
-------

The first detailed route of the changed nets reported 1,418 violations after iteration 0 and 1,093 after
iteration 1. VDD or VSS was a source of 826 of those, and 356 of the nets named were tree nets that
carry the non-default rule (double spacing) and had not been touched. The router flags those wires
against their own rule when it reads them back from the database, although the first routing left none.
``flow/ahb_route.tcl`` therefore takes the rule off every net that keeps its wires (388 nets) before
routing. The nets to route keep theirs.

.. list-table:: Detailed route of the changed nets
   :header-rows: 1

   * - Run
     - Iteration 0
     - Iteration 1
     - Iteration 2
     - End
     - Time
   * - Rules kept (stopped)
     - 1,418
     - 1,093
     - not reached
     - stopped
     - 40 min
   * - Rules off routed nets (trial)
     - 346
     - 79
     - 98
     - 0
     - 16 min, 28.5 GB peak

Antenna check found 0 violations, and 89,153 filler and decap cells were placed again. The release's slew
and hold swap steps found no pin within 2% of its slew limit and no register pin under 5 ps of hold, so
the ECO's final database is the rerouted one.

The router moved neighbours as it cleared its markers, so sign-off counts 548 nets rerouted against the
41 changed ones. The ECO asks that the changed nets alone be rerouted. This is not met. Holding the
other wires needs the changed nets routed in a separate session and spliced back, which was not tried.

Sign-off
--------

``make signoff-eco SIGNOFF_JOBS=10 AHB_VARIANT=ahb_eco2`` ran the ECO's sign-off beside its own checks,
from 17:56 to 18:37. It ended in SIGNOFF FAIL with 29 checks passed. Rebuilt failed because the views had
not been committed, and record failed because ``runs/signoff.csv`` has no rows for ``ondangwa_wis_eco`` yet.
Once the views were committed, ``--only rebuilt`` passed 7 of 7 items. The record rows are written by the
release run with ``--record``.

.. list-table:: Release 1.2 against the ECO trial
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO trial
   * - Setup at SS (func)
     - +225.6 ps
     - +216.0 ps
   * - Hold at FF (both modes), TT, SS
     - +5.1, +13.3, +23.2 ps
     - +5.1, +13.3, +23.3 ps
   * - Clock-pin slew at TT
     - 52.6 ps
     - 52.8 ps
   * - Power at TT on the workload
     - 50.10 mW
     - 50.10 mW
   * - IR drop VDD, VSS
     - 0.79%, 0.71%
     - 0.80%, 0.71%
   * - Cells added, removed, resized, moved
     - n/a
     - 23, 2, 0, 0
   * - Equivalence with the resynthesized patched RTL
     - n/a
     - 22,757 registers, 203 outputs, 2,336 macro inputs proved
   * - Bench, gate-level simulation
     - 17 of 17, 18 of 18
     - 17 of 17, 18 of 18
   * - Coverage, lines and branches
     - 98.60%, 97.74%
     - 98.62%, 97.76%
   * - Mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Synthesized cells, placed cells
     - 57,839, 70,312
     - 57,882, 70,333

Setup at SS lost 9.6 ps on ``ahb_haddr[3]`` to ``u_regs/counter[1][468]``. The patch's gates load the
address nets after ``input1791``, so that buffer's output rose from 5.2 to 7.1 fF and its slew from 36 to
48 ps. The path is otherwise the release's, and every other hclk path keeps more slack. A buffer for each
tapped address bit would take the load off, for ten more cells. This was not tried.

Second trial: buffered address taps
-----------------------------------

The flow of commit c6a0974 gives each tapped address bit and ahb_hwrite a BUFx2 of its own, so the patch
loads each net like a single gate input. It ran as the variants ``ahb_patch3`` and ``ahb_eco3`` on the
same start database.

- The ECO added 34 cells (11 tap buffers), removed the 2 tie cells and moved no start cell. The lowest
  new endpoint on the placement estimate was the ahb_hresp flop's scan input at 18.2 ps, so again no
  delay buffer went in.
- Detailed routing reported 356, 177 and 144 violations after iterations 0 to 2 and 0 at the end, in
  16 min.
- The swap steps read setup +224.3 ps at SS in func and hold +5.1 ps at FF. ``input1791`` now drives
  5.6 fF, against 5.2 fF at release 1.2 and 7.1 fF in the first trial.

Sign-off (``make signoff-eco SIGNOFF_JOBS=12 AHB_VARIANT=ahb_eco3``, 19:22 to 19:38) failed 9 checks and
record. Each tap buffer and its output net were both named ``u_regs/eco_tap_<bit>``. Yosys refuses a
netlist with a cell and a wire of one name, which stopped equiv, rtl, structure, crossings, frozen and
the final netlist's gatesim, and the extraction lost those 11 nets, which failed parasitics, power and
ir. The own checks' scan shift, final four-state and mode change simulations stopped at the build for
the same reason. Timing, DRC, LVS, routing and the other checks passed.

The nets are now named ``u_regs/eco_tap_net_<bit>`` (commit cb7a849). That flow has not run. The
failed checks were run again on a copy of the second trial's database with only those 11 nets renamed,
as the results below show.

Own checks
----------

The own checks ran on the ECO's database, with views in ``build/eco/views`` and the simulations taken from
the patched tree in ``build/eco/src``.

- Every check passed: clock trees at SS, TT and FF in both modes, utilization, SLVT share, hold buffers,
  SRAM gates, view pins, scan shift, four-state, model top and hand-off SDC.
  - Insertion at SS was at most 295.4 ps in func and 335.8 ps in shift (core_clk), and skew at most
    59.2 ps (rx_clk1 at SS). The two scan_clk legs differed by 0.7 ps. hclk has 1,659 sinks.
  - SLVT was 21.63% of 70,333 cells, and hold buffers 3.42% of cell area. No buffer came from the ECO.
  - Utilization was 53.16% at the floorplan and 58.48% routed.
  - Scan shift read 10,795 bits through 40 chains and 22,725 flops with 0 wrong.
  - The four-state run read 399 samples of 9 control outputs. The patched bench also checks that both
    response outputs are 1 and 0 from the first hclk edge in reset, and that a read of 0x008 after reset
    is answered ERROR in two cycles.
  - Model top passed 18 of 18.
- Two checks first failed for reasons outside the ECO.
  - The floorplan check reads the base variant's placed database, which this build folder did not hold.
    It passed 9 of 9 on release 1.2's placed database.
  - The mode change simulation changes into the tree that holds its scripts, where the relative output
    folder did not exist. The three simulation scripts now make their output folder absolute. Run again
    on the ECO's netlist, it passed: 0 failures, 10,795 scan bits, whole frames 1,239 before and 63 after.

Not run
-------

- The release run. That is one unbroken ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
  release 1.2 and the ECO together, followed by ``signoff run --release`` on both configurations.
- ``make signoff`` as a whole, which runs the ECO's flow beside release 1.2's sign-off. Its time is not
  measured.
- The mutant harness of the new logic (``make eco-mutants``) was run against the patched bench, not in
  this trial: 49 of 49 caught. See ``eco/mutants/README.rst``.
