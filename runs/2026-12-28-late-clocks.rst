Late line clocks at power-up, and the layout of the repaired RTL
================================================================

After the six repairs of run record *RTL repairs after release 1.2*, a power-up in which a line clock
starts late still left counts of events that never occurred (review row R46). This record gives the cause,
the repair and its bench runs, and then the trial layout of the whole repaired RTL with a new feed for the
SRAM clock gates (review row R45).

Cause
-----

``wis_count_xfer`` keeps an unanswered request and its hold register through a reset of its source, so
that hold never changes while hclk may sample it. After ahb_hresetn, the hclk side took every request it
saw once the register file's 8-cycle settling window had ended. A source whose clock is stopped at
power-up keeps its power-up request, hold and accumulator until its clock starts, and for the first two
edges after that its own reset synchronizer may still read released, so it can raise a request with an
accumulator that counted nothing real. That request reached hclk microseconds after the window had ended
and was taken as a delta.

Repair
------

Each counter transfer now has a stale flag in hclk (RTL of commit 5b65eb5). The hclk reset sets it, and it
clears only in a cycle in which no request is seen and the source's reset, read from the raw pin through a
four-stage ``wis_reset_sync`` in hclk, is released. A stale request is acknowledged without being taken.
The raw pin is true while the source clock is stopped, and a source raises a request only in the first
two of the at least 8 cycles of its reset, while the four stages delay the release by at least three hclk
cycles, so the request is seen before the release (specification, Minimum lengths). A source reset in
normal operation does not set the flag, so a request in flight then is still taken, as before. The four
synchronizers (``u_core_reset_seen``, ``u_rx0_reset_seen``, ``u_rx1_reset_seen``, ``u_tx_reset_seen``)
are listed in sign-off's reset crossing.

Bench runs
----------

"Before" is the RTL of commit dcf9380, compiled by each bench's ``run.sh`` from a copy; "after" is the RTL
of commit 5b65eb5.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Run
     - Before
     - After
   * - repair_resets late_clocks, seeds 11 to 18, IDLE_STAGE_DEPTH 4 and 12 (the late clocks per seed are
       in the bench's README)
     - FAIL, 10 of 16: seeds 11, 15, 16, 17 and 18 at both depths, with equal values. Seed 11: port 0
       B3_ERRORS 14, POINTER_NEW_DATA 14, RX_FIFO_OVERFLOWS 189. Seed 18: port 0 B2_ERRORS 400, B3_ERRORS 8,
       POINTER_DECREMENTS 8, port 1 TX_FIFO_UNDERFLOWS 72. Seeds 12, 13 and 14 pass.
     - PASS, 16 of 16
   * - repair_resets, all 15 runs at both depths
     - 20 of 30 pass
     - 30 of 30 pass
   * - Unit reset bench, late_source from a random and from a worst power-up, seed 1, both synchronizer
       models
     - FAIL at the first late_source run (random power-up, ideal synchronizers), where the script stops:
       counters accepted deltas with no event, for example 139 on port 0 counter 11 and 210 on port 1
       counter 6. The earlier cases of that seed passed.
     - PASS
   * - Unit reset bench, every earlier case, seeds 1 and 2
     - not compared
     - PASS

Function sign-off of the RTL of commit 5b65eb5, ``signoff run --only lock,design,bench,coverage,mutants
-j 4``: lock 3 of 3, design 14 of 14, bench 17 of 17 with bench_line_rate_pct 100, coverage 97.65% of
lines and 96.92% of branches, and mutants 2 of 2 items, SIGNOFF PARTIAL as asked. Of 30 mutants 28 were
caught and one proved equivalent, and of 20 control mutants 19 were caught. Two survivors are those of run
record *RTL repairs after release 1.2*: the read-gate latch stuck at 1, which ``tests/proofs/gate_latch.sh``
proves to change no output, and ``u_rx_fifo0.line_break`` stuck at 0, which the traffic bench's rx_oof and
rx_lop catch. The new survivor, ``u_tx_reset_seen.stage[0].value`` stuck at 1, leaves the transfers blind to
tx_rst_n. The top-level testbench starts tx_clk with the other clocks, so it cannot see that. A copy of the
RTL with ``u_tx_reset_seen``'s input tied to 1 fails repair_resets late_clocks seed 18 at both depths (port
1 TX_FIFO_UNDERFLOWS 72) and passes every other run, so the repair bench catches it.

Trial layout: the SRAM gate feed
--------------------------------

The trial of run record *Trial layout of the repaired RTL: hold at the SRAM write-data pins* left hold at
-4.3 ps at FF on two receive FIFO write-data pins after the ECO's swaps. Three flows of the RTL of commit
5b65eb5 ran in the main working tree at 8 flow threads (``make eco``), each from the stage that its change
touched. Synthesis and placement ran once.

