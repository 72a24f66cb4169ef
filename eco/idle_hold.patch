diff -ruN a/rtl/tern_capture.sv b/rtl/tern_capture.sv
--- a/rtl/tern_capture.sv	2026-12-27 11:08:39.347661080 +0000
+++ b/rtl/tern_capture.sv	2026-12-27 11:08:39.354567421 +0000
@@ -128,15 +128,23 @@
   assign pair_open = drive_started && lag_count == 13'd0;
   assign pair_store = cap_run && pair_valid && pair_open && !pair_count[8] && !capture_gap;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Capture state clock
+  // The gate opens for a command word, a busy capture and until the lag count and the
+  // stream flags have run down, so every register behind it holds while it is shut.
+  logic capture_clk;
+
+  tern_clock_gate u_capture_state_gate (
+    .clk         (clk),
+    .enable      (capture_cmd || cap_busy || lag_count != 13'd0 || drive_last || pair_last),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
-      cap_armed      <= 1'b0;
-      cap_run        <= 1'b0;
-      cap_done_event <= 1'b0;
-      gap_event      <= 1'b0;
+      cap_armed <= 1'b0;
+      cap_run   <= 1'b0;
     end else begin
-      cap_done_event <= 1'b0;
-      gap_event      <= 1'b0;
       if (capture_stop) begin
         cap_armed <= 1'b0;
         cap_run   <= 1'b0;
@@ -147,18 +155,28 @@
         cap_armed <= 1'b0;
         cap_run   <= 1'b1;
       end else if (cap_run && capture_complete) begin
-        cap_run        <= 1'b0;
-        cap_done_event <= 1'b1;
+        cap_run <= 1'b0;
       end else if (capture_gap) begin
-        cap_run   <= 1'b0;
-        gap_event <= 1'b1;
+        cap_run <= 1'b0;
       end
     end
   end
 
-  // Stream counters
+  // Capture events
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      cap_done_event <= 1'b0;
+      gap_event      <= 1'b0;
+    end else begin
+      cap_done_event <= !capture_stop && !capture_accept && !(cap_armed && strobe_q) && cap_run && capture_complete;
+      gap_event      <= !capture_stop && !capture_accept && !(cap_armed && strobe_q) && !(cap_run && capture_complete)
+                        && capture_gap;
+    end
+  end
+
+  // Stream counters
+  always_ff @(posedge capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
       drive_last <= 1'b0;
       pair_last  <= 1'b0;
     end else begin
@@ -167,7 +185,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
       drive_count <= '0;
       pair_count  <= '0;
@@ -187,7 +205,7 @@
   // A pair reaches this block two edges after it was sampled at the pins, so the coupler stream
   // opens LAG + 2 edges after the first stored drive sample. The lag count is loaded with LAG + 1
   // at that sample and reads zero from then on.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
       lag_count <= '0;
     end else if (drive_store && drive_slot == 9'd0) begin
@@ -275,7 +293,21 @@
   assign issue_last_entry = issue_p && issue_i == LAST_INDEX;
   assign issue_word = issue_p ? 6'd48 + {3'd0, issue_i} : issue_r_word;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Correlation state clock
+  // Open for a command word and from the accept until the last result is written. The
+  // result valid and final write terms keep every register behind it holding while it is shut.
+  logic corr_clk;
+  logic result_valid;
+  logic final_write;
+
+  tern_clock_gate u_corr_state_gate (
+    .clk         (clk),
+    .enable      (correlate_cmd || corr_busy || issue_active || result_valid || final_write),
+    .test_enable (scan_en),
+    .gated_clk   (corr_clk)
+  );
+
+  always_ff @(posedge corr_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_active <= 1'b0;
       issue_row    <= '0;
@@ -373,13 +405,11 @@
   end
 
   // Correlation write-back and end
-  logic        result_valid;
   logic        result_last_entry;
   logic [31:0] acc_re;
   logic [31:0] acc_im;
   logic [5:0]  write_count;
   logic [5:0]  write_word;
-  logic        final_write;
   logic        neq_read;
 
   assign write_word = write_count < 6'(R_ENTRIES) ? write_count : write_count - 6'(R_ENTRIES) + 6'd48;
@@ -387,13 +417,19 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_count     <= '0;
-      final_write     <= 1'b0;
-      corr_busy       <= 1'b0;
       corr_done_event <= 1'b0;
     end else begin
-      final_write     <= result_valid && result_last_entry;
       corr_done_event <= final_write;
+    end
+  end
+
+  always_ff @(posedge corr_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_count <= '0;
+      final_write <= 1'b0;
+      corr_busy   <= 1'b0;
+    end else begin
+      final_write <= result_valid && result_last_entry;
       if (corr_accept) begin
         write_count <= '0;
         corr_busy   <= 1'b1;
diff -ruN a/rtl/tern_grid.sv b/rtl/tern_grid.sv
--- a/rtl/tern_grid.sv	2026-12-27 11:08:39.348149749 +0000
+++ b/rtl/tern_grid.sv	2026-12-27 11:08:39.354985876 +0000
@@ -123,7 +123,6 @@
       set_load <= 1'b0;
       interp_done_event <= 1'b0;
       blend_pending <= 1'b0;
-      wb_active <= 1'b0;
       wb_done <= 1'b0;
       fw_req_q <= 1'b0;
       fw_pending <= 1'b0;
@@ -135,7 +134,6 @@
       set_load <= set_load_next;
       interp_done_event <= copy;
       blend_pending <= blend_ready & ~blend_start;
-      wb_active <= blend_start | (wb_active & ~wb_last);
       wb_done <= wb_last;
       fw_req_q <= fw_req;
       fw_pending <= fw_ready & ~fw_grant;
@@ -171,7 +169,18 @@
   logic       issue_active;
   logic [2:0] issue_index;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Read issue clock, open for a start request, an issue and its tags
+  logic [2:0] tag_valid;
+  logic       issue_clk;
+
+  tern_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (est_valid | interp_cmd | wb_done | interp_wait | issue_active | (|tag_valid)),
+    .test_enable (scan_en),
+    .gated_clk   (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_active <= 1'b0;
       issue_index <= 3'd0;
@@ -185,17 +194,22 @@
   end
 
   // Interpolation tags, aligned with the address, the macro and the read registers
-  logic [2:0]       tag_valid;
   logic [2:0][2:0]  tag_index;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge issue_clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_valid <= '0;
-      tag_index <= '0;
     end else begin
       tag_valid[0] <= issue_active & ~start_interp;
       tag_valid[1] <= tag_valid[0] & ~start_interp;
       tag_valid[2] <= tag_valid[1] & ~start_interp;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_index <= '0;
+    end else begin
       tag_index[0] <= issue_index;
       tag_index[1] <= tag_index[0];
       tag_index[2] <= tag_index[1];
@@ -203,11 +217,22 @@
   end
 
   // Write-back sequence
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic wb_clk;
+
+  tern_clock_gate u_write_back_gate (
+    .clk         (clk),
+    .enable      (blend_cmd | blend_pending | wb_active),
+    .test_enable (scan_en),
+    .gated_clk   (wb_clk)
+  );
+
+  always_ff @(posedge wb_clk or negedge rst_n) begin
     if (!rst_n) begin
+      wb_active <= 1'b0;
       wb_phase <= 4'd0;
       wb_index <= 3'd0;
     end else begin
+      wb_active <= blend_start | (wb_active & ~wb_last);
       if (blend_start) begin
         wb_phase <= PHASE_READ;
         wb_index <= 3'd0;
diff -ruN a/rtl/tern_refl_est.sv b/rtl/tern_refl_est.sv
--- a/rtl/tern_refl_est.sv	2026-12-27 11:08:39.348312632 +0000
+++ b/rtl/tern_refl_est.sv	2026-12-27 11:08:39.355355026 +0000
@@ -128,7 +128,18 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Window and issue clock, open while a pair can be taken, the estimator is off or an issue runs
+  logic [4:0] issue_step;
+  logic       window_clk;
+
+  tern_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (both_valid || !est_enable || issue_step != 5'd0),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk or negedge rst_n) begin
     if (!rst_n) begin
       pair_count <= '0;
       window_mask <= 12'h03f;
@@ -248,9 +259,7 @@
   end
 
   // issue sequence
-  logic [4:0] issue_step;
-
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge window_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_step <= '0;
     end else if (est_take && window_last) begin
diff -ruN a/rtl/tern_regfile.sv b/rtl/tern_regfile.sv
--- a/rtl/tern_regfile.sv	2026-12-27 11:08:39.347942480 +0000
+++ b/rtl/tern_regfile.sv	2026-12-27 11:08:39.355580302 +0000
@@ -267,7 +267,17 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Serve state clock, open while a request is seen or served
+  logic serve_clk;
+
+  tern_clock_gate u_serve_gate (
+    .clk         (clk),
+    .enable      (request_seen || state_q != IDLE),
+    .test_enable (scan_en),
+    .gated_clk   (serve_clk)
+  );
+
+  always_ff @(posedge serve_clk or negedge rst_n) begin
     if (!rst_n) begin
       state_q <= IDLE;
       ack_q <= 1'b0;
@@ -577,7 +587,17 @@
 
   assign status_clear = (write_strobe && (offset == OFFSET_STATUS)) ? wdata_q[12:0] : 13'd0;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Status clock, open for any event and while a write is served
+  logic status_clk;
+
+  tern_clock_gate u_status_gate (
+    .clk         (clk),
+    .enable      (status_events != 13'd0 || (write_q && state_q == SERVE)),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
       status_q <= '0;
     end else begin
