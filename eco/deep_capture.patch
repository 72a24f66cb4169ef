diff -ruN a/rtl/tern_capture.sv b/rtl/tern_capture.sv
--- a/rtl/tern_capture.sv	2026-12-27 11:08:39.401564757 +0000
+++ b/rtl/tern_capture.sv	2026-12-27 11:08:39.409489692 +0000
@@ -1,10 +1,11 @@
-// Capture and correlation engine. A capture stores the next 256 PA drive samples, and the
-// first 256 coupler pairs that arrive LAG cycles or more after the first of them, in three
+// Capture and correlation engine. A capture stores the next 1,024 PA drive samples, and the
+// first 1,024 coupler pairs that arrive LAG cycles or more after the first of them, in three
 // single-port memories. Once a stream has started it must deliver a sample every second cycle
-// until it is full, and a break in that cadence ends the capture. A correlation then streams
-// the forward and drive captures once per normal-equation entry, one row per cycle with no gap
-// between entries, and writes each entry into the 64x64 memory. Firmware reaches every memory
-// while the engine leaves it alone.
+// until it is full, and a break in that cadence ends the capture. A correlation then takes the
+// normal-equation entries two at a time and streams the forward and drive captures once per
+// pair, each row read once and used in two consecutive cycles, one for each entry, and writes
+// each entry into the 64x64 memory. A capture memory read takes two cycles, so it is never
+// enabled at two consecutive edges. Firmware reaches every memory while the engine leaves it alone.
 module tern_capture #(
   parameter int NUM_ORDERS = 3
 ) (
@@ -30,7 +31,7 @@
   input  logic        fw_req,
   input  logic        fw_write,
   input  logic [1:0]  fw_sel,
-  input  logic [7:0]  fw_index,
+  input  logic [9:0]  fw_index,
   input  logic [31:0] fw_wdata,
   output logic        cap_busy,
   output logic        corr_busy,
@@ -50,6 +51,11 @@
   localparam int R_ENTRIES = K * (K + 1) / 2;
   localparam logic [2:0] LAST_INDEX = 3'(K - 1);
 
+  // The correlation pairs its entries, so it needs an even number of them
+  if ((R_ENTRIES + K) % 2 != 0) begin : g_entry_count
+    $error("tern_capture: K(K+1)/2 + K entries must be even for paired correlation");
+  end
+
   localparam logic [1:0] SEL_DRIVE = 2'd0;
   localparam logic [1:0] SEL_FWD   = 2'd1;
   localparam logic [1:0] SEL_REV   = 2'd2;
@@ -94,9 +100,9 @@
   end
 
   // Capture state
-  logic [8:0]  drive_count;
-  logic [8:0]  drive_slot;
-  logic [8:0]  pair_count;
+  logic [10:0] drive_count;
+  logic [10:0] drive_slot;
+  logic [10:0] pair_count;
   logic [12:0] lag_count;
   logic        capture_path;
   logic        drive_started;
@@ -109,24 +115,24 @@
   logic        pair_gap;
   logic        capture_gap;
 
-  assign capture_complete = drive_count[8] && pair_count[8];
+  assign capture_complete = drive_count[10] && pair_count[10];
 
   // Cadence check
   // A stream that has started but is not yet full must alternate: a sample in the cycle after a
   // stored one is an extra, and no sample in the cycle after that is a miss. Nothing is stored
   // at the edge that finds the break. The pair check needs no full-count term, because the
   // pairs can only fill after the drive samples and the capture then ends at the next edge.
-  assign drive_started = drive_count != 9'd0;
-  assign drive_gap = drive_started && !drive_count[8] && drive_valid == drive_last;
-  assign pair_gap = pair_count != 9'd0 && pair_valid == pair_last;
+  assign drive_started = drive_count != 11'd0;
+  assign drive_gap = drive_started && !drive_count[10] && drive_valid == drive_last;
+  assign pair_gap = pair_count != 11'd0 && pair_valid == pair_last;
   assign capture_gap = cap_run && (drive_gap || pair_gap);
 
   // The drive sample seen at the start edge is the first one stored
   assign capture_path = cap_run || capture_start;
-  assign drive_slot = capture_start ? 9'd0 : drive_count;
-  assign drive_store = drive_valid && (capture_start || (cap_run && !drive_count[8] && !capture_gap));
+  assign drive_slot = capture_start ? 11'd0 : drive_count;
+  assign drive_store = drive_valid && (capture_start || (cap_run && !drive_count[10] && !capture_gap));
   assign pair_open = drive_started && lag_count == 13'd0;
-  assign pair_store = cap_run && pair_valid && pair_open && !pair_count[8] && !capture_gap;
+  assign pair_store = cap_run && pair_valid && pair_open && !pair_count[10] && !capture_gap;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -172,14 +178,14 @@
       drive_count <= '0;
       pair_count  <= '0;
     end else if (capture_start) begin
-      drive_count <= {8'd0, drive_valid};
+      drive_count <= {10'd0, drive_valid};
       pair_count  <= '0;
     end else begin
       if (drive_store) begin
-        drive_count <= drive_count + 9'd1;
+        drive_count <= drive_count + 11'd1;
       end
       if (pair_store) begin
-        pair_count <= pair_count + 9'd1;
+        pair_count <= pair_count + 11'd1;
       end
     end
   end
@@ -190,7 +196,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lag_count <= '0;
-    end else if (drive_store && drive_slot == 9'd0) begin
+    end else if (drive_store && drive_slot == 11'd0) begin
       lag_count <= {1'b0, lag} + 13'd1;
     end else if (lag_count != 13'd0) begin
       lag_count <= lag_count - 13'd1;
@@ -260,73 +266,94 @@
     end
   end
 
-  // Row issue, entries back to back
+  // Row issue, entries in pairs
+  // Each row is issued twice, first for the pair's first entry and then for its second, and the
+  // capture memories are read only in the first of the two cycles.
+  typedef struct packed {
+    logic [2:0] i;
+    logic [2:0] j;
+    logic       p;
+    logic [5:0] r_word;
+  } entry_t;
+
+  function automatic entry_t next_entry(input entry_t entry);
+    entry_t next;
+    next = entry;
+    if (entry.p) begin
+      next.i = entry.i + 3'd1;
+    end else begin
+      next.r_word = entry.r_word + 6'd1;
+      if (entry.j != LAST_INDEX) begin
+        next.j = entry.j + 3'd1;
+      end else if (entry.i != LAST_INDEX) begin
+        next.i = entry.i + 3'd1;
+        next.j = entry.i + 3'd1;
+      end else begin
+        next.p = 1'b1;
+        next.i = '0;
+      end
+    end
+    return next;
+  endfunction
+
   logic       issue_active;
-  logic [7:0] issue_row;
-  logic [2:0] issue_i;
-  logic [2:0] issue_j;
-  logic       issue_p;
-  logic [5:0] issue_r_word;
-  logic [5:0] issue_word;
+  logic       issue_second;
+  logic [9:0] issue_row;
+  entry_t     pair_entry;
+  entry_t     second_entry;
+  entry_t     issue_entry;
   logic       issue_last_row;
   logic       issue_last_entry;
+  logic       issue_read;
+  logic [5:0] issue_word;
 
-  assign issue_last_row = issue_row == 8'hff;
-  assign issue_last_entry = issue_p && issue_i == LAST_INDEX;
-  assign issue_word = issue_p ? 6'd48 + {3'd0, issue_i} : issue_r_word;
+  assign second_entry = next_entry(pair_entry);
+  assign issue_entry = issue_second ? second_entry : pair_entry;
+  assign issue_last_row = issue_row == 10'h3ff;
+  assign issue_last_entry = issue_entry.p && issue_entry.i == LAST_INDEX;
+  assign issue_read = issue_active && !issue_second;
+  assign issue_word = issue_entry.p ? 6'd48 + {3'd0, issue_entry.i} : issue_entry.r_word;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_active <= 1'b0;
+      issue_second <= 1'b0;
       issue_row    <= '0;
-      issue_i      <= '0;
-      issue_j      <= '0;
-      issue_p      <= 1'b0;
-      issue_r_word <= '0;
+      pair_entry   <= '0;
     end else if (corr_accept) begin
       issue_active <= 1'b1;
+      issue_second <= 1'b0;
       issue_row    <= '0;
-      issue_i      <= '0;
-      issue_j      <= '0;
-      issue_p      <= 1'b0;
-      issue_r_word <= '0;
+      pair_entry   <= '0;
     end else if (issue_active) begin
-      issue_row <= issue_row + 8'd1;
-      if (issue_last_row) begin
-        if (issue_last_entry) begin
-          issue_active <= 1'b0;
-        end else if (issue_p) begin
-          issue_i <= issue_i + 3'd1;
-        end else begin
-          issue_r_word <= issue_r_word + 6'd1;
-          if (issue_j != LAST_INDEX) begin
-            issue_j <= issue_j + 3'd1;
-          end else if (issue_i != LAST_INDEX) begin
-            issue_i <= issue_i + 3'd1;
-            issue_j <= issue_i + 3'd1;
+      issue_second <= !issue_second;
+      if (issue_second) begin
+        issue_row <= issue_row + 10'd1;
+        if (issue_last_row) begin
+          if (issue_last_entry) begin
+            issue_active <= 1'b0;
           end else begin
-            issue_p <= 1'b1;
-            issue_i <= '0;
+            pair_entry <= next_entry(second_entry);
           end
         end
       end
     end
   end
 
-  // Row tags up to the read data registers
-  logic [10:0] row_tag [3];
+  // Row tags up to the read data registers, two edges after the memory edge
+  logic [10:0] row_tag [4];
   logic [10:0] issue_tag;
 
   assign issue_tag = {
     issue_active,
-    issue_row == 8'h00,
+    issue_row == 10'h000,
     issue_last_row,
     issue_last_entry,
-    issue_i[2:1],
-    issue_i[0],
-    issue_j[2:1],
-    issue_j[0],
-    issue_p
+    issue_entry.i[2:1],
+    issue_entry.i[0],
+    issue_entry.j[2:1],
+    issue_entry.j[0],
+    issue_entry.p
   };
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -334,39 +361,49 @@
       row_tag[0] <= '0;
       row_tag[1] <= '0;
       row_tag[2] <= '0;
+      row_tag[3] <= '0;
     end else begin
       row_tag[0] <= issue_tag;
       row_tag[1] <= row_tag[0];
       row_tag[2] <= row_tag[1];
+      row_tag[3] <= row_tag[2];
     end
   end
 
   // Firmware access
   // A request is served once. After the acknowledge we wait to see fw_req low, because the
-  // register file may still hold it high in the cycle after fw_ack.
+  // register file may still hold it high in the cycle after fw_ack. A capture memory read
+  // answers one cycle later than the other accesses.
   logic       fw_wait;
   logic       fw_accept;
   logic       fw_refuse;
   logic       fw_go;
-  logic [2:0] fw_step;
+  logic       fw_slow;
+  logic [3:0] fw_step;
+  logic       fw_done;
 
   assign fw_accept = fw_req && !fw_wait && !mem_block;
   assign fw_refuse = fw_sel == SEL_NEQ ? corr_busy : (cap_busy || corr_busy);
   assign fw_go = fw_accept && !fw_refuse;
+  assign fw_done = fw_slow ? fw_step[3] : fw_step[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fw_wait <= 1'b0;
+      fw_slow <= 1'b0;
       fw_step <= '0;
       fw_ack  <= 1'b0;
       fw_err  <= 1'b0;
     end else begin
-      fw_step <= {fw_step[1:0], fw_go};
-      fw_ack  <= fw_step[2] || (fw_accept && fw_refuse);
+      fw_step <= {fw_step[2:0], fw_go};
+      fw_ack  <= fw_done || (fw_accept && fw_refuse);
       fw_err  <= fw_accept && fw_refuse;
+      if (fw_go) begin
+        fw_slow <= fw_sel != SEL_NEQ && !fw_write;
+      end
       if (fw_accept) begin
         fw_wait <= 1'b1;
-      end else if (!fw_req && fw_step == 3'd0) begin
+      end else if (!fw_req && fw_step == 4'd0) begin
         fw_wait <= 1'b0;
       end
     end
@@ -383,7 +420,7 @@
   logic        neq_read;
 
   assign write_word = write_count < 6'(R_ENTRIES) ? write_count : write_count - 6'(R_ENTRIES) + 6'd48;
-  assign neq_read = issue_active && issue_row == 8'h00 && corr_add_q;
+  assign neq_read = issue_active && issue_row == 10'h000 && corr_add_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -413,16 +450,15 @@
   // every core reset. An asynchronous clear could otherwise cut a write short inside its hold window.
   logic        drive_enable;
   logic        drive_write;
-  logic [7:0]  drive_addr;
+  logic [9:0]  drive_addr;
   logic [31:0] drive_wdata;
-  logic [31:0] drive_rdata;
   logic        fwd_enable;
   logic        fwd_write;
-  logic [7:0]  fwd_addr;
+  logic [9:0]  fwd_addr;
   logic [23:0] fwd_wdata;
   logic        rev_enable;
   logic        rev_write;
-  logic [7:0]  rev_addr;
+  logic [9:0]  rev_addr;
   logic [23:0] rev_wdata;
   logic        neq_enable;
   logic        neq_write;
@@ -433,8 +469,8 @@
   logic [63:0] neq_rdata;
 
   always_ff @(posedge clk) begin
-    drive_enable <= !mem_block && (drive_store || (issue_active && issue_p) || (fw_go && fw_sel == SEL_DRIVE));
-    fwd_enable   <= !mem_block && (pair_store || issue_active || (fw_go && fw_sel == SEL_FWD));
+    drive_enable <= !mem_block && (drive_store || (issue_read && (pair_entry.p || second_entry.p)) || (fw_go && fw_sel == SEL_DRIVE));
+    fwd_enable   <= !mem_block && (pair_store || issue_read || (fw_go && fw_sel == SEL_FWD));
     rev_enable   <= !mem_block && (pair_store || (fw_go && fw_sel == SEL_REV));
     neq_enable   <= !mem_block && (result_valid || neq_read || (fw_go && fw_sel == SEL_NEQ));
   end
@@ -445,11 +481,11 @@
     rev_write   <= cap_run || fw_write;
     neq_write   <= result_valid || (!corr_busy && fw_write);
     if (capture_path) begin
-      drive_addr  <= drive_slot[7:0];
+      drive_addr  <= drive_slot[9:0];
       drive_wdata <= drive_data;
-      fwd_addr    <= pair_count[7:0];
+      fwd_addr    <= pair_count[9:0];
       fwd_wdata   <= pair_fwd;
-      rev_addr    <= pair_count[7:0];
+      rev_addr    <= pair_count[9:0];
       rev_wdata   <= pair_rev;
     end else begin
       drive_addr  <= issue_active ? issue_row : fw_index;
@@ -472,37 +508,48 @@
     end
   end
 
-  tern_sram_256x32 u_mem_drive (
-    .clk    (clk),
-    .enable (drive_enable),
-    .write  (drive_write),
-    .addr   (drive_addr),
-    .wdata  (drive_wdata),
-    .rdata  (drive_rdata)
-  );
-
-  // The coupler memories hold 24 bits, so the top byte of their read data is left open
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [31:0] fwd_rdata;
-  logic [31:0] rev_rdata;
-  /* verilator lint_on UNUSEDSIGNAL */
-
-  tern_sram_256x32 u_mem_fwd (
-    .clk    (clk),
-    .enable (fwd_enable),
-    .write  (fwd_write),
-    .addr   (fwd_addr),
-    .wdata  ({8'h00, fwd_wdata}),
-    .rdata  (fwd_rdata)
-  );
+  // Capture memories with their read-data registers
+  logic [31:0] drive_q;
+  logic [23:0] fwd_q;
+  logic [23:0] rev_q;
 
-  tern_sram_256x32 u_mem_rev (
-    .clk    (clk),
-    .enable (rev_enable),
-    .write  (rev_write),
-    .addr   (rev_addr),
-    .wdata  ({8'h00, rev_wdata}),
-    .rdata  (rev_rdata)
+  tern_sram_1024x32 #(
+    .WIDTH (32)
+  ) u_mem_drive (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .enable  (drive_enable),
+    .write   (drive_write),
+    .addr    (drive_addr),
+    .wdata   (drive_wdata),
+    .rdata   (drive_q)
+  );
+
+  tern_sram_1024x32 #(
+    .WIDTH (24)
+  ) u_mem_fwd (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .enable  (fwd_enable),
+    .write   (fwd_write),
+    .addr    (fwd_addr),
+    .wdata   ({8'h00, fwd_wdata}),
+    .rdata   (fwd_q)
+  );
+
+  tern_sram_1024x32 #(
+    .WIDTH (24)
+  ) u_mem_rev (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .enable  (rev_enable),
+    .write   (rev_write),
+    .addr    (rev_addr),
+    .wdata   ({8'h00, rev_wdata}),
+    .rdata   (rev_q)
   );
 
   tern_sram_64x64 u_mem_neq (
@@ -515,86 +562,37 @@
     .rdata  (neq_rdata)
   );
 
-  // Read data registers. Each loads through its own clock gate in the cycle after a read,
-  // so nothing sits between the macro output and the register.
-  logic [3:0]  read_pending;
-  logic        drive_read_clk;
-  logic        fwd_read_clk;
-  logic        rev_read_clk;
+  // Normal-equation read data. The register loads through its own clock gate in the cycle after
+  // a read, so nothing sits between the macro output and the register. A paired correlation reads
+  // the start values of its two entries at consecutive edges, and the first one moves on into
+  // neq_previous.
+  logic        neq_read_pending;
   logic        neq_read_clk;
-  logic [31:0] drive_q;
-  logic [23:0] fwd_q;
-  logic [23:0] rev_q;
   logic [63:0] neq_q;
+  logic [63:0] neq_previous;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_pending <= '0;
+      neq_read_pending <= 1'b0;
     end else begin
-      read_pending[0] <= drive_enable && !drive_write;
-      read_pending[1] <= fwd_enable && !fwd_write;
-      read_pending[2] <= rev_enable && !rev_write;
-      read_pending[3] <= neq_enable && !neq_write;
+      neq_read_pending <= neq_enable && !neq_write;
     end
   end
 
-  tern_clock_gate u_drive_read_gate (
-    .clk         (clk),
-    .enable      (read_pending[0]),
-    .test_enable (scan_en),
-    .gated_clk   (drive_read_clk)
-  );
-
-  tern_clock_gate u_fwd_read_gate (
-    .clk         (clk),
-    .enable      (read_pending[1]),
-    .test_enable (scan_en),
-    .gated_clk   (fwd_read_clk)
-  );
-
-  tern_clock_gate u_rev_read_gate (
-    .clk         (clk),
-    .enable      (read_pending[2]),
-    .test_enable (scan_en),
-    .gated_clk   (rev_read_clk)
-  );
-
   tern_clock_gate u_neq_read_gate (
     .clk         (clk),
-    .enable      (read_pending[3]),
+    .enable      (neq_read_pending),
     .test_enable (scan_en),
     .gated_clk   (neq_read_clk)
   );
 
-  always_ff @(posedge drive_read_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      drive_q <= '0;
-    end else begin
-      drive_q <= drive_rdata;
-    end
-  end
-
-  always_ff @(posedge fwd_read_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      fwd_q <= '0;
-    end else begin
-      fwd_q <= fwd_rdata[23:0];
-    end
-  end
-
-  always_ff @(posedge rev_read_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      rev_q <= '0;
-    end else begin
-      rev_q <= rev_rdata[23:0];
-    end
-  end
-
   always_ff @(posedge neq_read_clk or negedge rst_n) begin
     if (!rst_n) begin
-      neq_q <= '0;
+      neq_q        <= '0;
+      neq_previous <= '0;
     end else begin
-      neq_q <= neq_rdata;
+      neq_q        <= neq_rdata;
+      neq_previous <= neq_q;
     end
   end
 
@@ -613,7 +611,7 @@
 
   tern_clock_gate u_fw_data_gate (
     .clk         (clk),
-    .enable      (fw_step[2] && !fw_write),
+    .enable      (fw_done && !fw_write),
     .test_enable (scan_en),
     .gated_clk   (fw_data_clk)
   );
@@ -635,8 +633,10 @@
   logic               basis_first;
   logic               basis_last;
   logic               basis_last_entry;
-  logic        [31:0] start_re;
-  logic        [31:0] start_im;
+  logic        [31:0] first_start_re;
+  logic        [31:0] first_start_im;
+  logic        [31:0] second_start_re;
+  logic        [31:0] second_start_im;
 
   tern_corr_basis #(
     .NUM_ORDERS (NUM_ORDERS)
@@ -647,15 +647,15 @@
     .active         (corr_busy),
     .fwd_sample     (fwd_q),
     .drive_sample   (drive_q),
-    .in_valid       (row_tag[2][10]),
-    .in_first       (row_tag[2][9]),
-    .in_last        (row_tag[2][8]),
-    .in_last_entry  (row_tag[2][7]),
-    .a_order        (row_tag[2][6:5]),
-    .a_tap          (row_tag[2][4]),
-    .b_order        (row_tag[2][3:2]),
-    .b_tap          (row_tag[2][1]),
-    .b_drive        (row_tag[2][0]),
+    .in_valid       (row_tag[3][10]),
+    .in_first       (row_tag[3][9]),
+    .in_last        (row_tag[3][8]),
+    .in_last_entry  (row_tag[3][7]),
+    .a_order        (row_tag[3][6:5]),
+    .a_tap          (row_tag[3][4]),
+    .b_order        (row_tag[3][3:2]),
+    .b_tap          (row_tag[3][1]),
+    .b_drive        (row_tag[3][0]),
     .a_re           (a_re),
     .a_im           (a_im),
     .b_re           (b_re),
@@ -666,8 +666,10 @@
     .out_last_entry (basis_last_entry)
   );
 
-  assign start_re = corr_add_q ? neq_q[63:32] : 32'd0;
-  assign start_im = corr_add_q ? neq_q[31:0] : 32'd0;
+  assign first_start_re = corr_add_q ? neq_previous[63:32] : 32'd0;
+  assign first_start_im = corr_add_q ? neq_previous[31:0] : 32'd0;
+  assign second_start_re = corr_add_q ? neq_q[63:32] : 32'd0;
+  assign second_start_im = corr_add_q ? neq_q[31:0] : 32'd0;
 
   tern_corr_mac u_mac (
     .clk               (clk),
@@ -683,8 +685,10 @@
     .in_last           (basis_last),
     .in_last_entry     (basis_last_entry),
     .shift             (corr_shift_q),
-    .start_re          (start_re),
-    .start_im          (start_im),
+    .first_start_re    (first_start_re),
+    .first_start_im    (first_start_im),
+    .second_start_re   (second_start_re),
+    .second_start_im   (second_start_im),
     .acc_re            (acc_re),
     .acc_im            (acc_im),
     .result_valid      (result_valid),
diff -ruN a/rtl/tern_corr_basis.sv b/rtl/tern_corr_basis.sv
--- a/rtl/tern_corr_basis.sv	2026-12-27 11:08:39.401679208 +0000
+++ b/rtl/tern_corr_basis.sv	2026-12-27 11:08:39.409970619 +0000
@@ -1,7 +1,7 @@
 // Correlation basis. Each row's forward-coupler sample is turned into the order chain
 // phi_0 .. phi_{NUM_ORDERS-1} for tap 0, and the two factors of the current entry are picked
-// off the chain as it passes. Tap 1 is the same chain one row later, so a tap-1 factor is
-// taken from the previous cycle's pick, and it is zero on the first row of an entry.
+// off the chain as it passes. Rows of two entries alternate, so tap 1, the same chain one row
+// later, is taken from the pick two cycles back, and it is zero on the first row of an entry.
 module tern_corr_basis #(
   parameter int NUM_ORDERS = 3
 ) (
@@ -199,6 +199,8 @@
 
   logic [31:0] previous_a;
   logic [31:0] previous_b;
+  logic [31:0] row_before_a;
+  logic [31:0] row_before_b;
   logic [31:0] tap_a;
   logic [31:0] tap_b;
   logic        delay_a;
@@ -206,20 +208,24 @@
 
   assign delay_a = chain_tag[LAST].a_tap;
   assign delay_b = chain_tag[LAST].b_tap && !chain_tag[LAST].b_drive;
-  assign tap_a = chain_tag[LAST].first ? 32'd0 : previous_a;
-  assign tap_b = chain_tag[LAST].first ? 32'd0 : previous_b;
+  assign tap_a = chain_tag[LAST].first ? 32'd0 : row_before_a;
+  assign tap_b = chain_tag[LAST].first ? 32'd0 : row_before_b;
 
   always_ff @(posedge data_clk or negedge rst_n) begin
     if (!rst_n) begin
-      previous_a <= '0;
-      previous_b <= '0;
-      a_re       <= '0;
-      a_im       <= '0;
-      b_re       <= '0;
-      b_im       <= '0;
-    end else begin
-      previous_a <= pick_a[LAST];
-      previous_b <= pick_b[LAST];
+      previous_a   <= '0;
+      previous_b   <= '0;
+      row_before_a <= '0;
+      row_before_b <= '0;
+      a_re         <= '0;
+      a_im         <= '0;
+      b_re         <= '0;
+      b_im         <= '0;
+    end else begin
+      previous_a   <= pick_a[LAST];
+      previous_b   <= pick_b[LAST];
+      row_before_a <= previous_a;
+      row_before_b <= previous_b;
       {a_re, a_im} <= delay_a ? tap_a : pick_a[LAST];
       {b_re, b_im} <= delay_b ? tap_b : pick_b[LAST];
     end
diff -ruN a/rtl/tern_corr_mac.sv b/rtl/tern_corr_mac.sv
--- a/rtl/tern_corr_mac.sv	2026-12-27 11:08:39.401717836 +0000
+++ b/rtl/tern_corr_mac.sv	2026-12-27 11:08:39.410130478 +0000
@@ -1,7 +1,8 @@
 // Correlation multiply-accumulate. Each row gives conj(a) * b from three multiplies after a
 // pre-add stage, the I and Q sums are shifted down by the programmed shift and added into
-// saturating 32-bit accumulators. The first row of an entry starts from the given start value,
-// and the last row's sum is held for one cycle with result_valid while the next entry starts over.
+// saturating 32-bit accumulators. Rows of two entries alternate, so two accumulators take turns.
+// The first row of each entry starts from that entry's start value, and the last row's sum is
+// held for one cycle with result_valid while the accumulator moves on.
 module tern_corr_mac (
   input  logic               clk,
   input  logic               rst_n,
@@ -16,8 +17,10 @@
   input  logic               in_last,
   input  logic               in_last_entry,
   input  logic [3:0]         shift,
-  input  logic [31:0]        start_re,
-  input  logic [31:0]        start_im,
+  input  logic [31:0]        first_start_re,
+  input  logic [31:0]        first_start_im,
+  input  logic [31:0]        second_start_re,
+  input  logic [31:0]        second_start_im,
   output logic [31:0]        acc_re,
   output logic [31:0]        acc_im,
   output logic               result_valid,
@@ -156,11 +159,33 @@
   end
 
   // Accumulate
+  // The second entry's first row follows the first entry's by one cycle.
+  logic               term_second;
+  logic signed [31:0] turn_re;
+  logic signed [31:0] turn_im;
   logic signed [31:0] base_re;
   logic signed [31:0] base_im;
 
-  assign base_re = term_first ? start_re : acc_re;
-  assign base_im = term_first ? start_im : acc_im;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      term_second <= 1'b0;
+    end else begin
+      term_second <= term_valid && term_first;
+    end
+  end
+
+  always_comb begin
+    if (!term_first) begin
+      base_re = turn_re;
+      base_im = turn_im;
+    end else if (term_second) begin
+      base_re = second_start_re;
+      base_im = second_start_im;
+    end else begin
+      base_re = first_start_re;
+      base_im = first_start_im;
+    end
+  end
 
   tern_clock_gate u_acc_gate (
     .clk         (clk),
@@ -171,11 +196,15 @@
 
   always_ff @(posedge acc_clk or negedge rst_n) begin
     if (!rst_n) begin
-      acc_re <= '0;
-      acc_im <= '0;
-    end else begin
-      acc_re <= sat32(34'(base_re) + 34'(term_re));
-      acc_im <= sat32(34'(base_im) + 34'(term_im));
+      acc_re  <= '0;
+      acc_im  <= '0;
+      turn_re <= '0;
+      turn_im <= '0;
+    end else begin
+      acc_re  <= sat32(34'(base_re) + 34'(term_re));
+      acc_im  <= sat32(34'(base_im) + 34'(term_im));
+      turn_re <= acc_re;
+      turn_im <= acc_im;
     end
   end
 
diff -ruN a/rtl/tern_dpd.sv b/rtl/tern_dpd.sv
--- a/rtl/tern_dpd.sv	2026-12-27 11:08:39.401755472 +0000
+++ b/rtl/tern_dpd.sv	2026-12-27 11:08:39.410275083 +0000
@@ -109,7 +109,7 @@
   logic        cap_fw_req;
   logic        cap_fw_write;
   logic [1:0]  cap_fw_sel;
-  logic [7:0]  cap_fw_index;
+  logic [9:0]  cap_fw_index;
   logic [31:0] cap_fw_wdata;
   logic        cap_fw_ack;
   logic [31:0] cap_fw_rdata;
diff -ruN a/rtl/tern_regfile.sv b/rtl/tern_regfile.sv
--- a/rtl/tern_regfile.sv	2026-12-27 11:08:39.401826668 +0000
+++ b/rtl/tern_regfile.sv	2026-12-27 11:08:39.410430665 +0000
@@ -79,7 +79,7 @@
   output logic                cap_fw_req,
   output logic                cap_fw_write,
   output logic [1:0]          cap_fw_sel,
-  output logic [7:0]          cap_fw_index,
+  output logic [9:0]          cap_fw_index,
   output logic [31:0]         cap_fw_wdata,
   input  logic                cap_fw_ack,
   input  logic [31:0]         cap_fw_rdata,
@@ -113,7 +113,10 @@
     .revision (revision)
   );
 
-  assign config_value = {revision, 8'h00, 4'(K), 1'b0, 3'(NUM_ORDERS)};
+  // Capture depth in CONFIG[11:8], as 256 << depth code
+  localparam logic [3:0] CAPTURE_DEPTH_CODE = 4'd2;
+
+  assign config_value = {revision, 4'h0, CAPTURE_DEPTH_CODE, 4'(K), 1'b0, 3'(NUM_ORDERS)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -154,6 +157,7 @@
   logic        in_registers;
   logic        in_grid;
   logic        in_capture;
+  logic        in_released_capture;
   logic        in_neq;
   logic        grid_point_ok;
   logic        register_hit;
@@ -217,7 +221,8 @@
   assign offset = address_q[9:0];
   assign in_registers = (region == 4'h0);
   assign in_grid = (region == 4'h1);
-  assign in_capture = (region == 4'h2) & (offset[9:8] != 2'b11);
+  assign in_released_capture = (region == 4'h2) & (offset[9:8] != 2'b11);
+  assign in_capture = in_released_capture | (region == 4'h4) | (region == 4'h5) | (region == 4'h6);
   assign in_neq = (region == 4'h3) & (offset[9:7] == 3'b000);
   assign grid_point_ok = (offset[9:3] < 7'(GRID_POINTS));
   assign in_solution = (offset[9:3] == 7'h08);
@@ -371,8 +376,8 @@
 
   assign cap_fw_req = cap_pending_q & ~cap_fw_ack;
   assign cap_fw_write = write_q;
-  assign cap_fw_sel = in_neq ? 2'd3 : offset[9:8];
-  assign cap_fw_index = offset[7:0];
+  assign cap_fw_sel = in_neq ? 2'd3 : (in_released_capture ? offset[9:8] : region[1:0]);
+  assign cap_fw_index = in_released_capture ? {2'b00, offset[7:0]} : offset;
   assign cap_fw_wdata = wdata_q;
 
   // read mux
diff -ruN a/rtl/tern_sram_1024x32.sv b/rtl/tern_sram_1024x32.sv
--- a/rtl/tern_sram_1024x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tern_sram_1024x32.sv	2026-12-27 11:08:39.410653007 +0000
@@ -0,0 +1,100 @@
+// 1024x32 single-port SRAM with the read-data register at its output pins. The macro's clock to
+// output at slow is longer than the core cycle, so a read at macro edge m is loaded at m+2, and
+// the memory must stay disabled at m+1. The read path is a two-cycle multicycle path in the SDC.
+module tern_sram_1024x32 #(
+  parameter int WIDTH = 32
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             enable,
+  input  logic             write,
+  input  logic [9:0]       addr,
+  input  logic [31:0]      wdata,
+  output logic [WIDTH-1:0] rdata
+);
+
+  logic        macro_men;
+  logic        macro_ren;
+
+  // The coupler memories keep 24 of the 32 bits
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [31:0] macro_dout;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign macro_men = enable;
+  assign macro_ren = ~write;
+
+  // BIST port unused, A_DLY tied high as the macro's datasheet asks
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (macro_men),
+    .A_WEN       (write),
+    .A_REN       (macro_ren),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (macro_dout),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'h000),
+    .A_BIST_DIN  (32'h0),
+    .A_BIST_BM   (32'h0)
+  );
+
+  // Read steps
+  logic [1:0] read_step;
+  logic       read_load;
+  logic       read_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_step <= '0;
+    end else begin
+      read_step <= {read_step[0], macro_men && macro_ren};
+    end
+  end
+
+  assign read_load = read_step[1];
+
+  tern_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_load),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  // Read data
+  logic [WIDTH-1:0] read_q;
+
+  always_ff @(posedge read_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_q <= '0;
+    end else begin
+      read_q <= macro_dout[WIDTH-1:0];
+    end
+  end
+
+  assign rdata = read_q;
+
+  // Read timing
+  // The SDC gives each read two cycles, which holds only while the memory is never enabled at two
+  // consecutive edges and its read data is taken exactly at the second edge after a read. The
+  // checks look back two edges, so they start two edges after the reset releases, and they skip
+  // the unknown levels that a four-state simulation holds before its first reset.
+  enable_at_every_second_edge : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+      $past(rst_n, 2) === 1'b1 && !$isunknown({macro_men, $past(macro_men)}) && macro_men |-> !$past(macro_men)
+  );
+
+  read_data_at_second_edge : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+      $past(rst_n, 2) === 1'b1 && !$isunknown({read_load, $past(macro_men && macro_ren, 2), $past(macro_men)}) |->
+      read_load == ($past(macro_men && macro_ren, 2) && !$past(macro_men))
+  );
+
+endmodule
