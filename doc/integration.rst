Ondangwa-WIS integration notes
==============================

Ondangwa-WIS goes to the top as one flat hard block, ``ondangwa_wis``, of 178.578 x 178.740 um in ASAP7.
It holds 16 two-clock SRAMs and 70,231 cells after routing. It takes five mutually asynchronous functional
clocks and one scan clock, routes its signals on M1 to M7 and joins the top's supply on M8 and M9. The
ports, registers and handshakes are specified in the interface note and the design behind them in the
specification. These notes give what the top needs to place, power, clock and time the block.

Unless a table says otherwise, the measured tables and figures in these notes come from the third trial
layout of the repaired RTL (run record *Late line clocks at power-up, and the layout of the repaired RTL*,
section *Trial layout: extra hold margin at the receive FIFO write pins*), called the third trial database
below, from its views, its sign-off runs and our own checks on it. It is the RTL of commit 5b65eb5 built
by the flow of commit 5769fe1 at 8 flow threads. Synthesis, placement and the clock tree are those of the
second trial layout (same run record, section *Trial layout: the SRAM gate feed*), and global route,
detailed routing and the hold ECO ran again on them. Its floorplan places every pin at its release 1.0
rectangle. The views committed under ``views/`` (LEF, Liberty and SDC) were written from the same database
by ``make views``, so the tables and the views describe one database. It has the gated SRAM clock pins fed
one tree level above the register leaf, the extra hold margin at the receive FIFO write clock pins in
global route's repair, the M9 grid with a strap pair in every 5 um and the clock drivers sized against the
clock-pin slew limit. Release 1.4's clean run rebuilt this database exactly (run record *Release 1.4*).
Its RTL precedes the repair of review row R47, which changes the alarm logic of the register file, and
no layout of the current RTL has been signed off yet.

Sign-off ran on the third trial database in three parts with ``signoff run --only``. The timing part
(slack, clocks, electrical, routing, parasitics and corners), the logic and layout part (size, equiv, rtl,
structure, crossings, placement, macros, grid, sdc, constrained and exceptions, with antenna not
applicable) and the part with drc, lvs, power, ir and gatesim all passed. Rebuilt, frozen, levels, goals,
faults and record did not run on it, and the function checks ran on the RTL of commit 5b65eb5. Our own
checks passed on it. The hand-off SDC comparison, which reads a sign-off report, ran on its own after
them (see Port budgets).

Release 1.2 (run record *Release 1.2*, ``make signoff`` from a clean checkout of commit bd4f378 and
``signoff run --release`` on its database, both SIGNOFF PASS) rebuilt the frozen-pin trial database of
release 1.2 exactly and is the last release signed off in full. Figures of release 1.2, of its two
trials and of release 1.0 (``make signoff`` of commit f1112e7 to GDS and of commit 1a5ee81 from the ECO
on, run record *Release 1.0*, SIGNOFF PASS) are kept only where they are compared, and are marked as
such.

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
   "``ondangwa_wis_MODE_CORNER.sdc``", "The block's constraints of func and shift at SS, TT and FF in plain SDC (six files)."

They are made as follows:

- Each timing model is written by a timer run of its own that reads the libraries of one corner only.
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
- The SDC of each mode and corner is the block's sign-off SDC with its pieces inlined, less the port
  drivers and loads. The port budgets count from the register that sign-off picks in that mode at that
  corner (see Port budgets).

Derates in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is signed off with 5% early and late derates on cells and nets and 10% on the register file.
``write_timing_model`` sets the SDC's derates aside while it writes a model, and it gives each output a
single clock-to-output arc with the latest arrival, which a top timer also uses for hold. A derate that the
top puts on a setup or hold arc cannot restore the block's derate either, because the arc is the data delay
less the clock latency. ``flow/views_liberty.tcl`` therefore times the block again in the same session with
the mode's derates, and writes the result into the model:

- Setup and hold arcs of the budgeted inputs hold the derated figure itself (late data against early
  clock for setup, early data against late clock for hold). Each figure is first measured without
  derates and must match the arc that the tool wrote to 0.01 ps, or the session fails.
- Each output keeps its late clock-to-output arc and gets an early one for each output edge, marked
  ``min_delay_flag``. OpenSTA keeps only one of two timing groups with the same pins, type and edges, so
  the early arcs are split by edge. The tables are set so that a cell derate of 1.05 late and 0.95 early
  on the block gives the derated arrival of flat timing, the register file's 10% included.
- Arcs of the inputs that the SDC bounds with a path delay rather than a budget (the raw resets, scan_in
  in func, the functional inputs in shift) and the clock-tree-path arcs stay as written, without derate.

A top that times the block through the models must:

- Put the mode's cell derate on the block instance, 0.95 early and 1.05 late. A global
  ``set_timing_derate -cell_delay`` does so. A top with other derates of its own sets these on the
  instance.
