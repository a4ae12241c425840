Rebuild with the new tree
=========================

The flow was run again from synthesis with the tree stage of trial T3 (run record *Shift insertion at the
tree stage*), global route's hold repair against port budgets 10 ps tighter (run record *Hold at global
route*) and the hold ECO by threshold-voltage swaps (run record *Hold gap and the hold ECO*). Each stage
was run from committed files in one working tree over several commits; the stages rerun only when the
content of their inputs changes, and the content of every stage's inputs is that of commit e8b9e55
(synthesis to the tree stage unchanged since 49eb108, global route and detailed route since 247876b, the
ECO since 91928ca). It was not run from a clean checkout. The flow's stages ran at 8 threads.

Global route and detailed route
-------------------------------

Global route read 441 minimum port delays 10 ps tighter, found 1,702 endpoints under its 10 ps margin and
inserted 1,614 hold buffers; it ended at setup +25.2 ps (estimate) with no overflow.

The detailed route took 4 h 46 min (21 iterations) and ended with no violation. Its first iterations went
as the first pass's; from iteration 5 on, every violation lay in the register file's hotspot, where the 30
gated clock trees start on one spot (run record *Detailed routing time*), and from iteration 7 each
iteration ran on one thread for 5 to 15 minutes.

.. list-table:: Violations after each iteration of the detailed route
   :header-rows: 1

   * - Iterations
     - Violations
     - Time (min)
   * - 0 to 4
     - 30,380; 4,656; 3,453; 440; 250
     - 24, 33, 24, 22, 16
   * - 5 to 9
     - 162; 149; 131; 108; 68
     - 12, 16, 14, 15, 15
   * - 10 to 14
     - 48; 46; 27; 26; 17
     - 15, 14, 10, 7, 5
   * - 15 to 20
     - 6; 6; 6; 3; 2; 2
     - 5, 3, 13, 3, 2, 2
   * - last
     - 0
     - 16

Hold ECO
--------

The ECO's one-corner sessions on the routed and extracted database, before and after its swaps:

.. list-table:: Worst hold and setup (ps), each mode alone at each corner
   :header-rows: 1

   * - Mode and corner
     - Hold before
     - Pins under 5 ps
     - Hold after
     - Setup
   * - func FF
     - +3.2
     - 2
     - +5.0
     - +372.1
   * - func TT
     - +13.5
     - 0
     - +13.5
     - +261.1
   * - func SS
     - +24.6
     - 0
     - +24.6
     - +55.4
   * - shift FF
     - +3.2
     - 2
     - +5.0
     - +7,003.5
   * - shift TT
     - +13.5
     - 0
     - +13.5
     - +6,943.7
   * - shift SS
     - +14.6
     - 0
     - +14.6
     - +6,849.1

Three SDFHx1 went from LVT to RVT (u_tx_fifo0/sram_write[0], u_rx_term1/u_b2_check/ring[1][378] and
ring[1][362]); none was kept back for setup. The scan input paths, 8.9 ps short on the first pass, were
met by global route's repair.

Own checks
----------

``scripts/own_checks.sh`` on the ECO's database passed every check.

- Clock trees (our clock-tree report, extracted parasitics): insertion at SS at most 294.6 ps in func
  (tx_clk) and 329.4 ps in shift (core_clk) against 350; scan_clk legs 94.9 to 95.4 ps, matched within
  0.5 ps; at most 234.5 ps below a mux (core_clk); skew at most 48.2 ps (rx_clk1, SS). The table per
  domain and corner is in the integration notes.
- Utilization 53.13% at the floorplan, 58.55% routed; 70,587 cells; SLVT 22.16% of cells.
- Hold buffers 3.54% of the standard-cell area (6,436 buffers): domain crossing 0.21%, macro pin 0.69%,
  scan stitch 1.10%, B2 parity ring 0.68%, XSBI input port 0.29%, other input port 0.39%, other 0.18%.
- Scan shift of the final netlist: 40 chains, 22,723 flops, 10,797 bits compared, none wrong.
- Four-state simulation of the synthesized and final netlists: no control output unknown in 399 samples.

Worst paths
-----------

``make paths`` wrote the worst setup path of each clock at SS and the worst hold path of each clock at FF
in both modes (``runs/paths/``). Setup: core_clk +55.4 ps (core reset synchronizer to
u_tx_fifo1/write_position[9]), hclk +253.0, rx_clk0 +553.9, rx_clk1 +436.0, tx_clk +412.8 ps in func.
Hold at FF: core_clk +5.3, hclk +8.0, rx_clk0 +5.9, rx_clk1 +5.7, tx_clk +5.0 ps in func, scan_clk
+5.0 ps in shift.

Sign-off
--------

``signoff run signoff/ondangwa_wis.toml -j 10 -D results=<ECO results> --record`` on the ECO's database,
with the views written from it by ``make views`` beside it (the steps of ``make signoff`` after the ECO),
ended in SIGNOFF PASS: 28 checks passed, and lock, frozen, antenna, levels, faults and record had nothing
to judge. lock had nothing to compare in the working tree where it ran; ``signoff run --only lock`` in
the project's own checkout passed 2 of 2 items. A first run of the same database failed one item only:
the pending row of hold in shift at FF, under which nothing failed any more; the row was removed and the
run repeated. The tool's own lines:

::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  gatesim      18 of 18 items passed, 2665 s
    SIGNOFF PASS ondangwa_wis: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``): setup slack +55.4 ps (func, SS, from the core reset synchronizer to
u_tx_fifo1/write_position[9]), hold slack +5.0 ps, power 118.5 mW (workload, func, TT), IR drop 1.813%
(VDD) and 1.495% (VSS), cell area 13,254 um2, 0 routing violations, opens or shorts, no DRC violation judged
(the deck's 258 rules ran on 65 of the die's 324 windows, drawn by the tool; 79,043 markers lie in 18 rules
that the tool does not judge because stock blocks break them too), final netlist equal to the synthesized one and to the RTL, every bench run passing on
both netlists from four starts, 30 of 30 and 19 of 20 mutants caught, 98.60% of lines and 97.74% of
branches covered.
