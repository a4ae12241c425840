Ondangwa-WIS integration notes
==============================

Ondangwa-WIS goes to the top as one flat hard block, ``ondangwa_wis``, of 178.578 x 178.740 um in ASAP7.
It holds 16 two-clock SRAMs and 70,587 cells after routing (rebuild with the new tree, flow inputs of e8b9e55). It takes five
mutually asynchronous functional clocks and one scan clock, routes its signals on M1 to M7 and joins the
top's supply on M8 and M9. The ports, registers and handshakes are specified in the interface note and the
design behind them in the specification. These notes give what the top needs to place, power, clock and
time the block.

The hand-off views (LEF and Liberty under ``views/``) come from the routed and hold-repaired database of
the rebuild with the new clock tree, whose flow inputs are those of commit e8b9e55, and so do the clock-tree
table and the hold figures below (run record *Rebuild with the new tree*). Tables that name a93fc08 come
from the routed database of the first full pass and were not measured again on the new database; the
block is the same RTL and outline, but its tree, hold buffers and parasitics differ.

Hand-off views
--------------

``make views`` writes the views from a routed database that already holds its final files. It builds no
flow stage. The abstract and the six timing models are also committed with the project, and the sign-off
configuration checks that a rebuild gives the same files.

.. csv-table::
   :header: "View", "Content"
   :widths: 30 70

   "``ondangwa_wis.gds``", "The flow's GDS."
   "``ondangwa_wis.v``", "Netlist with the physical-only cells (fillers, taps, end caps, antenna cells)."
   "``ondangwa_wis_logic.v``", "Netlist without them."
   "``ondangwa_wis.lef``", "Abstract with the signal pins, the supply pins on M8 and M9 and one obstruction on M1 to M7."
   "``ondangwa_wis_MODE_CORNER.lib``", "Timing models of func and shift at SS, TT and FF (six files)."
   "``ondangwa_wis.spef``", "Parasitics of the routed block, one file for all three corners."
   "``ondangwa_wis_func.sdc``, ``ondangwa_wis_shift.sdc``", "The block's constraints of each mode."

They are made as follows:

- Each timing model is written in a session of its own that reads the libraries of one corner only.
  With several corners loaded, the fast model took the slow corner's clock-to-output delays.
- The models are written without port drivers and loads. The timer adds the delay of a port's driving
  cell to every arc from that port, the clock ports included, and the top drives the ports itself.
- The register libraries are read from run-time copies without the 'when' condition on the clock
  gates' clock arc. OpenSTA passes no clock edge through a gate whose SE is held at 1, so the shift
  model would otherwise lose every register behind a clock gate.
- ASAP7 has one extraction rule set, so one extraction serves SS, TT and FF. The SPEF is the flow's
  with the hierarchy divider set to '|', because the netlist is flat and a '/' in its names is part of
  the name.
- The abstract covers M1 to M7 with one obstruction over the whole block, the keep-out included. The
  supply pins keep only their M8 and M9 shapes, so the top may cross the block on M8 and M9 with its
  own straps.
- The SDC of each mode is the block's sign-off SDC with its pieces inlined, less the port drivers and
  loads.

The timing models carry no on-chip-variation derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written with the mode's SDC loaded, derates included, but they do not carry the derates.
The FF models were read back in OpenSTA and one input of each mode timed through them, with zero input
delay against the clock at the block's pin, and the same path was timed flat on the routed database and
its SPEF. The model reads exactly as flat timing without derates. With the mode's 5% early and late derates,
flat timing asks for more hold:

.. csv-table:: Hold needed at the pin at FF, make views and flat timing on the routed database of a93fc08 (ps)
   :header: "Mode", "Input", "Timing model", "Flat, no derate", "Flat, mode's derates", "Model short by"
   :widths: 10 20 16 16 20 18

   "func", "map_rx0_ready", "122.65", "122.65", "133.68", "11.03"
   "shift", "scan_in[0]", "148.85", "148.85", "161.07", "12.22"

