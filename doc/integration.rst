Ondangwa-WIS integration notes
==============================

Ondangwa-WIS goes to the top as one flat hard block, ``ondangwa_wis``, of 178.578 x 178.740 um in ASAP7.
It holds 16 two-clock SRAMs and 70,312 cells after routing. It takes five mutually asynchronous functional
clocks and one scan clock, routes its signals on M1 to M7 and joins the top's supply on M8 and M9. The
ports, registers and handshakes are specified in the interface note and the design behind them in the
specification. These notes give what the top needs to place, power, clock and time the block.

Unless a table says otherwise, the measured tables and figures in these notes come from
the frozen-pin trial database, its views, its full sign-off run and our own checks on it. This is the
second trial of release 1.2 (run record *Trial run of release 1.2 with frozen pins*), built by one
unbroken ``make signoff`` from a clean checkout of commit f53a71f at 8 flow threads. Its floorplan places
every pin at its release 1.0 rectangle. The views committed under ``views/`` (LEF, Liberty and SDC) were
written by the same run, so the tables and the views describe one database. It has the gated SRAM clock
pins, the M9 grid with a strap pair in every 5 um and the clock drivers sized against the clock-pin slew
limit. Its sign-off run ended in SIGNOFF FAIL on rebuilt alone, which compared the views committed before
the run with the run's own. With the run's views committed, rebuilt passes 7 of 7 on the same database.

Release 1.2's own run (run record *Release 1.2*, ``make signoff`` from a clean checkout of commit
bd4f378, SIGNOFF PASS, and ``signoff run --release`` on its database, SIGNOFF PASS) rebuilt the
frozen-pin trial database exactly: the same DEF, a SPEF that differs
only in its date line, the same LEF and Liberty views (its SDC differ only in comment lines), and the same clock-tree, hold-buffer and sign-off figures. The
notes therefore describe the release database. The first trial of release 1.2 (run record *Trial run of release 1.2*) placed
the pins itself and is cited only for comparison. Figures of release 1.0 (``make signoff`` of
commit f1112e7 to GDS and of commit 1a5ee81 from the ECO on, run record *Release 1.0*, SIGNOFF PASS) are
kept only where they are compared, and are marked as such.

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
flat timing or more than 2 ps below it. The table below was measured on the frozen-pin trial database
with the views that its run wrote, and every row passed. Slacks are the worst of the group, and every
port's model slack lies within 0.001 ps of its flat slack. Ports without a path in either timing (the
three ahb_hsize inputs, ahb_htrans[0], 21 ahb_hwdata and 2 ahb_haddr inputs, ahb_hreadyout and
ahb_hresp) are left out of the count. The hold slacks of the mapper, AHB-Lite and scan inputs are negative
because their 0 ps minimum budget counts here from the clock at the pin, not from the mean arrival at the
registers. They compare the two timings and are no hold figure of the block.

.. csv-table:: Worst slack per port group through the models and flat on the frozen-pin trial database (ps)
   :header: "Mode", "Check", "Port group", "Ports", "Model", "Flat", "Model less flat"
   :widths: 8 14 20 8 12 12 14

   "func", "setup, SS", "XSBI rx0 inputs", "16", "542.83", "542.83", "0.00"
   "func", "setup, SS", "XSBI rx1 inputs", "16", "437.82", "437.82", "0.00"
   "func", "setup, SS", "XSBI tx outputs", "32", "493.88", "493.88", "0.00"
   "func", "setup, SS", "Mapper inputs", "136", "594.42", "594.42", "0.00"
   "func", "setup, SS", "Mapper outputs", "136", "24.37", "24.37", "0.00"
   "func", "setup, SS", "AHB-Lite inputs", "26", "450.57", "450.57", "0.00"
   "func", "setup, SS", "AHB-Lite outputs", "33", "822.72", "822.72", "0.00"
   "func", "hold, FF", "XSBI rx0 inputs", "16", "25.11", "25.11", "0.00"
   "func", "hold, FF", "XSBI rx1 inputs", "16", "37.62", "37.62", "0.00"
   "func", "hold, FF", "XSBI tx outputs", "32", "179.68", "179.68", "0.00"
   "func", "hold, FF", "Mapper inputs", "136", "-141.16", "-141.16", "0.00"
   "func", "hold, FF", "Mapper outputs", "136", "188.79", "188.79", "0.00"
   "func", "hold, FF", "AHB-Lite inputs", "26", "-115.95", "-115.95", "0.00"
   "func", "hold, FF", "AHB-Lite outputs", "33", "163.75", "163.75", "0.00"
   "shift", "setup, SS", "scan_in", "40", "7,206.45", "7,206.45", "0.00"
   "shift", "setup, SS", "scan_out", "40", "6,589.78", "6,589.78", "0.00"
   "shift", "hold, FF", "scan_in", "40", "-149.39", "-149.39", "0.00"
   "shift", "hold, FF", "scan_out", "40", "218.83", "218.83", "0.00"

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
``flow/pins.txt``. The abstract of the frozen-pin trial database has all 516 signal pins at exactly these
positions, with none moved against release 1.0's abstract, so the table below holds for both. The pins
of each edge were counted by a short script. Every pin has one rectangle on the die edge, 0.084 x 0.024
um on M4 and 0.024 x 0.084 um on M5, and neighbouring pins stand at least 0.192 um apart. The first trial
of release 1.2, whose floorplan still placed the pins itself, had moved 129 of them by up to 0.240 um.