- Put no cell-check derate on the block, since its setup and hold arcs already hold the derate.
- Propagate its clocks. On an ideal clock OpenSTA takes the clock-tree-path delay off the check arcs, and
  the arcs already hold the tree.
- Drive the block's ports with its own cells. The view SDC has no ``set_driving_cell``, because the tool
  would add the driver's delay to every arc from the port.

``make model-top`` (``tests/model_top``) checks this. A test top holds the block as one instance and reads
the hand-off SDC of the mode and corner, so that the global derates reach the model's arcs. The SDC is read
without its reference pins, which lie inside the block, and before any clock is propagated, so every budget
counts from the clock at the block's pin. The same SDC is read on the block's final netlist with its SPEF,
the block being the top, for flat timing. Each port group is timed for setup at SS and hold at FF, one mode
and one corner per session. The check fails on a missing figure and on any port whose model slack is above
flat timing or more than 2 ps below it. The table below was measured on the third trial database with
its views, and every row passed. Slacks are the worst of the group, and every
port's model slack lies within 0.001 ps of its flat slack. Ports without a path in either timing (the
three ahb_hsize inputs, ahb_htrans[0], 21 ahb_hwdata and 2 ahb_haddr inputs, ahb_hreadyout and
ahb_hresp) are left out of the count. The hold slacks of the mapper, AHB-Lite and scan inputs are negative
because their 0 ps minimum budget counts here from the clock at the pin, not from the mean arrival at the
registers. They compare the two timings and are no hold figure of the block.

.. csv-table:: Worst slack per port group through the models and flat on the third trial database (ps)
   :header: "Mode", "Check", "Port group", "Ports", "Model", "Flat", "Model less flat"
   :widths: 8 14 20 8 12 12 14

   "func", "setup, SS", "XSBI rx0 inputs", "16", "489.83", "489.83", "0.00"
   "func", "setup, SS", "XSBI rx1 inputs", "16", "432.81", "432.81", "0.00"
   "func", "setup, SS", "XSBI tx outputs", "32", "480.90", "480.90", "0.00"
   "func", "setup, SS", "Mapper inputs", "136", "563.57", "563.57", "0.00"
   "func", "setup, SS", "Mapper outputs", "136", "40.72", "40.72", "0.00"
   "func", "setup, SS", "AHB-Lite inputs", "26", "492.46", "492.46", "0.00"
   "func", "setup, SS", "AHB-Lite outputs", "33", "830.57", "830.57", "0.00"
   "func", "hold, FF", "XSBI rx0 inputs", "16", "24.21", "24.21", "0.00"
   "func", "hold, FF", "XSBI rx1 inputs", "16", "35.88", "35.88", "0.00"
   "func", "hold, FF", "XSBI tx outputs", "32", "187.67", "187.67", "0.00"
   "func", "hold, FF", "Mapper inputs", "136", "-133.58", "-133.58", "0.00"
   "func", "hold, FF", "Mapper outputs", "136", "186.69", "186.69", "0.00"
   "func", "hold, FF", "AHB-Lite inputs", "26", "-106.58", "-106.58", "0.00"
   "func", "hold, FF", "AHB-Lite outputs", "33", "164.44", "164.44", "0.00"
   "shift", "setup, SS", "scan_in", "40", "7,204.77", "7,204.77", "0.00"
   "shift", "setup, SS", "scan_out", "40", "6,602.84", "6,602.84", "0.00"
   "shift", "hold, FF", "scan_in", "40", "-146.31", "-146.31", "0.00"
   "shift", "hold, FF", "scan_out", "40", "225.77", "225.77", "0.00"

On the release 1.0 database, the models of release 1.0 as first committed, without the derates, failed
14 of the 18 rows. Their inputs read 9.3 to 47.6 ps optimistic (xsbi_rx1 setup at SS by 41.7 ps, ahb
inputs by 47.6 ps), and their outputs 8.3 to 11.9 ps optimistic in hold at FF. Only output setup matched.
On the same database the check also failed on a copy of the derated models whose func FF hold arc of
map_rx0_ready (rising data) was lowered by 3 ps. That port read -114.30 ps through the model against
-117.30 ps flat, and only its group failed.

Neither TT model nor setup at FF and hold at SS was compared, and the arcs of the bounded inputs were not
timed at a top.

Outline and pins
----------------

The die is 178.578 x 178.740 um, fixed at RTL freeze (commit fd57e14). The pins are frozen to the
abstract (``ondangwa_wis.lef``) that ``make views`` wrote from the release 1.0 database. The floorplan
places every pin at the centre of its release 1.0 rectangle, which it reads from the pin table
``flow/pins.txt``. The abstract of the third trial database is the file that the frozen-pin trial of
release 1.2 wrote, and our view pin check finds all 516 of its signal pins on their table rectangles,
with none moved against release 1.0's abstract, so the table below holds for both. The pins
of each edge were counted by a short script. Every pin has one rectangle on the die edge, 0.084 x 0.024
um on M4 and 0.024 x 0.084 um on M5, and neighbouring pins stand at least 0.192 um apart. The first trial
of release 1.2, whose floorplan still placed the pins itself, had moved 129 of them by up to 0.240 um.

