Ondangwa-WIS specification
==========================

Ondangwa-WIS converts two ports of 10GBASE-W to 10GBASE-R and back for a two-channel 10G OTN
transponder. On the line side each port carries an STS-192c stream on a 16-bit XSBI at 622.08 MHz. On the
mapper side it carries 66-bit blocks on a 1.0 GHz core clock. The block is one flat ASAP7 design,
``ondangwa_wis``, of about 50,000 placed cells and 16 two-clock SRAMs. The ports, handshakes and registers
are specified in the interface note. This note gives the design behind them, the numbers that size it,
and its clocking, resets, floorplan and power grid.

Placed standard cells are counted without fill, tap and decap cells. The size is tuned by one parameter,
``IDLE_STAGE_DEPTH``, the depth in blocks of the staging buffers where idles are edited. It is planned at
8 and may be set from 4 to 12 after the first synthesis. The estimate at depth 8 is about 55,000 cells,
so depth 4 is the likely setting. If the count is still off at depth 4, the planned size is corrected
rather than the function.

Rates
-----

Every size in the design follows from the ratio between the WIS payload rate and the 10GBASE-R block
rate.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - XSBI line rate
     - 16 bits at 622.08 MHz, 9.95328 Gb/s
   * - STS-192c frame
     - 125 us, 9 rows of 17,280 bytes, 77,760 XSBI words
   * - Row
     - 8,640 words, 13.889 us
   * - Transport overhead
     - 576 bytes a row (288 words)
   * - Path overhead and fixed stuff
     - 64 bytes a row (one POH column and 63 fixed-stuff columns)
   * - Payload
     - 16,640 bytes a row, 149,760 bytes a frame (18,720 FIFO words), 9.58464 Gb/s
   * - Blocks carried by the WIS
     - 145.2218 M blocks/s, 18,152.7 a frame
   * - 10GBASE-R block rate
     - 156.25 M blocks/s, 19,531.25 a frame, one block per 6.4 core cycles (5 per 32)
   * - Rate ratio WIS to 10GBASE-R
     - 0.92942, so 1,378.5 idle blocks a frame are inserted on receive or deleted on transmit
   * - Payload rate inside a row
     - 150.807 M blocks/s, 3.483% below the 10GBASE-R rate
   * - Longest gap in the payload (row gap)
     - 640 bytes, which is 514.4 ns, 80.4 block times, or 77.6 payload blocks

The row gap is the 576 transport overhead bytes plus the POH byte and the 63 fixed-stuff bytes. The
builder keeps them contiguous by sending pointer offset 0. A received stream with another offset has the
same gap split in two parts, which is easier on the FIFOs.

Units
-----

Each port has the units below, and port 1 is a second instance of port 0. SRAMs, clock gates, clock
muxes and synchronizers are used only through the wrappers ``wis_sram_2clk``, ``wis_clock_gate``,
``wis_clock_mux``, ``wis_sync`` and ``wis_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 17 63

   * - Unit
     - Clock
     - Function
   * - wis_rx_term
     - rx_clkN
     - Input register, framer over 16 bit offsets, x^7+x^6+1 descrambler, B1, B2 and B3 checks, pointer
       interpreter, AIS-P and LOP-P, removal of overhead and fixed stuff, packing of payload bytes (0, 1 or
       2 a cycle) into 64-bit words, FIFO write.
   * - wis_rx_fifo
     - rx_clkN, core_clk
     - Two SRAMs, 256 words, Gray-coded pointers, flush handshake.
   * - wis_rx_engine
     - core_clk
     - FIFO read, 64-to-66 gearbox, block lock, 1+x^39+x^58 descrambler, idle insertion, whole-frame drop,
       local fault blocks, rescrambler, pacer, output stage.
   * - wis_tx_engine
     - core_clk
     - Paced input stage, descrambler, idle and ordered-set deletion, frame admission and cutting, idle
       insertion, rescrambler, 66-to-64 packer, FIFO write.
   * - wis_tx_fifo
     - core_clk, tx_clk
     - Six SRAMs, 768 words, pointers in a cyclic Gray code of 1,536 states, flush handshake.
   * - wis_tx_build
     - tx_clk
     - FIFO read, SPE with POH and fixed stuff, transport overhead with A1/A2, J0, B1, B2 and a fixed
       pointer, x^7+x^6+1 scrambler, output register.
   * - wis_regs
     - hclk
     - AHB-Lite slave, configuration, alarms, counters, interrupt.
   * - wis_clock_monitor
     - core_clk
     - One for each line clock (rx_clk0, rx_clk1, tx_clk). Declares the clock lost after 64 core cycles
       without an edge.

Counters move to hclk through ``wis_count_xfer`` and configuration moves to core_clk through
``wis_config_xfer``. Both run a request/acknowledge handshake. The configuration transfer repeats without
end, so a reset on either side is followed by the current value within one round trip, and an AHB write
never waits for the far clock.

Pipelining
~~~~~~~~~~

The design is pipelined for the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and
3% setup uncertainty.

- LVT is the base library. A core_clk cycle leaves about 793 ps for logic after uncertainty, clock to Q,
  setup and derate. At about 30 ps a level with wire, core_clk paths have at most about 20 gate levels.
- The gearbox shifter takes two stages, and so does the idle decision (block type, fill compare,
  staging select).
- On rx_clk and tx_clk (1.607 ns) the framer compares all 16 offsets in one stage. The pointer
  interpreter and the column counters take one stage each.
