--- a/rtl/wis_regs.sv
+++ b/rtl/wis_regs.sv
@@ -22,7 +22,7 @@
   output logic [1:0][9:0]       tx_target_fill
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4F57_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4F57_0002;
   localparam int          COUNTERS = 15;
 
   // Word offsets inside a port block
@@ -35,9 +35,6 @@
   localparam logic [5:0] TARGET_FILL_WORD  = 6'h07;
   localparam logic [5:0] FIRST_COUNT_WORD  = 6'h08;
 
-  assign ahb_hreadyout = 1'b1;
-  assign ahb_hresp = 1'b0;
-
   // ADDRESS PHASE
 
   logic       transfer;
@@ -48,6 +45,34 @@
   assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign read_now = transfer & ~ahb_hwrite;
 
+  // ERROR RESPONSE
+
+  logic defined;
+  logic error_start;
+
+  always_comb begin
+    case (ahb_haddr[11:8])
+      4'd0:       defined = ahb_haddr[7:3] == 5'd0;
+      4'd1, 4'd2: defined = ahb_haddr[7:2] <= ENABLE_WORD
+                            || (ahb_haddr[7:2] >= START_FILL_WORD
+                                && ahb_haddr[7:2] < FIRST_COUNT_WORD + 6'(COUNTERS));
+      default:    defined = 1'b0;
+    endcase
+  end
+
+  assign error_start = transfer & ~defined;
+
+  // The first ERROR cycle holds ahb_hready low on the bus, so no transfer starts in it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ahb_hreadyout <= 1'b1;
+      ahb_hresp <= 1'b0;
+    end else begin
+      ahb_hreadyout <= ~error_start;
+      ahb_hresp <= error_start | (ahb_hresp & ~ahb_hreadyout);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       write_pending <= 1'b0;
