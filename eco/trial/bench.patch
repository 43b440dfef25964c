--- a/model/bsa_model_pkg.sv
+++ b/model/bsa_model_pkg.sv
@@ -363,6 +363,7 @@
     int err_len;
     int err_crc;
     int err_overrun;
+    bit overrun_seen;
     int err_taphalf;
 
     // set by the testbench from what it observes
@@ -400,6 +401,7 @@
       err_len = 0;
       err_crc = 0;
       err_overrun = 0;
+      overrun_seen = 0;
       err_taphalf = 0;
       status = '0;
       window = '0;
@@ -500,6 +502,7 @@
         ADDR_ERR_PID: err_pid = 0;
         ADDR_ERR_LEN: err_len = 0;
         ADDR_ERR_CRC: err_crc = 0;
+        ADDR_STATUS: overrun_seen = 0;
         ADDR_ERR_OVERRUN: err_overrun = 0;
         ADDR_ERR_TAPHALF: err_taphalf = 0;
         default: ;
@@ -541,6 +544,7 @@
 
     function void count_overrun();
       err_overrun = bumped(err_overrun);
+      overrun_seen = 1;
     endfunction
 
     // HOLD as it stands at the start of the LMS update cycle
--- a/tb/aligner_tb.sv
+++ b/tb/aligner_tb.sv
@@ -213,6 +213,9 @@
   bit            reads_droppable = 1'b0;
   int            dropped_reads = 0;
   int            answered_reads = 0;
+  // STATUS bit 15 is compared only where a test sets this, since the bench learns of a dropped read only when
+  // a later response arrives
+  bit            status_overrun_checked = 1'b0;
   bit            armed = 1'b0;
   bit            collecting = 1'b0;
   logic [7:0]    rx_bytes [$];
@@ -934,6 +937,10 @@
     if (valid_now == MAYBE)
       mask[8] = 1'b0;
     data[8] = valid_now == YES;
+    if (status_overrun_checked) begin
+      mask[15] = 1'b1;
+      data[15] = rm.overrun_seen;
+    end
     if (!r_ok)
       mask[14:12] = 3'b000;
     data[14:12] = 3'(r_idx);
@@ -2536,6 +2543,7 @@
   endtask
 
   `include "aligner_tb_hold.svh"
+  `include "aligner_tb_overrun.svh"
 
   // run
 
@@ -2640,6 +2648,7 @@
       "lms_limits": test_lms_limits();
       "edges": test_edges();
       "hold": test_hold();
+      "overrun_flag": test_overrun_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (first_test != "") begin
--- /dev/null
+++ b/tb/aligner_tb_overrun.svh
@@ -0,0 +1,43 @@
+  task automatic overrun_burst();
+    logic [15:0] burst [14];
+
+    burst = '{reg_delay(0), reg_gain(0), reg_delay(1), reg_gain(1), reg_delay(2), reg_gain(2), reg_delay(3),
+              reg_gain(3), REG_ID, REG_CTRL, 16'h0100, 16'h0104, 16'h0108, 16'h010C};
+    reads_droppable = 1'b1;
+    foreach (burst[k])
+      reg_read(burst[k]);
+    wait_cycles(3);
+    reads_droppable = 1'b0;
+    drain();
+  endtask
+
+  task automatic test_overrun_flag();
+    bring_up();
+    status_overrun_checked = 1'b1;
+
+    // clear after reset
+    reg_read_spaced(REG_STATUS);
+    drain();
+
+    // set by a dropped read, and held through later reads
+    overrun_burst();
+    if (!rm.overrun_seen)
+      fail("the burst dropped no read");
+    reg_read_spaced(REG_STATUS);
+    reg_read_spaced(REG_STATUS);
+    drain();
+
+    // cleared by a write to STATUS
+    reg_write(REG_STATUS, 32'h0);
+    wait_cycles(5);
+    reg_read_spaced(REG_STATUS);
+    drain();
+    if (rm.overrun_seen)
+      fail("the write to STATUS left the flag set");
+
+    // set again
+    overrun_burst();
+    reg_read_spaced(REG_STATUS);
+    drain();
+    $display("overrun flag: %0d dropped reads, %0d answered", dropped_reads, answered_reads);
+  endtask