.. csv-table:: Pins by edge in the abstract of release 1.0, equal to that of the frozen-pin trial database (pin centres along the edge, um)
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

The abstract gives VDD and VSS on M8 and M9 only. The straps of the frozen-pin trial database are
listed below. M9 carries a VDD and a VSS strap in every 5 um over the whole core, which is ten pairs in
each 50 um bump pitch. Below M8, sparse M7 straps carry the via stacks down to the M5 and M6 straps and the
M1 and M2 rails. Each SRAM has denser M5 to M7 straps of its own that join its M4 supply stripes. A strap
that spans less than three quarters of the core is listed as local.

.. csv-table:: Supply straps on M9, M8 and M7 of the frozen-pin trial database (um)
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

The IR analysis in the sign-off run of the frozen-pin trial database fed each rail from bumps on a
50 um pitch, with the VSS grid shifted by half a pitch both ways from the VDD grid. Each bump is modelled
by the points of the M9 straps under a 16 um pad. The grid was chosen so that a VDD and a VSS bump land
on each port's SRAM block.

.. csv-table:: Bumps assumed by the IR analysis of the frozen-pin trial database
   :header: "Rail", "Bumps", "Centres x (um)", "Centres y (um)", "Feed points on M9"
   :widths: 10 10 25 25 30

   "VDD", "12", "9, 59, 109, 159", "34, 84, 134", "108"
   "VSS", "12", "34, 84, 134", "9, 59, 109, 159", "144"

A top with other bump positions must repeat the analysis. The drop below was measured with ideal
supplies at these points, so the top's own drop from the bumps to them adds to it.

.. csv-table:: Static IR drop at TT, sign-off of the frozen-pin trial database
   :header: "Rail", "Drop", "Worst point"
   :widths: 10 25 65

   "VDD", "0.79% (5.6 mV)", "clkbuf_4_8__f_core_clock_regs, at (106.812, 123.39) um"
   "VSS", "0.71% (5.0 mV)", "clkbuf_4_8__f_core_clock_regs, at (106.812, 123.12) um"

The specification's limit is 2% per rail, and the supply at TT is 0.7 V. Release 1.0, with M9 pairs every
10 um (63 feed points on VDD and 72 on VSS at the same bumps) and ungated SRAM clocks, read 1.82% (12.7 mV)
on VDD and 1.44% (10.1 mV) on VSS, both at wclk drivers of transmit FIFO SRAMs.

The same run measured the power below at TT on the testbench's workload, with 1.2 mW for each SRAM
counted on top of its Liberty, and the table gives release 1.0's sign-off run beside it. Leakage accounts
for 2.46 mW of the total on the frozen-pin trial database. Power and drop are estimates, since the
SRAM's power is a stated figure.

.. csv-table:: Power at TT on the workload (mW)
   :header: "Group", "Sign-off of release 1.0", "Sign-off of the frozen-pin trial database"
   :widths: 40 20 20

   "SRAMs (16)", "91.10", "23.18"
   "Sequential cells", "13.20", "13.19"
   "Clock network", "11.69", "11.13"
   "Combinational cells", "2.59", "2.61"
   "Total", "118.58", "50.10"

