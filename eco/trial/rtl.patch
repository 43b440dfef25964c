--- a/rtl/top/aligner_regs.sv
+++ b/rtl/top/aligner_regs.sv
@@ -36,6 +36,7 @@
   logic [3:0]  gain_select;
   logic [3:0]  lms_load;
   logic [3:1]  hold;
+  logic        overrun_seen;
   logic        unused_bits;
 
   // control
@@ -72,6 +73,17 @@
     end
   end
 
+  // sticky overrun flag, cleared by a write to STATUS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_seen <= 1'b0;
+    end else if (count_overrun) begin
+      overrun_seen <= 1'b1;
+    end else if (write_strobe && address == 16'h0008) begin
+      overrun_seen <= 1'b0;
+    end
+  end
+
   // delay and gain, a configuration write beats the lms update, and a held
   // band takes no update
   assign lms_load = {lms_write & ~hold, 1'b0};
@@ -109,7 +121,7 @@
     case (address)
       16'h0000: read_data = ID_VALUE;
       16'h0004: read_data = {17'd0, hold, gain_step, band_en, 2'b00, fetch, adapt};
-      16'h0008: read_data = {13'd0, seam_valid, 1'b0, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
+      16'h0008: read_data = {13'd0, seam_valid, overrun_seen, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
       16'h000C: read_data = window_count;
       16'h0010: read_data = {16'd0, counter[0]};
       16'h0014: read_data = {16'd0, counter[1]};
