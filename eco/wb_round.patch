diff -ruN a/rtl/tern_grid_blend.sv b/rtl/tern_grid_blend.sv
--- a/rtl/tern_grid_blend.sv	2026-12-27 11:08:39.292066055 +0000
+++ b/rtl/tern_grid_blend.sv	2026-12-27 11:08:39.297945290 +0000
@@ -2,9 +2,9 @@
 //
 // One corner word per cycle moves towards the solution by its share of the
 // gain: with d = s - old and gw = (g * w) >> 24 the path forms
-// full = old * 2^15 + d * gw and truncates it to full[30:15]. It takes three
-// stages (select, gain weight, result). The write-data registers at the bank
-// pins also take the firmware's write data.
+// full = old * 2^15 + d * gw, rounds it half to even at full[15] and clamps it
+// to 16 bits. It takes three stages (select, gain weight, result). The
+// write-data registers at the bank pins also take the firmware's write data.
 module tern_grid_blend (
   input  logic              clk,
   input  logic              rst_n,
@@ -110,7 +110,6 @@
   end
 
   // Blend result
-  // Kept whole though only full[30:15] is read: the rounding revision adds its logic after it
   logic        result_clk;
   (* keep *) logic signed [34:0] full_re;
   (* keep *) logic signed [34:0] full_im;
@@ -144,6 +143,33 @@
     end
   end
 
+  // Rounding and saturation
+  logic [15:0] round_re;
+  logic [15:0] round_im;
+  logic        saturated_re;
+  logic        saturated_im;
+  logic        sat_q;
+
+  tern_wb_round u_round_re (
+    .full      (full_re),
+    .value     (round_re),
+    .saturated (saturated_re)
+  );
+
+  tern_wb_round u_round_im (
+    .full      (full_im),
+    .value     (round_im),
+    .saturated (saturated_im)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_q <= 1'b0;
+    end else begin
+      sat_q <= write_valid & (saturated_re | saturated_im);
+    end
+  end
+
   // Write-data registers at the bank pins
   for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
     logic data_clk;
@@ -164,7 +190,7 @@
       if (firmware_load[bank]) begin
         data_q <= firmware_data;
       end else begin
-        data_q <= {full_re[30:15], full_im[30:15]};
+        data_q <= {round_re, round_im};
       end
     end
 
@@ -172,6 +198,6 @@
   end
 
   assign write_valid = stage_valid[2];
-  assign sat_event = 1'b0;
+  assign sat_event = sat_q;
 
 endmodule
diff -ruN a/rtl/tern_regfile.sv b/rtl/tern_regfile.sv
--- a/rtl/tern_regfile.sv	2026-12-27 11:08:39.292231212 +0000
+++ b/rtl/tern_regfile.sv	2026-12-27 11:08:39.298297034 +0000
@@ -108,7 +108,7 @@
   logic [31:0] config_value;
 
   tern_revision #(
-    .REVISION (16'h0001)
+    .REVISION (16'h0002)
   ) u_revision (
     .revision (revision)
   );
@@ -547,6 +547,18 @@
 
   // STATUS
   // A hardware event and a clearing write in the same cycle leave the bit set.
+  // The saturation event comes from the far side of the grid channel, so it is
+  // registered once more here.
+  logic wb_sat_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wb_sat_q <= 1'b0;
+    end else begin
+      wb_sat_q <= wb_sat_event;
+    end
+  end
+
   assign status_events = {
     gap_event,
     interp_done_event,
@@ -554,7 +566,7 @@
     corr_done_event,
     cap_done_event,
     cell_mismatch_event,
-    wb_sat_event,
+    wb_sat_q,
     refused_event,
     est_valid,
     low_power_event,
diff -ruN a/rtl/tern_wb_round.sv b/rtl/tern_wb_round.sv
--- a/rtl/tern_wb_round.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tern_wb_round.sv	2026-12-27 11:08:39.298502621 +0000
@@ -0,0 +1,30 @@
+// Write-back rounding of one blended part: round half to even at full[15],
+// then clamp to the 16-bit range. Ties go up only when the kept part is odd.
+module tern_wb_round (
+  input  logic signed [34:0] full,
+  output logic        [15:0] value,
+  output logic               saturated
+);
+
+  logic               round_up;
+  logic signed [20:0] rounded;
+  logic               above;
+  logic               below;
+
+  assign round_up = full[14] & ((|full[13:0]) | full[15]);
+  assign rounded = 21'(full >>> 15) + 21'(round_up);
+  assign above = rounded > 21'sd32767;
+  assign below = rounded < -21'sd32768;
+  assign saturated = above | below;
+
+  always_comb begin
+    if (above) begin
+      value = 16'h7fff;
+    end else if (below) begin
+      value = 16'h8000;
+    end else begin
+      value = rounded[15:0];
+    end
+  end
+
+endmodule
