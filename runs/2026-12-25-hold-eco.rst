Hold gap and the hold ECO
=========================

The first full pass left one sign-off item open, hold in shift at FF, and func hold at FF only 2.6 ps
above zero, while the flow, with a 10 ps hold margin, reported every clock met at both corners except
one shift path at -1.6 ps. This run finds where the flow and sign-off part, and closes hold on the routed
database of commit a93fc08 with a scripted ECO stage.

Where the flow and sign-off part
--------------------------------

We timed the same endpoints on the same routed database (base variant, 6_final.odb) in four ways. The
flow's final report loads both corners in one session and reads the SDC that the flow wrote at the tree
stage. Sign-off loads one corner and one mode, and sources the committed SDC again. The one-corner
sessions below were set up as sign-off's (libraries of that corner only, the mode's SDC, the clock gates'
register libraries without the 'when' condition of their clock arc), once on the flow's own extraction
(6_final.spef) and once on sign-off's (parasitics/FF.spef of the full run).

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Endpoint
     - Flow final report (SS and FF, SDC of the tree stage)
     - One corner, shift SDC, flow extraction
     - One corner, shift SDC, sign-off extraction
     - Sign-off (full run)
   * - scan_in[22] to u_rx_term1/u_pointer/candidate[2]/SI
     - -1.61
     - -8.88
     - -8.88
     - -8.9
   * - scan_in[37] to u_rx_term1/u_framer/oof_cycles[16]/SI
     - +8.99
     - +1.64
     - +1.64
     - +1.6
   * - u_rx_term1/u_b2_check/ring[0][96]/D
     - +2.61
     - +2.61
     - +2.61
     - +2.6

Two causes show:

- Parasitics are not one of them. The flow's extraction and sign-off's give the same slack to the
  hundredth of a picosecond.
- The scan port budgets count from the register nearest the mean clock arrival. The flow's SDC fixes
  that register at the tree stage, from placement parasitics: u_tx_fifo0/sram_write_data[62]. Every later
  stage reads the SDC as written, with that reference pin. Sign-off chooses again on the routed tree and
  takes u_rx_term1/path_data[6]. At FF its early clock arrival is 183.0 ps against 190.2 ps for the flow's
  reference, and the scan_in paths lose those 7.2 ps of hold (7.3 ps in slack). A session with
  both corners that sources the SDC again (its reference u_tx_build0/u_b2_ring/bank[701]) reads -9.16 ps,
  within 0.3 ps of sign-off, so the number of corners loaded matters little here.
- Func hold at FF reads the same 2.6 ps in the flow as in sign-off. The flow repaired it at global route
  with a 10 ps margin on estimated parasitics, and the extracted routing took 7.4 ps of it away. The
  estimate is optimistic for hold on these short ring paths.

The earlier ECO attempt timed shift with the stock register libraries, in which OpenSTA passes no clock
edge through a clock gate whose SE is held at 1. The registers behind clock gates then had no clock, the
mean arrival moved, and that session read the scan_in[22] path at -5.4 ps.

The fix
-------

The flow's last hold repair is now the hold ECO stage (make eco, run by make signoff). It times each mode
alone at each corner as sign-off does (flow/eco_timing.tcl, six one-corner sessions on the flow's
extraction), so its hold figures are sign-off's. Every register or SRAM input pin short of 5 ps in any mode
and corner gets a chain of BUFx2 cells sized to bring it to 8 ps at the corner that found it, if setup at
the slow corner allows. The 3 ps between target and margin covers the rerouted wires of the changed nets.
The frozen stages (synthesis to finish) stay as they are.

Routing the changed nets
------------------------

The first ECO attempt removed the filler cells of 6_final.odb before its edits, and its detailed route
reported 772,852 violations at 30% of the first iteration. A detailed route of the unchanged 6_final.odb
with the filler cells in place reported 511. The stage now starts from 5_2_route.odb, the routed database
before filler insertion, so nothing is removed, and the flow's own filler, final report and GDS steps
follow on the variant eco.

Starting from 5_2_route.odb, the detailed route reported 529 violations at 30% of its first iteration and
820 at 70%, in line with the route of the unchanged database, but then stopped twice on the same pin:

::

    [ERROR DRT-1231] Pin u_tx_engine0/select_block\[60\]$_SDFFCE_PN0P_/SE does not have access point

The pin's cell lies at (154.4, 129.1) um, more than 60 um from every new buffer, and its net (the scan
enable tree) was untouched. Taking the wires of that net alone off, and routing again, stopped at the same
pin. The stage now takes the wires off every net with a pin within 5 um of such a pin's cell and routes
again, up to four attempts, and a pin found so by an earlier run can be given to it in ECO_ACCESS_PINS, so
that the first attempt already starts without those wires.

.. list-table:: Detailed-route attempts of the ECO (8 threads)
   :header-rows: 1

   * - Run
     - Cleared before the route
     - Stopped on (DRT-1231)
     - Time to the stop
   * - 1 and 2
     - nothing, then the SE net alone
     - u_tx_engine0/select_block[60]/SE, twice
     - about 30 min each, on a loaded machine
   * - 3, attempt 1
     - 613 nets around select_block[60]
     - u_rx_engine1/u_scrambler/out_block[34]/SE
     - 55 min
   * - 3, attempt 2
     - 487 more nets around out_block[34]
     - u_rx_term1/b1_parity[7]/D, u_rx_term1/u_b2_check/bank[1][230]/SI,
       u_tx_build0/u_b2_ring/bank_head[11]/SE
     - 60 min
   * - 3, attempt 3
     - 948 more nets around those three
     - u_rx_engine0/head_block[10]/D, u_rx_engine0/u_scrambler/out_block[16]/D
     - 62 min
   * - 3, attempt 4
     - 1,215 more nets around those two
     - stopped by hand after 3 minutes, since it could not end in this session
     - n/a

