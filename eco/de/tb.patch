--- a/tb/drx_display_checker.svh
+++ b/tb/drx_display_checker.svh
@@ -18,6 +18,12 @@
   bit          cfg_hs_low [2] = '{1'b0, 1'b0};
   bit          cfg_vs_low [2] = '{1'b0, 1'b0};
 
+  // data-enable polarity, 1 for active low: as written in CTRL, as the
+  // engine copied it at its enable, and the level DE rested at before that
+  bit          reg_de_low [2] = '{1'b0, 1'b0};
+  bit          cfg_de_low [2] = '{1'b0, 1'b0};
+  bit          dc_de_rest [2] = '{1'b0, 1'b0};
+
   // position
   bit          dc_locked [2] = '{1'b0, 1'b0};
   int          dc_x [2];
@@ -97,6 +103,10 @@
     dc_prev_vs[x] = reg_vs_low[x];
     dc_lead_in[x] = 0;
     dc_early[x] = 1'b0;
+    if (stream_enabled[x]) begin
+      dc_de_rest[x] = cfg_de_low[x];
+      cfg_de_low[x] = reg_de_low[x];
+    end
   endfunction
 
   // The register bank resets with presetn, and with rst_n in test mode.
@@ -104,9 +114,15 @@
     if (!rst_n || !test_mode) begin
       reg_hs_low = '{1'b0, 1'b0};
       reg_vs_low = '{1'b0, 1'b0};
+      reg_de_low = '{1'b0, 1'b0};
     end
   end
 
+  // The engine's copy resets with its pixel domain, and a disabled engine
+  // keeps driving DE at the inactive level of the copy it holds.
+  always @(negedge rm_pix_in_n[0]) cfg_de_low[0] = 1'b0;
+  always @(negedge rm_pix_in_n[1]) cfg_de_low[1] = 1'b0;
+
   function automatic void report(int x, string text);
     dc_reports[x]++;
     if (dc_reports[x] <= 12) check_fail($sformatf("panel %s: %s", stream_name(x), text));
@@ -181,35 +197,42 @@
     end
   endfunction
 
-  // de, hs and vs against the timing at one position, syncs as asserted
+  // de, hs and vs against the timing at one position, all as asserted
   function automatic bit syncs_wrong(int x, int px, int py, logic hs, logic vs, logic de);
     bit want_de = px < cfg_h_active[x] && py < cfg_v_active[x];
     bit want_hs = px >= cfg_hs_start[x] && px < cfg_hs_end[x];
     bit want_vs = py >= cfg_vs_start[x] && py < cfg_vs_end[x];
     if (de === want_de && hs === want_hs && vs === want_vs) return 1'b0;
     dc_sync_errors[x]++;
-    report(x, $sformatf("syncs de/hs/vs %b%b%b at x %0d y %0d, expected %b%b%b (polarity hs %0d vs %0d)", de, hs, vs,
-                        px, py, want_de, want_hs, want_vs, cfg_hs_low[x], cfg_vs_low[x]));
+    report(x, $sformatf("syncs de/hs/vs %b%b%b at x %0d y %0d, expected %b%b%b (polarity hs %0d vs %0d de %0d)", de, hs,
+                        vs, px, py, want_de, want_hs, want_vs, cfg_hs_low[x], cfg_vs_low[x], cfg_de_low[x]));
     return 1'b1;
   endfunction
 
-  function automatic void display_sample(int x, logic [23:0] rgb, logic hs_pin, logic vs_pin, logic de);
+  // Between the enable and the engine's first cycle of run DE still rests at
+  // the level of the engine's previous copy, which may read as asserted under
+  // the new polarity, so those cycles count as idle.
+  function automatic void display_sample(int x, logic [23:0] rgb, logic hs_pin, logic vs_pin, logic de_pin);
     logic hs = hs_pin ^ cfg_hs_low[x];
     logic vs = vs_pin ^ cfg_vs_low[x];
