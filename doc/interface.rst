Ondangwa-WIS interface
======================

Ondangwa-WIS has two ports. Each port takes an STS-192c stream from a SerDes on a 16-bit XSBI and hands the
10GBASE-R blocks that it carries to the OTN mapper on a 66-bit valid/ready interface, and it builds the
transmit stream from the mapper's blocks in the same way. The two transmit builders share one line clock
(tx_clk). A 32-bit AHB-Lite slave on hclk holds configuration, alarms and counters. This note gives what is
seen at the ports and in the registers. The internal design, frame formats, rate adaptation rules, reset
lengths and flush bounds are in the specification.

All clocks are mutually asynchronous. N stands for the port number (0 or 1).

Ports
-----

The ports are listed in the order of the module header of ``ondangwa_wis``. The parameter ``SCAN_CHAINS``
sets the width of the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.0 GHz. Engines, core side of the FIFOs, mapper interface.
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside. It also holds map_rxN_valid and map_txN_ready at 0
       directly, without a clock edge.
   * - rx_clk0, rx_clk1
     - in
     - 1
     -
     - Recovered receive clocks of port 0 and 1, 622.08 MHz +/-20 ppm.
   * - rx_rst0_n, rx_rst1_n
     - in
     - 1
     - async
     - Receive line resets, active low, synchronized inside.
   * - tx_clk
     - in
     - 1
     -
     - Transmit line clock of both ports, 622.08 MHz.
   * - tx_rst_n
     - in
     - 1
     - async
     - Transmit line reset of both ports, active low, synchronized inside.
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz.
   * - scan_clk
     - in
     - 1
     -
     - Scan shift clock, 100 MHz. Drives all domains while test_mode is 1.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift enable. 0 in functional operation.
   * - test_mode
     - in
     - 1
     -
     - Selects scan_clk in every clock mux. 0 in functional operation.
   * - scan_in
     - in
     - SCAN_CHAINS
     - scan_clk
     - Scan chain inputs.
   * - scan_out
     - out
     - SCAN_CHAINS
     - scan_clk
     - Scan chain outputs. Tied to 0 in the RTL and connected by scan insertion.
   * - xsbi_rx0_data, xsbi_rx1_data
     - in
     - 16
     - rx_clkN
     - Receive line data, unaligned. Bit 15 is the first bit on the line.
   * - xsbi_tx0_data, xsbi_tx1_data
     - out
     - 16
     - tx_clk
     - Transmit line data, byte aligned. Bit 15 is the first bit on the line.
   * - map_rxN_data
     - out
     - 66
     - core_clk
     - Received block, scrambled, bit 0 first.
   * - map_rxN_valid
     - out
     - 1
     - core_clk
     - map_rxN_data holds a block.
   * - map_rxN_ready
     - in
     - 1
     - core_clk
     - The mapper takes the block at this edge.
   * - map_txN_data
     - in
     - 66
     - core_clk
     - Block to transmit, scrambled, bit 0 first.
   * - map_txN_valid
     - in
     - 1
     - core_clk
     - map_txN_data holds a block.
   * - map_txN_ready
     - out
     - 1
     - core_clk
     - The port takes the block at this edge.
   * - ahb_hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous. The fabric releases it on an hclk edge.
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - hclk
     - AHB-Lite select, write, and bus ready.
   * - ahb_haddr
     - in
     - 12
     - hclk
     - Byte address.
   * - ahb_htrans
     - in
     - 2
     - hclk
     - Transfer type.
   * - ahb_hsize
     - in
     - 3
     - hclk
     - Transfer size. Ignored, every transfer is a word transfer.
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - Write data.
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - Read data.
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - Always 1. The slave adds no wait state.
   * - ahb_hresp
     - out
     - 1
     - hclk
     - Always 0 (OKAY).
   * - ahb_irq
     - out
     - 1
     - hclk
     - Interrupt, active high level.

Every output is driven from a flop. In functional operation test_mode and scan_en must be 0. They may
change only while every clock is stopped low (specification, section Clocks and modes).

XSBI
----

Each XSBI word carries 16 consecutive line bits, and bit 15 is the earliest. A SONET byte is sent MSB
first, so the first byte of a pair is in bits [15:8].