.. csv-table:: Pins by edge in the abstract of release 1.0, equal to that of the third trial database (pin centres along the edge, um)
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

The abstract gives VDD and VSS on M8 and M9 only. The straps of the third trial database are listed below,
as ``scripts/integration_tables.sh`` counts them. M9 carries a VDD and a VSS strap in every 5 um over the
whole core, which is ten pairs in each 50 um bump pitch. Below M8, sparse M7 straps carry the via stacks
down to the M5 and M6 straps and the M1 and M2 rails. Each SRAM has denser M5 to M7 straps of its own that
join its M4 supply stripes. A strap that spans less than three quarters of the core is listed as local.

.. csv-table:: Supply straps on M9, M8 and M7 of the third trial database, ``scripts/integration_tables.sh`` (um)
   :header: "Layer", "Rail", "Direction", "Reach", "Straps", "Width", "Pitch", "Centres", "Span", "Gap to the other rail"
   :widths: 7 7 10 12 7 7 9 14 14 13

   "M9", "VDD", "vertical", "across the block", "35", "1.5", "5", "4 to 174", "173.689", "1"
   "M9", "VSS", "vertical", "across the block", "35", "1.5", "5", "6.5 to 176.5", "174.4", "1"
   "M8", "VDD", "horizontal", "across the block", "33", "1.6", "5.4", "4.78 to 177.58", "171.5", "1.1"
   "M8", "VSS", "horizontal", "across the block", "33", "1.6", "5.4", "2.08 to 174.88", "171.5 to 173.742", "1.1"
   "M7", "VDD", "vertical", "across the block", "16", "0.544", "10.8", "9.18 to 171.18", "147.4 to 176.547", "4.856"
   "M7", "VSS", "vertical", "across the block", "17", "0.544", "10.8", "3.78 to 176.58", "142 to 174.4", "4.856"
   "M7", "VDD", "vertical", "local", "8", "0.544", "0.28 to 8.64", "75.33 to 126.33", "71.8 to 73.477", "2.156"
   "M7", "VSS", "vertical", "local", "18", "0.544", "0.28 to 5.4", "72.63 to 129.03", "72.768 to 81.288", "2.156 to 7.818"

For comparison, release 1.0 had 17 VDD and 17 VSS straps of 1.6 um on M9, one pair in every 10 um, with
the same M7 straps and the same M8 strap positions.

The IR analysis in the sign-off run of the third trial database fed each rail from bumps on a
50 um pitch, with the VSS grid shifted by half a pitch both ways from the VDD grid. Each bump is modelled
by the points of the M9 straps under a 16 um pad. The grid was chosen so that a VDD and a VSS bump land
on each port's SRAM block.

.. csv-table:: Bumps assumed by the IR analysis of the third trial database
   :header: "Rail", "Bumps", "Centres x (um)", "Centres y (um)", "Feed points on M9"
   :widths: 10 10 25 25 30

   "VDD", "12", "9, 59, 109, 159", "34, 84, 134", "108"
   "VSS", "12", "34, 84, 134", "9, 59, 109, 159", "144"

A top with other bump positions must repeat the analysis. The drop below was measured with ideal
supplies at these points, so the top's own drop from the bumps to them adds to it.

.. csv-table:: Static IR drop at TT, sign-off of the third trial database
   :header: "Rail", "Drop", "Worst point"
   :widths: 10 25 65

   "VDD", "0.77% (5.4 mV)", "clkbuf_leaf_16_core_clock_regs, at (106.812, 171.45) um"
   "VSS", "0.62% (4.4 mV)", "clkbuf_4_13__f_tx_clock_regs, at (86.454, 130.14) um"

The specification's limit is 2% per rail, and the supply at TT is 0.7 V. Release 1.0, with M9 pairs every
10 um (63 feed points on VDD and 72 on VSS at the same bumps) and ungated SRAM clocks, read 1.82% (12.7 mV)
on VDD and 1.44% (10.1 mV) on VSS, both at wclk drivers of transmit FIFO SRAMs.

The same run measured the power below at TT on the testbench's workload, with 1.2 mW for each SRAM
counted on top of its Liberty, and the table gives release 1.0's sign-off run beside it. Leakage accounts
for 2.46 mW of the total on the third trial database. Power and drop are estimates, since the SRAM's
power is a stated figure.