+    bit resting = stream_enabled[x] && dc_first_de[x] < 0 && dc_lead_in[x] == 0 &&
+                  {hs_pin, vs_pin, de_pin} === {2'b00, dc_de_rest[x]};
+    logic de = resting ? 1'b0 : de_pin ^ cfg_de_low[x];
     bit vs_rise = vs && !dc_prev_vs[x] && stream_enabled[x];
     int ha = cfg_h_active[x];
     if (!judging) return;
 
-    // A disabled engine drives every output low, also the syncs of an
-    // active-low panel.
+    // A disabled engine drives the syncs low, also those of an active-low
+    // panel, and DE at its inactive level.
     if (stream_enabled[x] != dc_enabled[x]) begin
       dc_enabled[x] = stream_enabled[x];
       dc_enable_time[x] = $realtime;
     end
     if (!stream_enabled[x]) begin
       dc_early[x] = 1'b0;
-      if ($realtime - dc_enable_time[x] > 300.0 && {rgb, hs_pin, vs_pin, de} !== 27'h0)
-        report(x, $sformatf("outputs %06h %b%b%b while the stream is disabled", rgb, hs_pin, vs_pin, de));
+      if ($realtime - dc_enable_time[x] > 300.0 && {rgb, hs_pin, vs_pin, de_pin} !== {26'h0, cfg_de_low[x]})
+        report(x, $sformatf("outputs %06h %b%b%b while the stream is disabled, DE polarity %0d", rgb, hs_pin, vs_pin,
+                            de_pin, cfg_de_low[x]));
     end
 
     // Every data-enable pulse is one whole line, also one that starts before
@@ -231,21 +254,23 @@
     dc_cycles[x]++;
     if (dc_up_cycle[x] < 0 && rm_pix_up[x]) dc_up_cycle[x] = dc_cycles[x];
 
-    // After a restart the syncs go from low to their inactive levels for the
-    // four cycles ahead of pixel (0, 0). Only an active-low sync shows this.
+    // After a restart the syncs and DE go from their rest levels to their
+    // inactive levels for the four cycles ahead of pixel (0, 0). This shows
+    // only where an inactive level differs from the rest level.
     if (dc_first_de[x] < 0 && stream_enabled[x]) begin
+      bit lead_seen = {cfg_hs_low[x], cfg_vs_low[x], cfg_de_low[x]} != {2'b00, dc_de_rest[x]};
       if (de) begin
-        if ((cfg_hs_low[x] || cfg_vs_low[x]) && dc_lead_in[x] != 4)
-          report(x, $sformatf("%0d cycles at the inactive sync levels ahead of the first data enable, expected 4",
+        if (lead_seen && dc_lead_in[x] != 4)
+          report(x, $sformatf("%0d cycles at the inactive levels ahead of the first data enable, expected 4",
                               dc_lead_in[x]));
         dc_early[x] = 1'b1;
         dc_early_x[x] = 0;
         dc_early_y[x] = 0;
-      end else if ({hs_pin, vs_pin} == {cfg_hs_low[x], cfg_vs_low[x]} && (hs_pin || vs_pin)) begin
+      end else if (lead_seen && {hs_pin, vs_pin, de_pin} == {cfg_hs_low[x], cfg_vs_low[x], cfg_de_low[x]}) begin
         dc_lead_in[x]++;
-      end else if ({hs_pin, vs_pin} != 2'b00 || dc_lead_in[x] != 0) begin
-        report(x, $sformatf("syncs %b%b ahead of the first data enable after %0d cycles at the inactive levels",
-                            hs_pin, vs_pin, dc_lead_in[x]));
+      end else if (!resting) begin
+        report(x, $sformatf("syncs and DE %b%b%b ahead of the first data enable after %0d cycles at the inactive levels",
+                            hs_pin, vs_pin, de_pin, dc_lead_in[x]));
         dc_lead_in[x] = 0;
       end
     end
--- a/tb/drx_tests.svh
+++ b/tb/drx_tests.svh
@@ -344,7 +344,7 @@
       @(posedge rm_apb_up);
       #(0.5);
       apb_transfer_now(1'b0, REG_ID, 32'h0, data, slverr, waits);
-      check(data == 32'h5244_5802 && !slverr && waits == 0,
+      check(data == 32'h5244_5803 && !slverr && waits == 0,
             $sformatf("ID read in the first cycle after the apb reset: %08h, %0d wait states", data, waits));
     end
     apb_expect(REG_CTRL, 32'h0);
@@ -391,7 +391,7 @@
       pix_counters_cleared(x);
     end
     wait_domains_up();
-    apb_expect(REG_ID, 32'h5244_5802);
+    apb_expect(REG_ID, 32'h5244_5803);
     apb_expect(REG_CTRL, 32'h0);
     apb_expect(REG_IRQ_MASK, 32'h0);
     for (int i = 0; i < 10; i++) apb_expect(REG_COUNTERS + 12'(4 * i), 32'h0);
@@ -443,7 +443,7 @@
       #(0.5);
       check(!rm_apb_up, "the reset model has the apb domain out of reset one PCLK edge after presetn");
       apb_transfer_now(1'b0, REG_ID, 32'h0, data, slverr, waits);
-      check(data == 32'h5244_5802 && !slverr && waits == 1,
+      check(data == 32'h5244_5803 && !slverr && waits == 1,
             $sformatf("ID read with its setup in the last cycle of the apb reset: %08h, %0d wait states, expected 1",
                       data, waits));
     end
@@ -521,7 +521,7 @@
       rst_n = 1'b1;
       tx_rx_released();
       apb_transfer_now(1'b0, REG_ID, 32'h0, data, slverr, waits);
-      check(waits == 0 && !slverr && data == 32'h5244_5802,
+      check(waits == 0 && !slverr && data == 32'h5244_5803,
             $sformatf("ID read in the first PCLK cycle after rst_n in test mode: %08h, %0d wait states", data, waits));
       #(8 * t_ref);
       apb_expect(REG_STATUS, 32'h0000_00CE);
@@ -868,7 +868,7 @@
     watchdog_ns = 3.0e6;
     start_case("register reset values");
     block_reset();
-    apb_expect(REG_ID, 32'h5244_5802);
+    apb_expect(REG_ID, 32'h5244_5803);
     apb_expect(REG_CTRL, 32'h0);
     apb_expect(REG_IRQ_MASK, 32'h0);
     apb_expect(timing_base(0) + 0, {4'h0, 12'd2200, 4'h0, 12'd1920});
@@ -885,16 +885,22 @@
     apb_expect(12'hFFC, 32'h0);
     apb_write_reg(12'h068, 32'hFFFF_FFFF);
     apb_expect(12'h068, 32'h0);
+    apb_write_reg(REG_CTRL, 32'h0000_0004);
+    apb_expect(REG_CTRL, 32'h0000_0004);
+    apb_write_reg(REG_CTRL, 32'h0000_0008);
+    apb_expect(REG_CTRL, 32'h0000_0008);
     apb_write_reg(REG_CTRL, 32'hFFFF_FFFC);
-    apb_expect(REG_CTRL, 32'h0);
+    apb_expect(REG_CTRL, 32'h0000_000C);
+    reg_de_low = '{1'b1, 1'b1};
     apb_write_reg(timing_base(1) + 4, 32'hFFFF_FFFF);
     apb_expect(timing_base(1) + 4, 32'h8FFF_0FFF);
     reg_hs_low[1] = 1'b1;
 
     // Stream A has its vertical sync in the second active line, so the
     // load falls inside the picture and reading must wait for the top.
-    // Stream B keeps the active-low hsync of the write above.
-    start_case("R7 non-default timing kept across a panel cycle, panel B hsync active low");
+    // Stream B keeps the active-low hsync of the write above, and both
+    // panels the active-low DE of the CTRL write.
+    start_case("R7 non-default timing kept across a panel cycle, panel B hsync and both DE active low");
     program_timing(0, 1792, 2240, 1900, 1960, 3, 6, 1, 2);
     program_timing(1, 1216, 1440, 1250, 1300, 2, 4, 2, 3);
     set_enables(1'b1, 1'b1);
@@ -979,27 +985,32 @@
     check_rx_counters("after two requests in a row");
 
     // A stream is enabled again only after a status window has shown it
-    // down, so that no frame start sent before the stop can start it.
-    start_case("sync polarity of both panels, taken at the enable");
+    // down, so that no frame start sent before the stop can start it. While
+    // disabled, both panels hold DE high from the active-low copy of R7.
+    start_case("sync and DE polarity of both panels, taken at the enable");
     set_enables(1'b0, 1'b0);
     for (int x = 0; x < 2; x++) program_short(x, 2);
     set_polarity(0, 1'b1, 1'b0);
     set_polarity(1, 1'b0, 1'b1);
+    set_de_polarity(1'b0, 1'b1);
     wait_superframes(2);
     set_enables(1'b1, 1'b1);
     polarity_frames(2);
 
-    start_case("sync polarity written while enabled, taken at the next enable");
+    // Disabled, panel A rests with DE low and panel B with DE high.
+    start_case("sync and DE polarity written while enabled, taken at the next enable");
     set_polarity(0, 1'b0, 1'b1);
     set_polarity(1, 1'b1, 1'b0);
+    set_de_polarity(1'b1, 1'b0);
     polarity_frames(1);
     set_enables(1'b0, 1'b0);
     wait_superframes(2);
     set_enables(1'b1, 1'b1);
     polarity_frames(2);
 
-    start_case("active-low syncs of both panels, taken after a pixel clock stop");
+    start_case("active-low syncs and DE of both panels, taken after a pixel clock stop");
     for (int x = 0; x < 2; x++) set_polarity(x, 1'b1, 1'b1);
+    set_de_polarity(1'b1, 1'b1);
     stop_pix(0);
     stop_pix(1);
     #(1000.0);
@@ -1007,9 +1018,16 @@
     start_pix(1);
     polarity_frames(2);
 
-    start_case("sync polarity cleared by the block reset");
+    // The engines' copies reset with the block, so DE rests low until the
+    // enable and is active high after it.
+    start_case("sync and DE polarity cleared by the block reset");
     block_reset();
     for (int x = 0; x < 2; x++) expect_polarity(x, 32'h8000_0000);
+    apb_expect(REG_CTRL, 32'h0);
+    for (int x = 0; x < 2; x++) program_short(x, 2);
+    wait_superframes(1);
+    set_enables(1'b1, 1'b1);
+    polarity_frames(1);
   endtask
 
   // frame starts of both panels under the engine's polarity, then the
@@ -1020,6 +1038,7 @@
       do_wait_frames(1, frames);
     join
     for (int x = 0; x < 2; x++) expect_polarity(x);
+    apb_expect(REG_CTRL, ctrl_value(stream_enabled[0], stream_enabled[1]));
   endtask
 
   localparam int REPEAT_OFFSETS [7] = '{3, 9, 17, 25, 33, 41, 49};
--- a/tb/rosarno_drx_tb.sv
+++ b/tb/rosarno_drx_tb.sv
@@ -352,6 +352,16 @@
     apb_expect(timing_base(x) + 12, {reg_vs_low[x], 3'h0, 12'(cfg_vs_end[x]), 4'h0, 12'(cfg_vs_start[x])}, mask);
   endtask
 
+  // data-enable polarity in CTRL bits 2 and 3, 1 for active low
+  function automatic logic [31:0] ctrl_value(bit a, bit b);
+    return {28'd0, reg_de_low[1], reg_de_low[0], b, a};
+  endfunction
+
+  task automatic set_de_polarity(bit a_low, bit b_low);
+    reg_de_low = '{a_low, b_low};
+    apb_write_reg(REG_CTRL, ctrl_value(stream_enabled[0], stream_enabled[1]));
+  endtask
+
   // short frames with the real line timing
   task automatic do_program_short(int x, int lines);
     if (x == 0) program_timing(0, 1920, 2200, 2008, 2052, lines, lines + 1, lines, lines + 1);
@@ -366,10 +376,11 @@
         dc_locked[x] = 1'b0;
       end
     end
-    apb_write_reg(REG_CTRL, {30'd0, b, a});
+    apb_write_reg(REG_CTRL, ctrl_value(a, b));
     for (int x = 0; x < 2; x++) begin
       bit on = x == 0 ? a : b;
       if (on && !stream_enabled[x]) begin
+        stream_enabled[x] = 1'b1;
         checker_pix_restart(x);
         dc_restart_check[x] = 1'b0;
       end