On receive the word boundary is arbitrary. The framer finds the frame at any of the 16 bit offsets, and
nothing about the alignment of the incoming words is assumed.

On transmit every row of the frame starts at a word boundary, so the first A1 byte of a frame is in bits
[15:8] of a word. The phase of the frame relative to reset is not specified beyond the start rule in the
specification.

Mapper interface
----------------

A block is a 66-bit vector [65:0] with bit 0 transmitted first and the sync header in [1:0]. A data block
has header 2'b10 (bit 0 is 0) and a control block has 2'b01. The block type byte of a control block is in
bits [9:2] with its LSB in bit 2. The remaining fields follow the transmission order of IEEE 802.3
clause 49 from bit 10 upwards. Blocks in both directions of the mapper interface are scrambled with the
1+x^39+x^58 self-synchronous scrambler. The sync header is never scrambled.

The ports generate three blocks themselves. Their values before scrambling are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Block
     - Value [65:0]
     - Content
   * - idle
     - 66'h0_0000_0000_0000_0079
     - Type 0x1E, eight /I/ characters.
   * - error
     - 66'h0_F1E3_C78F_1E3C_7879
     - Type 0x1E, eight /E/ characters.
   * - local fault
     - 66'h0_0000_0000_0400_012D
     - Type 0x4B, sequence ordered set 0x00 0x00 0x01, four /I/ characters.

In this note a frame is the run of blocks from a start block (type 0x78, 0x33 or 0x66) up to and
including the next terminate block (type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF). Any other
control block that arrives inside a frame ends it without belonging to it, as in the receive rule of IEEE
802.3 clause 49, and a start block in that place also begins a new frame. An ordered set is a block of
type 0x4B or 0x55.

Handshake
~~~~~~~~~

In both directions a block moves at a rising edge of core_clk at which valid and ready are both 1. Neither
signal depends combinationally on the other within a cycle.

Receive (map_rxN_*)
~~~~~~~~~~~~~~~~~~~

- The port offers blocks from a two-entry output stage. map_rxN_ready reaches only this stage, without a
  register, and only enables the load of its output register. If ready is 1 at an edge where valid is 1,
  the block is taken at that edge, and in the cycle after it the stage offers its next block or sets
  valid to 0. If ready is 0, the same block is offered in the next cycle.
- Once offered, a block stays on map_rxN_data with valid at 1 until it is taken. The only exception is a
  reset or flush of the receive path, which withdraws it.
- The port produces one block per pacer slot, 5 slots per 32 core_clk cycles, spaced 6 or 7
  cycles apart. With ready held at 1, valid is therefore 1 in 5 of any 32 consecutive cycles and the mapper
  receives exactly one block per 6.4 cycles on average. After a stretch with ready at 0 the output stage
  can offer its two blocks in consecutive cycles.
- A block that the engine decides in the pacer slot of cycle t is offered with map_rxN_valid from cycle
  t + 4 if the output stage is empty.
- The port never waits for ready. If ready stays 0 and the output stage is full, frames are dropped whole
  upstream of the output stage and counted. A frame that had already started when a block of it was lost
  is ended with an error block, as the specification describes. Block lock is kept throughout.
- If ready stays at 1, no block is dropped.
- A control block other than a terminate or start that ends a frame, such as an ordered set of a fault
  sequence, is passed on.
- While block lock is missing, or on LOS, LOF, LOP-P or AIS-P, the port offers only local fault ordered
  sets.
- The mapper's descrambler fills from the first block after a reset or flush of the receive path, so that
  block can descramble wrongly at the mapper. It is a local fault block in any case.

Transmit (map_txN_*)
~~~~~~~~~~~~~~~~~~~~

- map_txN_ready is 1 for one cycle in each pacer slot of the transmit engine, 5 in any 32 consecutive
  cycles, spaced 6 or 7 cycles apart, and 0 in the other cycles. A mapper that holds valid at 1 is
  therefore accepted at exactly line rate. Ready does not fall when the FIFO is full, because the engine
  deletes idles and drops whole frames instead.
- A block offered in a cycle where ready is 0 is not taken. The mapper may keep it, replace it or drop
  valid, because the port never samples it.