.. csv-table:: Power at TT on the workload (mW)
   :header: "Group", "Sign-off of release 1.0", "Sign-off of the third trial database"
   :widths: 40 20 20

   "SRAMs (16)", "91.10", "23.18"
   "Sequential cells", "13.20", "13.25"
   "Clock network", "11.69", "11.13"
   "Combinational cells", "2.59", "2.56"
   "Total", "118.58", "50.11"

The SRAM clock gates, built from release 1.2 on, take the SRAMs from 91.10 to 23.18 mW, of which 19.2 mW
is their stated power. On the workload the 32 SRAM clock pins see 704.1 rising edges per us against
25,953 on their ungated clocks, 2.71% (``scripts/sram_clock_activity.py`` on the activity of the sign-off
run of the third trial database).

Clocks
------

Each functional clock enters its own clock mux (``wis_clock_mux``) at the root of its tree. With
test_mode at 1 every mux selects scan_clk instead, so in shift one test clock drives all five trees. The
SRAM clock pins are sinks of their domain's register tree. From release 1.2 each SRAM clock pin is driven
by its own clock gate (an ICGx5 at the macro's pin edge, enabled by the bank's write or read enable). In
release 1.2 the gate was fed from the input net of a register leaf. In the current flow, and on the
third trial database, it is fed one tree level above that leaf.

The table comes from our clock-tree report on the third trial database after the ECO, one timer
run for each corner and mode, with parasitics extracted from the routing. Times are late arrivals of the
rising edge with the mode's derates, counted from the arrival at the block's clock pin behind the assumed
BUFx4 driver. The pin is the domain's own clock pin in func and scan_clk in shift. Insertion runs from the
pin to the earliest and to the latest sink. Skew is the latest less the earliest sink of the domain. The
trees below the muxes are the same in both modes, so skew and sinks do not change with the mode. The
ECO's swaps move no cell and change no wire, its buffer step did not run on this database, and it swapped
no clock cell (see Hold closure). The earliest insertion is the latest less the skew, both as the report
rounds them to 0.1 ps.

.. csv-table:: Clock trees per domain, our clock-tree report on the third trial database (ps)
   :header: "Domain", "Corner", "Sinks", "Pin to mux, func / shift", "Insertion, func", "Insertion, shift", "Skew"
   :widths: 11 8 8 19 19 19 8

   "core_clk", "SS", "5,797", "55.3 / 95.3", "239.5 to 286.0", "279.5 to 326.0", "46.5"
   "core_clk", "TT", "5,797", "40.1 / 70.1", "187.6 to 225.4", "217.6 to 255.4", "37.8"
   "core_clk", "FF", "5,797", "32.3 / 57.3", "160.7 to 198.0", "185.6 to 222.9", "37.3"
   "rx_clk0", "SS", "3,883", "61.5 / 95.5", "218.7 to 260.5", "252.8 to 294.6", "41.8"
   "rx_clk0", "TT", "3,883", "44.5 / 70.5", "168.4 to 207.6", "194.5 to 233.7", "39.2"
   "rx_clk0", "FF", "3,883", "35.8 / 57.8", "143.1 to 182.1", "165.1 to 204.1", "39.0"
   "rx_clk1", "SS", "3,883", "74.2 / 95.7", "233.7 to 279.6", "255.2 to 301.1", "45.9"
   "rx_clk1", "TT", "3,883", "53.8 / 70.4", "181.4 to 216.6", "198.1 to 233.3", "35.2"
   "rx_clk1", "FF", "3,883", "43.5 / 57.6", "155.3 to 191.1", "169.4 to 205.2", "35.8"
   "tx_clk", "SS", "7,563", "65.5 / 95.5", "254.9 to 297.0", "284.9 to 327.0", "42.1"
   "tx_clk", "TT", "7,563", "47.1 / 70.2", "197.1 to 235.8", "220.2 to 258.9", "38.7"
   "tx_clk", "FF", "7,563", "37.8 / 57.4", "166.4 to 205.5", "186.1 to 225.2", "39.1"
   "hclk", "SS", "1,707", "54.2 / 96.0", "195.7 to 231.2", "237.5 to 273.0", "35.5"
   "hclk", "TT", "1,707", "39.3 / 70.6", "150.0 to 185.1", "181.2 to 216.3", "35.1"
   "hclk", "FF", "1,707", "31.7 / 57.7", "125.8 to 161.9", "151.8 to 187.9", "36.1"

- Every domain meets the specification's 350 ps of insertion at SS in both modes (at most 297.0 ps in
  func and 327.0 ps in shift, both tx_clk) and 80 ps of skew at every corner (at most 46.5 ps,
  core_clk at SS).
- The scan_clk legs to the muxes take 95.3 to 96.0 ps at SS, within the 100 ps allocation. They differ
  by at most 0.7 ps at SS, 0.5 ps at TT and 0.5 ps at FF. Every tree takes at most 231.5 ps below its mux
  (tx_clk) against 250.