- Every output port is driven from a flop. Every input port reaches a flop through at most one gate.
- map_rxN_ready is the exception. It arrives 400 ps after the clock without a register and must stop the
  output stage at the next edge, so it reaches only the two-entry output stage, whose upstream side sees
  registered state.

Frame format
------------

The block builds and parses the STS-192c frame in 16-bit words. A row holds 8,640 words, an even number
of bytes, so every row starts at a word boundary. Byte column c (1 to 17,280) of a row belongs to STS-1
slot (c - 1) mod 192. Word w of a row holds columns 2w + 1 and 2w + 2, so it covers slots 2w mod 192 and
2w mod 192 + 1, and the slot pattern repeats every 96 words.

Transport overhead
~~~~~~~~~~~~~~~~~~

The transport overhead takes columns 1 to 576 of each row, three columns for each of the 192 slots. The
builder sends the values below. The receiver uses only A1, A2, B1, B2, H1 and H2 of the first slot, and
the H3 bytes during a decrement.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - Row
     - Columns
     - Bytes
     - Value sent
   * - 1
     - 1 to 192
     - A1
     - 0xF6
   * - 1
     - 193 to 384
     - A2
     - 0x28
   * - 1
     - 385
     - J0
     - 0x01
   * - 1
     - 386 to 576
     - Z0
     - 0xCC
   * - 2
     - 1
     - B1
     - BIP-8, see below
   * - 4
     - 1 and 193
     - H1, H2 of slot 1
     - 0x60, 0x00 (NDF 0110, SS 00, offset 0)
   * - 4
     - 2 to 192 and 194 to 384
     - H1, H2 of slots 2 to 192
     - 0x93, 0xFF (concatenation indication)
   * - 4
     - 385 to 576
     - H3
     - 0x00
   * - 5
     - 1 to 192
     - B2 of slots 1 to 192
     - BIP-8 per slot, see below

Every other transport overhead byte is sent as 0x00. Z0 is not 0x00 because row 1 is sent unscrambled
and a run of 191 zero bytes would starve the far end's clock recovery.

Path overhead and payload
~~~~~~~~~~~~~~~~~~~~~~~~~

The SPE has 16,704 columns and 9 rows. Its first column is the POH, columns 2 to 64 are fixed stuff, and
the remaining 16,640 columns carry payload. The pointer offset p (0 to 782) counts in units of 192 bytes.
J1 is the SPE byte 192p places after the last H3 byte, counting only SPE columns. At offset 0 the SPE
starts at row 4, column 577, and its POH column is column 577 in all rows, so the transport overhead,
the POH and the fixed stuff are contiguous.

The builder sends J1 = 0x00, C2 = 0x1A (10 Gb/s Ethernet), B3 as defined below, and 0x00 in G1, F2, H4,
Z3, Z4, Z5 and every fixed-stuff byte. The receiver checks B3 and ignores the other POH bytes.

Scrambling
~~~~~~~~~~

The frame-synchronous scrambler uses x^7+x^6+1. It is set to all ones at the first bit of the byte
after the last J0/Z0 byte of row 1 (row 1, column 577) and runs over the rest of the frame. The 576
transport overhead bytes of row 1 are sent unscrambled. The first scrambler bytes are 0xFE, 0x04, 0x18,
0x51.

Parities
~~~~~~~~

- B1 is the BIP-8 over every byte of the previous frame after scrambling. It is placed in B1 of the
  current frame before scrambling.
- B2 of slot s is the BIP-8 over the bytes of slot s in the previous frame before scrambling, except the
  section overhead (rows 1 to 3, columns 1 to 576). It is placed in the B2 byte of slot s.
- B3 is the BIP-8 over every byte of the previous SPE (POH, fixed stuff and payload) before scrambling.
  It is placed in the B3 byte of the current SPE. H3 bytes that carry SPE data during a decrement are
  included. The stuff bytes of an increment are not.

Errors are counted as bits: the number of bits in which the received BIP-8 differs from the computed
one. A frame adds 0 to 8 to B1_ERRORS, 0 to 1,536 to B2_ERRORS, and an SPE adds 0 to 8 to B3_ERRORS.

The B2 check and the B2 generation each use a ring of 96 stages of 16 bits (1,536 flops). The ring rotates
every cycle, so its head always holds the two slots of the current word. Frame n's B2 bytes travel in
row 5 of frame n + 1, while the ring already accumulates frame n + 1, so each ring has a 1,536-flop
result bank. The bank loads at the frame boundary and shifts, clock-gated, only during the 96 words of
B2 bytes. There are four rings and four banks in the block, one of each for every direction of every
port.

Receive terminator
------------------

Framer
~~~~~~

The framing pattern is the last three A1 bytes and the first three A2 bytes (0xF6F6F6282828, 48 bits).
The framer compares it at all 16 bit offsets of the word stream.

- Out of frame, the framer hunts. When it finds the pattern, it checks for it again at the same offset
  77,760 words later. A second correct pattern puts the framer in frame. Otherwise it hunts again from
  the bit after the first match.
- In frame, the pattern is checked once a frame at the expected position. Four consecutive errored
  patterns put the framer out of frame (OOF), and it hunts again at once.
- LOF is declared when OOF has lasted 8 frames (1 ms) without a return to in frame. It is cleared when the
  framer has been in frame for 8 consecutive frames.
- After reset the framer is out of frame, so OOF is set and LOF follows after 8 frames without signal.

The LOF integration time is shorter than the 3 ms of GR-253. LOF is the alarm that the transponder acts
on to replace the client signal and to start protection switching, and the 1 ms integration leaves most
of a 50 ms switching budget to the rest of the system. OOF is still reported after four frames. Software
that needs the longer integration can apply it by requiring ALARM[2] to stay set for another 2 ms before
it acts.

