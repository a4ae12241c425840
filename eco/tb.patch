--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,8 +40,10 @@
      - Mapper agents on map_txN and map_rxN, with valid held while a block waits and ready under test
        control. The transmit agent can pause between frames with noise on the data lines.
    * - wis_tb_ahb.sv
-     - AHB-Lite master issuing transfers back to back, with an optional release of ahb_hresetn on the edge
-       of the first address phase.
+     - AHB-Lite master issuing transfers back to back. It holds each address phase while ahb_hready is 0,
+       takes each response and its read data at the edge where HREADYOUT is 1, and checks the response of
+       every transfer against the register map. It can release ahb_hresetn on the edge of the first address
+       phase, or pull it low for one edge at a chosen edge of a sequence.
 
 Every Ethernet frame carries its sequence number, length and stream in its first bytes and a pseudo-random
 body derived from them, so the checker rebuilds each frame without a record of what was sent. It reports a
@@ -53,7 +55,9 @@
 Continuous checks run in every cycle: map_rxN_valid and map_txN_ready are 0 while a reset holds their path,
 an offered receive block is never withdrawn or changed, map_rxN_data keeps the last block while valid is 0,
 receive valid comes in exactly 5 of every 32 cycles with ready held at 1, transmit ready comes in 5 of every
-32 cycles 6 or 7 apart, and HREADYOUT, HRESP and the read data during ahb_hresetn follow the interface note.
+32 cycles 6 or 7 apart. HREADYOUT and HRESP are predicted for every hclk cycle from what the edge before it
+took: the reset values after an edge with ahb_hresetn low, the two ERROR cycles after a transfer to an
+undefined address, and OKAY otherwise. The read data is 0 during ahb_hresetn and in both ERROR cycles.
 At time 0 each run checks the bench's frame scrambler, block scrambler and generated blocks against
 ``tests/cases``, and ``registers`` also rebuilds the model's counter frames with the line source and
 compares overhead words and parities.
@@ -88,16 +92,21 @@
      - Both ports, both directions, random frames and idles. Over a window of 64,000 core cycles every stream
        moves exactly 10,000 blocks, and ``FIGURE line_rate_pct`` is printed. Every frame arrives intact and in
        order, every transmitted frame has correct A1/A2, B1, B2, B3, pointer and overhead, idles inserted and
-       deleted follow the rate ratio, every counter that should stay 0 does, and no alarm is set.
+       deleted follow the rate ratio, every counter that should stay 0 does, and no alarm is set. In the
+       traffic, undefined words of block 0, of both port blocks and above them are read and written back to
+       back with defined transfers (ERROR after ERROR, OKAY right after ERROR), and every register around
+       them reads back unchanged.
      - 518
-     - 6.6
+     - 5.6
    * - rx_alarms
      - Both ports: B1 mask, line errors in four slots and bit positions, B2 and B3 masks, each counted exactly
        in the frame it belongs to and in no other, 1,532 and 1,536 B2 errors in one frame, and a pointer
        justification counted with the payload intact: a decrement on port 0 from offset 0 to 782, which
        puts J1 on the first H3 byte, four frames after its pointer was taken, and an increment on port 1
-       five frames after. Port 1 at offset 100 also gets increment bits two frames after its pointer was
-       taken, which must count nothing and keep the payload. Between frames 5 and 6 both far ends send
+       five frames after. The line-error counts are read right behind ERROR reads of the undefined words one
+       address bit away from each parity counter, which must neither read nor clear it. Port 1 at offset 100
+       also gets increment bits two frames after its pointer was taken, which must count nothing and keep
+       the payload. Between frames 5 and 6 both far ends send
        idles alone for 20 us, after which no frame may lose a block, and then a continuous local fault of
        0x55 blocks. A core reset early in the fault leaves both ports back in lock within 5 us. Then at
        most one idle falls between two faults, and RX_IDLES_INSERTED equals the idles seen, across a 4 us
@@ -108,13 +117,13 @@
        and every payload word that follows is lost. RX_FIFO_OVERFLOWS counts each of them across a 1.2 us
        stop of hclk, and the port carries frames again once the threshold is back at 176.
      - 1,084
-     - 10.3
+     - 8.7
    * - frame_loss
      - Port 1 without framing pattern: OOF, LOP-P and no lock from reset, LOF after exactly 8 frames, its
        latch, enable, IRQ_STATUS and ahb_irq, RW1C on a live alarm, local faults at the mapper. Only rx_clk1
        runs between 5 us and 975 us.
      - 1,017
