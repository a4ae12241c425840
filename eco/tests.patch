--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -15,6 +15,9 @@
   logic rx_rst1_n = 1'b0;
   logic tx_rst_n = 1'b0;
   logic ahb_hresetn = 1'b0;
+  logic ahb_hsel = 1'b0;
+  logic [11:0] ahb_haddr = 12'd0;
+  logic [1:0] ahb_htrans = 2'd0;
 
   logic [15:0] xsbi_rx0_data = 16'h0000;
   logic [15:0] xsbi_rx1_data = 16'h0000;
@@ -64,12 +67,12 @@
     .map_tx1_valid (1'b0),
     .map_tx1_ready (map_tx1_ready),
     .ahb_hresetn   (ahb_hresetn),
-    .ahb_hsel      (1'b0),
-    .ahb_haddr     (12'd0),
-    .ahb_htrans    (2'd0),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (1'b0),
     .ahb_hsize     (3'd2),
-    .ahb_hready    (1'b1),
+    .ahb_hready    (ahb_hreadyout),
     .ahb_hwdata    (32'd0),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hreadyout (ahb_hreadyout),
@@ -115,6 +118,41 @@
   logic all_released;
   assign all_released = core_rst_n && rx_rst0_n && rx_rst1_n && tx_rst_n && ahb_hresetn;
 
+  // AHB RESPONSE
+  // The response flops take their reset values at the first hclk edge with ahb_hresetn low. Once every
+  // reset is released, a read of the undefined word 0x008 is answered ERROR in two cycles, and the
+  // outputs stay known through it.
+  int response_faults = 0;
+
+  task automatic expect_response(input logic ready, input logic error, input string when);
+    if (ahb_hreadyout !== ready || ahb_hresp !== error) begin
+      $display("ahb_hreadyout %b ahb_hresp %b %s, expected %b %b", ahb_hreadyout, ahb_hresp, when, ready, error);
+      response_faults++;
+    end
+  endtask
+
+  initial begin
+    @(posedge hclk);
+    @(negedge hclk);
+    expect_response(1'b1, 1'b0, "after the first hclk edge in reset");
+    wait (all_released);
+    @(posedge hclk);
+    #200;
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = 12'h008;
+    @(posedge hclk);
+    #200;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    @(negedge hclk);
+    expect_response(1'b0, 1'b1, "in the first ERROR cycle");
+    @(negedge hclk);
+    expect_response(1'b1, 1'b1, "in the second ERROR cycle");
+    @(negedge hclk);
+    expect_response(1'b1, 1'b0, "after the ERROR response");
+  end
+
   localparam int OUTPUTS = 9;
   int unknown_samples [OUTPUTS];
   int checks = 0;
@@ -160,7 +198,7 @@
     wait (all_released);
     repeat (RUN_CORE_CYCLES) @(posedge core_clk);
     $display("four_state: %0d samples of %0d control outputs after every reset was released", checks, OUTPUTS);
-    failed = checks == 0;
+    failed = checks == 0 || response_faults != 0;
     for (int i = 0; i < OUTPUTS; i++) begin
       if (unknown_samples[i] != 0) begin
         $display("four_state: %s unknown in %0d samples", output_name(i), unknown_samples[i]);
--- a/tests/mode_change/mode_change_tb.sv
+++ b/tests/mode_change/mode_change_tb.sv
@@ -15,7 +15,7 @@
 
   // REGISTERS
   localparam logic [11:0] ID = 12'h000;
-  localparam logic [31:0] ID_VALUE = 32'h4F57_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4F57_0002;
   localparam logic [11:0] ALARM = 12'h00;
   localparam logic [11:0] B1_ERRORS = 12'h20;
   localparam logic [11:0] B2_ERRORS = 12'h24;