While OOF, the terminator writes no payload, checks no parity and holds the pointer interpreter in its
state. LOF also resets the pointer interpreter to LOP. B1 and B2 are checked in a frame only if the
previous frame was in frame, so the first frame after in frame is not checked.

Pointer interpreter
~~~~~~~~~~~~~~~~~~~

The interpreter reads H1 and H2 of the first slot once a frame while in frame. The 10-bit pointer value
has its I bits in positions 9, 7, 5, 3 and 1 and its D bits in positions 8, 6, 4, 2 and 0. The SS bits
and the concatenation indications of slots 2 to 192 are ignored. Each frame's pointer is classed as
follows, in this order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Condition
   * - AIS
     - H1 and H2 are both 0xFF.
   * - new data
     - NDF is 1001 or differs from it in one bit, and the value is 0 to 782.
   * - normal
     - In NORM, NDF is 0110 or differs from it in one bit, and the value equals the current offset.
   * - increment
     - In NORM with an NDF as for normal, at least three of the five I bits are inverted against the
       current offset and at most two D bits are.
   * - decrement
     - As for increment, with the D and I bits exchanged.
   * - new pointer
     - NDF as for normal, value 0 to 782, and none of the classes above.
   * - invalid
     - Everything else.

An increment or decrement in the three frames that follow a change of the offset (a justification, a
new data flag or an accepted new pointer) is not taken as a justification and is classed by the later
rows. The interpreter starts in LOP after reset.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Event
     - From
     - Result
   * - 3 consecutive AIS
     - NORM, LOP
     - AIS
   * - 3 consecutive new pointers of one value
     - any state
     - NORM at that offset
   * - new data
     - NORM, AIS
     - NORM at the new offset, POINTER_NEW_DATA counts
   * - 8 consecutive new data
     - NORM
     - LOP at the eighth, which sets no new offset and is not counted in POINTER_NEW_DATA
   * - increment or decrement
     - NORM
     - offset plus or minus 1 modulo 783, POINTER_INCREMENTS or POINTER_DECREMENTS counts
   * - 8 consecutive invalid or new pointers
     - NORM, AIS
     - LOP
   * - reset, LOF
     - any state
     - LOP

- When three equal new pointers and the eighth consecutive invalid or new pointer fall on one frame,
  the new pointer is accepted (NORM at that offset).
- An accepted new pointer starts the count of invalid or new pointers afresh.
- Every acceptance of three equal new pointers, from any state and at any value, is a change of the
  offset for the three-frame rule.
- The new data flag that leaves AIS is the first of the 8 consecutive new data.
- A new data flag in LOP changes no state but ends a run of new pointers or AIS pointers.
- OOF holds the interpreter's state and its run counts, so a run goes on after the framer is in frame
  again.

LOP-P is reported in LOP and AIS-P in AIS. On an increment the 192 bytes after the last H3 byte of that
frame carry no SPE data. On a decrement the 192 H3 bytes of that frame carry SPE data. Either way the new
offset applies to the next J1.

The terminator writes payload only while the interpreter is in NORM. B3 is checked for an SPE only if the
whole previous SPE was received in NORM.

Payload mapping
---------------

The WIS payload carries the 66-bit blocks as one serial stream, back to back, bit 0 of each block first.
Payload byte k in line order carries stream bits 8k to 8k + 7, and stream bit 8k is the byte's MSB, so
stream order and line order agree. A 64-bit FIFO word holds 64 consecutive stream bits with the earliest
in bit 0. Blocks have no fixed relation to rows, frames or FIFO words.

Block lock follows IEEE 802.3 clause 49. Lock is declared after 64 consecutive valid sync headers and
lost when 16 of 64 headers are invalid, after which the gearbox slips one bit. The payload of every block
is scrambled with the self-synchronous 1+x^39+x^58 scrambler. Each engine descrambles the blocks to
classify them and scrambles them again after editing the stream. After a reset or flush the descramblers
start from an all-zero history and the rescramblers from all ones.

In both engines an ordered set is a block of type 0x4B or 0x55. Continuous link fault from a standard
reconciliation sublayer has a sequence ordered set in every column, so it arrives as type 0x55 blocks.

Receive engine
--------------

The engine runs at the pacer rate of 5 slots per 32 core cycles and produces exactly one block per
slot. In each slot it takes the next block of the received stream, inserts an idle, or sends a local
fault block. It reads the FIFO at this rate whatever the mapper's ready does, so back-pressure never
disturbs block alignment.

Rate adaptation
~~~~~~~~~~~~~~~

- Idles are inserted only between frames. Between frames an idle is inserted in every slot in which the
  staging buffer is empty.
- An idle is also inserted when the FIFO fill, as seen on the read side, is below RX_START_FILL, the last
  block taken from the stream was a terminate, idle or ordered set, and the next block is not a data
  block. A start block is therefore passed only when the fill has reached RX_START_FILL, so a frame starts
  with enough words to finish it.
- Only idle blocks are inserted. The fill rule inserts at most one idle between two ordered sets that
  follow each other in the received stream, and idles taken from the stream between them do not open a
  new interval. Once the fill has reached RX_START_FILL the staging buffer does not run empty, so a
  continuous fault sequence from the far end keeps at most one idle between its ordered sets and the
  mapper's reconciliation sublayer keeps the fault asserted.