The SRAM clock gates of release 1.2 take the SRAMs from 91.10 to 23.18 mW, of which 19.2 mW is their
stated power. On the workload the 32 SRAM clock pins see 704.1 rising edges per us against 25,953 on
their ungated clocks, 2.71% (``scripts/sram_clock_activity.py`` on the activity of the sign-off run of
the frozen-pin trial database).

Clocks
------

Each functional clock enters its own clock mux (``wis_clock_mux``) at the root of its tree. With
test_mode at 1 every mux selects scan_clk instead, so in shift one test clock drives all five trees. The
SRAM clock pins are sinks of their domain's register tree. From release 1.2 each SRAM clock pin is driven
by its own clock gate (an ICGx5 at the macro's pin edge, enabled by the bank's write or read enable). In
release 1.2 the gate was fed from the input net of a register leaf. In the layout of the repaired RTL it
is fed one tree level above that leaf.

The table comes from our clock-tree report on the frozen-pin trial database after the ECO, one timer
run for each corner and mode, with parasitics extracted from the routing. Times are late arrivals of the
rising edge with the mode's derates, counted from the arrival at the block's clock pin behind the assumed
BUFx4 driver. The pin is the domain's own clock pin in func and scan_clk in shift. Insertion runs from the
pin to the earliest and to the latest sink. Skew is the latest less the earliest sink of the domain. The
trees below the muxes are the same in both modes, so skew and sinks do not change with the mode. The ECO
moves no cell and changes no wire, and on this database it swapped no clock cell (see Hold closure).

.. csv-table:: Clock trees per domain, our clock-tree report on the frozen-pin trial database (ps)
   :header: "Domain", "Corner", "Sinks", "Pin to mux, func / shift", "Insertion, func", "Insertion, shift", "Skew"
   :widths: 11 8 8 19 19 19 8

   "core_clk", "SS", "5,781", "54.8 / 95.1", "246.8 to 295.4", "287.1 to 335.7", "48.6"
   "core_clk", "TT", "5,781", "39.8 / 69.9", "195.5 to 235.4", "225.7 to 265.6", "39.9"
   "core_clk", "FF", "5,781", "32.1 / 57.1", "169.1 to 205.0", "194.2 to 230.1", "35.9"
   "rx_clk0", "SS", "3,877", "63.6 / 95.4", "216.4 to 275.4", "248.2 to 307.2", "59.0"
   "rx_clk0", "TT", "3,877", "45.9 / 70.5", "165.5 to 215.7", "190.1 to 240.3", "50.2"
   "rx_clk0", "FF", "3,877", "36.9 / 57.7", "140.0 to 185.9", "160.8 to 206.7", "45.9"
   "rx_clk1", "SS", "3,877", "73.5 / 95.5", "224.1 to 283.3", "246.0 to 305.2", "59.2"
   "rx_clk1", "TT", "3,877", "53.3 / 70.2", "175.0 to 226.9", "191.8 to 243.7", "51.9"
   "rx_clk1", "FF", "3,877", "43.3 / 57.4", "150.2 to 199.7", "164.2 to 213.7", "49.5"
   "tx_clk", "SS", "7,563", "66.2 / 95.2", "235.5 to 286.8", "264.4 to 315.7", "51.3"
   "tx_clk", "TT", "7,563", "47.5 / 69.9", "182.9 to 223.2", "205.3 to 245.6", "40.3"
   "tx_clk", "FF", "7,563", "38.0 / 57.1", "156.3 to 191.2", "175.5 to 210.4", "34.9"
   "hclk", "SS", "1,657", "53.8 / 95.8", "203.7 to 238.9", "245.7 to 280.9", "35.2"
   "hclk", "TT", "1,657", "39.1 / 70.5", "159.0 to 187.0", "190.4 to 218.4", "28.0"
   "hclk", "FF", "1,657", "31.6 / 57.7", "136.0 to 160.8", "162.1 to 186.9", "24.8"

- Every domain meets the specification's 350 ps of insertion at SS in both modes (at most 295.4 ps in
  func and 335.7 ps in shift, both core_clk) and 80 ps of skew at every corner (at most 59.2 ps,
  rx_clk1 at SS).