- In shift the five trees hang on one pin, so the top sees their spread as one tree. At SS the sinks of
  scan_clk arrive between 237.5 ps (hclk) and 327.0 ps (tx_clk).
- The worst slew at any pin of the trees is 101.4 ps at SS, 97.5 ps at TT and 98.2 ps at FF, each at
  the input of the leaf buffer clkbuf_leaf_72_rx0_clock_regs, and the SDC sets no slew limit on clock
  paths. Sign-off holds the register clock pins to 60 ps at TT, where the worst of them reads 53.51 ps
  (an hclk register of the register file, ``u_regs/counter[0][457]``).

A top timer that reads the models sees the clock trees through their clock-tree-path arcs instead. These
carry no derate and were written without a driver on the clock pin, so they read lower than the table.

.. csv-table:: Clock-tree-path arcs of the timing models of the third trial database, rising edge, min to max, ``scripts/integration_tables.sh`` (ps)
   :header: "Clock", "SS", "TT", "FF"
   :widths: 19 27 27 27

   "core_clk", "201.7 to 261.3", "161.0 to 207.9", "139.7 to 183.9"
   "rx_clk0", "180.9 to 232.4", "142.8 to 188.4", "123.3 to 167.0"
   "rx_clk1", "189.9 to 245.7", "152.2 to 194.7", "133.0 to 174.5"
   "tx_clk", "210.3 to 264.9", "165.6 to 213.9", "142.2 to 188.6"
   "hclk", "162.3 to 210.2", "126.9 to 170.2", "108.0 to 150.1"
   "scan_clk (shift)", "192.3 to 293.7", "150.5 to 236.0", "128.2 to 207.2"

The same models give the clock pins the loads below.

.. csv-table:: Clock pin capacitance at SS in the timing models of the third trial database, ``scripts/integration_tables.sh`` (fF)
   :header: "Clock", "Capacitance"
   :widths: 30 20

   "core_clk", "4.3"
   "rx_clk0", "6.4"
   "rx_clk1", "10.1"
   "tx_clk", "7.7"
   "hclk", "3.7"
   "scan_clk (shift)", "6.0"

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
check must read the SDC again on the final database, because sign-off can pick another reference register
on the routed tree than the flow fixed at the tree stage (run record *Hold gap and the hold ECO*).

.. csv-table:: Mean clock arrival at the registers, timing sign-off of the third trial database, ``scripts/integration_tables.sh`` (ps)
   :header: "Clock", "SS", "TT", "FF", "Farthest port register from the mean, SS"
   :widths: 14 12 12 12 50

   "core_clk", "245.5", "193.5", "167.0", "17.3 (272 port registers, limit 50)"
   "hclk", "193.6", "149.7", "127.4", "14.0 (1,303 port registers, limit 125)"
   "scan_clk", "267.9", "208.5", "178.5", "43.1 (80 port registers, limit 500)"

The block's own SDC calls ``at_mean_arrival`` from the SDC library of the sign-off command. The hand-off
SDC is plain SDC, with one file per mode and corner like the timing models, and a top must read the SDC
of the mode and corner that it times. ``make views`` reads the final database in one session per mode
and corner, as sign-off does, with the mode's sign-off SDC and the library loaded
(``flow/views_arrival.tcl``). Each session records the register that ``at_mean_arrival`` returns and the
mean arrival from ``mean_clock_arrival``. ``flow/views_sdc.tcl`` then writes every mapper, AHB-Lite and
scan budget of that mode and corner as ``-clock CLOCK -reference_pin [get_pins {PIN}]``, and it fails if
a call of the library is left. The header of each file names the script and the database and lists the
mean arrival and the register of each clock.

On the third trial database sign-off picked another register at SS, TT and FF for every one of the
three clocks, so no single file can serve all corners:

.. csv-table:: Reference registers of the hand-off SDC of the third trial database (clock pin CLK of each)
   :header: "Clock", "SS", "TT", "FF"
   :widths: 10 30 30 30

   "core_clk", "``u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_``", "``u_rx_engine1/u_gearbox/coarse[32]$_DFFE_PP_``", "``u_tx_engine1/u_staging/entry[2][30]$_DFFE_PP_``"
   "hclk", "``u_regs/tx_max_blocks[7]$_SDFF_PP0_``", "``u_regs/counter[1][184]$_DFFE_PP_``", "``u_regs/counter[0][305]$_DFFE_PP_``"
   "scan_clk", "``u_tx_build1/u_b2_ring/ring[36]$_DFF_P_``", "``u_tx_engine1/admit_room$_SDFF_PP0_``", "``u_tx_build1/u_b2_ring/bank[82]$_DFF_P_``"