- Every inserted idle is counted in RX_IDLES_INSERTED, including the idles sent while blocks are
  discarded (see below). An idle that a reset or flush withdraws before the mapper takes it may be
  counted. In steady traffic the count grows by 1,378.5 per 125 us on average.

The start threshold covers the worst deficit of a 1,200-block frame (9,600 bytes). Such a frame leaves
the engine in 7,680 ns and meets at most one row gap, so the payload delivers (7,680 - 514.4) ns x 150.807
M/s = 1,080.6 blocks in that time, a deficit of 119.4 blocks. A positive pointer justification in the
same frame removes 192 bytes, another 23.3 blocks. The read side sees the fill through the pointer
synchronizer, up to 4 words late. The sum is about 147 blocks. The default RX_START_FILL of 176 words
(170.7 blocks) leaves a margin of about 24 blocks.

The fill rises only while idles are inserted, which happens only below the threshold, so the peak fill
stays near 180 words. The 256-word FIFO (248 blocks) leaves about 76 words of headroom. One SRAM (128
words) would not hold the threshold.

Drops, errored frames and faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Inside the engine a frame ends at its terminate or at the first other control block, as in the receive
  rule of IEEE 802.3 clause 49. Such a block, an ordered set of a fault sequence for example, does not
  belong to the frame. It is passed on, idles are inserted after it as between frames, a discard stops
  in front of it, and a full output stage discards it without a count.
- If the output stage cannot take a start block, the whole frame up to its end is dropped in the staging
  buffer and counted in RX_FRAMES_DROPPED. A start block that arrives inside a frame is treated the same
  way, and the frame that it cuts ends with an error block and is counted in RX_FRAMES_ERRORED. Idles
  and ordered sets that meet a full output stage are discarded without a count.
- If a started frame loses a block, because the output stage is full or the FIFO has no word when the
  block is due, an error block takes its place. The rest of the frame is discarded, and the frame is
  counted in RX_FRAMES_ERRORED. The error block is the next block of that frame that the mapper receives.
- Each slot that falls while the tail of a dropped or errored frame is discarded carries an idle if the
  output stage has room. A start block ends the discard and begins a new frame.
- A break of the payload ends the stream that the receive FIFO holds. The breaks are OOF, LOS, LOF,
  LOP-P and AIS-P, a new data flag, and a J1 that cuts short an SPE that began at a J1. The terminator
  stops writing at the break and flushes the FIFO from the line side, or the core side does so when a
  lost rx_clkN runs again. The flush clears the gearbox, its word queue, block lock, the descrambler and
  the staging buffer, while the frame state, the rescrambler and the output stage keep running. The
  engine then sends local faults until block lock is found on the new payload. After a new data flag or a
  path alarm the terminator writes again from the next J1, and after a cut from that J1.
- After block lock is gained, and after every break of the payload, the data blocks and the terminate of
  a frame whose start came earlier are dropped, up to the first block of another kind. Their slots carry
  idles, so the mapper never sees data outside a frame, except that the behaviour after a control block
  of unknown type inside a received frame is free.
- While block lock is missing, or on LOS, LOF, LOP-P or AIS-P of the port, the engine sends a local fault
  block in every slot. The line alarms reach the engine through synchronizers. A frame in progress when
  this starts is not completed. It ends with an error block, counted in RX_FRAMES_ERRORED, before the
  first local fault block.

Transmit engine
---------------

map_txN_ready is high in the engine's pacer slots, 5 per 32 core cycles. The engine takes one block
in each slot where the mapper offers one, so a mapper that holds valid high is accepted at line rate.
The engine never stops the mapper. It controls the FIFO by deleting idles and by dropping whole frames.

The engine sees the fill as 768 - fifo_free words, the write side's view. Settings given in blocks become
word thresholds through the factor 33/32, rounded so that each compare holds for the fill in blocks. In
the table T is TX_TARGET_FILL, A is TX_ADMIT_BLOCKS, and the staged blocks are those held in the engine's
staging buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Threshold
     - Rule, in words
     - Default
   * - Deletion
     - fill > T + floor(T / 32)
     - 36
   * - Insertion
     - fill < T + ceil(T / 32)
     - 37
   * - Admission
     - fifo_free >= A + ceil(A / 32) + staged blocks
     - 123 plus staging

Rate adaptation
~~~~~~~~~~~~~~~

- Above the deletion threshold the engine deletes idle blocks between frames and sequence ordered sets
  (type 0x4B with O code 0, or type 0x55 with both O codes 0) that repeat the mapper's previous block,
  unless that block was deleted in the same way. A run of
  equal ordered sets thus loses every second block. Each deleted block is counted in TX_IDLES_DELETED.
  Continuous link fault from the mapper, as 0x4B or 0x55 blocks, therefore cannot overflow the FIFO.
- The idle block that directly follows a terminate with the terminate character in lane 4 to 7 (type
  0xCC, 0xD2, 0xE1 or 0xFF) is never deleted. It keeps the minimum inter-frame gap of clause 49.
- At each start block the frame is admitted only if fifo_free meets the admission threshold. Otherwise
  the whole frame up to and including its terminate is dropped and counted in TX_FRAMES_DROPPED. A start
  block that arrives while a frame is dropped or cut ends that frame and is handled as a new frame.
- As in clause 49, a frame also ends at the first control block that is not a terminate, such as an idle,
  an ordered set or an error block. Inside an admitted frame that block is replaced by an error block and
  the frame is counted in TX_FRAMES_CUT. In the tail of a dropped or cut frame it ends the discard and is
  handled like any block between frames, so a fault that starts inside a frame reaches the line.