- The scan_clk legs to the muxes take 95.1 to 95.8 ps at SS, within the 100 ps allocation. They differ
  by at most 0.7 ps at SS, 0.6 ps at TT and 0.6 ps at FF. Every tree takes at most 240.6 ps below its mux
  (core_clk) against 250.
- In shift the five trees hang on one pin, so the top sees their spread as one tree. At SS the sinks of
  scan_clk arrive between 245.7 ps (hclk) and 335.7 ps (core_clk).
- The worst slew at any pin of the trees is 113.3 ps at SS, 109.4 ps at TT and 110.5 ps at FF, each at
  the input of the leaf buffer clkbuf_leaf_73_rx0_clock_regs, and the SDC sets no slew limit on clock
  paths. Sign-off holds the register clock pins to 60 ps at TT, where the worst of them reads 52.59 ps
  (an hclk register of the register file, ``u_regs/counter[0][457]``).

A top timer that reads the models sees the clock trees through their clock-tree-path arcs instead. These
carry no derate and were written without a driver on the clock pin, so they read lower than the table.

.. csv-table:: Clock-tree-path arcs of the timing models of the frozen-pin trial database, rising edge, min to max (ps)
   :header: "Clock", "SS", "TT", "FF"
   :widths: 19 27 27 27

   "core_clk", "212.1 to 270.4", "170.7 to 214.9", "149.4 to 186.5"
   "rx_clk0", "178.1 to 241.9", "140.1 to 191.0", "120.6 to 169.6"
   "rx_clk1", "180.9 to 243.4", "146.3 to 200.7", "128.3 to 181.5"
   "tx_clk", "193.6 to 254.4", "154.4 to 201.6", "134.4 to 174.8"
   "hclk", "170.8 to 217.7", "135.1 to 172.2", "116.9 to 149.1"
   "scan_clk (shift)", "200.9 to 302.2", "158.8 to 239.7", "137.3 to 207.8"

The same models give the clock pins the loads below.

.. csv-table:: Clock pin capacitance at SS in the timing models of the frozen-pin trial database (fF)
   :header: "Clock", "Capacitance"
   :widths: 30 20

   "core_clk", "4.2"
   "rx_clk0", "7.1"
   "rx_clk1", "9.8"
   "tx_clk", "8.1"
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

.. csv-table:: Mean clock arrival at the registers, sign-off of the frozen-pin trial database (ps)
   :header: "Clock", "SS", "TT", "FF", "Farthest port register from the mean, SS"
   :widths: 14 12 12 12 50

   "core_clk", "249.9", "197.8", "171.2", "20.7 (272 port registers, limit 50)"
   "hclk", "206.3", "160.1", "136.5", "18.7 (1,269 port registers, limit 125)"
   "scan_clk", "264.7", "206.3", "176.8", "40.7 (80 port registers, limit 500)"

The block's own SDC calls ``at_mean_arrival`` from the SDC library of the sign-off command. The hand-off
SDC is plain SDC, with one file per mode and corner like the timing models, and a top must read the SDC
of the mode and corner that it times. ``make views`` reads the final database in one session per mode
and corner, as sign-off does, with the mode's sign-off SDC and the library loaded
(``flow/views_arrival.tcl``). Each session records the register that ``at_mean_arrival`` returns and the
mean arrival from ``mean_clock_arrival``. ``flow/views_sdc.tcl`` then writes every mapper, AHB-Lite and
scan budget of that mode and corner as ``-clock CLOCK -reference_pin [get_pins {PIN}]``, and it fails if
a call of the library is left. The header of each file names the script and the database and lists the
mean arrival and the register of each clock.

On the frozen-pin trial database sign-off picked another register at SS, TT and FF for every one of
the three clocks, so no single file can serve all corners:

