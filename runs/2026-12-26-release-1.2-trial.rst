Trial run of release 1.2
========================

At release 1.0 the SRAMs drew 91.1 of the block's 118.6 mW at TT on the workload, 69.8 mW of it for the
1.345 pJ that their Liberty charges on every edge of wclk and rclk. Release 1.2 gates each of the 32 SRAM
clock pins by the enable that the macro samples, and carries the flow of release 1.1 with it. It also
holds the four mapper handshake outputs at 0 by the raw core_rst_n, the fix for the gate-level simulation
miss of the release 1.1 trial (review row R31). This run is the first full build of that RTL.

The run was ``make signoff SIGNOFF_JOBS=10`` in the main working tree at 8 flow threads, on commits
95feec7 and 37f3633. The placed database came from 95feec7. The tree stage of 95feec7 stopped in the scan
reorder, which 37f3633 fixed, and the same command then ran from the tree stage on. The other commits
before the sign-off run changed tests and documents only.

RTL
---

``wis_sram_2clk`` puts a ``wis_clock_gate`` in front of wclk and another in front of rclk, enabled by
write_enable and read_enable. The read-data register stays on the ungated read clock. The locked
testbench passes on the RTL (bench 17 of 17, line rate 100), as do coverage and the unit reset bench.

Sign-off's mutation run drew one mutant in the new logic, the read gate's latch of
``u_rx_fifo0.gen_bank[0].u_sram`` stuck at 1, and no test caught it. An edge that the gate removes finds the
macro's own enable low, so the mutant costs power and changes no output. ``tests/proofs/gate_latch.sh``
proves this for the read and the write gate by k-induction (10 s and 9 s), and its broken variant (latch
stuck at 0) fails on read_data at step 3.

Clock gates in the flow
-----------------------

Synthesis maps each gate to ICGx1. Before global placement each SRAM gate becomes an ICGx5 SLVT and is
held just outside its macro's pin edge, so that the enable logic is placed towards it. The tree stage
takes the gate's clock input off the tree, not the macro pin, and after the tree feeds it from the input
net of the nearest register leaf, where release 1.1 put a BUFx12f. The gate-to-pin net is kept.

The enables decoded in the cycle of the access are on the read sides. At placement (``make timing``) the
worst of the 32 gate enables read +406.2 ps at SS, on the read gates of receive FIFO 1, and core_clk's
worst setup was +208.9 ps. The flow therefore went on.

Scan reorder
------------

With the gates held at their pins the placement changed, and placement's repair buffered the output of
the rx_clk1 reset synchronizer, whose QN also fed the SI of the next flop in chain 37. The tree stage's
scan reorder traced each chain only through direct SI loads and stopped:

::

    Error: cts.tcl, 90 scan_reorder: the chain from scan_in[37] does not reach scan_out[37]

The trace now follows up to four levels of buffers from a QN to the next SI. The restitch connects each SI
to the QN net directly again, so the buffer keeps only its functional loads.

Tree and route
--------------

The tree stage sized 29 split register-file gates from ICGx2 to ICGx3 in LVT against its 68 ps estimate
limit (84.7 ps before, 68.0 ps after). No SRAM gate needed a larger size. Global route's final slew repair
found 29 violations and fixed them with 9 resized cells and 42 buffers. Detailed routing took 1 h 20 min
for the step (router 4,779 s, iterations 27,487, 4,493, 3,126, 224, 36, 32, 7, 1 and 0 violations), 14
minutes longer than the release 1.1 trial.

The ECO's slew steps made no swap in either mode:

::

    eco_slew: ondangwa_wis_func TT: 0 clock pins over 98% of their limit, 0 drivers swapped, 0 pins left
    eco_slew: ondangwa_wis_func SS: 0 pins over 98% of their limit, 0 drivers swapped, 0 pins left
    eco_apply: 16 cells swapped, 0 kept for setup

Its hold step swapped 16 cells in each mode at FF. Two SRAM data pins stayed under its 8 ps target with no
cell left to swap (u_rx_fifo0 bank 0 wdata_in[51] at 3.41 ps from -5.01 ps, bank 1 at 7.07 ps).

Views
-----

``make views`` stopped in shift at SS on the first attempt:

::

    Error: views_liberty.tcl, 263 views_liberty: no timing found for the model arc 'core_rst_n scan_clk setup rise'

core_rst_n now reaches the four handshake outputs as well as its synchronizer. The search for each
input's worst path kept one path per clock group, which was the path to an output, so the
synchronizer's bounded arc had no figure. The search now keeps every endpoint. The models then carry a
combinational arc from core_rst_n to each of the four outputs, and ``make model-top`` passed all 18 port
groups on them.

Clock trees and hold
--------------------

Our clock-tree report on the final database (own checks, extracted):