- A frame that reaches TX_MAX_BLOCKS (1,130) blocks without a terminate is cut. Its next block is
  replaced by an error block, the rest up to and including its terminate is dropped, and the frame is
  counted in TX_FRAMES_CUT. A frame of TX_MAX_BLOCKS blocks passes whole. A start block in that place
  ends the frame and is not replaced.
- In a slot where no admitted block is written (the mapper sends nothing, or a dropped frame or tail is
  being discarded) and the fill is below the insertion threshold, the engine writes an idle and counts it
  in TX_IDLES_INSERTED. Idles are written only between frames. A mapper that pauses inside an admitted
  frame lets the FIFO drain rather than receive an idle inside the frame.
- No idle is written in the slot of a block that the engine has just deleted, since it would only undo
  the deletion.
- The engine writes to the FIFO only while fifo_free is at least 4 words. If the staging buffer fills
  meanwhile, a start block is dropped with its frame and counted in TX_FRAMES_DROPPED, a block inside a
  frame is replaced by the error block and the frame is counted in TX_FRAMES_CUT, and any other block is
  lost without a count. This happens only when admission cannot cover the growth of the fill, for
  example while tx_clk is stopped.

A frame of B blocks accepted at the 10GBASE-R rate while the builder drains at the payload rate grows the
fill by 0.03483 B blocks, plus 77.6 blocks for each row gap that it meets. A 1,130-block frame lasts
7,232 ns and meets at most one row gap, so it grows the fill by 39.4 + 77.6 = 117 blocks. Two blocks more
cover the lag of the read pointer through its synchronizer, which gives TX_ADMIT_BLOCKS = 119.

A 9,000-byte frame with its preamble, the minimum gap and lane alignment takes 1,127 to 1,130 blocks.
Eight such frames back to back take at most 57.9 us, which is 4.17 rows, so they meet four or five row
gaps. They grow the fill by at most 9,040 x 0.03483 + 5 x 77.6 = 703 blocks, which with the standing fill
of 35 gives 738 of the 744 blocks that the FIFO holds. Seven frames meet at most four row gaps and grow
the fill by at most 586 blocks, so at least 123 blocks are free at the eighth start block and the eighth
frame is admitted. Eight frames add at least 624 blocks, so at most 85 are free at the ninth start block
and the ninth frame is dropped whole. The FIFO needs six SRAMs, since five (620 blocks) would not hold
the 738.

Transmit builder
----------------

The builder sends frames from the first cycles after reset, whether or not the FIFO holds data. The
first A1 word leaves about 6 tx_clk cycles after tx_rst_n rises, and always within 16. The frames then run
freely with offset 0 and no justification. B1, B2 and B3 of the first frame after reset are not
specified (they are 0x00 or carry no meaning), since there is no previous frame.

The builder starts reading the FIFO once it holds 8 words after a reset or flush. From then on it reads
on a fixed frame schedule, one word every 4 cycles in the payload and 18,720 words a frame, whatever the
fill. A read of an empty FIFO is refused by the FIFO and counted in TX_FIFO_UNDERFLOWS, once for each
missing 64-bit word, and the missing word is sent as four zero XSBI words before scrambling. Payload sent
before the first read is zero as well and is not counted. In normal operation the engine keeps the fill
at the target and no underflow occurs.

FIFOs
-----

Both FIFOs hold the payload stream in 64-bit words. The SRAM is ``fakeregfile_128x64`` (128 words of 64
bits, write port on wclk, read port on rclk, read data 218 ps after rclk). Each read is registered again
in the reading domain, so read data arrives two cycles after the read enable. The write mask is tied
high.

The macro's Liberty charges 1.345 pJ on every edge of wclk and rclk, whatever the enables do, while a FIFO
side reaches one bank a cycle and at line rate about one word in 6.4 core cycles. So ``wis_sram_2clk``
gates each clock pin through a ``wis_clock_gate`` of its own. The write gate is enabled by the bank's
write enable and the read gate by its read enable, the same signals that the macro samples, so the macro
sees an edge exactly where it makes an access. The register that takes the read data stays on the
ungated read clock and keeps its own enable. In shift the gates follow scan_en like every other gate, so
the macros see every scan_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 48

   * - FIFO
     - SRAMs
     - Words
     - Blocks
     - Sized by
   * - receive
     - 2
     - 256
     - 248
     - Start threshold of 176 words and about 76 words of headroom.
   * - transmit
     - 6
     - 768
     - 744
     - Growth of 703 blocks for eight jumbo frames plus the standing fill of 35.

The receive pointers count 512 states in a 9-bit reflected Gray code. The transmit pointers count 1,536
states, twice the depth, in a cyclic Gray code taken from the middle of the 11-bit reflected code (codes
256 to 1,791). Its first and last codes differ only in bit 10, so the sequence closes with one bit change.

Pacer
~~~~~

Each engine has a pacer that gives 5 slots per 32 core cycles, 6 or 7 cycles apart. Any window of 32
consecutive cycles holds exactly 5 slots, which is one block per 6.4 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - SDC period
     - Domain
   * - core_clk
     - 1.000 ns
     - Engines, core sides of the FIFOs, mapper interface, clock monitors.
   * - rx_clk0, rx_clk1
     - 1.6074 ns
     - Receive terminators, receive FIFO write sides. The period is that of 622.08 MHz + 20 ppm.
   * - tx_clk
     - 1.6075 ns
     - Transmit builders of both ports, transmit FIFO read sides.
   * - hclk
     - 2.500 ns
     - Register file.
   * - scan_clk
     - 10.0 ns
     - Every domain, in shift mode only.