-     - 3.0
+     - 2.9
    * - tx_overflow
      - Both ports: eight back-to-back 9,000-byte frames started 1 us before a row, so that they meet five row
        gaps, are all admitted. Of ten, the ninth is dropped whole and counted, and the tenth is admitted
@@ -124,7 +133,7 @@
        core reset with hclk stopped. Every frame that follows is admitted at the default of 119 until hclk
        runs again, and then every frame is dropped and counted.
      - 223
-     - 2.8
+     - 1.7
    * - link_fault
      - Both mappers send local faults for 260 us (port 0 as 0x55, port 1 as 0x4B blocks): no frame dropped,
        no underflow, the far end sees only faults, TX_IDLES_DELETED follows the rate ratio, traffic resumes.
@@ -145,25 +154,26 @@
        and moves with the third, and no frame is lost. hclk stops through the first two frames, and the B2
        and B3 errors of the header errors and three B3 bits flipped one frame later are all counted.
      - 978
-     - 8.2
+     - 7.2
    * - rx_clock_loss
      - Without receive traffic: LOS timing, local faults, ready low for 200 cycles during LOS (the offered
        fault stays, nothing is counted), a core reset that ends while rx_clk0 is stopped (the core side
        finishes its flush alone), a receive reset without its clock, recovery, latch and interrupt.
      - 8
-     - 0.2
+     - 0.1
    * - registers
      - Transfers during ahb_hresetn ignored, a write in the first cycle after it taken, reset values, field
-       widths, read-only and read-to-clear writes ignored, unmapped addresses, HSIZE, address bits [1:0],
-       IDLE, BUSY and unselected transfers, back-to-back transfers with reads behind writes, read-to-clear
-       under continuous events on both ports. With TX_TARGET_FILL at 0 on both ports the engines write
-       nothing, and TX_FIFO_UNDERFLOWS counts every 64-bit word that the far end receives, give or take the
-       words within 250 ns of a read; back at 35 no word is missed. Then latches, enables and ahb_irq, and a
-       one-edge AHB reset. Last, with the functional clocks stopped and test_mode set, every domain runs
-       from scan_clk at 10 ns: LOS and tx clock lost clear on both ports, ID reads back and map_txN_ready
-       comes in 50 of 320 cycles.
+       widths, read-only and read-to-clear writes ignored, unmapped addresses answered ERROR, HSIZE, address
+       bits [1:0], IDLE, BUSY and unselected transfers (to undefined words too, which answer OKAY),
+       back-to-back transfers with reads behind writes, read-to-clear under continuous events on both
+       ports. With TX_TARGET_FILL at 0 on both ports the engines write nothing, and TX_FIFO_UNDERFLOWS
+       counts every 64-bit word that the far end receives, give or take the words within 250 ns of a read;
+       back at 35 no word is missed. Then latches, enables and ahb_irq, a one-edge AHB reset, and one in
+       each of the two ERROR cycles of a read. Last, with the functional clocks stopped and test_mode set,
+       every domain runs from scan_clk at 10 ns: LOS and tx clock lost clear on both ports, ID reads back
+       and map_txN_ready comes in 50 of 320 cycles.
      - 44
-     - 0.8
+     - 0.6
    * - resets
      - Core, transmit, receive and AHB resets alone in mid-traffic and all together, each at its minimum
        length, with the first access after it. Both mappers pause between frames with noise on the data
@@ -172,10 +182,10 @@
        default after an AHB reset. tx_clk stopped: registers accessible, frames dropped, a core reset
        finishing alone, a transmit reset without its clock doing nothing.
      - 103
-     - 1.3
+     - 1.1
 
-The times are those of the sign-off bench check, 34 s in all on a shared machine with four runs at a
-time.
+The times are those of the ECO configuration's sign-off bench check, 30 s in all on a shared machine with
+four runs at a time.
 
 Not covered
 -----------
--- a/tb/ondangwa_wis_tb.sv
+++ b/tb/ondangwa_wis_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] RX_IDLES_INSERTED = 12'h50;
   localparam logic [11:0] TX_IDLES_DELETED = 12'h54;
   localparam logic [11:0] TX_IDLES_INSERTED = 12'h58;
