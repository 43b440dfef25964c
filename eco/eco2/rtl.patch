--- a/rtl/band/band.sv
+++ b/rtl/band/band.sv
@@ -119,13 +119,15 @@
   );
 
   // output register
+  // -2048 has no negative in 12 bits and the recombiner negates a flipped band,
+  // so a lane sends -2047 in its place. The edges keep -2048.
   always_ff @(posedge clk_band) begin
     if (!rst_n) begin
       lane_i <= '0;
       lane_q <= '0;
     end else begin
-      lane_i <= result_i;
-      lane_q <= result_q;
+      lane_i <= {result_i[11:1], result_i[0] | (result_i[11] & ~|result_i[10:1])};
+      lane_q <= {result_q[11:1], result_q[0] | (result_q[11] & ~|result_q[10:1])};
     end
   end
 
--- a/rtl/top/aligner.sv
+++ b/rtl/top/aligner.sv
@@ -52,6 +52,7 @@
   logic [31:0] lms_delay;
   logic [95:0] lms_gain;
   logic [2:0]  seam_valid;
+  logic        seam_lost_set;
   logic        fetch_active;
   logic [7:0]  fetch_set;
   logic [59:0] fetch_taps;
@@ -167,6 +168,7 @@
     .rc_valid      (rc_valid),
     .rd_index      (rd_index),
     .seam_valid    (seam_valid),
+    .seam_lost_set (seam_lost_set),
     .window_count  (window_count),
     .fetch_active  (fetch_active),
     .fetch_set     (fetch_set),
@@ -191,7 +193,8 @@
     .lms_write     (lms_write),
     .lms_delay     (lms_delay),
     .lms_gain      (lms_gain),
-    .seam_valid    (seam_valid)
+    .seam_valid    (seam_valid),
+    .seam_lost_set (seam_lost_set)
   );
 
   // recombiner port
--- a/rtl/top/aligner_adapt.sv
+++ b/rtl/top/aligner_adapt.sv
@@ -15,7 +15,8 @@
   output logic [3:1]  lms_write,
   output logic [31:0] lms_delay,
   output logic [95:0] lms_gain,
-  output logic [2:0]  seam_valid
+  output logic [2:0]  seam_valid,
+  output logic        seam_lost_set
 );
 
   logic                history_run;
@@ -119,7 +120,8 @@
     .lms_write      (lms_write),
     .lms_delay      (lms_delay),
     .lms_gain       (lms_gain),
-    .seam_valid     (seam_valid)
+    .seam_valid     (seam_valid),
+    .seam_lost_set  (seam_lost_set)
   );
 
 endmodule
--- a/rtl/top/aligner_config.sv
+++ b/rtl/top/aligner_config.sv
@@ -21,6 +21,7 @@
   input  logic        rc_valid,
   input  logic [2:0]  rd_index,
   input  logic [2:0]  seam_valid,
+  input  logic        seam_lost_set,
   input  logic [31:0] window_count,
   input  logic        fetch_active,
   input  logic [7:0]  fetch_set,
@@ -85,6 +86,7 @@
     .rc_valid      (rc_valid),
     .rd_index      (rd_index),
     .seam_valid    (seam_valid),
+    .seam_lost_set (seam_lost_set),
     .window_count  (window_count)
   );
 
--- a/rtl/top/aligner_lms.sv
+++ b/rtl/top/aligner_lms.sv
@@ -15,7 +15,8 @@
   output logic [3:1]         lms_write,
   output logic [31:0]        lms_delay,
   output logic [95:0]        lms_gain,
-  output logic [2:0]         seam_valid
+  output logic [2:0]         seam_valid,
+  output logic               seam_lost_set
 );
 
   localparam logic [1:0] POWER  = 2'd0;
@@ -146,6 +147,9 @@
 
   assign lms_write = {3{lms_cycle & adapt}} & seam_ready;
 
+  // a seam skipped with valid history, for too little signal
+  assign seam_lost_set = lms_cycle & adapt & |(seam_ready & ~seam_gain);
+
   // band 0 is set by configuration only, so its fields just pass through
   assign lms_delay[7:0] = delay[7:0];
   assign lms_gain[23:0] = gain[23:0];
--- a/rtl/top/aligner_regs.sv
+++ b/rtl/top/aligner_regs.sv
@@ -24,6 +24,7 @@
   input  logic        rc_valid,
   input  logic [2:0]  rd_index,
   input  logic [2:0]  seam_valid,
+  input  logic        seam_lost_set,
   input  logic [31:0] window_count
 );
 
@@ -36,6 +37,7 @@
   logic [3:0]  gain_select;
   logic [3:0]  lms_load;
   logic [3:1]  hold;
+  logic        seam_lost;
   logic        unused_bits;
 
   // control
@@ -72,6 +74,17 @@
     end
   end
 
+  // seam-lost flag, a set beats a clear by any write to STATUS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seam_lost <= 1'b0;
+    end else if (seam_lost_set) begin
+      seam_lost <= 1'b1;
+    end else if (write_strobe && address == 16'h0008) begin
+      seam_lost <= 1'b0;
+    end
+  end
+
   // delay and gain, a configuration write beats the lms update, and a held
   // band takes no update
   assign lms_load = {lms_write & ~hold, 1'b0};
@@ -109,7 +122,7 @@
     case (address)
       16'h0000: read_data = ID_VALUE;
       16'h0004: read_data = {17'd0, hold, gain_step, band_en, 2'b00, fetch, adapt};
-      16'h0008: read_data = {13'd0, seam_valid, 1'b0, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
+      16'h0008: read_data = {12'd0, seam_lost, seam_valid, 1'b0, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
       16'h000C: read_data = window_count;
       16'h0010: read_data = {16'd0, counter[0]};
       16'h0014: read_data = {16'd0, counter[1]};