.. csv-table:: Reference registers of the hand-off SDC of the frozen-pin trial database (clock pin CLK of each)
   :header: "Clock", "SS", "TT", "FF"
   :widths: 10 30 30 30

   "core_clk", "``u_tx_engine1/u_packer/coarse[55]$_DFFE_PP_``", "``u_tx_engine1/select_block[21]$_SDFFCE_PN0P_``", "``u_tx_engine0/u_staging/entry[3][45]$_DFFE_PP_``"
   "hclk", "``u_regs/counter[0][163]$_DFFE_PP_``", "``u_regs/counter[0][166]$_DFFE_PP_``", "``u_regs/counter[1][197]$_DFFE_PP_``"
   "scan_clk", "``u_rx_term1/u_b2_check/bank[1][1]$_DFF_P_``", "``u_rx_term1/u_b2_check/bank[2][501]$_DFF_P_``", "``u_rx_term0/fifo_data[33]$_DFFE_PP_``"

Registers with the same mean arrival differ in their early and late arrival, and a budget's hold check
counts from the early one, its setup check from the late one. The scan_clk registers of SS and TT sit in
the rx_clk1 tree and that of FF in the rx_clk0 tree. A file of one corner read at another can therefore
be off by several picoseconds. A top that loads several corners in one timer session holds one reference
pin per budget, so it should check the block's port budgets in one session per corner.

``make handoff-sdc`` (``tests/handoff_sdc``, also run by ``scripts/own_checks.sh`` after sign-off) reads
the views' netlist and SPEF in OpenSTA without the sign-off library, one mode and one corner per session
with the SDC of that mode and corner, the libraries as the timing models were written and the drivers
and loads in the table below. It fails if any worst slack is more than 1 ps from sign-off's. In the run
of the frozen-pin trial database the check started before the sign-off report existed and failed. It ran
again alone on the same database, with the finished report of its full sign-off run and the views of
the same run. Every figure came within 0.04 ps:

.. csv-table:: Worst slack at registers, sign-off against the plain hand-off SDC on the frozen-pin trial database (ps)
   :header: "Mode", "Corner", "Setup, sign-off", "Setup, plain SDC", "Difference", "Hold, sign-off", "Hold, plain SDC", "Difference"
   :widths: 8 8 14 14 12 14 14 12

   "func", "SS", "225.63", "225.63", "+0.00", "23.19", "23.19", "+0.00"
   "func", "TT", "389.54", "389.54", "+0.00", "13.27", "13.27", "+0.00"
   "func", "FF", "424.64", "424.64", "+0.00", "5.11", "5.11", "+0.00"
   "shift", "SS", "6,926.60", "6,926.57", "-0.03", "23.19", "23.19", "+0.00"
   "shift", "TT", "7,021.60", "7,021.59", "-0.01", "13.27", "13.27", "+0.00"
   "shift", "FF", "7,073.70", "7,073.69", "-0.01", "5.11", "5.11", "+0.00"

.. csv-table:: Worst slack at output ports, sign-off against the plain hand-off SDC on the frozen-pin trial database (ps)
   :header: "Mode", "Corner", "Setup, sign-off", "Setup, plain SDC", "Difference", "Hold, sign-off", "Hold, plain SDC", "Difference"
   :widths: 8 8 14 14 12 14 14 12

   "func", "SS", "264.39", "264.40", "+0.01", "90.74", "90.74", "+0.00"
   "func", "TT", "333.07", "333.07", "+0.00", "59.61", "59.61", "+0.00"
   "func", "FF", "375.67", "375.67", "+0.00", "41.24", "41.24", "+0.00"
   "shift", "SS", "6,850.00", "6,849.97", "-0.03", "138.10", "138.10", "+0.00"
   "shift", "TT", "6,931.90", "6,931.86", "-0.04", "95.31", "95.31", "+0.00"
   "shift", "FF", "6,979.60", "6,979.56", "-0.04", "68.09", "68.09", "+0.00"

The sign-off report gives five significant figures, so a shift setup slack of about 7 ns only to 0.1 ps,
which covers the shift differences. Note that the worst func setup at registers at SS is an AHB-Lite
input path (ahb_haddr[3] to ``u_regs/counter[1][468]``), so at that corner the comparison reaches an
AHB-Lite budget. The paths of the other worst figures were not traced. On the release 1.0 database the
check was seen to fail with the FF shift SDC counting from the SS register (setup -5.31 ps, output
setup +5.24 ps and output hold -4.79 ps off at FF).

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
reordered by clock-tree leaf after the tree was built. The table is taken from the chain list that the tree
stage of the frozen-pin trial database wrote. A full load takes 581 scan_clk cycles, 5.81 us at
100 MHz. The chain list is not among the views, but the chains can be traced in the netlist from each scan_in
through the SI and QN pins.

