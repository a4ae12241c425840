Hold at global route
====================

The flow's last hold repair runs at global route, with a 10 ps margin on the parasitics that global
routing estimates. On the first full pass (commit a93fc08) sign-off then read hold at FF of -8.9 ps in
shift and +2.6 ps in func (run record *Hold gap and the hold ECO*). This record measures what the
estimate misses against the extraction, and sets the global-route repair from it.

Estimate against extraction
---------------------------

``scripts/hold_slack_dump.tcl`` wrote the hold slack of every endpoint under 60 ps twice, in the flow's own
two-corner session and with its own SDC: on ``5_1_grt.odb`` with the global-route estimate, and on
``6_final.odb`` with the flow's extraction (``6_final.spef``), both of the first full pass. The reference
registers of the port budgets are the same in both SDC files, so the difference is the parasitics alone.

.. list-table:: Change of hold slack from global route to extraction, endpoints under 30 ps at global route
   :header-rows: 1

   * - Corner
     - Endpoints
     - Mean (ps)
     - Median (ps)
     - 5% lose more than (ps)
     - 1% lose more than (ps)
     - Worst (ps)
   * - fast
     - 38,708
     - -0.64
     - -0.66
     - 2.79
     - 5.16
     - -18.54 (scan_in[22] to u_rx_term1/u_pointer/candidate[2]/SI, 16.93 to -1.61)
   * - slow
     - 15
     - +2.46
     - +2.78
     - n/a
     - n/a
     - -2.87

After the scan_in[22] path, the next eleven endpoints lose 9.8 to 10.5 ps; they are B2 ring, counter
hold and synchronizer paths. Twelve endpoints ended under 5 ps.

At global route the fast corner held 5 endpoints under 10 ps after repair, 450 under 10.5 ps, 981 under
11 ps, 2,254 under 12 ps, 3,936 under 13 ps and 8,667 under 15 ps. A margin that covered the worst loss
would buffer thousands of endpoints for the dozen that need it, and each buffer lengthens the detailed
route, which already takes over three hours. The margin stays at 10 ps, and the few endpoints that fall
short after extraction go to the hold ECO, which times the extracted block as sign-off does.

Port budgets
------------

The port budgets are the one systematic part: sign-off chooses the reference register of each budget
again on the routed tree, and on the first full pass took one whose early arrival at FF was 7.2 ps
earlier than the flow's, which every scan_in path lost. Global route's hold repair now reads every
minimum port delay that counts from a register 10 ps tighter (``PORT_HOLD_ALLOWANCE``,
``flow/route_pre.tcl``), and ``flow/route_post.tcl`` restores the delays before the flow writes its SDC.
A test session on the rebuild's tree-stage database (placement parasitics) read scan_in[22] at -2.75 ps,
-12.75 ps with the allowance and -2.75 ps once restored, and scan_out[3] at 205.31, 195.31 and 205.31 ps.
OpenSTA keeps the lower of two minimum delays given with ``-add_delay``, so the restore unsets each first;
without that the test read -12.75 ps after the restore.

.. list-table:: Global route of the rebuild (tree T3, 8 threads)
   :header-rows: 1

   * - Run
     - Minimum port delays tightened
     - Endpoints under the margin before repair
     - Hold buffers inserted
     - Repair time
   * - without the allowance
     - 0
     - 1,519
     - 1,447
     - 536 s
   * - with the allowance (commit 247876b)
     - 441
     - 1,702
     - 1,614
     - 451 s

What was run and what was not
-----------------------------

- Run: the two dumps of the first full pass, the test session above, and the rebuild's global route with
  the allowance, whose detailed route followed.
- Not run: a global route with a wider margin, for the cost counted above.