Registers with the same mean arrival differ in their early and late arrival, and a budget's hold check
counts from the early one, its setup check from the late one. The scan_clk registers of SS and FF sit in
the tx_clk tree and that of TT in the core_clk tree. A file of one corner read at another can therefore
be off by several picoseconds. A top that loads several corners in one timer session holds one reference
pin per budget, so it should check the block's port budgets in one session per corner.

``make handoff-sdc`` (``tests/handoff_sdc``, also run by ``scripts/own_checks.sh`` after sign-off) reads
the views' netlist and SPEF in OpenSTA without the sign-off library, one mode and one corner per session
with the SDC of that mode and corner, the libraries as the timing models were written and the drivers
and loads in the table below. It fails if any worst slack is more than 1 ps from sign-off's. On the third
trial database it ran on its own, with the report of the timing part of sign-off and the views written
from the database, and passed. Every figure came within 0.04 ps, and differences under 0.005 ps are
shown as +0.00:

.. csv-table:: Worst slack at registers, sign-off against the plain hand-off SDC on the third trial database (ps)
   :header: "Mode", "Corner", "Setup, sign-off", "Setup, plain SDC", "Difference", "Hold, sign-off", "Hold, plain SDC", "Difference"
   :widths: 8 8 14 14 12 14 14 12

   "func", "SS", "243.63", "243.63", "+0.00", "22.00", "22.01", "+0.00"
   "func", "TT", "374.99", "374.98", "-0.01", "13.71", "13.71", "+0.00"
   "func", "FF", "414.42", "414.42", "+0.00", "5.04", "5.04", "+0.00"
   "shift", "SS", "6,924.30", "6,924.29", "-0.01", "22.00", "22.01", "+0.00"
   "shift", "TT", "7,018.50", "7,018.46", "-0.04", "13.71", "13.71", "+0.00"
   "shift", "FF", "7,057.10", "7,057.07", "-0.03", "5.04", "5.04", "+0.00"

.. csv-table:: Worst slack at output ports, sign-off against the plain hand-off SDC on the third trial database (ps)
   :header: "Mode", "Corner", "Setup, sign-off", "Setup, plain SDC", "Difference", "Hold, sign-off", "Hold, plain SDC", "Difference"
   :widths: 8 8 14 14 12 14 14 12

   "func", "SS", "263.59", "263.59", "+0.00", "91.49", "91.49", "+0.00"
   "func", "TT", "335.87", "335.87", "+0.00", "60.99", "60.99", "+0.00"
   "func", "FF", "378.63", "378.63", "+0.00", "42.87", "42.87", "+0.00"
   "shift", "SS", "6,864.70", "6,864.67", "-0.03", "144.26", "144.26", "+0.00"
   "shift", "TT", "6,950.40", "6,950.40", "+0.00", "99.79", "99.79", "+0.00"
   "shift", "FF", "7,002.70", "7,002.67", "-0.03", "74.77", "74.77", "+0.00"

The sign-off report gives five significant figures, so a shift setup slack of about 7 ns only to 0.1 ps,
which covers the shift differences. The worst func setup at registers is a core_clk path from the core
reset synchronizer at SS (``u_core_reset_sync/stage[1].value`` to ``u_tx_engine0/u_packer/held[25]``) and
a path from the mapper input map_rx0_ready at TT and FF. The worst func output setup at every corner is
the bounded path from core_rst_n to map_tx1_ready, and the worst shift setup runs from scan_in or to
scan_out. The comparison therefore reaches the mapper and scan budgets, but no AHB-Lite budget. On the
release 1.0 database the check was seen to fail with the FF shift SDC counting from the SS register (setup
-5.31 ps, output setup +5.24 ps and output hold -4.79 ps off at FF).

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
``wis_reset_sync`` in its own domain and acts as a synchronous reset behind it. Each also enters a
four-stage ``wis_reset_sync`` in hclk, read by the counter transfers. ahb_hresetn is released
by the fabric on an hclk edge, is timed as an AHB input and acts directly as a synchronous reset, so a
transfer in the first cycle after it is taken.

From release 1.2, core_rst_n also gates map_rx0_valid, map_rx1_valid, map_tx0_ready and map_tx1_ready
directly, so they are 0 from the moment that it is asserted, before any clock edge. The path from
core_rst_n to these outputs is combinational. The block's SDC bounds it with the same set_max_delay as
the path into the synchronizer, and the timing models carry it as a combinational arc. A top that drives
core_rst_n from a register must time that arc to its mapper like any other path.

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
- ``wis_clock_mux`` is a plain select without glitch protection, so test_mode may change only while
  every functional clock and scan_clk are stopped low. Shift is entered by raising test_mode and then
  scan_en, and left by lowering scan_en and then test_mode. Every reset must then be applied for at
  least its minimum length before traffic, because the flops hold the last pattern. Our mode change
  simulation follows this sequence (implementation checks, section Mode change simulation).