- Feed net chosen by the nearest driver (commit 6078288). The tree stage took, for each SRAM gate, the leaf
  feed net whose driver lay nearest the gate. The receive registers sit in the west strip and the SRAMs
  near the centre, so the nearest receive feed driver lay 57.5 to 62.0 um from each write gate, against
  about 47 um on the trial. The run was stopped in global route, untimed, since the gates hung further out
  than before.
- Feed one level above the leaf (commit 859ebb8 onward), as judged in run record *SRAM gate feed study*.
  The tree stage inserted 3,406 hold buffers, global route 1,350, with no overflow. Detailed routing ended
  with 0 violations after 1 h 23 min 43 s (30.3 GB). The hold ECO's first timing read, at FF in both modes,
  -11.8 ps and 42 register endpoints under 5 ps, all but two at receive FIFO write-data pins, and its swaps
  left 27 under the 8 ps target, the worst at -4.26 ps (u_rx_fifo0 bank 0 ``wdata_in[63]``), with every
  cell of those paths already RVT. The run was stopped before the buffer step.

Trial layout: extra hold margin at the receive FIFO write pins
--------------------------------------------------------------

On both layouts of the repaired RTL, global route's hold repair had left every receive FIFO write-data pin
at 10 ps or more on its estimate, and the extraction read -12.9 and -11.8 ps at FF before the swaps, a
difference of about 22 ps, while the other SRAM pins kept their margin. Global route's repair therefore gives
the four receive FIFO write clock pins 25 ps more hold uncertainty (33 ps in place of the clock's 8 ps)
through ``set_clock_uncertainty -hold`` on those pins, and takes it off again before the SDC is written
(``ROUTE_SRAM_HOLD_EXTRA``, commit 5769fe1). A session on the routed database above, at FF in func, read
-11.8 ps at ``wdata_in[63]`` of u_rx_fifo0 bank 0, -28.8 ps with 25 ps on the pin's clock, and -11.8 ps
again once it was taken off, so OpenSTA applies a pin's uncertainty in place of its clock's and the
repair sees it. The flow ran again from global route on the same tree.

- Global route inserted 1,741 hold buffers, against 1,350 without the margin, with no overflow (19 min 39 s).
- ``scripts/hold_buffers.tcl`` on its database: 5,686 hold buffers, 3.13% of 13,257.3 um2 of standard
  cells (release 1.2: 3.42%), of which 1,047 at SRAM pins (0.58%, release 1.2: 0.78%).
- Detailed routing ended with 0 violations after 1 h 5 min 6 s (30.3 GB).
- The hold ECO's first timing, one mode and corner a session on the flow's extraction, read at FF in both
  modes a worst hold of +2.2 ps, with one register endpoint under 5 ps (``wen_in`` of u_tx_fifo0 bank 0),
  and no receive FIFO write-data pin under 5 ps. At SS hold was +22.0 ps (func) and setup +243.6 ps; at TT
  hold +13.7 ps.
- One swap (``u_tx_fifo0/sram_write[0]`` to RVT) took that pin to 12.2 ps. After the swaps the worst hold
  at FF was +5.0 ps in both modes, 52 endpoints in func and 53 in shift lay under the 8 ps target, and no
  pin was under the 5 ps margin, so the buffer step did not run. No pin was over its slew limit at SS or
  its clock-pin limit at TT.

Sign-off of the ECO's database, in two runs side by side with ``make views`` (``signoff run --only``, its
own ``--out`` each), with the sign-off configuration of this record's commit:

- ``--only slack,clocks,electrical,routing,parasitics,corners -j 8``: all 6 passed (slack 36 of 36, clocks
  22 of 22, electrical 13 of 13, routing 6 of 6, parasitics 3 of 3, corners 11 of 11), with setup slack
  0.24363 ns and hold slack 0.005041 ns, SIGNOFF PARTIAL as asked.
- ``--only size,equiv,rtl,structure,crossings,placement,macros,grid,antenna,sdc,constrained,exceptions -j
  4``: placement 4 of 4, size 2 of 2, structure 7 of 7, equiv 6 of 6, crossings 10 of 10 (the four hclk
  reset synchronizers under the reset scheme), grid 7 of 7, macros 7 of 7, exceptions 3 of 3, sdc 25 of
  25, constrained 19 of 19 and rtl 6 of 6 passed, antenna not applicable, SIGNOFF PARTIAL as asked.

Not run on this database: drc, lvs, power, ir, gatesim, the function checks (run on the RTL above),
rebuilt, goals and record, and the own checks. It is a trial, not the release run.
