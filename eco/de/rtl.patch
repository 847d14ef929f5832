--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,6 +31,7 @@
   output logic [11:0] cfg_a_v_sync_end,
   output logic        cfg_a_hsync_low,
   output logic        cfg_a_vsync_low,
+  output logic        cfg_a_de_low,
   output logic        cfg_enable_b,
   output logic [11:0] cfg_b_h_active,
   output logic [11:0] cfg_b_h_total,
@@ -42,6 +43,7 @@
   output logic [11:0] cfg_b_v_sync_end,
   output logic        cfg_b_hsync_low,
   output logic        cfg_b_vsync_low,
+  output logic        cfg_b_de_low,
 
   // counter snapshots
   output logic        snap_req_toggle_rx,
@@ -63,7 +65,7 @@
   input  logic        irq_clear_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_5802;
+  localparam logic [31:0] ID_VALUE = 32'h5244_5803;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -121,6 +123,8 @@
   logic        a_vsync_low_q;
   logic        b_hsync_low_q;
   logic        b_vsync_low_q;
+  logic        a_de_low_q;
+  logic        b_de_low_q;
 
   logic [7:0]  status_sync;
   logic [3:0]  irq_status_sync;
@@ -208,9 +212,15 @@
       a_vsync_low_q <= 1'b0;
       b_hsync_low_q <= 1'b0;
       b_vsync_low_q <= 1'b0;
+      a_de_low_q <= 1'b0;
+      b_de_low_q <= 1'b0;
     end else if (write_access) begin
       case (word_addr)
-        ADDR_CTRL: ctrl_q <= apb_wdata[1:0];
+        ADDR_CTRL: begin
+          ctrl_q <= apb_wdata[1:0];
+          a_de_low_q <= apb_wdata[2];
+          b_de_low_q <= apb_wdata[3];
+        end
         ADDR_IRQ_MASK: irq_mask_q <= apb_wdata[3:0];
         ADDR_A_HTIMING: a_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
         ADDR_A_HSYNC: begin
@@ -313,7 +323,7 @@
     read_data = 32'd0;
     case (word_addr)
       ADDR_ID: read_data = ID_VALUE;
