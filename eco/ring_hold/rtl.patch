diff --git a/rtl/hlt_regs.sv b/rtl/hlt_regs.sv
--- a/rtl/hlt_regs.sv
+++ b/rtl/hlt_regs.sv
@@ -37,24 +37,18 @@
 
   // request crossing
+  // The handshake is kept out of the core reset, so that a request accessed before a core reset is not accessed
+  // again after it and its read data stays until the ring node has taken it. It returns to idle while ring_req is low.
   logic req_sync;
-  logic req_seen;
   logic access;
 
   hlt_sync u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (ring_req),
     .q     (req_sync)
   );
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      req_seen <= 1'b0;
-    end else begin
-      req_seen <= req_sync;
-    end
-  end
-
-  assign access = req_sync && !req_seen;
+  // one access for each request, and none while the core is in reset
+  assign access = req_sync && !regs_ack && rst_n;
 
   // the address, data and write flag have been steady since before the request rose
@@ -133,7 +127,5 @@
   // acknowledge crossing
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      regs_ack <= 1'b0;
-    end else if (access) begin
+    if (access) begin
       regs_ack <= 1'b1;
     end else if (!req_sync) begin
@@ -142,5 +134,5 @@
   end
 
-  // no reset, so the data stays steady for a ring side that saw the acknowledge before a core reset
+  // no reset: held from the access until the ring node has taken it
   logic [15:0] rdata_low;
   logic        rdata_id;