-  localparam logic [31:0] ID_VALUE = 32'h4F57_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4F57_0002;
 
   // alarm bits
   localparam int LOS = 0;
@@ -278,6 +278,26 @@
       fail($sformatf("port %0d %s is %0d, expected %0d to %0d", port, what, value, low, high));
   endtask
 
+  // Reads in a sequence of the agent, each with the value it must return
+  int sequence_index [$];
+  logic [31:0] sequence_value [$];
+
+  function automatic void add_read(logic [11:0] address, logic [31:0] expected);
+    sequence_index.push_back(u_ahb.count);
+    sequence_value.push_back(expected);
+    u_ahb.add(address, 0);
+  endfunction
+
+  task automatic run_sequence(string what);
+    u_ahb.run();
+    foreach (sequence_index[n])
+      if (u_ahb.read_data[sequence_index[n]] !== sequence_value[n])
+        fail($sformatf("%s: transfer %0d reads %03h as %08h, expected %08h", what, sequence_index[n],
+                       u_ahb.address[sequence_index[n]], u_ahb.read_data[sequence_index[n]], sequence_value[n]));
+    sequence_index.delete();
+    sequence_value.delete();
+  endtask
+
   // Reading every counter clears it.
   task automatic clear_counters(int port);
     logic [31:0] value;
@@ -459,25 +479,43 @@
     check_tx_port(1, map_tx1_ready);
   end
 
-  // AHB-Lite outputs; after an edge with ahb_hresetn low the read data is 0.
+  // AHB-Lite outputs in every cycle. The bus is sampled midway between edges, and what the next edge takes
+  // gives HREADYOUT and HRESP for the cycle after it: the reset values after an edge with ahb_hresetn low,
+  // the first ERROR cycle after a transfer to an undefined address is taken, the second after the first,
+  // and OKAY otherwise. Both are unknown until the first edge with ahb_hresetn low. The read data is 0 after
+  // an edge with ahb_hresetn low and in both ERROR cycles.
   bit ahb_reset_seen = 0;
   bit ahb_reset_last = 0;
+  logic ahb_ready_expected;
+  logic ahb_error_expected;
   int unsigned ahb_faults = 0;
 
-  always @(posedge hclk) begin
+  always @(negedge hclk) begin
     if (ahb_reset_seen && ahb_faults < 10) begin
-      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      if (ahb_hreadyout !== ahb_ready_expected || ahb_hresp !== ahb_error_expected) begin
         ahb_faults++;