The 8 ps hold uncertainty of the SDC is taken out of every column. The models are therefore optimistic
by the derate, and a top that times the block from them must add it. Either the top applies the mode's
derates (0.95 early, 1.05 late) to the block's arcs, or it keeps at least 11.0 ps (func) and 12.2 ps
(shift) of extra hold margin at FF on paths into the block. Only hold was measured, and no check was
made that a derate on the model's arcs in the top's timer reproduces the flat figures.

Outline and pins
----------------

The die is 178.578 x 178.740 um, fixed at RTL freeze (commit fd57e14). The pins of each edge were counted
by a short script from the abstract that ``make views`` wrote on the routed database of a93fc08. Every
pin has one rectangle on the die edge, 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, and neighbouring
pins stand at least 0.192 um apart.

.. csv-table:: Pins by edge (positions are pin centres along the edge, um)
   :header: "Edge", "Layer", "Pins", "Interface", "Position"
   :widths: 8 8 7 47 30

   "North", "M5", "92", "AHB-Lite (88 pins)", "134.700 to 175.116"
   "", "", "", "scan_clk, core_clk, core_rst_n, hclk", "61.740, 64.956, 65.148, 68.220"
   "East", "M4", "272", "map_rx0_*, map_tx0_* (68 pins each)", "90.924 to 143.100"
   "", "", "", "map_rx1_*, map_tx1_* (68 pins each)", "3.564 to 86.076"
   "South", "M5", "82", "scan_in[39:0], scan_out[39:0] (interleaved)", "33.036 to 170.988"
   "", "", "", "test_mode, scan_en", "172.716, 174.444"
   "West", "M4", "70", "xsbi_rx0_data, xsbi_tx0_data, rx_clk0, rx_rst0_n, tx_clk, tx_rst_n", "92.028 to 174.156"
   "", "", "", "xsbi_rx1_data, xsbi_tx1_data, rx_clk1, rx_rst1_n", "32.988 to 86.604"

- Port 0 is north of port 1 on both the west and the east edge. On the west edge tx_clk and tx_rst_n
  (136.716 and 136.908 um) stand among port 0's transmit pins, since they sit next to their clock mux.
- scan_clk is on the north edge with core_clk and hclk, at the edge point nearest the five clock muxes.
  The muxes stand in a V that opens towards it, so that its five legs are equal.
- The 30 x 30 um keep-out at the southwest corner holds the SerDes quad's process and temperature
  monitor. It has a hard placement blockage, routing obstructions on M1 to M7 and no pins. The lowest
  west pin is at 32.988 um and the westmost south pin at 33.036 um. The block's M8 supply straps do run
  over it.

Power hookup
------------

The abstract gives VDD and VSS on M8 and M9 only. In the routed database of a93fc08:

- M9 carries vertical straps 1.6 um wide, a VDD and a VSS strap in every 10 um, which is five pairs in
  each 50 um bump pitch. The 17 VSS straps are centred at x = 8.2 to 168.2 um and the 17 VDD straps at
  x = 13.2 to 173.2 um.
- M8 carries horizontal straps 1.6 um wide with 1.1 um between VDD and VSS, one pair every 5.4 um (33 of
  each).
- Below them, sparse M7 straps (0.544 um every 10.8 um) carry the via stacks down to the M5 and M6
  straps and the M1 and M2 rails. Each SRAM has denser M5 to M7 straps of its own that join its M4
  supply stripes.

The IR analysis of the full sign-off run of the rebuild fed each rail from bumps on a 50 um pitch, with the
VSS grid shifted by half a pitch both ways from the VDD grid. Each bump is modelled by the points of the
M9 straps under a 16 um pad. The grid was chosen so that a VDD and a VSS bump land on each port's SRAM
block.

