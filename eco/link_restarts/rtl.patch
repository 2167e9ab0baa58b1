diff --git a/rtl/hlt.sv b/rtl/hlt.sv
index b68e892..485f247 100644
--- a/rtl/hlt.sv
+++ b/rtl/hlt.sv
@@ -125,6 +125,7 @@ module hlt #(
   logic         ev_seq_err;
   logic         ev_dup_drop;
   logic         ev_proto_err;
+  logic         ev_link_restart;
   logic         ev_nak_rx;
   logic         ev_replay_timeout;
   logic         ev_stale_rsp;
@@ -158,7 +159,8 @@ module hlt #(
     .ev_crc_err      (ev_crc_err),
     .ev_seq_err      (ev_seq_err),
     .ev_dup_drop     (ev_dup_drop),
-    .ev_proto_err    (ev_proto_err)
+    .ev_proto_err    (ev_proto_err),
+    .ev_link_restart (ev_link_restart)
   );
 
   hlt_rx_stage u_rx_stage (
@@ -281,6 +283,7 @@ module hlt #(
     .ev_replay_timeout  (ev_replay_timeout),
     .ev_stale_rsp       (ev_stale_rsp),
     .ev_slot_err        (ev_slot_err),
+    .ev_link_restart    (ev_link_restart),
     .cfg_replay_timeout (cfg_replay_timeout),
     .cfg_replay_window  (cfg_replay_window)
   );
diff --git a/rtl/hlt_regs.sv b/rtl/hlt_regs.sv
index 7a0d189..981bf2b 100644
--- a/rtl/hlt_regs.sv
+++ b/rtl/hlt_regs.sv
@@ -21,6 +21,7 @@ module hlt_regs (
   input  logic        ev_replay_timeout,
   input  logic        ev_stale_rsp,
   input  logic        ev_slot_err,
+  input  logic        ev_link_restart,
 
   output logic [15:0] cfg_replay_timeout,
   output logic [8:0]  cfg_replay_window
@@ -31,7 +32,7 @@ module hlt_regs (
   localparam logic [7:0]  ADDR_REPLAY_TIMEOUT = 8'h02;
   localparam logic [7:0]  ADDR_REPLAY_WINDOW  = 8'h03;
   localparam logic [7:0]  ADDR_COUNTER_BASE   = 8'h10;
-  localparam int          COUNTERS            = 8;
+  localparam int          COUNTERS            = 9;
   localparam logic [31:0] ID_VALUE            = 32'h484C_5401;
 
   // request crossing
@@ -66,7 +67,7 @@ module hlt_regs (
   logic [15:0]         counter [COUNTERS];
   logic [COUNTERS-1:0] counter_clear;
 
-  assign events = {ev_slot_err, ev_stale_rsp, ev_replay_timeout, ev_nak_rx,
+  assign events = {ev_link_restart, ev_slot_err, ev_stale_rsp, ev_replay_timeout, ev_nak_rx,
                    ev_proto_err, ev_dup_drop, ev_seq_err, ev_crc_err};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
diff --git a/rtl/hlt_rx_link.sv b/rtl/hlt_rx_link.sv
index 8726bbb..4254708 100644
--- a/rtl/hlt_rx_link.sv
+++ b/rtl/hlt_rx_link.sv
@@ -23,7 +23,8 @@ module hlt_rx_link
   output logic         ev_crc_err,
   output logic         ev_seq_err,
   output logic         ev_dup_drop,
-  output logic         ev_proto_err
+  output logic         ev_proto_err,
+  output logic         ev_link_restart
 );
 
   localparam logic [31:0] CRC_OF_ZERO = crc32_480('0);
@@ -169,6 +170,7 @@ module hlt_rx_link
       ev_seq_err      <= 1'b0;
       ev_dup_drop     <= 1'b0;
       ev_proto_err    <= 1'b0;
+      ev_link_restart <= 1'b0;
     end else begin
       link_up         <= (link_up & !restart) | come_up;
       rx_expected_seq <= restart ? 10'd0 : rx_expected_seq + 10'(accept);
@@ -180,6 +182,7 @@ module hlt_rx_link
       ev_seq_err      <= ahead;
       ev_dup_drop     <= behind;
       ev_proto_err    <= sequenced & !link_up;
+      ev_link_restart <= restart;
     end
   end
 