The 40 chains run from scan_in[i] to scan_out[i]. A chain never leaves its domain. The chains were
reordered by clock-tree leaf after the tree was built. ``scripts/integration_tables.sh`` takes the table
from the chain list that the tree stage of the third trial database wrote. A full load takes 581
scan_clk cycles, 5.81 us at 100 MHz. The chain list is not among the views, but the chains can be traced
in the netlist from each scan_in through the SI and QN pins.

.. csv-table:: Scan chains of the third trial database
   :header: "Figure", "Value"
   :widths: 20 80

   "Chains", "40"
   "Flops", "22,801"
   "Shortest", "554 flops, 8 chains (14, 16, 23, 26, 32, 34, 38, 39)"
   "Longest", "581 flops, 11 chains (13, 15, 17, 20, 21, 24, 25, 28, 30, 33, 36)"
   "Odd length", "21 chains (2, 5, 7, 11, 13, 15, 17, 18, 20, 21, 22, 24, 25, 27, 28, 30, 31, 33, 35, 36, 37)"

The scan flop (SDFHx1) has only a QN output, so every stage inverts, and the stitching adds no inverter.
In every chain the tracer counts exactly as many inversions as flops. A bit shifted into a chain of odd
length therefore appears at scan_out complemented, one chain length later, and a bit shifted into a
chain of even length appears true.

Our scan shift simulation of the final netlist of the third trial database ran the chains for 837
cycles of scan_clk with the functional clocks running, and compared 10,719 bits with 0 wrong.

Our mode change simulation of the same netlist ran traffic on both ports in both directions, entered
shift with every clock stopped low, shifted 837 cycles through every chain (10,719 bits, 0 wrong),
returned to func, applied every reset at its minimum length and checked traffic again. Every frame sent
after the change arrived whole and in order (63 frames over the four streams), and the run passed.

SRAM model
----------

The FIFOs use 16 instances of ``fakeregfile_128x64`` from the ASAP7 platform. It holds 128 words of 64
bits in 8.36 x 33.6 um, with a write port on wclk and a read port on rclk, and gives read data 218 ps
after rclk. Its Liberty has a typical view only, which serves every corner. The SDC derates it by 10%
early and late at every corner, twice the cell derate. Sign-off simulates our own behavioural model in its
place, because the platform's model has other pin names. Timing on paths through the SRAMs, their 1.2 mW
each, the power and the IR drop therefore rest on this model and are estimates. The timing models
carry this derate on paths through the SRAMs (see Hand-off views).

Hold closure
------------

Hold is closed in two steps (run records *Hold gap and the hold ECO* and *Hold at global route*). Global
route's hold repair reads every port budget that counts from a register 10 ps tighter, because sign-off
chooses the reference register again on the routed tree. It also gives the write clock pins of the four
receive FIFO SRAMs 25 ps of hold uncertainty on top of the clock's 8 ps, and takes it off again before
the SDC is written. On both earlier layouts of the repaired RTL the extraction read about 22 ps less hold
slack at FF than the repair's estimate at those write-data pins, and the ECO's swaps could not make it up
(review row R45). The ECO stage then times each mode alone at each corner as sign-off does and swaps
cells to another threshold flavour of the same size and pins, so no cell moves and no wire changes. It
mends slew before hold:

- The driver of every net within 2% of its slew limit at SS gets a faster flavour.
- The driver of every clock net whose register clock pins come within 2% of sign-off's clock-pin slew
  limit at TT (see Clocks) gets a faster flavour. The Liberty models do not carry this limit, so the
  flow's own repair does not see it.
- The cells on the worst path of each register pin under 5 ps of hold get the flavour that raises the
  pin most.

A pin still under 5 ps after the swaps would get a chain of BUFx2 cells of its own, and so would the
other pins of its net under 8 ps. Only the new cells are placed and their nets routed again. This buffer
step has not yet been seen to complete (see Open items).

On the third trial database the ECO made the one swap below, the same cell in both modes. Its slew steps
found no clock pin within 2% of the clock-pin limit at TT and no pin within 2% of its limit at SS.
Register pins under 5 ps of hold were found only at FF, one in each mode, and no receive FIFO write-data
pin was among them. After the swap no pin was under 5 ps, so the buffer step did not run, and 52 register
endpoints in func and 53 in shift stayed under the ECO's 8 ps target.

.. csv-table:: ECO swaps on the third trial database
   :header: "Step", "Swaps", "Cells", "Flavour"
   :widths: 14 8 58 20

   "Data slew", "0", "", ""
   "Clock slew", "0", "", ""
   "Hold", "1", "Scan flop (SDFHx1) driving the write enable of u_tx_fifo0 bank 0", "LVT to RVT"
   "Total", "1", "", ""