- The transmit descrambler starts from an all-zero history after a reset or flush of the transmit path,
  so the payload of the first block accepted afterwards is descrambled wrongly. Its sync header and the
  blocks after it are not affected. The mapper is expected to send idles at that time, and the testbench
  does not check the content of that block.
- Blocks with an invalid sync header (2'b00 or 2'b11) are passed on unchanged, inside or outside a frame,
  and so are control blocks of unknown type outside a frame. Inside a frame a control block of unknown
  type ends the frame like any other control block (specification, Transmit engine).

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite with these properties.

- A transfer is taken at an hclk edge where ahb_hresetn, ahb_hsel, ahb_hready and ahb_htrans[1] are 1
  (NONSEQ or SEQ). IDLE and BUSY transfers do nothing.
- ahb_hreadyout is always 1 and ahb_hresp is always 0, so every transfer finishes in its first data phase
  with OKAY.
- ahb_hsize is ignored and every transfer reads or writes the whole word at ahb_haddr[11:2]. Bits [1:0] of
  the address are ignored.
- A write takes ahb_hwdata in its data phase. A read returns ahb_hrdata in its data phase.
- A read in the data phase of a write to the same register, which is the AHB back-to-back case, returns
  the value just written.
- At every edge where ahb_hresetn is 0 the register file resets and no transfer is taken. ahb_hreadyout
  stays 1 and ahb_hrdata is 0. A transfer whose address phase is at the first edge with ahb_hresetn at 1
  is taken.
- A write never waits for another clock. It completes whether or not the clock of the logic behind the
  register runs or that logic is in reset.

Register map
------------

Addresses are byte addresses of 32-bit words. Port N has its block of registers at base 0x100 * (N + 1),
so port 0 starts at 0x100 and port 1 at 0x200. Unmapped addresses read 0 and ignore writes. Bits above a
field read 0 and ignore writes. Writes to RO and RC registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4F570001
     - Block identifier.
   * - 0x004
     - IRQ_STATUS
     - RO
     - 0
     - [N] port N has a bit set in ALARM_LATCH whose enable is set.
   * - base+0x00
     - ALARM
     - RO
     - live
     - [6:0] live alarms, see below.
   * - base+0x04
     - ALARM_LATCH
     - RW1C
     - 0
     - [6:0] a bit is set while its ALARM bit is 1. Writing 1 clears it.
   * - base+0x08
     - ALARM_ENABLE
     - RW
     - 0
     - [6:0] interrupt enable per alarm.
   * - base+0x10
     - RX_START_FILL
     - RW
     - 176
     - [8:0] words in the receive FIFO before a frame may start, at most 248.
   * - base+0x14
     - TX_MAX_BLOCKS
     - RW
     - 1130
     - [10:0] longest transmit frame, in blocks, 1 to 2,047. 0 is not allowed.
   * - base+0x18
     - TX_ADMIT_BLOCKS
     - RW
     - 119
     - [9:0] free blocks in the transmit FIFO needed to admit a frame.
   * - base+0x1C
     - TX_TARGET_FILL
     - RW
     - 35
     - [9:0] standing fill of the transmit FIFO, in blocks, at least 8, since a smaller target can let
       the builder underflow.
   * - base+0x20
     - B1_ERRORS
     - RC
     - 0
     - B1 bit errors.
   * - base+0x24
     - B2_ERRORS
     - RC
     - 0
     - B2 bit errors, all 192 STS-1 slots.
   * - base+0x28
     - B3_ERRORS
     - RC
     - 0
     - B3 bit errors.
   * - base+0x2C
     - POINTER_INCREMENTS
     - RC
     - 0
     - Pointer increments accepted.
   * - base+0x30
     - POINTER_DECREMENTS
     - RC
     - 0
     - Pointer decrements accepted.
   * - base+0x34
     - POINTER_NEW_DATA
     - RC
     - 0
     - Pointers accepted through an enabled new data flag.
   * - base+0x38
     - RX_FRAMES_DROPPED
     - RC
     - 0
     - Receive frames dropped whole because the output stage was full.
   * - base+0x3C
     - RX_FRAMES_ERRORED
     - RC
     - 0
     - Receive frames ended with an error block in place of their tail.
   * - base+0x40
     - TX_FRAMES_DROPPED
     - RC
     - 0
     - Transmit frames refused at their start block for lack of FIFO space.
   * - base+0x44
     - TX_FRAMES_CUT
     - RC
     - 0
     - Transmit frames cut with an error block, because they ran past TX_MAX_BLOCKS, met a full staging
       buffer or ended at a control block other than a terminate.
   * - base+0x48
     - RX_FIFO_OVERFLOWS
     - RC
     - 0
     - Receive FIFO words lost because the FIFO was full.
   * - base+0x4C
     - TX_FIFO_UNDERFLOWS
     - RC
     - 0
     - 64-bit FIFO words that the builder found missing after it had started.
   * - base+0x50
     - RX_IDLES_INSERTED
     - RC
     - 0
     - Idle blocks inserted by the receive engine.
   * - base+0x54
     - TX_IDLES_DELETED
     - RC
     - 0
     - Idle and ordered-set blocks deleted by transmit rate adaptation.
   * - base+0x58
     - TX_IDLES_INSERTED
     - RC
     - 0
     - Idle blocks written by the transmit engine that the mapper did not send.

