Ondangwa-WIS design review
==========================

The plan was reviewed against the requirements before any design work, by working concrete cases through
it and recomputing its budgets. Each row below is a fault shown with a failing case, together with the
fix that the specification now carries, or the reason for none, and the testbench run or flow run that
covers it. Testbench runs are selected with ``+test=NAME`` in the top-level testbench. A later change of
the architecture is reviewed in the same way and adds rows here.

Rows R33 to R38 come from the review of release 1.3, the AHB ERROR response planned as an ECO on release
1.2's database, which was reviewed against the requirements and the release 1.2 implementation. That ECO
is not part of the current RTL, and its patches and scripts run at commit c01f7bc. Rows R39
to R44 are defects found at the ports of the block built from release 1.2's RTL with the register-file
patch, each repaired in the RTL. Row R45 comes from the trial layout of the repaired RTL, and rows R46 and
R47 are defects found at the ports of the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Frame n's B2 bytes arrive in row 5 of frame n + 1, 34,656 rx cycles after frame n ends. A single
       B2 ring has by then accumulated rows 1 to 4 of frame n + 1, so the receiver compares a mixture and
       the builder sends a wrong B2 in every frame.
     - High
     - Each of the four rings has a 1,536-flop result bank, loaded at the frame boundary and shifted,
       clock-gated, only during the 96 B2 words. This adds 6,144 flops, and the size, die and SONET
       regions were derived again.
     - rx_alarms (B2 errors in known slots of one frame, counted for that frame only), and the check of
       B2 in every transmitted frame in workload.
   * - R2
     - While a dropped 1,130-block frame is discarded (7,232 ns) nothing is written, and the builder
       drains 628 blocks in 4.7 us, so the SPE goes unfed for about 2.5 us.
     - High
     - In every slot without an admitted block, and with the fill below the target, the engine writes an
       idle.
     - tx_overflow (ten back-to-back jumbo frames, every block sent decodes with a valid sync header).
   * - R3
     - The admission threshold had no workable value. One jumbo frame with a row gap grows the fill by
       117 blocks, not 80. With 80 a ninth frame overflows by 17 blocks, and with 158 the eighth is
       dropped.
     - High
     - TX_ADMIT_BLOCKS = 117 + 2 for a 1,130-block frame, standing fill at most 35 blocks, row gap of 80.4
       block times. Eight jumbo frames peak at 738 of 744 blocks.
     - tx_overflow (eight back-to-back 9,000-byte frames at the worst row-gap alignment are admitted, the
       ninth is dropped whole and counted).
   * - R4
     - Continuous link-fault ordered sets from the mapper contain no idle and no start block, so the
       transmit fill grows by 11.03 M blocks/s and the FIFO overflows in about 66 us.
     - High
     - Transmit also deletes the second of two equal sequence ordered sets. Receive rate adaptation was
       revised later, see R18.
     - link_fault (continuous local fault from the mapper for more than two SONET frames, no overflow,
       fault seen at the far end), and rx_alarms (continuous local fault from both far ends, at most one
       inserted idle between two faults).
   * - R5
     - rx_clk0 stops. Every alarm detector runs on rx_clk0, the FIFO drains in 1.1 us and the port falls
       silent without an alarm. A core reset during the outage leaves the flush pending for ever.
     - High
     - A clock monitor in core_clk for each line clock declares the clock lost after 64 core cycles
       without an edge. It raises LOS, makes the engine send local fault blocks and lets the core side
       finish a flush alone.
     - rx_clock_loss (rx_clk0 stopped in mid-traffic, core reset during the outage, LOS, local fault and
       recovery when the clock returns).
   * - R6
     - With a two-stage reset synchronizer on hclk, a write sampled at the first hclk edge after reset
       completes with OKAY and is lost.
     - High
     - The AHB reset is ahb_hresetn, released by the fabric on an hclk edge, timed as an AHB input and
       used directly as a synchronous reset.
     - registers and resets (write and read back in the first cycle after ahb_hresetn rises, and the
       same first-cycle access on every other domain's port).
   * - R7
     - With map_rx0_ready low, the receive headroom lasts about 600 core cycles. After that 64-bit words
       of the unaligned stream are lost and block lock drops.
     - High
     - The receive engine reads the FIFO at the pacer rate whatever ready does, and drops whole frames in
       the staging buffer while the output stage is full, counting them.
     - rx_backpressure (ready low for 10 us in mid-traffic, whole-frame drops and their count, no loss of
       block lock).
   * - R8
     - With scan_en held at 1 the timer passes no rising edge through the ICGs, so the flow sees most
       registers unclocked in shift and repairs no shift hold path.
     - High
     - The flow's SDC leaves scan_en free. The sign-off modes set it by case analysis.
     - Shift-mode hold at FF in the full sign-off run.
   * - R9
     - The asynchronous resets were not named as crossings. An SDC that gives a reset an input delay lets
       a raw reset reach logic unchecked.
     - Medium
     - The sign-off configuration lists the four resets as reset crossings in func, with a shift entry of
       their own. Crossings follow implementation names, so they stay out of the locked limits.
     - Crossings check of the full sign-off run.
   * - R10
     - The cell ceiling of 100,000 would let synthesis keep 150,000 cells.
     - None
     - No fix. The size is an estimate. The ceiling is twice the estimate because synthesis settings alone
       move the count by half, and the placed count is reported against 50,000.
     - Placed cell count of the trial placement.
   * - R11
     - After uncertainty, clock to Q, setup and derate 793 ps remain. At 32 to 54 ps a level in RVT, 25
       levels miss by up to 110 ps.
     - High
     - LVT is the base library and core_clk paths have at most about 20 levels. SLVT is used for repair
       only.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty.
   * - R12
     - The insertion target of 250 ps was set at TT below the mux, which is 330 to 365 ps at SS. A
       scan_clk pin on the south edge adds 150 to 200 ps to the north roots in shift.
     - High
     - 350 ps at SS from the driving pin in both modes, split as 100 ps to the mux and 250 ps below. The
       scan_clk pin and the muxes are placed so that every leg is within 100 ps and the legs match within
       20 ps.
     - The project's insertion and skew script, for every domain, corner and mode.
   * - R13
     - Each port's SRAMs draw 9.6 mW on about 3,300 um2, about 3 W/mm2. With bumps on a 50 um pitch the
       static drop reads 2.6 to 2.8%.
     - High
     - The bump grid lands a VDD and a VSS bump on each SRAM block, and M8 and M9 are as dense as their
       spacing allows (the plan's denser straps over the SRAMs and the rings alone brought no gain). The
       drop is checked at the floorplan.
     - The ir check of the full sign-off run, with the bump feed points as sources.
   * - R14
     - A throughput goal below 100% allowed a loss of 100 ppm. Over a window of a multiple of 32 cycles a
       stream at line rate gives exactly 100.00, so 99.99 would pass one lost block in 10,000.
     - Medium
     - The goal is 100.
     - workload (FIGURE line_rate_pct, judged by the goals check).
   * - R15
     - With the SRAMs west of centre the SONET strips are 32 um wide, so port 1 has 1,600 um2 for 1,120
       um2 of rings alone.
     - High
     - The SONET logic takes about half the die's width, the SRAM blocks sit east of centre, and the die
       grows to about 175 um.
     - Placed density map of both SONET regions at the trial placement.
   * - R16
     - The mapper holds ready low after a frame has started. The output stage fills in mid-frame, and the
       frame can no longer be dropped whole, so a hole would be left in it.
     - High
     - The lost block is replaced by an error block, the rest of the frame up to and including its
       terminate is discarded, and the frame is counted in RX_FRAMES_ERRORED.
     - rx_backpressure
   * - R17
     - Nothing paced the mapper on transmit. A mapper sending faster than line rate could overflow the
       FIFO with a frame that had already been admitted.
     - High
     - map_txN_ready is high in 5 of every 32 core cycles, so the engine takes blocks at line rate and
       the admission margin holds.
     - tx_overflow
   * - R18
     - Rate adaptation could delete the idle after a terminate and remove the inter-frame gap on
       transmit. On receive, repeating the last ordered set could turn a single remote or local fault
       ordered set into a lasting fault.
     - High
     - Transmit keeps the idle after a terminate in lanes 4 to 7. Receive inserts only idles, and at most
       one between two consecutive ordered sets, so a real fault sequence stays asserted.
     - link_fault
   * - R19
     - After a reset of the core domain alone, the engines ran with reset values while the registers
       held others. A configuration write to a domain whose clock had stopped would hang the AHB.
     - High
     - The configuration transfer repeats without end and restores the current values after a reset of
       either side. AHB writes complete at once and never wait for the far clock.
     - resets
   * - R20
     - Continuous link fault from a standard reconciliation sublayer arrives as type 0x55 blocks, with a
       sequence ordered set in lanes 0 and 4. Only type 0x4B was taken as an ordered set, so transmit
       deleted none of these blocks. The fill grew by 11.03 M blocks/s and reached the FIFO limit about
       65 us into the fault, after which blocks were lost without a count and the first frames after the
       fault were dropped. On receive the one-idle limit did not apply, and a row gap put 81 idles in a
       row between two fault blocks.
     - High
     - Both engines take type 0x55 as an ordered set. Transmit deletes a 0x55 block of two sequence
       ordered sets that repeats the block before it, every second one of a run, as for 0x4B. Receive
       inserts at most one idle between two ordered sets of either type.
     - link_fault, which must send the continuous fault as type 0x55 blocks, from the mapper and on the
       line.
   * - R21
     - The register file had one 32-bit saturating adder for each of its 30 counters, 13,271 cells in
       all, each adder working at most once per transfer round. With one shared adder instead, a cycle in
       which all 30 transfers deliver at once would lose 29 deltas if a delta were offered for one cycle
       only.
     - Medium
     - One shared adder serves the counters round robin. Each transfer holds its delta until the
       register file accepts it, and only then acknowledges, so the source keeps accumulating. Every
       waiting delta is written within 31 edges, and a counter event reaches its register within 80 hclk
       cycles. The register file fell to 5,731 cells.
     - The counter bench under tests (all 30 deltas waiting at one edge, a clearing read at each cycle
       around a write, saturation, random traffic against the 80-cycle bound), and registers.
   * - R22
     - In four-state simulation every FIFO flush handshake and every clock monitor started unknown and
       stayed unknown after every reset, because their state had no reset and the unknown circulated
       through the synchronizers. map_rxN_valid and map_txN_ready were then unknown after reset.
     - Medium
     - The core-side flush state takes a reset, except while an old echo is still high, and the line
       reset clears the request synchronizer. The clock monitor's toggle has no reset and runs through
       line resets (row R42), so four-state simulation starts the three toggle flops at a random 0 or 1.
     - The project's four-state check on the synthesized netlist, and the unit reset bench.
   * - R23
     - The flow reported hold met at FF with its 10 ps margin, and sign-off read -8.9 ps on a scan input
       path and +2.6 ps on a B2 ring path. The flow's SDC fixes the scan ports' reference register at
       the tree stage, from placement parasitics, and sign-off chooses it again on the routed tree, 7.2 ps
       earlier at FF. The ring path lost 7.4 ps of its global-route estimate to extraction.
     - High
     - Global route's hold repair reads every port budget that counts from a register 10 ps tighter.
       The flow's last hold repair is the hold ECO stage, which times each mode alone at each corner as
       sign-off does and agrees with it to 0.01 ps on the worst paths. It swaps cells on the worst path of
       every register pin under 5 ps to another threshold flavour of the same size and pins, up to 8 ps,
       so no wire changes; scan input paths whose cells are RVT already stay with global route's repair.
     - Closed by the rebuild's sign-off run (run record Rebuild with the new tree): hold +5.0 ps at FF in
       both modes, SIGNOFF PASS.
   * - R24
     - Shift insertion at SS read 371.6 ps (core_clk) and 366.4 ps (tx_clk) against 350 ps. The scan_clk
       legs took 112 to 113 ps, one stage of it a second tree level that the tree builder gave the five
       mux gates, and the deepest trees sat behind the delay buffers that balance the register trees
       against the clock-gate trees on the builder's own wire model. The tree-stage estimate read 40 to
       110 ps above extraction, so trials at that stage could not be judged.
     - Medium
     - The tree is built and estimated with the clock wire fitted to the extracted routing, the mux
       gates hang on the scan_clk root, and a delay buffer is bypassed where it holds back a domain's
       latest sink. At the tree stage this estimates 331.4 ps (core_clk) and 329.7 ps (tx_clk).
     - Closed by the rebuild (run record Rebuild with the new tree): on the routed and extracted tree,
       shift insertion at SS is 329.4 ps (core_clk) and 325.3 ps (tx_clk), the scan_clk legs 94.9 to
       95.4 ps and at most 234.5 ps below a mux, from our clock-tree report in the own checks.
   * - R25
     - Detailed routing took 4 h 46 min on the rebuild, three hours of it on two 5.4 um bins of the
       register file. Each of its 30 counter clock gates drives 32 flops that the placer lines up by bit
       across the whole register file, so all 30 gated trees start at one centroid, where the densest
       bin reached 0.964 utilization after the tree.
     - Medium
     - The tree stage splits every clock gate of at most 48 flops that spread more than 20 um both ways
       into parts of at most 8 flops, each a copy of the gate with the same inputs, placed among its
       flops and driving them without a tree. The densest register-file bin falls to 0.786.
     - Closed by the clean run of 6befdad and the release (run records Clock gates split by area,
       Release 1.0): six router iterations, 56 min 53 s and 1 h 7 min.
   * - R26
     - The split gates are ICGx2 in LVT and drive 8 flops each. At TT, 50 counter clock pins read up to
       62.2 ps of slew against sign-off's 60 ps clock-pin limit, which no Liberty model carries, so
       neither the flow's repair nor the ECO's slew step judged it.
     - Medium
     - The ECO's slew step also holds register clock pins at TT to 98% of 60 ps and swaps the driving
       gate to a faster flavour of the same size, and the ECO's database fails on any clock pin over
       60 ps. From release 1.1 the tree stage sizes every clock driver against the limit, with a margin
       fitted to the extraction of release 1.0, and the ECO's step stays as a safety net.
     - Closed by the release (run record Release 1.0): 9 gates to SLVT, 58.7 ps at worst, SIGNOFF PASS.
       On the trial run of release 1.1 (run record Trial run of release 1.1) the tree stage took 49
       parts to ICGx3, the ECO swapped nothing and sign-off read 53.2 ps.
   * - R27
     - Release 1.2 puts a clock gate in front of every SRAM clock pin. The tree stage takes each wclk and
       rclk pin off its net and hangs it on its own BUFx12f from a register leaf. With a gate in front,
       that net is the gate's output, so the 32 gates would be left driving nothing, and the search for
       the net's leaf would stop with an error or fall back to the domain root and clock the pin ungated.
     - High
     - The tree stage takes the gate's clock input off instead, keeps the gate-to-macro net and feeds the
       gate from the leaf where the BUFx12f stands today. A check on the final database fails unless
       each macro clock pin is driven by its own gate whose enable is that bank's enable.
     - Built for release 1.2 and passed on its trial database (run record Trial run of release 1.2): the
       SRAM gate check finds each of the 32 pins on its own gate, and power at TT fell from 118.58 to
       50.09 mW. The trial with frozen pins (run record Trial run of release 1.2 with frozen pins) gave
       the same 32 of 32 and 50.10 mW. Closed by release 1.2's ``make signoff`` (run record Release 1.2):
       32 of 32, 50.10 mW, SIGNOFF PASS.
   * - R28
     - Synthesis maps the wrapper's gate to ICGx1 and the tree stage sizes gates as ICGx2. On a 23 fF
       macro pin they give 173 and 88 ps of transition at TT against sign-off's 60 ps clock-pin limit, and
       add 106 or 51 ps at SS in place of the BUFx12f, which would take tx_clk's shift insertion from
       329 ps to 380 to 435 ps against 350 ps.
     - High
     - Each SRAM gate is sized for the pin (ICGx5 or stronger) and stands where the BUFx12f stands. The
       tree stage's clock-driver sizing against the clock-pin limit covers these gates too.
     - Built for release 1.2 (ICGx5 SLVT at the pin edge, no size change needed at the tree stage) and
       passed on its trial database: clock-pin slew 51.9 ps at TT, insertion at SS 288.1 ps in func and
       323.4 ps in shift, skew at most 58.4 ps. The trial with frozen pins gave 52.6 ps, 295.4 and 335.7
       ps, and 59.2 ps. Closed by release 1.2's ``make signoff`` (run record Release 1.2) with the
       same figures and SIGNOFF PASS.
   * - R29
     - The hand-off SDC gives each port budget against the mean clock arrival as one clock. The mean
       arrival of core_clk is about 267 ps at SS and 187 ps at FF, so one number per clock would
       overstate hold slack at FF on map_tx0_data by about 80 ps if taken at SS, or setup at SS on
       map_rx0_ready by as much if taken at FF.
     - Medium
     - Each port budget in the hand-off SDC names, with -reference_pin, the register clock pin that the
       mean-arrival reference chooses on the final database. That register differs between corners, so
       the hand-off SDC is written for each mode and corner, like the timing models, and needs no SDC
       library.
     - Closed by make handoff-sdc on the release 1.0 database: OpenSTA without the SDC library gave
       sign-off's worst setup, hold, output setup and output hold in both modes at SS, TT and FF, all 24
       within 0.05 ps. One SDC per mode with a single register per clock came within 0.29 ps in func
       but 1.76 ps in shift.
   * - R30
     - The release 1.2 plan put the new enable-to-gate path on the write side of the FIFOs. The transmit
       FIFO's write enables come from flops, and the enables decoded in the cycle of the access are the
       read sides of both FIFOs (core_clk for receive, tx_clk for transmit).
     - Low
     - The plan names the read sides, and their enable-to-gate paths are timed at placement before the
       flow goes on.
     - Closed at placement of release 1.2 (run record Release 1.2 trial): the worst of the 32 gate
       enables reads +406.2 ps at SS, on the read gates of receive FIFO 1, with core_clk at +208.9 ps.
   * - R31
     - The core reset synchronizer asserts core_rst on the second core_clk edge, and until then the
       output stages keep their power-up state. On the final netlist of the release 1.1 trial, sign-off's
       gate-level simulation from one of its four starting states failed every test: map_rx0_valid
       powered up at 1, and the testbench's mapper took two blocks of power-up content while core_rst_n
       was 0, against the interface's rule that map_rxN_valid is 0 during that reset. Release 1.0's netlist
       passed only because its power-up state differed.
     - High
     - From release 1.2, map_rx0_valid, map_rx1_valid, map_tx0_ready and map_tx1_ready are gated with the
       raw core_rst_n, so they are 0 from the moment that it is asserted. The path is combinational and is
       bounded like the reset's path into its synchronizer.
     - Fixed in the RTL of release 1.2. Gatesim passed 18 of 18 on both netlists of its trial database
       from all four starts, and again on the trial with frozen pins. Closed by release 1.2's ``make
       signoff`` (run record Release 1.2): gatesim 18 of 18, SIGNOFF PASS.
   * - R32
     - R28 puts each SRAM gate where release 1.0's BUFx12f stood, on the input net of the nearest register
       leaf. That net has 9 to 11 other loads, and on the release 1.2 database the ICGx5 takes 33 to 53 ps
       at FF behind it, so the gated write clock reaches the macro 43 to 45 ps after the clock of the
       write-data register on the pins read. With the macro's 50 ps hold time each write-data bit needs
       about 60 ps of buffers, and each bit feeds every bank of its FIFO through one tree sized for the
       latest bank: 1,421 hold buffers at the SRAM inputs (0.78% of cell area), against 0.64% at release
       1.0.
     - Low
     - Feed each gate one tree level higher, the gate unchanged and at the pin edge. Built into the flow of
       the repaired RTL, which needs a layout of its own.
     - Open. Judged at global route on the release 1.2 placement (run record SRAM gate feed study): 583
       macro-pin hold buffers (0.32%), 2.86% of hold buffers in all against 3.42%, skew at SS no worse in
       any domain, setup +207.5 ps. Routed: hold +3.7 ps at FF after the ECO, six SRAM data pins under
       its 8 ps target, own checks all pass; sign-off failed only rebuilt, against release 1.2's views.
   * - R33
     - The nearest hclk leaf of the register file is most often a split part of a counter or configuration
       clock gate. A new ahb_hreadyout flop on such a leaf loads only when that gate opens, so once an
       ERROR has set it to 0 it stays 0 at the edge that should end the first cycle, and the bus waits
       until that counter next takes a delta, which for B1_ERRORS on a clean line is never. Those split
       leaves also read up to 62.2 ps of clock-pin slew at TT at release 1.0.
     - High
     - Each new flop joins an hclk leaf whose driver is a tree buffer with no clock gate above it, such
       as the leaf of the ahb_hrdata flops, found by querying the driver's master and its fan-in. The
       chosen leaf's clock-pin slew at TT is checked before routing.
     - Trial of release 1.3 (run record): the leaf query found clknet_leaf_12_ahb_clock_regs with only
       buffers up to the clock mux, and both flops joined it. Gatesim passed 18 of 18 runs of the patched
       bench on the ECO's netlists, back-to-back ERROR and OKAY transfers among them, equivalence proved
       every register, and the clock-pin slew at TT was 52.8 ps. The release run is still open.
   * - R34
     - The testbench's AHB master model drives a new address phase after every edge and takes each
       response one cycle later. For a read of 0x008 followed by a read of 0x000, the ID read is driven
       while ahb_hready is 0, is not taken, and is replaced by IDLE after the next edge, so it is lost and
       a defined access right after an ERROR cannot be made. Both fixed OKAY checks, the master model's
       and the top monitor's, fail in the first ERROR cycle.
     - High
     - The testbench patch makes the master model hold its address phase while ahb_hready is 0 and take
       the response at the edge where ahb_hreadyout is 1, and it replaces both checks by the expected
       response at every address. The ECO's bench include path names the patched copy, not ``tb/``.
     - Trial of release 1.3: the patched bench passed 17 of 17 items on the patched RTL and gatesim 18 of 18
       on the ECO's netlists, with undefined reads and writes in mid-traffic and back to back in every
       block. The same bench fails on release 1.2's RTL (wrong ID, OKAY where ERROR is expected).
   * - R35
     - The mode change simulation checks ID 0x4F570001 on the final netlist, so it fails on the ECO's
       netlist.
     - Medium
     - Every own bench that reads the ID or the AHB response gets its patch in ``eco/``, applied to a copy
       in ``build/eco/src``, and the ECO's own checks run that copy.
     - Trial of release 1.3: the patched mode change simulation passed on the ECO's final netlist (0
       failures, ID 0x4F570002), and the patched four-state simulation on its synthesized and final
       netlists.
   * - R36
     - The release's hold ECO stage only swaps threshold flavours and leaves ports alone, so no step of the
       ECO could add a hold buffer. A new flop stitched to a chain neighbour on another leaf fails hold in
       shift at FF once the clock arrival difference passes about 15 ps, and a swap mends only about 7 ps
       of it. The new paths from the input ports and to the two output ports are in the same position.
     - High
     - The ECO has a hold repair of its own, limited to the pins of the new cells and the two output
       ports. It inserts delay buffers in free sites with the start cells locked, before the reroute. They
       count against the 100-cell limit and in the hold-buffer table.
     - Trial of release 1.3: the ECO's hold repair found every new pin and both ports above its 15 ps target
       on the placement estimate (21.4 ps lowest), so it inserted no buffer. Sign-off hold at FF was +5.1 ps
       in both modes, and frozen counted the cells added and 0 moved. A case that needs a buffer has not
       occurred, so the insertion itself is untested.
   * - R37
     - Run beside release 1.2's sign-off run, the ECO would overwrite what that run reads. ``make views``
       empties ``build/views``, which release 1.2's rebuilt check, view pin check, model top check and
       hand-off SDC check read during and after its sign-off run, and ``make signoff`` empties the single
       output folder of the own checks.
     - Medium
     - The ECO writes its views and the results of its own checks into folders of its own, and its
       rebuilt entries name them (``build/eco/views``, committed under ``views/eco``).
     - Open. The ECO's views are in ``build/eco/views`` and its own checks in ``build/eco/checks``, and its
       rebuilt entries name them (7 of 7 in the trial of release 1.3). One unbroken ``make signoff`` with
       both configurations has not been run.
   * - R38
     - A reset asserted inside the first ERROR cycle leaves ahb_hreadyout at 0 until the next hclk edge,
       and from power-up the two new flops are unknown until the first hclk edge in reset. Gating them with
       the raw ahb_hresetn would need 1,300 ps of input budget and 1,250 ps of output budget within one
       2,500 ps hclk period.
     - Low
     - No gate. The interface states that both outputs take their reset values at the first hclk edge at
       which ahb_hresetn is sampled 0, and that hclk must run during reset.
     - Trial of release 1.3: the patched bench asserts ahb_hresetn in each ERROR cycle and checks the
       response that the rule gives, and the patched four-state simulation checks both outputs 1 and 0
       from the first hclk edge in reset. Both passed. The rule is stated in the interface, section
       AHB-Lite slave.
   * - R39
     - After a power-up from a random state with ahb_hresetn released after its one-edge minimum, 7 or 8
       counters held counts and ALARM_LATCH held LOS, LOF, AIS-P or tx clock lost, none of which occurred.
       A counter request raised by the power-up state, or an alarm synchronizer still carrying it, reached
       the register file after its reset ended.
     - High
     - The register file settles for 8 hclk cycles after ahb_hresetn rises. ALARM reads 0, no latch is set
       and every counter transfer is acknowledged without being taken in that time (specification,
       Minimum lengths).
     - repair_resets power_up (four random starts at IDLE_STAGE_DEPTH 4 and 12) and resets_alone, and the
       top-level testbench, which releases ahb_hresetn just after the first hclk edge.
   * - R40
     - A continuous fault that began inside a frame never reached the far side. Receive took the ordered
       sets as blocks of the frame, inserted no idle, underran and then discarded up to a terminate.
       Transmit cut the frame at TX_MAX_BLOCKS and discarded the same way.
     - High
     - Both engines end a frame at the first control block that is not a terminate, as the clause 49
       receive rule does. Receive passes that block and rate adapts after it. Transmit replaces it by an
       error block, counts the frame in TX_FRAMES_CUT and handles the blocks after it between frames.
     - repair_traffic rx_fault and tx_fault.
   * - R41
     - After OOF or LOP-P the receive engine joined FIFO words from before the break to the payload after
       it, and kept the old bit alignment and block lock, so corrupted and misaligned blocks reached the
       mapper.
     - High
     - Every break of the payload (OOF, LOF, LOP-P, AIS-P, a new data flag, a J1 that cuts short an SPE)
       flushes the receive FIFO from the line side. The flush restarts the gearbox, block lock, descrambler
       and staging, and the frame in progress ends with a counted error block.
     - repair_traffic rx_oof and rx_lop.
   * - R42
     - A line reset held longer than 64 core cycles was declared a lost clock, because the clock monitor's
       toggle was held in reset. The FIFO's core side then finished its flush alone, the mapper ports
       reopened while the line side was in reset, and the core flushed again mid-frame after the release.
     - High
     - The toggle has no reset and runs through line resets.
     - repair_resets line_reset_hold.
   * - R43
     - After a core reset while tx_clk was stopped, the line carried words from before the flush when the
       clock returned, and the core side flushed again when the loss cleared.
     - Medium
     - The transmit FIFO's core side rejoins the line side once the clock returns (state REJOIN) and keeps
       the stream it began alone. Read data is qualified with the line side's flush, so no word read with
       the old position reaches the builder.
     - repair_resets tx_clock_stop, and the unit reset bench's clock-return check. A word that the builder
       held when the clock stopped can still reach the line (specification, Flush).
   * - R44
     - A start block that met a full output stage inside a frame was taken as the lost block of that frame,
       so its own frame was dropped without a count in RX_FRAMES_DROPPED.
     - Medium
     - Such a start block ends the frame with a counted error block, and its own frame is dropped whole and
       counted.
     - repair_traffic rx_drop_count.
   * - R45
     - On the trial layout of the repaired RTL, hold at FF after extraction was -12.9 ps at receive FIFO
       write-data pins that global route's estimate had repaired to its 10 ps margin. The SRAM gate of
       u_rx_fifo1 banks 0 and 1 hangs at the far end of a 13-load feed net (59.7 fF), whose extracted wire
       takes 31 ps to the gate with 98 ps of slew, so the macro's write clock comes 37 ps after the
       write-data register's. The threshold-voltage swaps of the hold ECO left 2 pins under 0 and 16 under
       its 8 ps target, since every cell on those paths was already RVT.
     - High
     - Each SRAM gate is fed one tree level higher (R32), and global route's hold repair gives the four
       receive FIFO write clock pins 25 ps more hold uncertainty, taken off before the SDC is written. The
       hold ECO also has a buffer step after the swaps for pins still under its margin, placed with every
       other cell locked and routed incrementally.
     - Open. Run records *Trial layout of the repaired RTL: hold at the SRAM write-data pins* and *Late line
       clocks at power-up, and the layout of the repaired RTL*: with the higher feed alone the swaps again
       left -4.26 ps at FF. With the extra uncertainty as well, the ECO read +2.2 ps before its swaps and
       +5.0 ps after one swap, at FF in both modes, and the buffer step did not run; sign-off of that
       database has not run. The buffer step's detailed routing did not converge on the first trial (1,014
       violations after two iterations, DRT-1231 retried, 10,498 when stopped) and has not been seen to
       work.
   * - R46
     - After a power-up in which a line clock started 1 to 3 us late, with its reset released 8 to 12 of its
       edges later, counters of that domain held counts that never occurred (B2_ERRORS over 1,000,
       RX_FIFO_OVERFLOWS, TX_FIFO_UNDERFLOWS). The domain kept its power-up request and hold until its clock
       ran and raised a request before its reset acted, long after the register file's settling window.
     - High
     - Each counter transfer keeps a stale flag from ahb_hresetn until it has seen no request while its
       source's raw reset, brought into hclk by a four-stage wis_reset_sync, is released. A stale request
       is acknowledged without being taken (specification, Minimum lengths).
     - repair_resets late_clocks, and the unit reset bench's late source clock case.
   * - R47
     - After a power-up in which a receive clock started 1 to 3 us late, with its reset released 8 to 12 of
       its edges later, ALARM_LATCH of that port also held LOF, AIS-P or both, for example 0x3F where LOS and
       the unframed alarms (0x2B) were expected. A domain whose clock has not started keeps its power-up
       alarm state, and in its first edges it steps from that state before its synchronized reset acts; the
       register file masked the alarms only in its settling window after ahb_hresetn, long before.
     - Medium
     - While a domain's reset is seen in hclk (the four-stage wis_reset_sync from the raw pin that the
       counter transfers use), its alarms read their reset values: OOF and LOP-P set, LOF and AIS-P clear
       for a receive domain, LOS, block lock and tx clock lost clear for the core domain (interface, Alarm
       and interrupt behaviour; specification, Minimum lengths).
     - repair_resets late_clocks, which checks ALARM_LATCH in every run: on the RTL of commit 53fd45b, seeds
       11, 13, 15 and 17 fail on port 0 and seeds 27, 35 and 42 on port 1, at both depths.