All functional clocks are mutually asynchronous. There are two modes.

- In func, test_mode and scan_en are 0.
- In shift, test_mode and scan_en are 1. scan_clk drives each domain through the ``wis_clock_mux``
  at the root of its tree. All crossings, and the functional paths into scan flops, are then timed
  between trees.

``wis_clock_mux`` is a plain select without glitch protection, so test_mode may change only while every
functional clock and scan_clk are stopped low. Shift is entered by stopping the clocks, raising
test_mode and then scan_en, and starting scan_clk. It is left by stopping scan_clk, lowering scan_en and
then test_mode, and starting the functional clocks. The flops then hold the last pattern, so every reset
is applied for at least its minimum length before traffic starts again.

Scan is full mux-D scan. A chain never leaves its domain, so no stitch crosses trees, and each chain has
at most 600 flops. Clock gates are ICG cells with SE driven by scan_en. The flow's SDC leaves scan_en
free, because the timer passes no rising edge through an ICG whose SE is held at 1 and the flow would
then repair no shift path. The sign-off modes set it by case analysis.

Clock trees
~~~~~~~~~~~

- Insertion delay is measured at SS from the pin that drives the tree in the mode concerned to every
  sink, in both modes, and must stay within 350 ps. It is split as at most 100 ps from the pin to the
  domain's clock mux and at most 250 ps below the mux (about 180 ps at TT).
- Skew within each domain is at most 80 ps.
- The scan_clk pin and the five muxes are placed so that each scan_clk leg stays within 100 ps at SS and
  the legs match within 20 ps. All five trees are built to one target below the mux, so their arrivals in
  shift stay close.
- Each SRAM clock gate is fed one tree level above the register leaf of its domain's tree that is
  nearest its macro, from the input net of the buffer that drives that leaf's input net, and drives its
  macro pin alone, so the pin stays a sink of that register tree and its clock comes earlier than the
  leaf's registers'. The gate is an ICGx5 SLVT placed at the macro's pin edge, sized for the 25 fF pin
  against the 60 ps clock-pin limit.

The ready path sets the tightest budget. map_rxN_ready arrives 400 ps after core_clk, and the output
stage must take it at the next edge. With 30 ps uncertainty, 5% derate on a 350 ps tree and the setup of
a scan flop, about 500 ps remain for the pin, the wire and one enable gate.

Crossings
~~~~~~~~~

- FIFO pointers in Gray code, status bits and the clock monitors' toggles cross through ``wis_sync``.
- FIFO data crosses through the SRAM.
- Counter and configuration words cross through the request/acknowledge handshake. Each event counter
  accumulates in its own domain, so no event is lost while a transfer is in flight.
- The four asynchronous resets cross through ``wis_reset_sync``, each into its own domain and into hclk.

Counter transfers
~~~~~~~~~~~~~~~~~

The register file has one 32-bit saturating adder for all 30 counters. A transfer takes the delta into
hclk and holds it until the register file accepts it, and only then acknowledges the request, so its
source cannot start another transfer over a waiting delta. The source keeps accumulating meanwhile. A
round-robin arbiter grants one waiting delta per cycle, and the adder writes it at the next edge, so a
delta is in its counter at most 31 hclk edges after it was taken, even when all 30 wait at once.

A synchronizer crossing counts as up to four cycles of the receiving clock, one of them for a sample
that resolves late. With Th the hclk period and Ts the source period:

- An event that arrives as its source starts a transfer waits for that transfer and the next.
- A transfer is taken and written within 4 Th + 31 Th. The acknowledge is seen and the request falls
  within 4 Ts, the acknowledge falls within 4 Th, and the next transfer starts within 4 Ts.
- From event to register this is 74 Th + 8 Ts, 198 ns (79.1 hclk cycles) for a line clock and 193 ns for
  core_clk. The bound is therefore 80 hclk cycles.
- One round, from one start to the next, lasts up to 39 Th + 8 Ts (110 ns, 45 hclk or 69 rx_clk
  cycles). The accumulator must hold the events of one round, and a source reset loses at most those.

B2 reports up to 16 bit errors a word over the 96 words of its bytes, so its accumulator has 11 bits for
69 x 16 = 1,104. The 8-bit accumulators take at most one event a cycle, 106 in a round of core_clk.
B1, B3 and the pointer counts have at most one event a frame.

Resets
------

Each line and core domain has a separate active-low reset (core_rst_n, rx_rst0_n, rx_rst1_n, tx_rst_n),
synchronized by a two-stage ``wis_reset_sync`` and then used as a synchronous reset. A four-stage
``wis_reset_sync`` also brings each of them into hclk for the counter transfers (section Minimum lengths).
ahb_hresetn is released by the fabric on an hclk edge, timed as an AHB input and used directly as a
synchronous reset, so a transfer in the first cycle after it is taken.