Both ports have the same registers. Bit 6 of ALARM (tx clock lost) is the same in both, because tx_clk is
shared.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Alarm
     - Set while
   * - 0
     - LOS
     - rx_clkN is declared lost by its clock monitor. A held rx_rstN_n with rx_clkN running does not
       set it.
   * - 1
     - OOF
     - The framer is out of frame. Set from reset until the framer first finds the frame.
   * - 2
     - LOF
     - Loss of frame.
   * - 3
     - LOP-P
     - The pointer interpreter is in LOP. Set from reset until three equal pointers are found.
   * - 4
     - AIS-P
     - The pointer interpreter is in AIS.
   * - 5
     - no block lock
     - The receive engine has no block lock. Set from reset until lock.
   * - 6
     - tx clock lost
     - tx_clk is declared lost by its clock monitor. A held tx_rst_n with tx_clk running does not set it.

Alarm and interrupt behaviour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ALARM shows each source through a two-stage synchronizer, so it follows a change of its source within 4
  hclk cycles.
- In the 8 hclk cycles after ahb_hresetn rises, ALARM reads 0 and no latch is set, because the
  synchronizers can still carry state from before the other domains' resets. An alarm that is still
  present after that is latched.
- While a domain's reset pin is asserted, and for at least 3 hclk cycles after its release, the alarms from
  that domain read their reset values in ALARM and in the latches: OOF and LOP-P of port N read 1 and LOF
  and AIS-P 0 while rx_rstN_n is asserted, and LOS, no block lock and tx clock lost read 0, 1 and 0 while
  core_rst_n is asserted. A line clock that starts after ahb_hresetn therefore sets no latch from the
  power-up state of its domain.
- An ALARM_LATCH bit is set in each hclk cycle in which its ALARM bit is 1. A write of 1 clears it only if
  its ALARM bit is 0 in that cycle, so the latch of an alarm that is still present stays set. Writing 0
  has no effect.
- IRQ_STATUS[N] is the OR over the seven bits of ALARM_LATCH and ALARM_ENABLE of port N. ahb_irq is the OR
  of IRQ_STATUS[1:0], taken from a flop, and follows a change of a latch or enable within 2 hclk cycles.

Counters
~~~~~~~~

Each RC counter is 32 bits wide and saturates at 0xFFFFFFFF. A read returns the count and clears it. The
events are accumulated in the domain where they occur and moved to hclk by a request/acknowledge
handshake.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Counters
     - Counted in
   * - B1_ERRORS, B2_ERRORS, B3_ERRORS, POINTER_*, RX_FIFO_OVERFLOWS
     - rx_clkN
   * - RX_FRAMES_*, RX_IDLES_INSERTED, TX_FRAMES_*, TX_IDLES_*
     - core_clk
   * - TX_FIFO_UNDERFLOWS
     - tx_clk

- An event is visible in its register at most 80 hclk cycles after it occurs, while both clocks run.
- No event is counted twice and no count is added that did not occur. Below saturation, the sum of all
  values read from a counter equals the number of events.