Every pin that stopped the router belongs to an untouched net far from the new buffers, so the router's
pin access on a database with wires fails in places that its first route passed, and clearing the wires
around each pin only moves on to the next one: seven pins in five attempts, each attempt further into
the route. Each attempt costs nearly an hour because the router
works its first iteration over every tile. No ECO database was written in this session, and the hold
item stays open with the first pass's figure.

Buffers before the detailed route
---------------------------------

The stage now puts the ECO's buffers into the global-routed database of the same placement
(5_1_grt.odb), with every other cell locked and the changed nets routed globally again, and the flow's
own detailed route, fill, final report and GDS steps follow on the variant eco. The endpoint lists still
come from the routed and extracted block. That costs one detailed route of the whole block (3 h 24 min on
the first pass, on a loaded machine) in place of an hour per attempt with no bound on the number of
attempts. On the first pass's databases the edits took about a minute, and the detailed route's first
iteration read 4,921 violations at 30% after 3 min 35 s, as the flow's own route did (4,977).

What was run and what was not
-----------------------------

- The one-corner timing sessions of the ECO (flow/eco_timing.tcl, six sessions) on the routed first
  pass: func FF worst hold +2.6 ps (11 register pins under 5 ps), func TT +13.7, func SS +23.2, shift FF
  -8.9 (16 pins), shift TT 0.0 (1 pin), shift SS +8.6. Worst setup +48.3 ps (func SS). These equal the
  full sign-off run's figures.
- The ECO's edits: 17 BUFx2_ASAP7_75t_R on 16 pins (two on scan_in[22]'s path), placed with every other
  cell locked, 33 nets taken off for routing.
- Not run: the ECO's final report, its sign-off run and its own checks, since no routed ECO database
  exists.

Threshold-voltage swaps in place of buffers
-------------------------------------------

A buffer needs wires, and on this block every new wire costs a detailed route of three hours or more. The
hold ECO now swaps cells for their RVT twin instead (``flow/eco_pick.tcl``, ``flow/eco_setup.tcl``,
``flow/eco_apply.tcl``). ASAP7's RVT, LVT and SLVT flavours of a cell have the same size, pins and
obstructions in their LEF; only the threshold-voltage layers differ. A swap therefore needs no placement
and no routing, and the extraction stands. In a one-corner session at FF on the first pass, swapping the
two SDFHx1 of u_rx_term1/u_b2_check/ring[0][80] to ring[0][96] to RVT raised that path from +2.61 to
+14.01 ps: the launch register's clock-to-output grew from 29.96 to 37.36 ps and the capture register's
hold time fell from 4.81 to 0.80 ps.

For each register pin short of 5 ps in a mode at a corner, the session of that mode and corner swaps, one
at a time, the capture register, the launch register and then the cells between them on the current worst
path, until the pin reaches 8 ps or no cell is left to swap. A swap that lowers the pin's slack is undone:
an RVT register's hold time on SI can be the longer one (u_tx_build0/u_b2_ring/ring[902]/SI fell from 4.19
to 1.52 ps on its first trial). The table below comes from that version, which tried RVT alone. The stage
now tries each other flavour (RVT, LVT, SLVT) and keeps the one that raises the pin most, unless it lowers
the hold of the paths that start at the cell under the target; on the first pass's shift FF list this
chose the same 19 RVT swaps and left the same five pins. Clock-network cells are never swapped. Sessions at SS in each mode then
time the paths through every swapped cell; a cell whose paths fall under 30 ps of setup keeps its flavour.
The swaps go into the filled database, and the flow's final report and GDS steps follow.

.. list-table:: The swap ECO on the first full pass (databases of a93fc08, 2 threads a session)
   :header-rows: 1

   * - Mode and corner
     - Pins under 5 ps
     - Swaps
     - Pins left under 8 ps
     - Worst hold before (ps)
     - Worst hold after (ps)
   * - func FF
     - 11
     - 16
     - 0
     - +2.6
     - +5.0
   * - shift FF
     - 16
     - 19
     - 5
     - -8.9
     - -5.7
   * - shift TT
     - 1
     - 1
     - 1
     - 0.0
     - +3.0

In all, 19 cells were swapped (every one an SDFHx1 from LVT to RVT), none was kept back for setup, and
setup at SS stayed at +48.3 ps in func. The other corners read func TT +13.6, func SS +23.2 and shift SS
+14.5 ps afterwards. The stage took 27 minutes, 8 min 27 s of it the final report.

The five pins left short are all scan_in paths: the port, one or two BUFx2 that are RVT already, and
the head register of the chain, whose RVT twin has the longer SI hold time. Swapping cannot mend them;
only more delay on the port path can. On the rebuild they are to be met before the ECO, by global
route's hold repair with the port budgets 10 ps tighter (run record *Hold at global route*).