The synchronizer asserts its reset only on the second clock edge, and until then the output stages and
pacers keep their power-up state. The mapper handshake outputs map_rx0_valid, map_rx1_valid,
map_tx0_ready and map_tx1_ready are therefore each gated with the raw core_rst_n, so they are 0 from the
moment that core_rst_n is asserted, power-up included. The release of core_rst_n reaches them while the
synchronized reset still holds the engines, so it causes no glitch. The path from core_rst_n to these
four outputs is combinational and is bounded like the reset's path into its synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Effect on the other domains
   * - core_rst_n
     - Both engines of both ports, the core sides of all four FIFOs, the clock monitors, the core sides of
       the transfers.
     - All four FIFOs are flushed. Framing, pointers and line alarms are kept. Configuration is delivered
       again after the reset.
   * - rx_rstN_n
     - Terminator N and the write side of receive FIFO N.
     - Receive FIFO N is flushed and engine N drops its state and block lock. The transmit path is not
       affected.
   * - tx_rst_n
     - Both builders and the read sides of both transmit FIFOs.
     - Both transmit FIFOs are flushed and both engines hold map_txN_ready low until the flush ends.
   * - ahb_hresetn
     - The register file and the hclk sides of the transfers.
     - The engines receive the reset values of the configuration. Counts in flight may be lost.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - core_rst_n
     - 8 core_clk cycles
   * - rx_rst0_n, rx_rst1_n
     - 8 cycles of their rx_clk
   * - tx_rst_n
     - 8 tx_clk cycles
   * - ahb_hresetn
     - 1 hclk cycle (one rising edge with ahb_hresetn low)

Every control flop takes a synchronous reset, and the flush request that a reset raises stays up until
the far side has answered, so neither the flops nor the handshake need a long reset. The length is set
by the synchronizer. A raw edge can arrive just after a sampling edge, so rst follows the pin by two to
three cycles in either direction. A pulse of 8 cycles therefore holds rst for at least 7 cycles. That
covers the two-cycle SRAM read that may be in flight and the two-stage decision pipelines of the engines,
whose data flops have no reset, with margin. ahb_hresetn is synchronous and needs no synchronizer, and
the configuration transfer repeats without end, so one edge clears the hclk domain.

The hclk domain can leave reset before the other domains' resets have acted. After a power-up with every
reset asserted together, a line or core domain keeps its power-up state for up to four of its clock
edges, and that state needs up to four more hclk cycles to cross. The register file therefore settles
for 8 hclk cycles after ahb_hresetn rises. In that time ALARM reads 0, no latch is set, and every
counter transfer is acknowledged without being taken.

A line clock may also start long after ahb_hresetn, and its domain keeps its power-up state until then.
Each counter transfer therefore treats a request as stale from ahb_hresetn until it has seen no request
while its source's reset is released. It reads that reset from the raw pin, through a four-stage
``wis_reset_sync`` in hclk, so the reset is seen while the source clock is stopped, and its release is
seen at least three hclk cycles late. A stale request is acknowledged without being taken. A source
raises a request only in the first two of the at least 8 clock cycles of its reset, so that request is
seen before the release is, and no count from before the source's reset reaches the registers, however
late its clock starts.

The alarms follow the same rule. While the reset of a domain is seen in hclk through its four-stage
``wis_reset_sync``, the alarms from that domain read their reset values: OOF and LOP-P set, LOF and AIS-P
clear for a line domain, and LOS, block lock and tx clock lost clear for the core domain. The domain's
alarm flops take their reset values within the first four of the at least 8 clock cycles of its reset, so the
alarm synchronizers carry those values, or what follows them, by the time the release is seen, and no
alarm from before the domain's reset reaches ALARM or a latch.

The reset must be applied while its clock runs. A reset applied to a stopped clock has no effect. The
clock monitors cover a stopped line clock.

Flush
~~~~~

A reset of either side of a FIFO flushes both sides through the flush handshake. Neither side resumes
until both have cleared. A reset that arrives during a flush extends it. A break of the receive payload
uses the same handshake (section Drops, errored frames and faults), and a reset that meets such a flush
turns it into a reset flush.

Both sides leave the flush within

    t_flush = 3 T_reset + 16 (T_write + T_read)

after the later of the two raw reset releases, where T_reset is the period of the clock of that reset
and T_write and T_read are the FIFO's clock periods. For both FIFOs (1.6074 ns and 1.0 ns) this is at
most 47 ns.

If the line clock of a FIFO is stopped, the core side finishes the flush alone. It leaves the flush within
16 core cycles after the later of the core reset release and the declaration of the clock loss. The line
side stays in flush until its clock runs again and then leaves it within 16 (T_write + T_read).

When the transmit clock returns, the core side keeps the stream that it began alone, and the line side
reads that stream from its first word after its own flush. The read side learns of the flush two tx_clk
cycles after the clock returns. Read data is qualified with the flush as it leaves the FIFO, so no word
read in those cycles reaches the builder. A word read before the stop may still reach the line. A line
reset taken meanwhile flushes the core side again.

Clock monitors
~~~~~~~~~~~~~~

Each clock monitor samples a toggle flop on its line clock through a synchronizer in core_clk. It
declares the clock lost when it has seen no toggle for 64 core cycles, which is between 64 and 70 core
cycles after the last line-clock edge. A line clock with a period below 60 ns is never declared lost. The
loss clears after six line-clock edges, within 13 core cycles after the clock runs again, so that the core
side never acts on an acknowledge from before the stop. The toggle has no reset and runs on while its line
domain is in reset, so a line reset of any length is never taken for a lost clock. In silicon it settles
from either start value. Four-state simulation starts each of the three toggle flops at a random 0 or 1,
and no other flop.

- A lost rx_clkN sets LOS of port N, which makes engine N send local fault blocks and lets the core side
  of receive FIFO N finish a flush alone. Block lock is kept while the clock is stopped, and receive FIFO
  N is flushed when the clock runs again.
- A lost tx_clk sets ALARM[6] on both ports and lets the core sides of both transmit FIFOs finish a flush
  alone. With the builder stopped, the transmit FIFOs fill to within TX_ADMIT_BLOCKS and later frames are
  dropped and counted.