-        fail($sformatf("HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
+        fail($sformatf("HREADYOUT %b HRESP %b, expected %b %b", ahb_hreadyout, ahb_hresp, ahb_ready_expected,
+                       ahb_error_expected));
       end
       if (ahb_reset_last && ahb_hrdata !== 32'h0) begin
         ahb_faults++;
         fail($sformatf("HRDATA is %08h during ahb_hresetn", ahb_hrdata));
+      end else if (ahb_error_expected && ahb_hrdata !== 32'h0) begin
+        ahb_faults++;
+        fail($sformatf("HRDATA is %08h in an ERROR response", ahb_hrdata));
       end
     end
     ahb_reset_last = ahb_hresetn === 1'b0;
     if (ahb_reset_last)
       ahb_reset_seen = 1;
+    ahb_ready_expected = 1;
+    ahb_error_expected = 0;
+    if (!ahb_reset_last) begin
+      if (ahb_hready !== 1'b1)
+        ahb_error_expected = 1;
+      else if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && !u_ahb.defined_address(ahb_haddr))
+        {ahb_ready_expected, ahb_error_expected} = 2'b01;
+    end
   end
 
   // SET-UP
@@ -616,6 +654,7 @@
       expect_counter_range(port, RX_IDLES_INSERTED, 550, 860, "RX_IDLES_INSERTED over the window");
       expect_counter_range(port, TX_IDLES_DELETED, 550, 860, "TX_IDLES_DELETED over the window");
     end
+    undefined_accesses();
 
     // drain
     wait_ns(5000);
@@ -703,6 +742,25 @@
     expect_counter(port, B3_ERRORS, b3, {"B3_ERRORS ", what});
   endtask
 
+  // Each parity counter is read right behind reads of the six undefined words one address bit above [5:0]
+  // away from it, which must answer ERROR, read 0 and leave every count in place. Its own address phase
+  // waits through the first ERROR cycle of the last of them.
+  task automatic expect_parity_behind_errors(int port, int b1, int b2, int b3, string what);
+    logic [11:0] counters [3] = '{B1_ERRORS, B2_ERRORS, B3_ERRORS};
+    int counts [3] = '{b1, b2, b3};
+    logic [11:0] counter_address;
+    u_ahb.lock();
+    u_ahb.clear();
+    foreach (counters[c]) begin
+      counter_address = port_address(port, counters[c]);
+      for (int position = 6; position < 12; position++)
+        add_read(counter_address ^ 12'(1 << position), 0);
+      add_read(counter_address, counts[c]);
+    end
+    run_sequence($sformatf("port %0d parity counters behind ERROR reads %s", port, what));
+    u_ahb.unlock();
+  endtask
+
   task automatic expect_pointer_counts(int port, int increments, int decrements, int new_data, string what);
     expect_counter(port, POINTER_INCREMENTS, increments, {"POINTER_INCREMENTS ", what});
     expect_counter(port, POINTER_DECREMENTS, decrements, {"POINTER_DECREMENTS ", what});
@@ -810,7 +868,7 @@
     at_line(0, 6, 6);
     expect_parity(0, 0, 0, 0, "before frame 6 is checked");
     at_line(0, 7, 6);
-    expect_parity(0, 7, 7, 1, "for line errors in frame 6");
+    expect_parity_behind_errors(0, 7, 7, 1, "for line errors in frame 6");
     u_line0.b3_mask = 8'h81;
     for (int n = 0; n < SLOTS; n++)
       u_line0.b2_mask[n] = n == 17 ? 8'h0F : 8'hFF;
@@ -909,7 +967,7 @@
     expect_parity(1, 0, 0, 0, "before frame 6 is checked");
     expect_pointer_counts(1, 0, 0, 0, "for increment bits within three frames of a new pointer");
     at_line(1, 7, 6);
-    expect_parity(1, 6, 6, 3, "for line errors in frame 6");
+    expect_parity_behind_errors(1, 6, 6, 3, "for line errors in frame 6");
     u_line1.b3_mask = 8'h03;
     for (int n = 0; n < SLOTS; n++)
       u_line1.b2_mask[n] = 8'hFF;
@@ -1063,13 +1121,15 @@
     check_reference_frames();
     release_resets(0, 0);
 
-    // Transfers while ahb_hresetn is low are ignored and read 0.
+    // Transfers while ahb_hresetn is low are ignored and read 0, and those to undefined words answer OKAY.
     u_ahb.lock();
     u_ahb.clear();
     u_ahb.add(port_address(0, ALARM_ENABLE), 1, 32'h7F);
     u_ahb.add(ID, 0);
+    u_ahb.add(port_address(1, 12'h0C), 0);
+    u_ahb.add(12'h800, 1, 32'hFFFF_FFFF);
     u_ahb.run();
-    check(u_ahb.read_data[1] === 32'h0, "read during ahb_hresetn returns 0");
+    check(u_ahb.read_data[1] === 32'h0 && u_ahb.read_data[2] === 32'h0, "read during ahb_hresetn returns 0");
 
     // A write in the first cycle after ahb_hresetn rises is taken, and a read right behind it sees it.
     u_ahb.clear();
@@ -1147,10 +1207,17 @@
     u_ahb.add(port_address(1, TX_ADMIT_BLOCKS), 0);
     u_ahb.add(port_address(0, ALARM_ENABLE), 0);
     u_ahb.add(port_address(1, ALARM_ENABLE), 0);
+    // IDLE, BUSY and unselected transfers to undefined words answer OKAY, a SEQ byte read of one ERROR.
+    u_ahb.add(port_address(0, 12'h0C), 0, 0, 3'b010, 2'b00);
+    u_ahb.add(port_address(1, 12'h5C), 1, 32'hFFFF_FFFF, 3'b010, 2'b01);
+    u_ahb.add(12'h30C, 0, 0, 3'b010, 2'b10, 0);
+    u_ahb.add(port_address(0, 12'h5C) + 12'h1, 0, 0, 3'b000, 2'b11);
+    u_ahb.add(port_address(1, ALARM_ENABLE), 0);
     u_ahb.run();
     u_ahb.unlock();
     check(u_ahb.read_data[5] === 32'h123 && u_ahb.read_data[6] === 32'h77, "byte and halfword writes take the whole word");
     check(u_ahb.read_data[7] === 0 && u_ahb.read_data[8] === 0, "IDLE, BUSY or unselected transfers wrote");
+    check(u_ahb.read_data[13] === 32'h0, "SEQ byte read of an undefined word returns 0");
     write_register(port_address(0, TX_ADMIT_BLOCKS), 119);
     write_register(port_address(1, TX_ADMIT_BLOCKS), 119);
 
@@ -1270,9 +1337,108 @@
     expect_register(port_address(1, ALARM_LATCH), {25'h0, UNFRAMED}, "port 1 ALARM_LATCH after the AHB reset");
     expect_configuration(0, "after the AHB reset");
     expect_configuration(1, "after the AHB reset");
+    reset_in_error(1);
+    reset_in_error(2);
+    expect_configuration(0, "after AHB resets in ERROR responses");
+    expect_configuration(1, "after AHB resets in ERROR responses");
     test_mode_clocks();
   endtask
 
+  // ahb_hresetn falls inside ERROR cycle 1 or 2 of a read of an undefined word and is sampled at the edge
+  // that ends the cycle. In cycle 1 HREADYOUT stays 0 until that edge, the read never ends, and the read
+  // held behind it is taken at the first edge after the reset. In cycle 2 the read ends with ERROR at that
+  // edge, and the read behind it meets the reset and is not taken. The monitor checks both outputs in
+  // every cycle.
+  task automatic reset_in_error(int cycle);
+    write_register(port_address(0, TX_MAX_BLOCKS), 500);
+    write_register(port_address(1, ALARM_ENABLE), 32'h21);
+    u_ahb.lock();
+    u_ahb.clear();
+    u_ahb.add(port_address(0, 12'h0C), 0);
+    u_ahb.add(port_address(0, TX_MAX_BLOCKS), 0);
+    u_ahb.add(port_address(1, ALARM_ENABLE), 1, 32'h33);
+    u_ahb.add(port_address(1, ALARM_ENABLE), 0);
+    u_ahb.add(port_address(0, TX_MAX_BLOCKS), 0);
+    u_ahb.reset_edge = cycle;
+    u_ahb.run();
+    u_ahb.unlock();
+    if (cycle == 1)
+      check(u_ahb.aborted[0] && u_ahb.data_cycles[0] == 1 && u_ahb.taken[1] && u_ahb.read_data[1] === 1130,
+            $sformatf("ahb_hresetn in ERROR cycle 1: read %0s after %0d cycles, next read %0s and returned %0d",
+                      u_ahb.aborted[0] ? "ended by the reset" : "completed", u_ahb.data_cycles[0],
+                      u_ahb.taken[1] ? "taken" : "not taken", u_ahb.read_data[1]));
+    else
+      check(!u_ahb.aborted[0] && u_ahb.response[0] === 1'b1 && !u_ahb.taken[1] && u_ahb.read_data[1] === 0,
+            $sformatf("ahb_hresetn in ERROR cycle 2: read %0s with HRESP %b, next read %0s and returned %0d",
+                      u_ahb.aborted[0] ? "ended by the reset" : "completed", u_ahb.response[0],
+                      u_ahb.taken[1] ? "taken" : "not taken", u_ahb.read_data[1]));
+    check(u_ahb.read_data[3] === 32'h33 && u_ahb.read_data[4] === 1130,
+          $sformatf("after ahb_hresetn in ERROR cycle %0d: ALARM_ENABLE %08h, TX_MAX_BLOCKS %0d", cycle,
+                    u_ahb.read_data[3], u_ahb.read_data[4]));
+    write_register(port_address(1, ALARM_ENABLE), 0);
+  endtask
+
+  // UNDEFINED ADDRESSES IN TRAFFIC
+  // Undefined words of block 0, of both port blocks and above them, back to back with defined ones: ERROR
+  // after ERROR, OKAY reads and writes right after an ERROR, and all-ones writes to the words next to the
+  // configuration and one address bit away from it. The agent checks every response, and every register
+  // read here has a known value in steady traffic. ALARM_ENABLE is the only register written.
+  task automatic undefined_accesses();
+    logic [11:0] base;
+    logic [31:0] latch [2];
+    logic [31:0] enable;
+    for (int port = 0; port < 2; port++)
+      read_register(port_address(port, ALARM_LATCH), latch[port]);
+
+    u_ahb.lock();
+    u_ahb.clear();
+    add_read(12'h008, 0);
+    add_read(ID, ID_VALUE);
+    u_ahb.add(12'h00C, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'h0FC, 1, 32'hFFFF_FFFF);
+    add_read(IRQ_STATUS, 0);
+    add_read(12'h300, 0);
+    u_ahb.add(12'h308, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'h310, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'h514, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'h918, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'h01C, 1, 32'hFFFF_FFFF);
+    u_ahb.add(12'hA1C, 1, 32'hFFFF_FFFF);
+    add_read(12'hFFC, 0);
+    add_read(ID, ID_VALUE);
+    add_read(IRQ_STATUS, 0);
+    run_sequence("block 0 and above in traffic");
+    u_ahb.unlock();
+
+    for (int port = 0; port < 2; port++) begin
+      base = port_address(port, 0);
+      enable = 32'h2A ^ 32'(port);
+      u_ahb.lock();
+      u_ahb.clear();
+      u_ahb.add(base + 12'h0C, 1, 32'hFFFF_FFFF);
+      u_ahb.add(base + ALARM_ENABLE, 1, enable);
+      add_read(base + 12'h5C, 0);
+      add_read(base + 12'h60, 0);
+      add_read(base + ALARM_ENABLE, enable);
+      u_ahb.add(base + 12'hFC, 1, 32'hFFFF_FFFF);
+      u_ahb.add(base + 12'h5C, 1, 32'hFFFF_FFFF);
+      for (logic [11:0] offset = ALARM_LATCH; offset <= TX_TARGET_FILL; offset += 4)
+        u_ahb.add(base + (offset | 12'h80), 1, 32'hFFFF_FFFF);
+      add_read(base + ALARM, 0);
+      add_read(base + ALARM_LATCH, latch[port]);
+      add_read(base + ALARM_ENABLE, enable);
+      add_read(base + 12'h0C, 0);
+      for (logic [11:0] offset = RX_START_FILL; offset <= TX_TARGET_FILL; offset += 4)
+        add_read(base + offset, reset_value(offset));
+      add_read(base + 12'h5C, 0);
+      add_read(base + TX_IDLES_INSERTED, 0);
+      u_ahb.add(base + ALARM_ENABLE, 1, 0);
+      add_read(base + ALARM_ENABLE, 0);
+      run_sequence($sformatf("port %0d block in traffic", port));
+      u_ahb.unlock();
+    end
+  endtask
+
   // With TX_TARGET_FILL at 0 and the mappers silent, the engines write nothing, so each builder finds its FIFO
   // empty at every read and TX_FIFO_UNDERFLOWS counts each 64-bit word that the far end receives. A word
   // that left within 250 ns of a read may fall on either side of it.
--- a/tb/wis_tb_ahb.sv
+++ b/tb/wis_tb_ahb.sv
@@ -34,6 +34,18 @@
   logic [1:0] kind [MAXIMUM];
   bit selected [MAXIMUM];
 
+  // What each transfer met: taken by the slave, its response, the cycles of its data phase, and a data
+  // phase ended by ahb_hresetn before HREADYOUT rose.
+  bit taken [MAXIMUM];
+  logic response [MAXIMUM];
+  int data_cycles [MAXIMUM];
+  bit aborted [MAXIMUM];
+
+  // With reset_edge at N, ahb_hresetn falls just after edge N of the next run and rises just after the
+  // following edge. Edge 0 starts the first address phase, so a transfer to an undefined address at the
+  // head of a run has its first ERROR cycle after edge 1 and its second after edge 2.
+  int reset_edge = 0;
+
   initial begin
     hresetn = 0;
     hsel = 0;
@@ -46,6 +58,7 @@
 
   function automatic void clear();
     count = 0;
+    reset_edge = 0;
   endfunction
 
   function automatic void add(logic [11:0] where, bit is_write, logic [31:0] value = 0, logic [2:0] width = 3'b010,
@@ -59,6 +72,18 @@
     count++;
   endfunction
 
+  // REGISTER MAP
+  // Word addresses of the interface note's register map. Every other word of the 4 KB answers ERROR.
+  function automatic bit defined_address(logic [11:0] where);
+    logic [7:0] offset;
+    offset = {where[7:2], 2'b00};
+    case (where[11:8])
+      4'h0: return offset <= 8'h04;
+      4'h1, 4'h2: return offset <= 8'h08 || (offset >= 8'h10 && offset <= 8'h58);
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic void drive_address(int n);
     if (n < count) begin
       hsel <= selected[n];
@@ -73,9 +98,27 @@
     end
   endfunction
 
-  // Address phases on consecutive cycles. With leave_reset set, ahb_hresetn rises just after the edge that
-  // starts the first address phase.
-  // One sequence at a time when threads share the bus.
+  // A taken transfer to an undefined address ends with ERROR after two cycles and reads 0, every other
+  // transfer with OKAY after one.
+  function automatic void check_response(int n);
+    bit error;
+    string transfer;
+    error = taken[n] && !defined_address(address[n]);
+    transfer = write[n] ? "write to" : "read of";
+    if (response[n] !== error || data_cycles[n] != (error ? 2 : 1))
+      fail($sformatf("AHB %s %03h ended after %0d cycles with HRESP %b, expected %0d and %b", transfer,
+                     address[n], data_cycles[n], response[n], error ? 2 : 1, error));
+    if (error && !write[n] && read_data[n] !== 32'h0)
+      fail($sformatf("AHB read of %03h returned %08h with ERROR", address[n], read_data[n]));
+  endfunction
+
+  // SEQUENCE
+  // An address phase ends at the first edge with HREADYOUT at 1, which is the bus's ahb_hready, and the
+  // next one is held until then. A data phase ends at the same kind of edge, where its response and read
+  // data are taken. An edge with ahb_hresetn low that comes while HREADYOUT is 0 ends the data phase
+  // without a response. Bus signals are sampled half a cycle before the edge, where they are settled.
+  localparam int WAIT_LIMIT = 16;
+
   bit busy = 0;
 
   task automatic lock();
@@ -88,24 +131,66 @@
     busy = 0;
   endfunction
 
+  // With leave_reset set, ahb_hresetn rises just after the edge that starts the first address phase.
   task automatic run(bit leave_reset = 0);
+    int next;
+    int current;
+    int edges;
+    bit ready;
+    bit in_reset;
+    for (int n = 0; n < count; n++) begin
+      taken[n] = 0;
+      response[n] = 1'bx;
+      data_cycles[n] = 0;
+      aborted[n] = 0;
+      read_data[n] = 'x;
+    end
+    next = 0;
+    current = -1;
+    edges = 0;
     @(posedge clk);
     #(DRIVE_DELAY);
     if (leave_reset)
       hresetn <= 1;
     drive_address(0);
-    for (int k = 1; k <= count + 1; k++) begin
+    while (next < count || current >= 0 || edges <= reset_edge) begin
       @(negedge clk);
-      if (k >= 2) begin
-        if (hreadyout !== 1'b1 || hresp !== 1'b0)
-          fail($sformatf("AHB transfer to %03h ended with HREADYOUT %b HRESP %b", address[k - 2], hreadyout, hresp));
-        read_data[k - 2] = hrdata;
+      ready = hreadyout === 1'b1;
+      in_reset = hresetn === 1'b0;
+      if (current >= 0) begin
+        data_cycles[current]++;
+        if (ready) begin
+          response[current] = hresp;
+          read_data[current] = hrdata;
+          check_response(current);
+        end else if (in_reset) begin
+          aborted[current] = 1;
+          current = -1;
+        end else if (data_cycles[current] >= WAIT_LIMIT) begin
+          fail($sformatf("AHB transfer to %03h still waits after %0d cycles with HRESP %b", address[current],
+                         WAIT_LIMIT, hresp));
+          drive_address(count);
+          return;
+        end
       end
+
       @(posedge clk);
+      edges++;
       #(DRIVE_DELAY);
-      if (k - 1 < count)
-        hwdata <= write[k - 1] ? write_data[k - 1] : 32'hDEAD_BEEF;
-      drive_address(k);
+      if (reset_edge > 0 && edges == reset_edge)
+        hresetn <= 0;
+      if (reset_edge > 0 && edges == reset_edge + 1)
+        hresetn <= 1;
+      if (ready) begin
+        current = -1;
+        if (next < count) begin
+          current = next;
+          taken[current] = !in_reset && selected[current] && kind[current][1];
+          hwdata <= write[current] ? write_data[current] : 32'hDEAD_BEEF;
+          next++;
+        end
+        drive_address(next);
+      end
     end
   endtask
 