The worst pin before the ECO was wen_in of u_tx_fifo0 bank 0 at +2.17 ps in both modes, launched by
``u_tx_fifo0/sram_write[0]``. Swapping that register to RVT raised the pin to +12.20 ps in the ECO's
timing, and the worst setup stayed at +243.6 ps at SS.

For comparison, the ECO of release 1.0 made 35 swaps: 4 for data slew, 9 for clock slew on the register
file's split clock gates, whose register clock pins read up to 62.2 ps at TT before it, and 22 for hold.
That of release 1.2 made 8 hold swaps and no slew swap.

After the ECO, sign-off of the third trial database reads the worst slacks below.

.. csv-table:: Worst slack in sign-off of the third trial database (ps)
   :header: "Mode", "Setup, SS", "Hold, SS", "Hold, TT", "Hold, FF"
   :widths: 12 16 16 16 16

   "func", "+243.6", "+22.0", "+13.7", "+5.0"
   "shift", "+6,864.7", "+22.0", "+13.7", "+5.0"

Hold at FF is +5.0 ps in both modes in the descrambler of u_tx_engine0, from ``state[2]`` to
``out_block[4]``. That pin was not under 5 ps before the ECO, so the ECO did not pick it, and it stays
under the 8 ps target. Sign-off requires 0 ps.

A top that sees the block through its Liberty models times it as described under Hand-off views.

The hold buffers of the third trial database take 3.13% of its 13,257.3 um2 of standard cells, against
the specification's limit of 10% and 3.42% on release 1.2.

.. csv-table:: Hold buffers by cause, ``scripts/hold_buffers.tcl`` on the third trial database
   :header: "Cause", "Buffers", "Area (um2)", "Share of cell area (%)"
   :widths: 34 14 18 24

   "Domain crossing", "442", "32.22", "0.24"
   "Macro pin", "1,047", "76.33", "0.58"
   "Scan stitch", "1,805", "131.58", "0.99"
   "B2 parity ring", "843", "61.45", "0.46"
   "XSBI input port", "547", "39.88", "0.30"
   "Other input port", "719", "52.42", "0.40"
   "Other", "283", "20.63", "0.16"
   "Total", "5,686", "414.51", "3.13"

The buffers at the SRAM inputs (macro pin) take 0.58% (1,047 buffers) on the third trial database,
against 0.78% (1,421 buffers) on release 1.2 and 0.64% at release 1.0.

Release 1.2 fed each SRAM gate from the input net of the register leaf nearest its macro, which has 9 to
11 other loads. There the ICGx5 took 33 to 53 ps at FF, and the gated write clock lagged the clock of the
write-data register by 40.9 to 56.9 ps on the pins read. Each write-data bit reaches every bank of its
FIFO through one buffer tree, which the latest-clocked bank sets (run record *SRAM gate feed study*,
review row R32). These are release 1.2's figures, and the lag was not measured again on the third trial
database.

The flow now feeds each gate one tree level higher, with the same gate at the macro's pin edge. In the
study on the release 1.2 placement this alone took the macro-pin buffers to 583 (0.32%) at global route.
On the same tree as the third trial database, global route inserted 1,350 hold buffers without the extra
receive FIFO margin and 1,741 with it (run record *Late line clocks at power-up, and the layout of the
repaired RTL*).

Release 1.0, where each SRAM clock pin was a plain sink of its tree, had 3.24% of 13,192.5 um2. Its
table is kept for comparison.

.. csv-table:: Hold buffers by cause, ``scripts/hold_buffers.tcl`` on the release 1.0 database
   :header: "Cause", "Buffers", "Area (um2)", "Share of cell area (%)"
   :widths: 34 14 18 24

   "Domain crossing", "396", "28.87", "0.22"
   "Macro pin", "1,158", "84.42", "0.64"
   "Scan stitch", "1,869", "136.25", "1.03"
   "B2 parity ring", "912", "66.48", "0.50"
   "XSBI input port", "524", "38.20", "0.29"
   "Other input port", "659", "48.11", "0.36"
   "Other", "345", "25.15", "0.19"
   "Total", "5,863", "427.49", "3.24"

Open items
----------

- The timing models' arcs of the bounded inputs and their clock-tree-path arcs carry no derate, and a
  top must put the mode's cell derate on the block instance (see Hand-off views).
- The hold ECO's buffer step did not run on the third trial database, and on the first trial layout of
  the repaired RTL its detailed routing did not converge (review row R45). It has not been seen to
  complete.
- The routed count is 70,231 cells against the planned 50,000, with the staging depth at 4, its minimum.
  No function was cut, and the planned size is corrected to the measured one.
- The floorplan's proportions moved from the plan. The SRAM blocks sit near the centre, the SONET logic
  takes about 40% of the width, and the engines and register file take a 46 um east strip.

The timing models were compared with flat timing at a top for setup at SS and hold at FF only.