.. csv-table:: Bumps assumed by the IR analysis
   :header: "Rail", "Bumps", "Centres x (um)", "Centres y (um)", "Feed points on M9"
   :widths: 10 10 25 25 30

   "VDD", "12", "9, 59, 109, 159", "34, 84, 134", "63"
   "VSS", "12", "34, 84, 134", "9, 59, 109, 159", "72"

A top with other bump positions must repeat the analysis. The drop below was measured with ideal
supplies at these points, so the top's own drop from the bumps to them adds to it.

.. csv-table:: Static IR drop at TT, full sign-off run of the rebuild (flow inputs of e8b9e55)
   :header: "Rail", "Drop", "Worst point"
   :widths: 10 25 65

   "VDD", "1.81% (12.7 mV)", "wclk driver of the SRAM u_tx_fifo0 bank 1, at (86.6, 169.3) um"
   "VSS", "1.50% (10.5 mV)", "rclk driver of the SRAM u_tx_fifo1 bank 4, at (90.0, 80.5) um"

The specification's limit is 2% per rail, and the supply at TT is 0.7 V. In the same run the block drew
118.5 mW at TT on the testbench's workload, with 1.2 mW for each SRAM counted on top of its Liberty (the
first pass's run put the SRAMs' share at 91.1 of 118.3 mW). Power and drop are estimates, since the
SRAM's power is a stated figure.

Clocks
------

Each functional clock enters its own clock mux (``wis_clock_mux``) at the root of its tree. With
test_mode at 1 every mux selects scan_clk instead, so in shift one test clock drives all five trees. The
SRAM clock pins are sinks of their domain's register tree.

The table comes from our clock-tree report on the routed database of the rebuild, one session for each
corner and mode, with parasitics extracted from the routing. Times are late arrivals of the rising edge
with the mode's derates, counted from the arrival at the block's clock pin behind the assumed BUFx4
driver. The pin is the domain's own clock pin in func and scan_clk in shift. Insertion runs from the pin
to the earliest and to the latest sink. Skew is the latest less the earliest sink of the domain. The
trees below the muxes are the same in both modes, so skew and sinks do not change with the mode. The
hold ECO changes the threshold flavour of data-path cells only and touches no clock net.

.. csv-table:: Clock trees per domain, our clock-tree report on the routed database of the rebuild (ps)
   :header: "Domain", "Corner", "Sinks", "Pin to mux, func / shift", "Insertion, func", "Insertion, shift", "Skew"
   :widths: 11 8 8 19 19 19 8

   "core_clk", "SS", "5,781", "56.2 / 94.9", "247.7 to 290.7", "286.4 to 329.4", "42.9"
   "core_clk", "TT", "5,781", "40.7 / 69.8", "195.1 to 234.8", "224.2 to 263.9", "39.6"
   "core_clk", "FF", "5,781", "32.8 / 57.1", "168.4 to 208.4", "192.7 to 232.8", "40.0"
   "rx_clk0", "SS", "3,877", "64.6 / 95.4", "221.5 to 259.3", "252.3 to 290.1", "37.8"
   "rx_clk0", "TT", "3,877", "46.7 / 70.6", "170.6 to 205.0", "194.5 to 228.9", "34.4"
   "rx_clk0", "FF", "3,877", "37.4 / 57.9", "144.2 to 178.7", "164.7 to 199.2", "34.5"
   "rx_clk1", "SS", "3,877", "73.9 / 95.4", "232.4 to 280.6", "253.9 to 302.1", "48.2"
   "rx_clk1", "TT", "3,877", "53.6 / 70.3", "180.0 to 224.5", "196.7 to 241.2", "44.5"
   "rx_clk1", "FF", "3,877", "43.5 / 57.5", "154.2 to 199.4", "168.2 to 213.4", "45.2"
   "tx_clk", "SS", "7,563", "64.5 / 95.2", "251.9 to 294.6", "282.6 to 325.3", "42.6"
   "tx_clk", "TT", "7,563", "46.4 / 70.1", "195.8 to 231.5", "219.5 to 255.1", "35.7"
   "tx_clk", "FF", "7,563", "37.2 / 57.4", "165.3 to 199.9", "185.5 to 220.0", "34.6"
   "hclk", "SS", "1,657", "55.0 / 95.4", "216.4 to 252.8", "256.8 to 293.2", "36.5"
   "hclk", "TT", "1,657", "39.9 / 70.3", "166.9 to 199.1", "197.3 to 229.5", "32.2"
   "hclk", "FF", "1,657", "32.2 / 57.5", "141.2 to 172.3", "166.5 to 197.6", "31.1"

