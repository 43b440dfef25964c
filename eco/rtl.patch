--- a/rtl/top/aligner_regs.sv
+++ b/rtl/top/aligner_regs.sv
@@ -35,6 +35,7 @@
   logic [3:0]  delay_select;
   logic [3:0]  gain_select;
   logic [3:0]  lms_load;
+  logic [3:1]  hold;
   logic        unused_bits;
 
   // control
@@ -44,11 +45,13 @@
       fetch <= 1'b0;
       band_en <= 4'hF;
       gain_step <= 4'd4;
+      hold <= 3'd0;
     end else if (write_strobe && address == 16'h0004) begin
       adapt <= write_data[0];
       fetch <= write_data[1];
       band_en <= write_data[7:4];
       gain_step <= write_data[11:8];
+      hold <= write_data[14:12];
     end
   end
 
@@ -69,8 +72,9 @@
     end
   end
 
-  // delay and gain, a configuration write beats the lms update
-  assign lms_load = {lms_write, 1'b0};
+  // delay and gain, a configuration write beats the lms update, and a held
+  // band takes no update
+  assign lms_load = {lms_write & ~hold, 1'b0};
 
   for (genvar band = 0; band < 4; band++) begin : g_band
     assign delay_select[band] = write_strobe && address == 16'h0040 + 16'(8 * band);
@@ -98,13 +102,13 @@
   end
 
   // band 0 is set only by configuration
-  assign unused_bits = ^{lms_delay[7:0], lms_gain[23:0], write_data[31:28], write_data[15:12]};
+  assign unused_bits = ^{lms_delay[7:0], lms_gain[23:0], write_data[31:28], write_data[15]};
 
   // read mux
   always_comb begin
     case (address)
       16'h0000: read_data = ID_VALUE;
-      16'h0004: read_data = {20'd0, gain_step, band_en, 2'b00, fetch, adapt};
+      16'h0004: read_data = {17'd0, hold, gain_step, band_en, 2'b00, fetch, adapt};
       16'h0008: read_data = {13'd0, seam_valid, 1'b0, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
       16'h000C: read_data = window_count;
       16'h0010: read_data = {16'd0, counter[0]};
