diff -ruN a/rtl/tern_fpd.sv b/rtl/tern_fpd.sv
--- a/rtl/tern_fpd.sv	2026-12-27 11:08:39.320286973 +0000
+++ b/rtl/tern_fpd.sv	2026-12-27 11:08:39.327045372 +0000
@@ -2,7 +2,8 @@
 // accepted sample, in Horner form over |x|^2. One Horner chain serves both taps, tap 1 in the
 // cycle after acceptance and tap 0 in the cycle after that, so a sample can enter every second
 // cycle. The active set is kept as one register per coefficient, each loaded at the cycle in
-// which the first sample that must use the new set reaches the stage that reads it.
+// which the first sample that must use the new set reaches the stage that reads it. The
+// enable is loaded with the set, so the predistorter switches on or off only between sets.
 module tern_fpd #(
   parameter int NUM_ORDERS = 3
 ) (
@@ -65,6 +66,19 @@
     end
   end
 
+  // Enable of the active set
+  // Loaded by set_load itself and not by a load_delay stage: a sample takes its bypass flag in
+  // its accept cycle, and the first sample on the new set is accepted in the cycle after set_load.
+  logic active_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_enable <= 1'b0;
+    end else if (set_load) begin
+      active_enable <= fpd_enable;
+    end
+  end
+
   // last accepted sample, x[-1] = 0 after reset
   logic        sample_clk;
   logic [31:0] sample_last;
@@ -83,7 +97,7 @@
       sample_bypass <= 1'b0;
     end else begin
       sample_last <= in_data_q;
-      sample_bypass <= !fpd_enable;
+      sample_bypass <= !active_enable;
     end
   end
 
@@ -154,7 +168,7 @@
       energy_e <= 17'(energy_sum >> 15);
       sample_e <= sample_last;
       tap0_e <= accept_q;
-      bypass_e <= accept ? !fpd_enable : sample_bypass;
+      bypass_e <= accept ? !active_enable : sample_bypass;
     end
   end
 
diff -ruN a/rtl/tern_regfile.sv b/rtl/tern_regfile.sv
--- a/rtl/tern_regfile.sv	2026-12-27 11:08:39.320441263 +0000
+++ b/rtl/tern_regfile.sv	2026-12-27 11:08:39.327357878 +0000
@@ -108,7 +108,7 @@
   logic [31:0] config_value;
 
   tern_revision #(
-    .REVISION (16'h0002)
+    .REVISION (16'h0003)
   ) u_revision (
     .revision (revision)
   );