Recovery
~~~~~~~~

- After a receive reset, receive traffic reaches the mapper within 6 frames (750 us) of valid line
  input: at most two frames to reach in frame, three to accept the pointer and up to one more to the next
  J1, where the payload starts, and the FIFO fill and block lock in a few microseconds.
- After a stopped rx_clkN returns, the port recovers without a reset. If the frame alignment has moved,
  four frames pass before OOF, then up to two to reach in frame. A false pointer decoded from the
  misaligned frames can move the offset, so the interpreter may need up to six more frames (two new
  pointers, an increment or decrement, three new pointers) and one more to the next J1. Traffic resumes
  within 13 frames (1.625 ms), and until then blocks read at a false offset can reach the mapper with
  errors.
- After a core reset the receive ports regain block lock within 5 us of the flush ending. The transmit
  ports raise map_txN_ready in their first pacer slot after the flush.
- Configuration values reach the engines within 24 hclk cycles after the later of the core reset and the
  AHB reset ends.

Floorplan
---------

The outline is fixed at RTL freeze. The die is 178.578 x 178.740 um (31,920 um2) and the core is inset
by 1.08 um on every side. Utilization counts standard cells and SRAMs over the core area less the part of
the keep-out that lies in the core, and the outline gave 53% at the synthesis that froze it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Standard cells, with every flop counted as its scan twin
     - 11,555.0
   * - SRAMs, 16 of 8.36 x 33.6 um
     - 4,494.3
   * - Core, 176.418 x 176.580 um
     - 31,151.9
   * - Keep-out inside the core, 28.92 x 28.92 um
     - 836.4
   * - Utilization of the core less the keep-out
     - 52.9%

The flow takes the die and core from its configuration, and the floorplan check fails if the database
differs from them. The placed block holds more cell area than the frozen netlist (scan stitching, tree
and repair buffers), which the checks report as the final utilization.

- A 30 x 30 um keep-out at the southwest corner holds the SerDes quad's process and temperature monitor.
  It has a hard placement blockage, routing blockages on M1 to M7 and no pins.
- The west edge carries both XSBI ports, rx_clk0, rx_clk1, tx_clk and the line resets, with port 0 north
  of port 1. The lowest port 1 pin is above the keep-out.
- The east edge carries the mapper interface, port 0 north of port 1. The north edge carries AHB-Lite,
  hclk, core_clk and core_rst_n. The test ports are on the south edge east of the keep-out. The scan_clk
  pin is placed where its legs meet the budget above.
- Each port has a horizontal band, port 0 in the north half and port 1 in the south half. Its SONET logic
  (terminator and builder with two rings and two banks) takes about half the die's width next to its
  XSBI pins. The keep-out takes 900 um2 from port 1's SONET region, which extends east to make up for it.
- Each port's eight SRAMs stand east of centre in two rows of four. The pins of the macro are on one long
  edge, so the macros are placed as pairs in MY and R0 whose pin edges face a shared channel of at least
  6 um. A pair is 22.7 um wide and the block of eight covers about 3,300 um2. The FIFO pointer flops and
  the SRAM input and output flops of both domains are placed in the channel. Signal routing crosses the
  SRAMs on M5 to M7.
- The engines of each port take the east quarter of its band, next to its mapper pins. The register file
  is under the AHB pins in the northeast.
- Every pin keeps the rectangle that it has in release 1.0's abstract, so that a top built on that release
  takes later ones without new routing to the block. The floorplan places the pins from a table generated
  from that abstract (``flow/pins.txt``, written by ``make pin-table``), and the floorplan check fails on
  any pin off its rectangle.
- Each B2 ring and its bank are placed as one compact group, so that neighbouring stages share a leaf of
  the clock tree.

Power grid
----------

- M1 and M2 carry the standard-cell rails.
- M5 (vertical) and M6 (horizontal) straps cover the cells and cross the SRAMs, whose M4 supply stripes
  they join.
- Sparse M7 straps carry the via stacks up to M8 (horizontal) and M9 (vertical), which carry the block's
  supply. Signals use M1 to M7 only.
- M8 straps are 1.6 um wide in pairs every 5.4 um, and M9 straps 1.5 um wide in pairs every 5 um over the
  whole core. Both are as dense as the 1 um spacing of wide M8 and M9 allows, and a 16 um bump pad covers
  three M9 straps of each net wherever it lands.
- For IR drop the block is fed from bumps on a 50 um pitch for each rail. Each bump is modelled by the
  points of the M9 straps under a 16 um pad.
- Gating the SRAM clock pins leaves each macro about one edge a word on each pin, so the SRAMs' clock
  power falls from about 70 mW to a few mW, and the block draws at most 60 mW at TT on the workload.
- Each SRAM counts 1.2 mW, so each port's SRAM block draws 9.6 mW on about 3,300 um2, about 3 W/mm2 and
  twice the block's average. The bump grid is aligned so that a VDD and a VSS bump land on each SRAM
  block.
- M9 straps denser only over the SRAM blocks and the B2 rings were tried and brought no gain. At the
  floorplan check, with the logic's power spread evenly, the worst drop lies at the core's east edge, and
  such a grid read 1.92% on VDD and 1.87% on VSS, against 1.89% and 1.78% with M9 pairs every 10 um. The
  uniform 5 um grid reads 1.67% and 1.63%. M8 was already at its densest pitch.
- The static drop must stay within 2% of the supply on VDD and on VSS. It is checked at the floorplan with
  the SRAM power before placement, and again at sign-off.