.. csv-table:: Scan chains of the frozen-pin trial database
   :header: "Figure", "Value"
   :widths: 20 80

   "Chains", "40"
   "Flops", "22,723"
   "Shortest", "552 flops, 2 chains (2, 11)"
   "Longest", "581 flops, 11 chains (13, 15, 17, 20, 22, 24, 25, 28, 32, 35, 38)"
   "Odd length", "23 chains (0, 3, 5, 7, 8, 10, 13, 15, 17, 18, 20, 21, 22, 24, 25, 27, 28, 30, 32, 34, 35, 36, 38)"

The scan flop (SDFHx1) has only a QN output, so every stage inverts, and the stitching adds no inverter.
In every chain the tracer counts exactly as many inversions as flops. A bit shifted into a chain of odd
length therefore appears at scan_out complemented, one chain length later, and a bit shifted into a
chain of even length appears true.

Our scan shift simulation of the final netlist of the frozen-pin trial database ran the chains for
837 cycles of scan_clk with the functional clocks running, and compared 10,797 bits with 0 wrong.

Our mode change simulation of the same netlist ran traffic on both ports in both directions, entered
shift with every clock stopped low, shifted 837 cycles through every chain (10,797 bits, 0 wrong),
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
chooses the reference register again on the routed tree. The ECO stage then times each mode alone at each
corner as sign-off does and swaps cells to another threshold flavour of the same size and pins, so no
cell moves and no wire changes. It mends slew before hold:

- The driver of every net within 2% of its slew limit at SS gets a faster flavour.
- The driver of every clock net whose register clock pins come within 2% of sign-off's clock-pin slew
  limit at TT (see Clocks) gets a faster flavour. The Liberty models do not carry this limit, so the
  flow's own repair does not see it.
- The cells on the worst path of each register pin under 5 ps of hold get the flavour that raises the
  pin most.

On the frozen-pin trial database the ECO made the 8 swaps below, the same 8 cells in both modes. Its
slew steps found no clock pin within 2% of the clock-pin limit at TT and no pin within 2% of its limit at
SS. Register pins under 5 ps of hold were found only at FF, 8 in each mode, the worst at +1.0 ps, and
after the swaps none of them was under the ECO's 8 ps target.

.. csv-table:: ECO swaps on the frozen-pin trial database
   :header: "Step", "Swaps", "Cells", "Flavour"
   :widths: 14 8 58 20

   "Data slew", "0", "", ""
   "Clock slew", "0", "", ""
   "Hold", "8", "Scan flops (SDFHx1): 5 driving SRAM inputs, 3 in the B2 parity rings", "LVT to RVT"
   "Total", "8", "", ""

The worst pin before the ECO was wdata_in[27] of u_tx_fifo0 bank 5 at +0.97 ps, launched by
``u_tx_fifo0/sram_write_data[27]``. Swapping that register to RVT raised the pin to +11.79 ps in the
ECO's timing. Bank 4's wdata_in[27] (+1.89 ps), launched by the same register, passed the target with it
and needed no swap of its own.

For comparison, the ECO of release 1.0 made 35 swaps: 4 for data slew, 9 for clock slew on the register
file's split clock gates, whose register clock pins read up to 62.2 ps at TT before it, and 22 for hold.

After the ECO, sign-off of the frozen-pin trial database reads the worst slacks below.

.. csv-table:: Worst slack in sign-off of the frozen-pin trial database (ps)
   :header: "Mode", "Setup, SS", "Hold, SS", "Hold, TT", "Hold, FF"
   :widths: 12 16 16 16 16

   "func", "+225.6", "+23.2", "+13.3", "+5.1"
   "shift", "+6,850.0", "+23.2", "+13.3", "+5.1"

Hold at FF is +5.1 ps in both modes in the B2 parity ring of u_tx_build0, from ``ring[1038]`` to
``ring[1022]``. That pin was not under 5 ps before the ECO, so the ECO did not pick it, and it stays
under the 8 ps target. Sign-off requires 0 ps.

A top that sees the block through its Liberty models times it as described under Hand-off views.

