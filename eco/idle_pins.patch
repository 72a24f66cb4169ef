diff -ruN a/rtl/tern_capture.sv b/rtl/tern_capture.sv
--- a/rtl/tern_capture.sv	2026-12-26 09:33:58.794526491 +0000
+++ b/rtl/tern_capture.sv	2026-12-26 11:26:45.599111110 +0000
@@ -475,26 +475,81 @@
     neq_enable   <= !mem_block && (result_valid || neq_read || (fw_go && fw_sel == SEL_NEQ));
   end
 
-  always_ff @(posedge clk) begin
+  // Memory pin clocks
+  // The pin registers load only ahead of an access, so while idle they keep old values where
+  // the ungated design loads words that no memory reads. Each enable covers every access of
+  // its memory, firmware ones included, and comes from registers alone to keep its path short.
+  logic capture_pins_open;
+  logic drive_pin_clk;
+  logic fwd_pin_clk;
+  logic rev_pin_clk;
+  logic neq_pin_clk;
+
+  assign capture_pins_open = capture_cmd || cap_busy || issue_active || fw_req;
+
+  tern_clock_gate u_drive_pin_gate (
+    .clk         (clk),
+    .enable      (capture_pins_open),
+    .test_enable (scan_en),
+    .gated_clk   (drive_pin_clk)
+  );
+
+  tern_clock_gate u_fwd_pin_gate (
+    .clk         (clk),
+    .enable      (capture_pins_open),
+    .test_enable (scan_en),
+    .gated_clk   (fwd_pin_clk)
+  );
+
+  tern_clock_gate u_rev_pin_gate (
+    .clk         (clk),
+    .enable      (capture_pins_open),
+    .test_enable (scan_en),
+    .gated_clk   (rev_pin_clk)
+  );
+
+  tern_clock_gate u_neq_pin_gate (
+    .clk         (clk),
+    .enable      (corr_busy || issue_active || result_valid || fw_req),
+    .test_enable (scan_en),
+    .gated_clk   (neq_pin_clk)
+  );
+
+  always_ff @(posedge drive_pin_clk) begin
     drive_write <= capture_path || (!issue_active && fw_write);
-    fwd_write   <= cap_run || (!issue_active && fw_write);
-    rev_write   <= cap_run || fw_write;
-    neq_write   <= result_valid || (!corr_busy && fw_write);
     if (capture_path) begin
       drive_addr  <= drive_slot[7:0];
       drive_wdata <= drive_data;
-      fwd_addr    <= pair_count[7:0];
-      fwd_wdata   <= pair_fwd;
-      rev_addr    <= pair_count[7:0];
-      rev_wdata   <= pair_rev;
     end else begin
       drive_addr  <= issue_active ? issue_row : fw_index;
       drive_wdata <= fw_wdata;
-      fwd_addr    <= issue_active ? issue_row : fw_index;
-      fwd_wdata   <= fw_wdata[23:0];
-      rev_addr    <= fw_index;
-      rev_wdata   <= fw_wdata[23:0];
     end
+  end
+
+  always_ff @(posedge fwd_pin_clk) begin
+    fwd_write <= cap_run || (!issue_active && fw_write);
+    if (capture_path) begin
+      fwd_addr  <= pair_count[7:0];
+      fwd_wdata <= pair_fwd;
+    end else begin
+      fwd_addr  <= issue_active ? issue_row : fw_index;
+      fwd_wdata <= fw_wdata[23:0];
+    end
+  end
+
+  always_ff @(posedge rev_pin_clk) begin
+    rev_write <= cap_run || fw_write;
+    if (capture_path) begin
+      rev_addr  <= pair_count[7:0];
+      rev_wdata <= pair_rev;
+    end else begin
+      rev_addr  <= fw_index;
+      rev_wdata <= fw_wdata[23:0];
+    end
+  end
+
+  always_ff @(posedge neq_pin_clk) begin
+    neq_write <= result_valid || (!corr_busy && fw_write);
     if (corr_busy) begin
       neq_addr    <= result_valid ? write_word : issue_word;
       neq_mask_hi <= 1'b1;
diff -ruN a/rtl/tern_grid.sv b/rtl/tern_grid.sv
--- a/rtl/tern_grid.sv	2026-12-26 09:37:34.302557083 +0000
+++ b/rtl/tern_grid.sv	2026-12-26 09:37:34.576933658 +0000
@@ -206,7 +206,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge issue_clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_index <= '0;
     end else begin
@@ -292,16 +292,29 @@
 
   assign read_index = issue_active ? issue_index : wb_index;
 
+  // Bank pins load only ahead of an access, from registers that cover every access
+  logic bank_pins_open;
+
+  assign bank_pins_open = issue_active | wb_active | write_valid | fw_pending | fw_req;
+
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     logic fw_here;
     logic blend_write;
     logic read_clk;
+    logic pin_clk;
 
     assign fw_here = fw_grant && fw_bank == 2'(bank);
     assign blend_write = write_valid && write_bank == 2'(bank);
     assign firmware_load[bank] = fw_here & fw_write;
 
-    always_ff @(posedge clk) begin
+    tern_clock_gate u_pin_gate (
+      .clk         (clk),
+      .enable      (bank_pins_open),
+      .test_enable (scan_en),
+      .gated_clk   (pin_clk)
+    );
+
+    always_ff @(posedge pin_clk) begin
       if (fw_here) begin
         bank_address[bank] <= fw_address;
       end else if (blend_write) begin
@@ -311,14 +324,20 @@
       end
     end
 
+    always_ff @(posedge pin_clk) begin
+      if (mem_block) begin
+        bank_write[bank] <= 1'b0;
+      end else begin
+        bank_write[bank] <= blend_write | (fw_here & fw_write);
+      end
+    end
+
     // Enables clear synchronously, so a reset never cuts a write short
     always_ff @(posedge clk) begin
       if (mem_block) begin
         bank_enable[bank] <= 1'b0;
-        bank_write[bank] <= 1'b0;
       end else begin
         bank_enable[bank] <= issue_active | wb_read | blend_write | fw_here;
-        bank_write[bank] <= blend_write | (fw_here & fw_write);
       end
     end
 
