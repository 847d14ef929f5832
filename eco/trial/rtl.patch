--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -103,7 +103,7 @@
   logic        config_enable;
   logic        io_enable;
 
-  logic [1:0]  ctrl_q;
+  logic [2:0]  ctrl_q;
   logic [3:0]  irq_mask_q;
   logic [23:0] a_htiming_q;
   logic [23:0] a_hsync_q;
@@ -186,7 +186,7 @@
 
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
-      ctrl_q <= 2'd0;
+      ctrl_q <= 3'd0;
       irq_mask_q <= 4'd0;
       a_htiming_q <= {12'd2200, 12'd1920};
       a_hsync_q <= {12'd2052, 12'd2008};
@@ -198,7 +198,7 @@
       b_vsync_q <= {12'd488, 12'd483};
     end else if (write_access) begin
       case (word_addr)
-        ADDR_CTRL: ctrl_q <= apb_wdata[1:0];
+        ADDR_CTRL: ctrl_q <= apb_wdata[2:0];
         ADDR_IRQ_MASK: irq_mask_q <= apb_wdata[3:0];
         ADDR_A_HTIMING: a_htiming_q <= {apb_wdata[27:16], apb_wdata[11:0]};
         ADDR_A_HSYNC: a_hsync_q <= {apb_wdata[27:16], apb_wdata[11:0]};
@@ -289,7 +289,7 @@
     read_data = 32'd0;
     case (word_addr)
       ADDR_ID: read_data = ID_VALUE;
-      ADDR_CTRL: read_data = {30'd0, ctrl_q};
+      ADDR_CTRL: read_data = {29'd0, ctrl_q};
       ADDR_STATUS: read_data = {24'd0, status_sync};
       ADDR_IRQ_STATUS: read_data = {28'd0, irq_status_sync};
       ADDR_IRQ_MASK: read_data = {28'd0, irq_mask_q};