The hold buffers of the frozen-pin trial database take 3.42% of its 13,231.6 um2 of standard cells,
against the specification's limit of 10%.

.. csv-table:: Hold buffers by cause, ``scripts/hold_buffers.tcl`` on the frozen-pin trial database
   :header: "Cause", "Buffers", "Area (um2)", "Share of cell area (%)"
   :widths: 34 14 18 24

   "Domain crossing", "362", "26.39", "0.20"
   "Macro pin", "1,421", "103.59", "0.78"
   "Scan stitch", "1,838", "133.99", "1.01"
   "B2 parity ring", "939", "68.45", "0.52"
   "XSBI input port", "522", "38.05", "0.29"
   "Other input port", "661", "48.19", "0.36"
   "Other", "471", "34.34", "0.26"
   "Total", "6,214", "453.00", "3.42"

The buffers at the SRAM inputs (macro pin) take 0.78% (1,421 buffers) on the frozen-pin trial database,
against 0.64% at release 1.0 and 0.65% on the first trial of release 1.2.

This rise was traced in OpenSTA at FF in func, on the final database of each trial with its SPEF and one
corner loaded. Counted back from the pins, the buffers on wdata_in rose from 354 on the first trial to
530 on the frozen-pin trial database and those on waddr_in from 52 to 78, at six banks: u_tx_fifo1
banks 2 and 3 (+47 and +46 on wdata_in), u_tx_fifo0 banks 2 and 3 (+28 and +30) and u_rx_fifo1 banks 0
and 1 (+13 and +18), with +3 to +7 on waddr_in of each. The data must outlast the macro's 50 ps hold
time after its gated write clock, which lags the clock of the write-data register
(``sram_write_data[0]``) by 29.6 to 35.0 ps in u_tx_fifo1 on the first trial and by 41.1 to 46.5 ps on
the frozen-pin trial database, and at u_rx_fifo1 bank 1 by 56.9 ps against 40.1 ps. At u_tx_fifo0 banks
2 and 3 the lag fell slightly (42.8 and 40.9 ps against 45.2 and 43.5 ps).

Two causes were measured on the release database (run record *SRAM gate feed study*):

- Each SRAM gate is fed from the input net of the register leaf nearest its macro, which has 9 to 11
  other loads. Its slew sets the ICGx5's delay at FF, 33 to 53 ps on the pins read, against 14 to 22
  ps for the leaf buffers on the registers' clock paths, so the lag follows where the tree stage put
  that leaf and how loaded its net is.
- Each write-data bit reaches all six banks of a transmit FIFO (two of a receive FIFO) through one
  buffer tree. The latest-clocked bank sets the delay of the shared part, and an earlier bank keeps the
  surplus (+35.8 ps at FF on wdata_in[0] of u_tx_fifo0 bank 2). A count back from one bank's pins also
  counts buffers that another bank needs, which is a likely reason for the rise at u_tx_fifo0; it was
  not traced buffer by buffer.

Fed one tree level higher, with the same gate at the same place, the study's tree and global route on
the release placement had 583 macro-pin hold buffers (0.32%) against 1,421 (0.78%), and 2.86% of hold
buffers in all against 3.42%, with skew at SS no worse in any domain and setup at +207.5 ps at global
route. Routed in a scratch tree, its ECO left hold at FF at +3.7 ps, with six SRAM data pins under the
ECO's 8 ps target where the release had none. Every own check passed, and its sign-off run failed only
rebuilt, which compares with release 1.2's views. It moves the gate from the tree position that review
row R28 gives it, so it is not built into the flow.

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
- The hold buffers at the SRAM inputs (0.78%, against 0.64% at release 1.0) follow the delay of the SRAM
  gates on their loaded leaf nets, and the latest bank of each FIFO sets the shared write-data buffers
  (see Hold closure). Feeding the gates one level higher took the share to 0.32% at global route in a study,
  and is not built.
- The routed count is 70,312 cells against the planned 50,000, with the staging depth at 4, its minimum.
  No function was cut, and the planned size is corrected to the measured one.
- The floorplan's proportions moved from the plan. The SRAM blocks sit near the centre, the SONET logic
  takes about 40% of the width, and the engines and register file take a 46 um east strip.

The timing models were compared with flat timing at a top for setup at SS and hold at FF only.