- Every domain meets the specification's 350 ps of insertion at SS in both modes (at most 294.6 ps in
  func, tx_clk, and 329.4 ps in shift, core_clk) and 80 ps of skew at every corner (at most 48.2 ps,
  rx_clk1 at SS).
- The scan_clk legs to the muxes take 94.9 to 95.4 ps at SS, within the 100 ps allocation and matched
  within 0.5 ps, and every tree takes at most 234.5 ps below its mux (core_clk) against 250.
- In shift the five trees hang on one pin, so the top sees their spread as one tree. At SS the sinks of
  scan_clk arrive between 252.3 ps (rx_clk0) and 329.4 ps (core_clk).

A top timer that reads the models sees the clock trees through their clock-tree-path arcs instead. These
carry no derate and were written without a driver on the clock pin, so they read lower than the table.

.. csv-table:: Clock-tree-path arcs of the timing models, rising edge, min to max (ps), make views on a93fc08
   :header: "Clock", "SS", "TT", "FF"
   :widths: 19 27 27 27

   "core_clk", "212.1 to 288.2", "170.7 to 236.7", "149.3 to 211.2"
   "rx_clk0", "194.9 to 259.9", "152.6 to 212.4", "130.1 to 189.5"
   "rx_clk1", "210.1 to 265.5", "165.5 to 218.4", "142.2 to 195.6"
   "tx_clk", "225.6 to 285.8", "177.4 to 228.8", "152.2 to 200.6"
   "hclk", "183.6 to 229.1", "144.1 to 183.1", "123.8 to 160.2"
   "scan_clk (shift)", "229.5 to 336.6", "180.3 to 274.6", "155.0 to 243.8"

The same models give the clock pins a load of 3.7 fF (hclk) to 10.0 fF (rx_clk1) at SS.

Port budgets
------------

The block's SDC gives each interface a budget of the clock period. The XSBI budgets are taken at the
pins, because the SerDes quad is adjacent and clock and data arrive together. The mapper, AHB-Lite and
scan budgets count from the mean clock arrival at the block's registers. All minimum delays are 0, so
the top must change an input no earlier than the reference edge, and an output holds until it.

.. csv-table:: Port budgets (ps)
   :header: "Interface", "Clock", "Inputs, max / min", "Outputs, max / min", "Counted from"
   :widths: 30 12 20 20 18

   "XSBI receive (xsbi_rxN_data)", "rx_clkN", "700 / 0", "", "the pins"
   "XSBI transmit (xsbi_txN_data)", "tx_clk", "", "640 / 0", "the pins"
   "Mapper (map_*)", "core_clk", "400 / 0", "450 / 0", "mean arrival"
   "AHB-Lite (ahb_*)", "hclk", "1,300 / 0", "1,250 / 0", "mean arrival"
   "Scan, shift (scan_in, scan_out)", "scan_clk", "2,500 / 0", "2,500 / 0", "mean arrival"

The other ports are bounded rather than budgeted:

- The raw resets reach only their synchronizers. Each is bounded by one period of its clock with
  latency ignored (core_rst_n 1,000 ps, rx_rst0_n and rx_rst1_n 1,607.4 ps, tx_rst_n 1,607.5 ps), and by
  10,000 ps in shift. Their hold is cut.
- In func the scan ports are bounded by 2,500 ps with hold cut. In shift the functional ports are
  bounded by 10,000 ps with hold cut, because the tester holds them still while it shifts.