- A configuration write reaches the core engines at most 24 hclk cycles after its data phase, while
  core_clk runs and the core side is out of reset. Until then the engines keep the previous value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - RC read in the same hclk cycle as an increment from the handshake is added to the counter.
     - The read returns the old value. The increment stays in the counter and is returned by the next read.
   * - Back-to-back reads of one RC counter.
     - The second read returns only the events that arrived after the first.
   * - RW1C write to ALARM_LATCH while the alarm is live.
     - The bit stays set.
   * - Read in the data phase of a write to the same address.
     - The written value is returned.
   * - Two writes to one configuration register while a transfer to the core is in flight.
     - The earlier value may or may not reach the core. The later value is delivered by the next round of
       the continuous transfer, within the bound above.
   * - Reset of the source domain of a counter during its transfer.
     - Events of that domain not yet moved to hclk may be lost, at most those of the 45 hclk cycles before
       the reset. No count is added. Transfers resume after the reset.
   * - ahb_hresetn during a counter or configuration transfer.
     - Counters and configuration return to their reset values. Events that occur while ahb_hresetn is 0,
       in the 80 hclk cycles before or in the 8 hclk cycles after, may or may not be counted. The core
       receives the reset values within 24 hclk cycles after ahb_hresetn rises.
   * - Reset of the core domain.
     - The engines start from the reset values of the configuration and receive the current values within
       24 hclk cycles after the core reset ends.
   * - A reset of the other side while a FIFO flush is in progress.
     - The flush is extended. Both sides leave it once both resets have ended, within the bound of the
       specification counted from the later release.
   * - map_rxN_ready falls in the cycle where map_rxN_valid rises.
     - No transfer at the next edge. The block stays offered.
   * - map_rxN_ready is 1 while map_rxN_valid is 0.
     - Nothing moves.
   * - map_txN_valid is 1 in a cycle where map_txN_ready is 0.
     - Nothing moves. The port does not sample the data.
   * - ALARM_ENABLE write and a latch being set in the same cycle.
     - ahb_irq reflects both within 2 hclk cycles. The order is free.

Ports during reset and flush
----------------------------

No port accepts a transfer while the logic behind it is in reset. A reset of one side of a FIFO flushes
both sides. The table gives the port behaviour for each reset, while it is asserted and until the flush
that it starts has ended.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Reset
     - map_rxN_valid
     - map_txN_ready
     - XSBI
     - AHB and registers
   * - core_rst_n
     - 0 on both ports
     - 0 on both ports
     - Receive framing continues and payload is discarded. Transmit frames continue with unspecified
       payload.
     - Accessible. LOS, tx clock lost and no block lock show their reset values.
   * - rx_rstN_n
     - 0 on port N
     - unaffected
     - xsbi_rxN_data ignored. The framer restarts from OOF.
     - Accessible. ALARM of port N shows OOF and LOP-P.
   * - tx_rst_n
     - unaffected
     - 0 on both ports
     - xsbi_tx0_data and xsbi_tx1_data are not specified during reset. A new frame starts after it.
     - Accessible.
   * - ahb_hresetn
     - unaffected
     - unaffected
     - unaffected
     - Transfers ignored, hreadyout 1, hrdata 0. Configuration returns to its reset values.

- map_rxN_valid (rx_rstN_n) and map_txN_ready (tx_rst_n) are 0 within 20 ns of the reset's assertion.
- map_txN_ready can still be 1 in the first cycle of a flush of the transmit path. A block taken in that
  cycle is discarded.
- After the flush, the transmit port raises map_txN_ready in its next pacer slot. The transmit engine
  can write an idle in the slot in which its flush ends, before map_txN_ready first rises, and counts it
  in TX_IDLES_INSERTED.
- After the flush, the receive port offers local fault blocks until block lock is found, then traffic.
- A reset applied while its own clock is stopped has no effect. The clock monitors cover a stopped line
  clock. LOS is set on a port whose rx_clkN stops, and the core side of a FIFO then finishes a flush
  alone. When the clock returns, the port recovers without a reset.

The minimum reset lengths, the flush bound and the recovery times are given in the specification.