-      ADDR_CTRL: read_data = {30'd0, ctrl_q};
+      ADDR_CTRL: read_data = {28'd0, b_de_low_q, a_de_low_q, ctrl_q};
       ADDR_STATUS: read_data = {24'd0, status_sync};
       ADDR_IRQ_STATUS: read_data = {28'd0, irq_status_sync};
       ADDR_IRQ_MASK: read_data = {28'd0, irq_mask_q};
@@ -395,6 +405,7 @@
   assign cfg_a_v_sync_end = a_vsync_q[23:12];
   assign cfg_a_hsync_low = a_hsync_low_q;
   assign cfg_a_vsync_low = a_vsync_low_q;
+  assign cfg_a_de_low = a_de_low_q;
 
   assign cfg_enable_b = ctrl_q[1];
   assign cfg_b_h_active = b_htiming_q[11:0];
@@ -407,6 +418,7 @@
   assign cfg_b_v_sync_end = b_vsync_q[23:12];
   assign cfg_b_hsync_low = b_hsync_low_q;
   assign cfg_b_vsync_low = b_vsync_low_q;
+  assign cfg_b_de_low = b_de_low_q;
 
   assign irq_mask = irq_mask_q;
   assign irq_clear_toggle = clear_toggle_q;
--- a/rtl/pixel_engine.sv
+++ b/rtl/pixel_engine.sv
@@ -2,7 +2,8 @@
 // The timing is copied from the APB registers when the synchronized enable
 // rises, and everything but the enable synchronizer and that copy runs on a
 // gated clock that stops while the engine is disabled. The last cycle before
-// the clock stops clears the outputs, so a disabled engine drives them low.
+// the clock stops clears the outputs, so a disabled engine drives them low,
+// apart from DE, which rests at the inactive level of its copied polarity.
 module pixel_engine #(
   parameter int P = 32,
   parameter int BANKS = 4
@@ -21,6 +22,7 @@
   input  logic [11:0]                        cfg_v_sync_end,
   input  logic                               cfg_hsync_low,
   input  logic                               cfg_vsync_low,
+  input  logic                               cfg_de_low,
   input  logic                               start_toggle,
   input  logic [5:0]                         start_slot,
   input  logic [63:0]                        received,
@@ -58,6 +60,7 @@
   logic [11:0] v_sync_end_q;
   logic        hsync_low_q;
   logic        vsync_low_q;
+  logic        de_low_q;
 
   sync_2ff u_enable_sync (
     .clk  (clk),
@@ -81,6 +84,7 @@
       v_sync_end_q <= '0;
       hsync_low_q <= 1'b0;
       vsync_low_q <= 1'b0;
+      de_low_q <= 1'b0;
     end else begin
       enabled_q <= enable_sync;
       if (enable_sync && !enabled_q) begin
@@ -94,6 +98,7 @@
         v_sync_end_q <= cfg_v_sync_end;
         hsync_low_q <= cfg_hsync_low;
         vsync_low_q <= cfg_vsync_low;
+        de_low_q <= cfg_de_low;
       end
     end
   end
@@ -106,7 +111,8 @@
   logic gate_hold_q;
 
   // The clock runs one cycle past the fall of the enable, and run is already
-  // low in that cycle, so the gated registers are cleared before it stops.
+  // low in that cycle, so the gated registers take their idle values before
+  // it stops.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gate_hold_q <= 1'b0;
@@ -203,6 +209,7 @@
     .v_sync    (v_sync),
     .hsync_low (hsync_low_q),
     .vsync_low (vsync_low_q),
+    .de_low    (de_low_q),
     .word_valid(word_valid),
     .word_black(word_black),
     .rd_data   (rd_data),
--- a/rtl/pixel_unpack.sv
+++ b/rtl/pixel_unpack.sv
@@ -14,6 +14,7 @@
   input  logic        v_sync,
   input  logic        hsync_low,
   input  logic        vsync_low,
+  input  logic        de_low,
   input  logic        word_valid,
   input  logic        word_black,
   input  logic [31:0] rd_data,
@@ -112,12 +113,12 @@
       rgb_q <= '0;
       hsync_q <= 1'b0;
       vsync_q <= 1'b0;
-      de_q <= 1'b0;
+      de_q <= de_low;
     end else begin
       rgb_q <= show_q[2] ? pixel : '0;
       hsync_q <= h_sync_q[2] ^ hsync_low;
       vsync_q <= v_sync_q[2] ^ vsync_low;
-      de_q <= visible_q[2];
+      de_q <= visible_q[2] ^ de_low;
     end
   end
 
--- a/rtl/rosarno_drx.sv
+++ b/rtl/rosarno_drx.sv
@@ -106,6 +106,7 @@
   logic [11:0] cfg_a_v_sync_end;
   logic        cfg_a_hsync_low;
   logic        cfg_a_vsync_low;
+  logic        cfg_a_de_low;
   logic        cfg_enable_b;
   logic [11:0] cfg_b_h_active;
   logic [11:0] cfg_b_h_total;
@@ -117,6 +118,7 @@
   logic [11:0] cfg_b_v_sync_end;
   logic        cfg_b_hsync_low;
   logic        cfg_b_vsync_low;
+  logic        cfg_b_de_low;
 
   // counter snapshots
   logic        snap_req_toggle_rx;
@@ -368,6 +370,7 @@
     .cfg_a_v_sync_end(cfg_a_v_sync_end),
     .cfg_a_hsync_low(cfg_a_hsync_low),
     .cfg_a_vsync_low(cfg_a_vsync_low),
+    .cfg_a_de_low(cfg_a_de_low),
     .cfg_enable_b(cfg_enable_b),
     .cfg_b_h_active(cfg_b_h_active),
     .cfg_b_h_total(cfg_b_h_total),
@@ -379,6 +382,7 @@
     .cfg_b_v_sync_end(cfg_b_v_sync_end),
     .cfg_b_hsync_low(cfg_b_hsync_low),
     .cfg_b_vsync_low(cfg_b_vsync_low),
+    .cfg_b_de_low(cfg_b_de_low),
     .snap_req_toggle_rx(snap_req_toggle_rx),
     .snap_ack_toggle_rx(snap_ack_toggle_rx),
     .snap_data_rx(snap_data_rx),
@@ -617,6 +621,7 @@
     .cfg_v_sync_end(cfg_a_v_sync_end),
     .cfg_hsync_low(cfg_a_hsync_low),
     .cfg_vsync_low(cfg_a_vsync_low),
+    .cfg_de_low(cfg_a_de_low),
     .start_toggle(start_toggle_a),
     .start_slot(start_slot_a),
     .received(received_a),
@@ -654,6 +659,7 @@
     .cfg_v_sync_end(cfg_b_v_sync_end),
     .cfg_hsync_low(cfg_b_hsync_low),
     .cfg_vsync_low(cfg_b_vsync_low),
+    .cfg_de_low(cfg_b_de_low),
     .start_toggle(start_toggle_b),
     .start_slot(start_slot_b),
     .received(received_b),