- test_mode and scan_en are fixed by case analysis in both modes and have no budget.

The budgets count from the register whose clock arrival is nearest the mean of its domain, chosen again
at every corner each time the SDC is read on a database with its trees. A top budget of a mapper or AHB
path should therefore add the mean arrival below to the clock's arrival at the block's pin. A budget
check must read the SDC again on the final database. On the routed database of a93fc08 sign-off picks
another reference than the flow had fixed at the tree stage, which costs the scan inputs 7.2 ps of hold
at FF (run record Hold gap and the hold ECO).

.. csv-table:: Mean clock arrival at the registers, full sign-off run of a93fc08 (ps)
   :header: "Clock", "SS", "TT", "FF", "Farthest port register from the mean, SS"
   :widths: 14 12 12 12 50

   "core_clk", "261.6", "206.7", "178.7", "28.9 (272 port registers, limit 50)"
   "hclk", "215.3", "168.6", "145.0", "16.5 (1,269 port registers, limit 125)"
   "scan_clk", "297.9", "232.5", "199.5", "42.3 (80 port registers, limit 500)"

The SDC calls ``at_mean_arrival`` from the SDC library of the sign-off command, so it reads only where
that command is installed. Before the trees exist the call gives a plain ``-clock``, and a top that
reads the SDC elsewhere must replace it and account for the mean arrival itself.

The block was timed with the drivers and loads below. A top that drives a port with a weaker cell or
loads an output more must time the block again.

.. csv-table:: Port drivers and loads assumed by the block's timing
   :header: "Ports", "func", "shift"
   :widths: 40 30 30

   "Clocks, raw resets, test_mode, scan_en", "BUFx4_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"
   "xsbi_rxN_data", "BUFx4_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"
   "xsbi_txN_data", "2.0 fF", "4.0 fF"
   "Mapper inputs", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"
   "Mapper outputs", "4.0 fF", "4.0 fF"
   "AHB-Lite inputs", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"
   "AHB-Lite outputs", "8.0 fF", "4.0 fF"
   "scan_in", "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"
   "scan_out", "4.0 fF", "4.0 fF"

Resets
------

core_rst_n, rx_rst0_n, rx_rst1_n and tx_rst_n are asynchronous and active low. Each enters a two-stage
``wis_reset_sync`` in its own domain and acts as a synchronous reset behind it. ahb_hresetn is released
by the fabric on an hclk edge, is timed as an AHB input and acts directly as a synchronous reset, so a
transfer in the first cycle after it is taken.

.. csv-table:: Minimum reset lengths (specification, section Resets)
   :header: "Reset", "Minimum length"
   :widths: 30 70

   "core_rst_n", "8 core_clk cycles"
   "rx_rst0_n, rx_rst1_n", "8 cycles of their rx_clk"
   "tx_rst_n", "8 tx_clk cycles"
   "ahb_hresetn", "1 hclk cycle (one rising edge with ahb_hresetn low)"

- A reset must be applied while its clock runs. A reset applied to a stopped clock has no effect. The
  clock monitors cover a stopped line clock.
- A reset of either side of a FIFO flushes both sides. What each reset does to the other domains and
  to the ports is given in the specification (section Resets) and the interface note (section Ports
  during reset and flush).

Scan and test
-------------

Scan is full mux-D scan, and every clock gate has its SE driven by scan_en.

- In func, test_mode and scan_en must be 0.
- In shift both are 1, and scan_clk (100 MHz) drives every domain through its clock mux.
- Both are test controls that the tester sets before a mode starts and holds through it. Sign-off fixes
  them by case analysis in each mode, so no change of either is timed, and no capture mode is
  constrained.
- ``wis_clock_mux`` is a plain select without glitch protection. A change of test_mode while the clocks
  run can therefore give short pulses in every domain. Our shift simulation holds test_mode at 1
  throughout and does not cover a change of mode.

