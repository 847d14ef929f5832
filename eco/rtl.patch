diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 5a06b3e..45340cb 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,6 +29,8 @@ module apb_regs (
   output logic [11:0] cfg_a_v_total,
   output logic [11:0] cfg_a_v_sync_start,
   output logic [11:0] cfg_a_v_sync_end,
+  output logic        cfg_a_hsync_low,
+  output logic        cfg_a_vsync_low,
   output logic        cfg_enable_b,
   output logic [11:0] cfg_b_h_active,
   output logic [11:0] cfg_b_h_total,
@@ -38,6 +40,8 @@ module apb_regs (
   output logic [11:0] cfg_b_v_total,
   output logic [11:0] cfg_b_v_sync_start,
   output logic [11:0] cfg_b_v_sync_end,
+  output logic        cfg_b_hsync_low,
+  output logic        cfg_b_vsync_low,
 
   // counter snapshots
   output logic        snap_req_toggle_rx,
@@ -59,7 +63,7 @@ module apb_regs (
   input  logic        irq_clear_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5244_5802;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -113,6 +117,10 @@ module apb_regs (
   logic [23:0] b_hsync_q;
   logic [23:0] b_vtiming_q;
   logic [23:0] b_vsync_q;
+  logic        a_hsync_low_q;
+  logic        a_vsync_low_q;
+  logic        b_hsync_low_q;
+  logic        b_vsync_low_q;
 
   logic [7:0]  status_sync;
   logic [3:0]  irq_status_sync;
@@ -196,18 +204,34 @@ module apb_regs (
       b_hsync_q <= {12'd1360, 12'd1328};
       b_vtiming_q <= {12'd500, 12'd480};
       b_vsync_q <= {12'd488, 12'd483};
+      a_hsync_low_q <= 1'b0;
+      a_vsync_low_q <= 1'b0;
+      b_hsync_low_q <= 1'b0;
+      b_vsync_low_q <= 1'b0;
     end else if (write_access) begin
       case (word_addr)
         ADDR_CTRL: ctrl_q <= apb_wdata[1:0];
         ADDR_IRQ_MASK: irq_mask_q <= apb_wdata[3:0];
         ADDR_A_HTIMING: a_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
-        ADDR_A_HSYNC: a_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+        ADDR_A_HSYNC: begin
+          a_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+          a_hsync_low_q <= apb_wdata[31];
+        end
         ADDR_A_VTIMING: a_vtiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
-        ADDR_A_VSYNC: a_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+        ADDR_A_VSYNC: begin
+          a_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+          a_vsync_low_q <= apb_wdata[31];
+        end
         ADDR_B_HTIMING: b_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
-        ADDR_B_HSYNC: b_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+        ADDR_B_HSYNC: begin
+          b_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+          b_hsync_low_q <= apb_wdata[31];
+        end
         ADDR_B_VTIMING: b_vtiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
-        ADDR_B_VSYNC: b_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+        ADDR_B_VSYNC: begin
+          b_vsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
+          b_vsync_low_q <= apb_wdata[31];
+        end
         default: ;
       endcase
     end
@@ -295,13 +319,13 @@ module apb_regs (
       ADDR_IRQ_MASK: read_data = {28'd0, irq_mask_q};
       ADDR_SNAPSHOT: read_data = {29'd0, snapshot_ready};
       ADDR_A_HTIMING: read_data = {4'd0, a_htiming_q[23:12], 4'd0, a_htiming_q[11:0]};
-      ADDR_A_HSYNC: read_data = {4'd0, a_hsync_q[23:12], 4'd0, a_hsync_q[11:0]};
+      ADDR_A_HSYNC: read_data = {a_hsync_low_q, 3'd0, a_hsync_q[23:12], 4'd0, a_hsync_q[11:0]};
       ADDR_A_VTIMING: read_data = {4'd0, a_vtiming_q[23:12], 4'd0, a_vtiming_q[11:0]};
-      ADDR_A_VSYNC: read_data = {4'd0, a_vsync_q[23:12], 4'd0, a_vsync_q[11:0]};
+      ADDR_A_VSYNC: read_data = {a_vsync_low_q, 3'd0, a_vsync_q[23:12], 4'd0, a_vsync_q[11:0]};
       ADDR_B_HTIMING: read_data = {4'd0, b_htiming_q[23:12], 4'd0, b_htiming_q[11:0]};
-      ADDR_B_HSYNC: read_data = {4'd0, b_hsync_q[23:12], 4'd0, b_hsync_q[11:0]};
+      ADDR_B_HSYNC: read_data = {b_hsync_low_q, 3'd0, b_hsync_q[23:12], 4'd0, b_hsync_q[11:0]};
       ADDR_B_VTIMING: read_data = {4'd0, b_vtiming_q[23:12], 4'd0, b_vtiming_q[11:0]};
-      ADDR_B_VSYNC: read_data = {4'd0, b_vsync_q[23:12], 4'd0, b_vsync_q[11:0]};
+      ADDR_B_VSYNC: read_data = {b_vsync_low_q, 3'd0, b_vsync_q[23:12], 4'd0, b_vsync_q[11:0]};
       ADDR_RX_CORRECTED: read_data = {16'd0, counters_rx[15:0]};
       ADDR_RX_UNCORR: read_data = {16'd0, counters_rx[31:16]};
       ADDR_RX_CRC_ERR: read_data = {16'd0, counters_rx[47:32]};
@@ -369,6 +393,8 @@ module apb_regs (
   assign cfg_a_v_total = a_vtiming_q[23:12];
   assign cfg_a_v_sync_start = a_vsync_q[11:0];
   assign cfg_a_v_sync_end = a_vsync_q[23:12];
+  assign cfg_a_hsync_low = a_hsync_low_q;
+  assign cfg_a_vsync_low = a_vsync_low_q;
 
   assign cfg_enable_b = ctrl_q[1];
   assign cfg_b_h_active = b_htiming_q[11:0];
@@ -379,6 +405,8 @@ module apb_regs (
   assign cfg_b_v_total = b_vtiming_q[23:12];
   assign cfg_b_v_sync_start = b_vsync_q[11:0];
   assign cfg_b_v_sync_end = b_vsync_q[23:12];
+  assign cfg_b_hsync_low = b_hsync_low_q;
+  assign cfg_b_vsync_low = b_vsync_low_q;
 
   assign irq_mask = irq_mask_q;
   assign irq_clear_toggle = clear_toggle_q;
diff --git a/rtl/pixel_engine.sv b/rtl/pixel_engine.sv
index a7d9893..1190e0d 100644
--- a/rtl/pixel_engine.sv
+++ b/rtl/pixel_engine.sv
@@ -19,6 +19,8 @@ module pixel_engine #(
   input  logic [11:0]                        cfg_v_total,
   input  logic [11:0]                        cfg_v_sync_start,
   input  logic [11:0]                        cfg_v_sync_end,
+  input  logic                               cfg_hsync_low,
+  input  logic                               cfg_vsync_low,
   input  logic                               start_toggle,
   input  logic [5:0]                         start_slot,
   input  logic [63:0]                        received,
@@ -54,6 +56,8 @@ module pixel_engine #(
   logic [11:0] v_total_q;
   logic [11:0] v_sync_start_q;
   logic [11:0] v_sync_end_q;
+  logic        hsync_low_q;
+  logic        vsync_low_q;
 
   sync_2ff u_enable_sync (
     .clk  (clk),
@@ -75,6 +79,8 @@ module pixel_engine #(
       v_total_q <= '0;
       v_sync_start_q <= '0;
       v_sync_end_q <= '0;
+      hsync_low_q <= 1'b0;
+      vsync_low_q <= 1'b0;
     end else begin
       enabled_q <= enable_sync;
       if (enable_sync && !enabled_q) begin
@@ -86,6 +92,8 @@ module pixel_engine #(
         v_total_q <= cfg_v_total;
         v_sync_start_q <= cfg_v_sync_start;
         v_sync_end_q <= cfg_v_sync_end;
+        hsync_low_q <= cfg_hsync_low;
+        vsync_low_q <= cfg_vsync_low;
       end
     end
   end
@@ -193,6 +201,8 @@ module pixel_engine #(
     .visible   (h_visible && v_visible),
     .h_sync    (h_sync),
     .v_sync    (v_sync),
+    .hsync_low (hsync_low_q),
+    .vsync_low (vsync_low_q),
     .word_valid(word_valid),
     .word_black(word_black),
     .rd_data   (rd_data),
diff --git a/rtl/pixel_unpack.sv b/rtl/pixel_unpack.sv
index 7e94640..2d2086e 100644
--- a/rtl/pixel_unpack.sv
+++ b/rtl/pixel_unpack.sv
@@ -12,6 +12,8 @@ module pixel_unpack (
   input  logic        visible,
   input  logic        h_sync,
   input  logic        v_sync,
+  input  logic        hsync_low,
+  input  logic        vsync_low,
   input  logic        word_valid,
   input  logic        word_black,
   input  logic [31:0] rd_data,
@@ -113,8 +115,8 @@ module pixel_unpack (
       de_q <= 1'b0;
     end else begin
       rgb_q <= show_q[2] ? pixel : '0;
-      hsync_q <= h_sync_q[2];
-      vsync_q <= v_sync_q[2];
+      hsync_q <= h_sync_q[2] ^ hsync_low;
+      vsync_q <= v_sync_q[2] ^ vsync_low;
       de_q <= visible_q[2];
     end
   end
diff --git a/rtl/rosarno_drx.sv b/rtl/rosarno_drx.sv
index 8c4996c..166464f 100644
--- a/rtl/rosarno_drx.sv
+++ b/rtl/rosarno_drx.sv
@@ -104,6 +104,8 @@ module rosarno_drx (
   logic [11:0] cfg_a_v_total;
   logic [11:0] cfg_a_v_sync_start;
   logic [11:0] cfg_a_v_sync_end;
+  logic        cfg_a_hsync_low;
+  logic        cfg_a_vsync_low;
   logic        cfg_enable_b;
   logic [11:0] cfg_b_h_active;
   logic [11:0] cfg_b_h_total;
@@ -113,6 +115,8 @@ module rosarno_drx (
   logic [11:0] cfg_b_v_total;
   logic [11:0] cfg_b_v_sync_start;
   logic [11:0] cfg_b_v_sync_end;
+  logic        cfg_b_hsync_low;
+  logic        cfg_b_vsync_low;
 
   // counter snapshots
   logic        snap_req_toggle_rx;
@@ -362,6 +366,8 @@ module rosarno_drx (
     .cfg_a_v_total(cfg_a_v_total),
     .cfg_a_v_sync_start(cfg_a_v_sync_start),
     .cfg_a_v_sync_end(cfg_a_v_sync_end),
+    .cfg_a_hsync_low(cfg_a_hsync_low),
+    .cfg_a_vsync_low(cfg_a_vsync_low),
     .cfg_enable_b(cfg_enable_b),
     .cfg_b_h_active(cfg_b_h_active),
     .cfg_b_h_total(cfg_b_h_total),
@@ -371,6 +377,8 @@ module rosarno_drx (
     .cfg_b_v_total(cfg_b_v_total),
     .cfg_b_v_sync_start(cfg_b_v_sync_start),
     .cfg_b_v_sync_end(cfg_b_v_sync_end),
+    .cfg_b_hsync_low(cfg_b_hsync_low),
+    .cfg_b_vsync_low(cfg_b_vsync_low),
     .snap_req_toggle_rx(snap_req_toggle_rx),
     .snap_ack_toggle_rx(snap_ack_toggle_rx),
     .snap_data_rx(snap_data_rx),
@@ -607,6 +615,8 @@ module rosarno_drx (
     .cfg_v_total(cfg_a_v_total),
     .cfg_v_sync_start(cfg_a_v_sync_start),
     .cfg_v_sync_end(cfg_a_v_sync_end),
+    .cfg_hsync_low(cfg_a_hsync_low),
+    .cfg_vsync_low(cfg_a_vsync_low),
     .start_toggle(start_toggle_a),
     .start_slot(start_slot_a),
     .received(received_a),
@@ -642,6 +652,8 @@ module rosarno_drx (
     .cfg_v_total(cfg_b_v_total),
     .cfg_v_sync_start(cfg_b_v_sync_start),
     .cfg_v_sync_end(cfg_b_v_sync_end),
+    .cfg_hsync_low(cfg_b_hsync_low),
+    .cfg_vsync_low(cfg_b_vsync_low),
     .start_toggle(start_toggle_b),
     .start_slot(start_slot_b),
     .received(received_b),