.. list-table:: Clock trees of the release 1.2 trial (ps)
   :header-rows: 1

   * - Domain
     - Insertion SS func
     - Insertion SS shift
     - Skew, worst corner
     - Sink slew TT
   * - core_clk
     - 285.1
     - 323.4
     - 53.9
     - 32.9
   * - rx_clk0
     - 263.7
     - 296.6
     - 43.7
     - 32.3
   * - rx_clk1
     - 279.6
     - 300.3
     - 58.4
     - 32.4
   * - tx_clk
     - 288.1
     - 317.3
     - 53.4
     - 36.5
   * - hclk
     - 247.0
     - 288.9
     - 41.8
     - 51.9

The scan_clk legs differ by 0.7 ps at SS. The release 1.1 trial had its largest shift insertion at 329.0 ps.
The SLVT share is 21.49% of 70,550 cells. Hold buffers take 3.55% of standard-cell area (6,445 buffers),
and those for SRAM inputs 0.65% (1,188), against 0.64% at release 1.0.

SRAM clock activity
-------------------

``scripts/sram_clock_activity.py`` reads sign-off's activity annotation of the workload and compares each
gate's output with its clock input. Over all 32 pins the macros now see 704.1 rising edges per us, against
25,953 on the ungated clocks (2.71%). A receive FIFO bank sees 12 to 15 edges per us on each pin (1.2% to
2.3% of its clock), and a transmit FIFO bank 25 edges per us (2.5% of core_clk on wclk, 4.0% of tx_clk on
rclk).

Sign-off
--------

The full ``signoff run`` on the ECO's database (``-j 8``, started by hand beside ``make views`` and the
own checks, 1 h 19 min) ended in SIGNOFF FAIL with 28 checks passed:

::

    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 4516, recorded as 4500 (within 0.02)
            fail power_mw: 50.091, recorded as 118.58 (within 2.37)
            fail setup_slack_ns: 0.25895, recorded as 0.03744 (within 0.02)
    SIGNOFF FAIL ondangwa_wis (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Rebuilt ran before ``make views`` had written the LEF. With the new views committed, ``signoff run --only
rebuilt`` on the same database passed 7 of 7. Record compares with release 1.0's ``runs/signoff.csv``,
and its three misses are the intended change in power, a setup figure that moved far to the safe side, and
16 more excepted endpoints. The release run renews the record with ``--record``.

Gatesim passed 18 of 18 on both netlists from all four starts, so the gating of the handshake outputs by
the raw core_rst_n (review row R31) cleared the miss of the release 1.1 trial. The mutants check passed
with 29 of 30 mutants and 20 of 20 control mutants caught. The survivor is the gate latch above.

.. list-table:: Sign-off figures, release 1.1 trial against release 1.2 trial
   :header-rows: 1

   * - Figure
     - Release 1.1 trial
     - Release 1.2 trial
   * - Power at TT on the workload
     - 118.58 mW
     - 50.09 mW
   * - SRAMs (16, with 1.2 mW each stated)
     - 91.10 mW
     - 23.18 mW
   * - Sequential cells, clock network, combinational
     - 13.19, 11.70, 2.59 mW
     - 13.19, 11.09, 2.64 mW
   * - Setup at SS in func, hold at FF
     - +27.6 ps, +5.0 ps
     - +258.9 ps, +3.4 ps
   * - Worst clock-pin slew at TT
     - 53.2 ps
     - 51.9 ps
   * - Static IR drop at TT, VDD and VSS
     - 1.73%, 1.31%
     - 0.74%, 0.71%
   * - Cells, cell area
     - 69,926, 13,199.2 um2
     - 70,550, 13,245.2 um2

The SRAMs' 23.18 mW are their stated 19.2 mW plus 3.98 mW from Liberty. The worst setup path is again
launched by the core reset synchronizer, now into ``u_tx_engine1/u_packer``, and its reset buffers are
placed differently from the 1.1 trial's. The 231 ps difference was not analysed further. Hold at FF is
3.4 ps at the SRAM data pin that the ECO could not take to its 8 ps target.

Own checks
----------

``scripts/own_checks.sh`` on the ECO's database passed every check that it could run at the time: clock
trees at three corners in both modes, utilization (53.16% at the floorplan, 58.52% routed), SLVT share,
hold buffers, the new SRAM gate check, scan shift (0 of 10,797 bits wrong), four-state on both netlists and
the mode change (0 of 10,797 scan bits wrong, 63 frames after the change). Its hand-off SDC and model
checks failed because they started before the views and the sign-off report existed. ``make model-top``
on the finished views then passed all 18 port groups, and ``make handoff-sdc`` against the finished report
gave all 24 worst slacks within 0.05 ps.

Not done in this run
--------------------

- The run was not one unbroken ``make signoff`` from a clean checkout. The release run is.
- The integration notes' tables from ``scripts/integration_tables.sh`` were not renewed from this database.
- Against release 1.0's LEF, 129 of 516 pins moved by up to 0.24 um, 121 of them among port 0's mapper
  pins, because the floorplan spreads the mapper pins over the engines' region, whose size follows
  synthesis.