The 40 chains run from scan_in[i] to scan_out[i]. A chain never leaves its domain. The chains hold
22,723 flops and were reordered by clock-tree leaf after the tree was built. In the chain list of the tree
stage at a93fc08 they are 552 to 581 flops long. Chains 2 and 11 have 552, and 11 chains have 581. A full
load therefore takes 581 scan_clk cycles, 5.81 us at 100 MHz. The chain list is not among the views, but
the chains can be traced in the netlist from each scan_in through the SI and QN pins.

The scan flop (SDFHx1) has only a QN output, so every stage inverts, and the stitching adds no inverter.
In every chain the tracer counts exactly as many inversions as flops. A bit shifted into a chain of odd
length therefore appears at scan_out complemented, one chain length later, and a bit shifted into a
chain of even length appears true. The 23 chains of odd length are 0, 3, 5, 7, 8, 10, 13, 15, 17, 18, 20,
21, 23, 24, 25, 27, 28, 30, 32, 34, 35, 36 and 38. The other 17 have even length.

Our scan shift simulation of the final netlist of a93fc08 ran the chains for 837 cycles of scan_clk
with the functional clocks running, and compared 10,797 bits with 0 wrong.

SRAM model
----------

The FIFOs use 16 instances of ``fakeregfile_128x64`` from the ASAP7 platform. It holds 128 words of 64
bits in 8.36 x 33.6 um, with a write port on wclk and a read port on rclk, and gives read data 218 ps
after rclk. Its Liberty has a typical view only, which serves every corner. The SDC derates it by 10%
early and late at every corner, twice the cell derate. Sign-off simulates our own behavioural model in its
place, because the platform's model has other pin names. Timing on paths through the SRAMs, their 1.2 mW
each, the power and the IR drop therefore rest on this model and are estimates. The timing models carry no
derate for the SRAM either.

Hold closure
------------

On the first full pass (a93fc08) sign-off read hold in shift at FF 8.9 ps short on one scan input path.
Two changes closed it on the rebuild. Global route's hold repair reads every port budget that counts
from a register 10 ps tighter, since sign-off chooses the reference register again on the routed tree;
and the hold ECO stage, which times each mode alone at each corner as sign-off does, swaps cells on the
worst path of each register pin under 5 ps to another threshold flavour of the same size and pins, so no
wire changes (run records Hold gap and the hold ECO, Hold at global route, Rebuild with the new tree).

On the rebuild's routed database the ECO found two pins under 5 ps in each mode at FF (3.2 ps at worst),
swapped three SDFHx1 to RVT, and left hold at FF at 5.0 ps in both modes, 13.5 ps at TT and 14.6 ps at
SS, with setup at SS at 55.4 ps (func). A top that sees the block through its Liberty models must still
add the derate (see Hand-off views) and keep the 4 to 6 ps that flat timing of a block inside a top can
lose against the block alone.

Open items
----------

- The timing models carry no derate (see Hand-off views).
- The hand-off SDC needs the sign-off command's SDC library (see Port budgets).
- The specification plans denser M8 and M9 straps over the SRAM blocks and the B2 rings. The routed
  database of a93fc08 holds only the uniform straps described above, and its 34 M9 straps are all
  1.6 um wide. The IR figures were measured on this grid.
- The routed count is 70,587 cells (rebuild) against the planned 50,000, with the staging depth at 4,
  its minimum. No function was cut, and the planned size is corrected to the measured one.
- The floorplan's proportions in the first full pass moved from the plan. The SRAM blocks sit near the
  centre, the SONET logic takes about 40% of the width, and the engines and register file take a 46 um
  east strip.
- Detailed routing took 3 h 24 min at 8 threads on the first pass and 4 h 46 min on the rebuild, the
  last two hours of it on a few violations where the register file's clock trees stack their buffers near
  the north-east corner. Both ended with none.

These notes rest on no simulation of a change of test_mode, no top-level timing with derated model
arcs and no comparison of the models' setup arcs with derated flat timing; none of those was run.
