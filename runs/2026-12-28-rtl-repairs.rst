RTL repairs after release 1.2
=============================

Six defects were found at the ports of the block built from release 1.2's RTL with the register-file
patch, each failing from every start state tried (review rows R39 to R44). Each is repaired in the RTL at
its cause, and each has a run in one of two new top-level benches, ``tests/repair_resets`` and
``tests/repair_traffic``, which drive the block only at its ports. Both benches build the block at
IDLE_STAGE_DEPTH 4 and 12 with every flop and SRAM at a random power-up value, and ``make test`` runs them.
The top-level testbench releases ahb_hresetn just after the first hclk edge at power-up, the
specification's minimum.

The release 1.3 ECO (AHB ERROR response on release 1.2's database) is not part of the repaired RTL. The
top-level testbench still reads ID 0x4F570001 and expects OKAY at every address, so the ERROR response
would fail it. Its patches and scripts run at commit c01f7bc and are outside the build and CI.

Causes and repairs
------------------

- R39, phantom counts and latches after power-up. A counter request raised by the power-up state, and
  the alarm synchronizers still carrying the state from before the line and core resets acted, reached
  the register file after a one-edge ahb_hresetn. The register file now settles for 8 hclk cycles after
  ahb_hresetn rises. ALARM reads 0, no latch is set and every counter transfer's hclk side stays in reset
  in that time (``wis_regs``, ``count_rst`` in the top).
- R40, a fault that begins inside a frame. Both engines end a frame at the first control block that is
  not a terminate, as the clause 49 receive rule does (``wis_rx_engine``, ``wis_tx_engine``). On receive
  the block is passed and idles may follow it. On transmit it is replaced by an error block and the
  frame is counted in TX_FRAMES_CUT, and the following ordered sets are thinned as any run between frames.
- R41, payload joined across a break. OOF, LOF, LOP-P, AIS-P, a new data flag and a J1 that cuts short an
  SPE now flush the receive FIFO from the line side, through a new level ``line_break`` beside
  ``line_need`` (``wis_rx_term``, ``wis_rx_fifo``). The flush restarts the gearbox, block lock,
  descrambler and staging, while frame state, rescrambler and output stage run on, and a frame in
  progress ends with a counted error block.
- R42, ports reopened by a held line reset. The clock monitor's line-clock toggle has no reset and runs
  through line resets (``wis_clock_monitor``). The own four-state check starts the three toggle flops at a
  random 0 or 1 and no other flop.
- R43, stale transmit payload after a clock stop. The transmit FIFO's core side rejoins the line side
  (state REJOIN) when the clock loss clears and keeps the stream it began alone, and read data is
  qualified with the line side's flush (``wis_tx_fifo``). The receive FIFO has the same read window, but
  its core side reads nothing while alone, so it was left unchanged.
- R44, a missed drop count. A start block that meets a full output stage inside a frame ends the frame
  with a counted error block, and its own frame is dropped and counted in RX_FRAMES_DROPPED.

Bench runs
----------

Each run at IDLE_STAGE_DEPTH 4 and 12. "Before" is the RTL of commit 59dd031 (release 1.2's RTL), compiled
by each bench's ``run.sh`` from a copy; "after" is the repaired RTL of commit cba29d5, which later commits leave unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Run
     - Row
     - Before
     - After
   * - power_up, seeds 1 to 4
     - R39
     - FAIL, all 8. ALARM_LATCH 0x2F to 0x7E, 13 to 17 of 30 counters wrong (B2_ERRORS 1,270 with seed 1)
     - PASS, all 8
   * - resets_alone
     - R39
     - PASS
     - PASS
   * - rx_fault, tx_fault
     - R40
     - FAIL, all 4. Receive: an error block, then 22,274 idles in a row. Transmit: no error block, 0 of
       5,800 blocks are local faults
     - PASS, all 4
   * - rx_oof, rx_lop
     - R41
     - FAIL, all 4. Invalid sync headers, unknown types and data outside a frame at the mapper
     - PASS, all 4
   * - line_reset_hold
     - R42
     - FAIL, both. map_txN_ready 1 in 301 cycles of a 2 us tx_rst_n, map_rx0_valid 1 in 300 cycles of a
       2 us rx_rst0_n, tx clock lost and LOS latched
     - PASS, both
   * - tx_clock_stop
     - R43
     - FAIL, both. The stream after the clock returns is not the one started at the core reset
     - PASS, both
   * - rx_drop_count
     - R44
     - FAIL, both. The drop reads add up to 3 for 4 frames that the mapper never saw
     - PASS, both

resets_alone passes on release 1.2's RTL, since one reset at its minimum from a settled start added no
phantom count there. It was seen to fail on a broken copy of the repaired RTL in which the receive FIFO
reports an overflow while its line side is held: ``port 0 RX_FIFO_OVERFLOWS reads 5, expected 0`` after
core_rst_n alone, and 7 after rx_rst0_n alone.

tx_clock_stop does not check the payload of the first 8 tx_clk cycles after the clock returns, since a
word that the builder held when the clock stopped can still reach the line (specification, Flush). It
finds the defect through the second flush that followed.

Function sign-off and other checks on the repaired RTL
------------------------------------------------------

- ``signoff run --only lock,design,bench,coverage,mutants -j 5`` at commit aef2a81: lock, design, bench 17
  of 17, coverage 3 of 3 and mutants 2 of 2 passed, with bench_line_rate_pct 100. Coverage reached 97.65%
  of lines and 96.90% of branches, and 29 of 30 mutants and 19 of 20 control mutants were caught. The survivors were the read-gate latch of
  an SRAM stuck at 1, which ``tests/proofs/gate_latch.sh`` proves to change no output, and control mutant
  107, ``u_rx_fifo0.line_break`` stuck at 0. A copy of the RTL with ``line_break`` never set fails
  rx_oof and rx_lop of the traffic bench at both depths, so the repair bench catches it. The top-level
  testbench has no payload break.
- The top-level testbench built by Verilator from the RTL with random power-up state
  (``--x-assign unique --x-initial unique``, ``+verilator+rand+reset+2``): all 9 runs passed from seeds 1, 2
  and 3 (27 runs).
- ``signoff run --only gatesim`` on the synthesized netlist of the trial flow below: the 9 runs of the
  top-level testbench passed from three random starts and from all ones (36 runs, 9 of its 10 items). The
  tenth item, the final netlist, stopped because no routed database existed yet (``files.odb: there is no
  file``), so gatesim as a whole is not passed.
- The own four-state check on the synthesized netlist of the repaired RTL passed, with 399 samples of 9
  control outputs after every reset was released.
- ``make test`` passed in 5 min 16 s with the flow running beside it.

Trial flow
----------

The flow of the repaired RTL ran by ``make eco`` in the main working tree at 8 flow threads, with the flow
inputs of commit cba29d5 (no flow input changed after it). It is a trial and not the release run. A first
start of it was stopped at placement and the placement stage run again, because a ``make timing`` started
beside it found the placement stamp of the earlier build out of date and ran the placement steps a second
time in the same folder. The figures below come from the second start.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (run record *Release 1.2*)
     - Repaired RTL, trial
   * - Synthesized cells
     - 57,839
     - 58,071
   * - Floorplan check
     - 9 of 9, 53.16% utilization
     - 9 of 9, 54.3% utilization, 22,755 flops on 40 chains, longest 581
   * - Placed timing at SS, flow's estimate (``make timing``)
     - not recorded
     - core_clk +213.6 ps, worst hold -5.9 ps (scan_clk, before the tree's repair)
   * - After the tree stage's repair
     - setup +219.9 ps, hold +8.0 ps
     - setup +213.6 ps, hold +7.4 ps, 4,318 hold buffers
   * - Detailed route
     - 6 iterations, 0 violations
     - 8 iterations (29,241, 4,474, 3,432, 272, 25, 11, 11, 0), 0 violations
   * - After the hold ECO, flow's timing (``eco_timing.log``)
     - setup +225.6 ps, hold +5.1 ps at FF
     - setup +263.9 ps at SS; hold -4.3 ps at FF in both modes, 2 endpoints under 0, +13.5 ps at TT, +15.2
       ps at SS; 0 pins over their slew limit
   * - Whole flow to the hold ECO
     - 4 h 17 min to the views
     - 3 h 2 min

``signoff run --early`` on the placed database passed lock, placement, exceptions, sdc and constrained.
On a scratch folder that named the placed database as the final one, ``signoff run --only
structure,crossings`` passed 7 of 7 and 10 of 10, the crossings with the new ``line_break`` level in the
flush handshake entry. That is not sign-off, which reads the routed database.

The hold ECO's swaps left 16 endpoints under their 8 ps target at FF in shift, all SRAM write-data pins,
with "no more cells to swap on its worst path", and two of them below 0 (-4.3 ps). The swap ECO cannot
mend them. Views, sign-off and the own checks were not run on this database.
