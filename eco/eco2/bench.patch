--- a/model/bsa_model_pkg.sv
+++ b/model/bsa_model_pkg.sv
@@ -70,6 +70,19 @@
     return (x < 0) ? -x : x;
   endfunction
 
+  // lanes never carry -2048, which reads as -2047; the edges take the value as it is
+  function automatic logic signed [11:0] symmetric12(logic signed [11:0] x);
+    return (x == 12'sh800) ? 12'sh801 : x;
+  endfunction
+
+  function automatic cplx12_t lane_sample(cplx12_t z);
+    cplx12_t y;
+
+    y.i = symmetric12(z.i);
+    y.q = symmetric12(z.q);
+    return y;
+  endfunction
+
   function automatic cplx12_t make_cplx(int i, int q);
     cplx12_t z;
     z.i = sat12(longint'(i));
@@ -364,6 +377,7 @@
     int err_crc;
     int err_overrun;
     int err_taphalf;
+    bit seam_lost;
 
     // set by the testbench from what it observes
     logic [31:0] status;
@@ -401,6 +415,7 @@
       err_crc = 0;
       err_overrun = 0;
       err_taphalf = 0;
+      seam_lost = 0;
       status = '0;
       window = '0;
       staged_valid = 0;
@@ -497,6 +512,7 @@
           gain_step = int'(data[11:8]);
           hold = data[14:12];
         end
+        ADDR_STATUS: seam_lost = 0;
         ADDR_ERR_PID: err_pid = 0;
         ADDR_ERR_LEN: err_len = 0;
         ADDR_ERR_CRC: err_crc = 0;
@@ -543,6 +559,11 @@
       err_overrun = bumped(err_overrun);
     endfunction
 
+    // an update that skipped a seam with valid history, after any write of the same cycle
+    function void lose_seam();
+      seam_lost = 1;
+    endfunction
+
     // HOLD as it stands at the start of the LMS update cycle
     function void start_update();
       lms_hold = hold;
@@ -594,6 +615,7 @@
         line[k] = '0;
     endfunction
 
+    // the gain output, as the edges take it; the lanes take lane_sample() of it
     function cplx12_t push(cplx12_t x);
       for (int k = 5; k > 0; k--)
         line[k] = line[k-1];
--- a/tb/aligner_tb.sv
+++ b/tb/aligner_tb.sv
@@ -12,6 +12,7 @@
   localparam int SRC_TONE = 2;
   localparam int SRC_TONE_UP = 3;
   localparam int SRC_EDGES = 4;
+  localparam int SRC_MARKED = 5;
 
   typedef struct {
     logic [7:0] bytes [$];
@@ -177,6 +178,7 @@
   band_model bm [4];
   bit        bm_unknown [4] = '{default: 1'b0};
   cplx12_t   exp_val [4][32];
+  cplx12_t   exp_edge [4][32];
   bit        exp_known [4][32];
   longint    exp_k [4][32];
   longint    exp_t [4][32];
@@ -310,6 +312,7 @@
       SRC_TONE: return tone(int'((k + longint'(src_shift[b])) % 4), 1'b0);
       SRC_TONE_UP: return tone(int'((k + longint'(src_shift[b])) % 4), 1'b1);
       SRC_EDGES: return edge_source(b, k);
+      SRC_MARKED: return marked_source(b, k);
       default: return '0;
     endcase
   endfunction
@@ -588,7 +591,8 @@
       if (!in_reset && cnt_c == 1)
         bm[b].swap_taps();
       y = bm[b].push(x);
-      exp_val[b][slot] = y;
+      exp_val[b][slot] = lane_sample(y);
+      exp_edge[b][slot] = y;
       exp_known[b][slot] = prev_r_ok && !in_reset && !bm_unknown[b];
 
       // edge samples follow the unmasked lanes
@@ -851,6 +855,7 @@
       skew = mag(sums.late_re, sums.late_im) - mag(sums.early_re, sums.early_im);
       if (mag(sums.con_re, sums.con_im) <= (power >>> 3)) begin
         lms_quiet[s]++;
+        rm.lose_seam();
       end else begin
         lms_updates[s]++;
         if (delay != old_delay)
@@ -924,7 +929,7 @@
 
   task automatic status_expect(output logic [31:0] data, output logic [31:0] mask);
     data = '0;
-    mask = 32'h0007_71FF;
+    mask = 32'h000F_71FF;
     for (int b = 0; b < 4; b++) begin
       data[b] = run2[b];
       if (lok_now[b] == MAYBE)
@@ -942,6 +947,7 @@
         mask[16 + s] = 1'b0;
       data[16 + s] = seam_valid_last[s] == YES;
     end
+    data[19] = rm.seam_lost;
   endtask
 
   // responses on rc_side
@@ -2078,6 +2084,7 @@
     reg_write(REG_WINDOW, 32'hFFFFFFFF);
     reg_write(16'h0030, 32'hFFFFFFFF);
     reg_read_spaced(REG_ID);
+    reg_read_spaced(REG_STATUS);
     reg_read_spaced(REG_WINDOW);
     reg_read_spaced(16'h0030);
 
@@ -2536,6 +2543,7 @@
   endtask
 
   `include "aligner_tb_hold.svh"
+  `include "aligner_tb_eco2.svh"
 
   // run
 
@@ -2543,6 +2551,7 @@
     real period_ns;
     longint watchdog_cycles;
     string first_test = "";
+    string second_test = "";
 
     for (int b = 0; b < 4; b++) begin
       bm[b] = new();
@@ -2585,11 +2594,14 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    // the bench is held to twelve runs, so hold can follow a 1.0 test (+first) in one run and starts from its own reset
-    if (test_name == "hold" && $value$plusargs("first=%s", first_test))
+    // the bench is held to twelve runs, so hold and the tests of release 2.2 can follow a 1.0 test (+first) in one
+    // run and start from their own reset
+    if (test_name inside {"hold", "symmetric_lanes", "seam_lost"} && $value$plusargs("first=%s", first_test)) begin
+      second_test = test_name;
       test_name = first_test;
+    end
     if (first_test != "")
-      $display("test %s then hold, clk_smp period %0d ps", test_name, period_ps);
+      $display("test %s then %s, clk_smp period %0d ps", test_name, second_test, period_ps);
     else
       $display("test %s, clk_smp period %0d ps", test_name, period_ps);
 
@@ -2604,10 +2616,16 @@
       "edges": watchdog_cycles = 60000;
       "reset_smp": watchdog_cycles = 60000;
       "hold": watchdog_cycles = HOLD_CYCLES;
+      "symmetric_lanes": watchdog_cycles = 90000;
+      "seam_lost": watchdog_cycles = 140000;
+      default: ;
+    endcase
+    case (second_test)
+      "hold": watchdog_cycles += HOLD_CYCLES;
+      "symmetric_lanes": watchdog_cycles += 90000;
+      "seam_lost": watchdog_cycles += 140000;
       default: ;
     endcase
-    if (first_test != "")
-      watchdog_cycles += HOLD_CYCLES;
     fork
       begin
         #(watchdog_cycles * longint'(period_ps));
@@ -2640,11 +2658,18 @@
       "lms_limits": test_lms_limits();
       "edges": test_edges();
       "hold": test_hold();
+      "symmetric_lanes": test_symmetric_lanes();
+      "seam_lost": test_seam_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (first_test != "") begin
       drain();
-      test_hold();
+      case (second_test)
+        "hold": test_hold();
+        "symmetric_lanes": test_symmetric_lanes();
+        "seam_lost": test_seam_lost();
+        default: ;
+      endcase
     end
 
     drain();
--- /dev/null
+++ b/tb/aligner_tb_eco2.svh
@@ -0,0 +1,364 @@
+  // marked edge plan
+  // In each span of 16 edge terms one band in five is marked: its lower and upper edge values sum to
+  // -2041 in both parts, and its first sample of the span takes -7 and its fifth +14, so that the first
+  // sample is -2048 in both parts and both edge sums land 7 above a multiple of 16. Each edge then reads
+  // its planned value, and would read one more in both parts if it took the lanes' -2047.
+  localparam int MARK_LOW = -1021;
+  localparam int MARK_HIGH = -1020;
+
+  bit     lane_watch = 1'b0;
+  int     minimum_lanes [4][2] = '{default: '{default: 0}};
+  int     marked_updates [3] = '{default: 0};
+
+  function automatic int marked_band(longint m);
+    return int'(m % 5);
+  endfunction
+
+  // edge value of seam s in span m of window w, on both of its streams
+  function automatic cplx12_t marked_value(int s, longint w, longint m);
+    longint key;
+
+    if (marked_band(m) == s)
+      return cplx(MARK_HIGH, MARK_LOW);
+    if (marked_band(m) == s + 1)
+      return cplx(MARK_LOW, MARK_HIGH);
+    key = 4096 * w + m;
+    return cplx(24 + int'(mix32(32'(3 * key + s)) % 1000), 24 + int'(mix32(32'(3 * key + s) ^ 32'h2545f491) % 1000));
+  endfunction
+
+  // band 0's lower edge and band 3's upper edge are in no seam and serve only to complete a mark
+  function automatic cplx12_t marked_source(int b, longint k);
+    longint  e;
+    longint  w;
+    longint  m;
+    int      position;
+    cplx12_t lower;
+    cplx12_t upper;
+    int      li;
+    int      lq;
+    int      ui;
+    int      uq;
+    int      nudge;
+
+    e = k + edge_offset[b] - 8;
+    if (e < 0)
+      return '0;
+    w = e / WINDOW_CYCLES;
+    position = int'(e % WINDOW_CYCLES);
+    m = position / 16;
+
+    if (b >= 1)
+      lower = marked_value(b - 1, w, m);
+    else
+      lower = (marked_band(m) == 0) ? cplx(MARK_LOW, MARK_HIGH) : cplx(0, 0);
+    if (b <= 2)
+      upper = marked_value(b, w, m);
+    else
+      upper = (marked_band(m) == 3) ? cplx(MARK_HIGH, MARK_LOW) : cplx(0, 0);
+    rotate13(lower, position % 4, 1'b1, li, lq);
+    rotate13(upper, position % 4, 1'b0, ui, uq);
+
+    nudge = 0;
+    if (marked_band(m) == b && position % 16 == 0)
+      nudge = -7;
+    if (marked_band(m) == b && position % 16 == 4)
+      nudge = 14;
+    return cplx(li + ui + nudge, lq + uq + nudge);
+  endfunction
+
+  // edge sample m of band b in window w, summed from its converter samples as the partition takes them
+  // or as the lanes carry them
+  function automatic cplx12_t marked_edge(int b, longint w, longint m, bit upper, bit from_lanes);
+    cplx12_t span [16];
+    longint  first;
+
+    first = w * WINDOW_CYCLES + 16 * m + 8 - edge_offset[b];
+    for (int n = 0; n < 16; n++) begin
+      span[n] = make_sample(b, first + longint'(n));
+      if (from_lanes)
+        span[n] = lane_sample(span[n]);
+    end
+    return edge_sum(span, upper);
+  endfunction
+
+  // the update from window w: the model's edges must be the planned ones, and each seam counts when
+  // edges taken from the lanes would have moved its band
+  task automatic check_marked_window(longint w);
+    cplx12_t    a [512];
+    cplx12_t    b [512];
+    cplx12_t    a_lanes [512];
+    cplx12_t    b_lanes [512];
+    seam_sums_t sums;
+    seam_sums_t sums_lanes;
+    int         bank;
+    int         wrong;
+    int         delay [2];
+    int         gi [2];
+    int         gq [2];
+    longint     skew;
+
+    bank = int'(w % 2);
+    for (int s = 0; s < 3; s++) begin
+      wrong = 0;
+      for (int m = 0; m < 512; m++) begin
+        a[m] = marked_edge(s, w, m, 1'b1, 1'b0);
+        b[m] = marked_edge(s + 1, w, m, 1'b0, 1'b0);
+        a_lanes[m] = marked_edge(s, w, m, 1'b1, 1'b1);
+        b_lanes[m] = marked_edge(s + 1, w, m, 1'b0, 1'b1);
+        if (a[m] != marked_value(s, w, m) || b[m] != a[m] || edge_hi[s][bank][m] != a[m] ||
+            edge_lo[s + 1][bank][m] != b[m]) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("window %0d seam %0d edge sample %0d: plan %s, summed %s and %s, model %s and %s", w, s,
+                           m, cplx_text(marked_value(s, w, m)), cplx_text(a[m]), cplx_text(b[m]),
+                           cplx_text(edge_hi[s][bank][m]), cplx_text(edge_lo[s + 1][bank][m])));
+        end
+      end
+
+      sums = correlate(a, b);
+      sums_lanes = correlate(a_lanes, b_lanes);
+      skew = mag(sums.late_re, sums.late_im) - mag(sums.early_re, sums.early_im);
+      if (sums.con_re != sums.pb || sums.con_im != 0 || skew != 0)
+        fail($sformatf("seam %0d of window %0d is off zero", s, w));
+      for (int k = 0; k < 2; k++) begin
+        delay[k] = 100;
+        gi[k] = 1000;
+        gq[k] = 0;
+      end
+      lms_update(sums, 4, delay[0], gi[0], gq[0]);
+      lms_update(sums_lanes, 4, delay[1], gi[1], gq[1]);
+      if (delay[0] != delay[1] || gi[0] != gi[1] || gq[0] != gq[1])
+        marked_updates[s]++;
+    end
+  endtask
+
+  // lanes never carry 0x800; count the compared lanes whose band output was -2048
+  always @(negedge clk_smp) begin
+    if (lane_watch && clocks_started && cyc > 6) begin
+      int slot;
+      slot = int'(cyc % 32);
+      for (int b = 0; b < 4; b++) begin
+        if (rc_data[24 * b + 12 +: 12] === 12'h800 || rc_data[24 * b +: 12] === 12'h800)
+          fail($sformatf("band %0d lanes carry 0x800: %s", b, cplx_text(lane(rc_data, b))));
+        if (open_now[b] == YES && exp_known[b][slot]) begin
+          if (exp_edge[b][slot].i == 12'sh800)
+            minimum_lanes[b][0]++;
+          if (exp_edge[b][slot].q == 12'sh800)
+            minimum_lanes[b][1]++;
+        end
+      end
+    end
+  end
+
+  // alone a run starts from power-up. After another test (+first) the block is reset in mid-traffic, released on
+  // the power-up cycle modulo 4 as in the hold test, so that the edges of a seam agree as they do after power-up.
+  task automatic start_fresh();
+    if (reset_end < 0) begin
+      bring_up();
+      return;
+    end
+    while ((cyc + 7) % 4 != 14 % 4)
+      @(negedge clk_smp);
+    pulse_reset(6);
+    wait_cycles(40);
+    if (reset_end % 4 != 17 % 4)
+      fail($sformatf("the regions left reset in cycle %0d, off the power-up phase", reset_end));
+  endtask
+
+  // the stimulus of the test before goes back to its defaults
+  task automatic stimulus_defaults();
+    src_mode = '{default: SRC_COMMON};
+    src_delay = '{default: 0};
+    src_gain = '{default: 1024};
+    src_amp = 600;
+    src_shift = '{default: 0};
+    lane_watch = 1'b0;
+  endtask
+
+  task automatic test_symmetric_lanes();
+    stimulus_defaults();
+    start_fresh();
+    measure_offsets();
+    lane_watch = 1'b1;
+
+    // unit taps and gain, so that the marks reach the edges as planned
+    src_mode = '{default: SRC_MARKED};
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'hF, 4));
+    for (int w = 2; w <= 4; w++) begin
+      while (win < w)
+        @(negedge clk_smp);
+      wait_until(cycle_of(6800, 2));
+      lms_window_reads();
+      for (int s = 0; s < 3; s++)
+        if (seam_valid_last[s] != YES)
+          fail($sformatf("seam %0d made no update from window %0d", s, w - 1));
+      check_marked_window(w - 1);
+    end
+
+    // saturating gains and fetched taps, with the LMS running on the saturated edges
+    src_mode = '{default: SRC_COMMON};
+    src_amp = 2047;
+    src_delay = '{0, 1, 0, 2};
+    src_gain = '{1024, 900, 1100, 980};
+    program_table(96, 104);
+    for (int b = 0; b < 4; b++)
+      reg_write(reg_delay(b), 100);
+    reg_write(reg_gain(0), gain_value(1500, -900));
+    reg_write(reg_gain(1), gain_value(2047, 400));
+    reg_write(reg_gain(2), gain_value(1800, 1000));
+    reg_write(reg_gain(3), gain_value(-1900, 700));
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
+    for (int w = 0; w < 2; w++) begin
+      wait_until(cycle_of(6800, 200));
+      lms_window_reads();
+    end
+    lane_watch = 1'b0;
+
+    for (int s = 0; s < 3; s++)
+      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped; %0d of the marked updates would differ on lane values",
+               s, lms_updates[s], lms_quiet[s], lms_skipped[s], marked_updates[s]);
+    for (int b = 0; b < 4; b++) begin
+      $display("band %0d: lanes compared on a -2048 output: I %0d, Q %0d", b, minimum_lanes[b][0], minimum_lanes[b][1]);
+      if (minimum_lanes[b][0] < 200 || minimum_lanes[b][1] < 200)
+        fail($sformatf("band %0d lanes met too few -2048 outputs", b));
+    end
+    for (int s = 0; s < 3; s++)
+      if (marked_updates[s] < 3)
+        fail($sformatf("seam %0d: only %0d updates would see edges taken from the lanes", s, marked_updates[s]));
+  endtask
+
+  // the update at c = 7040 of window w, with STATUS read in that cycle (or before a write planned near it)
+  // and after it. A write of value to STATUS can be made in cycle 7040 + made (made from -1 to 1). The
+  // model must show the planned flag before and after the update and the planned seams (-1 for no update).
+  task automatic lost_update(longint w, bit flag_before, bit flag_after, int seams, string why, int made = 99,
+                             logic [31:0] value = 32'h0);
+    longint at;
+    longint write_end;
+    int     steps;
+    int     writes;
+    int     used;
+    bit     writing;
+
+    at = cycle_in(w, LMS_CYCLE);
+    if (cyc > at - 40)
+      fail($sformatf("the reads around the update of window %0d start too late", w));
+    writing = made >= -1 && made <= 1;
+    write_end = at + made - 2;
+    if (writing) begin
+      read_ending(REG_STATUS, write_end - 10);
+      write_ending(REG_STATUS, value, write_end);
+    end else begin
+      read_ending(REG_STATUS, at - 2);
+    end
+
+    // the model takes a write in the cycle of its strobe and the update in the cycle after 7040
+    writes = accepted_writes;
+    for (longint t = at - 2; t <= at + 1; t++) begin
+      wait_until(t);
+      if (t == at + made - 1)
+        writes = accepted_writes;
+      if (t == at + made && accepted_writes != writes + 1)
+        fail($sformatf("window %0d: the write of STATUS missed cycle %0d", w, LMS_CYCLE + made));
+      if (t == at) begin
+        steps = lms_steps;
+        if (rm.seam_lost != flag_before)
+          fail($sformatf("window %0d: the plan expects the flag at %0d before the update", w, flag_before));
+      end
+    end
+    if (rm.seam_lost != flag_after)
+      fail($sformatf("window %0d: the plan expects the flag at %0d after the update", w, flag_after));
+    used = 0;
+    for (int s = 0; s < 3; s++)
+      if (seam_valid_last[s] == YES)
+        used |= 1 << s;
+    if (seams < 0 && lms_steps != steps)
+      fail($sformatf("window %0d: an update was made with ADAPT clear", w));
+    if (seams >= 0 && (lms_steps != steps + 1 || used != seams))
+      fail($sformatf("window %0d: the update used seams %03b, planned %03b", w, used, seams));
+    read_ending(REG_STATUS, at + 8);
+    drain();
+    $display("window %0d: SEAM_LOST %0d before the update and %0d after it, seams %03b (%s)", w, flag_before, flag_after,
+             used, why);
+  endtask
+
+  task automatic lost_clear(logic [31:0] value);
+    reg_write(REG_STATUS, value);
+    reg_read_spaced(REG_STATUS);
+    reg_read_spaced(REG_CTRL);
+    drain();
+    if (rm.seam_lost)
+      fail("the write of STATUS left the flag set");
+  endtask
+
+  task automatic test_seam_lost();
+    stimulus_defaults();
+    src_delay = '{0, 1, 0, 2};
+    src_gain = '{1024, 900, 1100, 980};
+    src_mode[3] = SRC_NOISE;
+    start_fresh();
+    program_table(90, 130);
+    reg_write(reg_delay(0), 110);
+    reg_write(reg_delay(1), 106);
+    reg_write(reg_delay(2), 114);
+    reg_write(reg_delay(3), 110);
+    reg_write(reg_gain(2), gain_value(1000, 24));
+
+    // band 3 off, so seam 2 never has valid history
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b0111, 4));
+    reg_read_spaced(REG_STATUS);
+    lost_update(0, 0, 0, 3'b000, "ADAPT set in window 0");
+    lost_update(1, 0, 0, 3'b000, "window 0 began with ADAPT clear");
+    lost_clear(32'h0);
+    lost_update(2, 0, 0, 3'b011, "band 3 off");
+    lost_update(3, 0, 0, 3'b011, "band 3 off");
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
+    lost_update(4, 0, 0, 3'b011, "band 3 back on late in window 3");
+
+    // band 3 carries noise alone, so seam 2 fails the gain test
+    lost_update(5, 0, 1, 3'b111, "seam 2 holds noise");
+    check_regs(1, 3);
+    reg_write(16'h000A, 32'hFFFFFFFF);
+    reg_write(16'h0108, 32'hFFFFFFFF);
+    reg_write(REG_ERR_PID, 32'h0);
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
+    reg_read_spaced(REG_STATUS);
+    drain();
+    if (!rm.seam_lost)
+      fail("the flag was not set after the update");
+    lost_clear(32'h0);
+
+    // HOLD of band 3 keeps its gain and delay but not the flag
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4) | 32'h0000_4000);
+    lost_update(6, 0, 1, 3'b111, "set again, band 3 held");
+    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
+    lost_clear(32'hFFFFFFFF);
+
+    // writes of STATUS in the update cycle and beside it
+    lost_update(7, 0, 1, 3'b111, "cleared in the update cycle", 0, 32'h0008_0000);
+    lost_update(8, 1, 0, 3'b111, "cleared in the cycle after the update", 1, 32'h1234_5678);
+    lost_update(9, 0, 1, 3'b111, "set again");
+
+    // ADAPT clear keeps the flag, and a write clears it with the correlator and history gates closed
+    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
+    lost_update(10, 1, 1, -1, "ADAPT clear");
+    lost_clear(32'h0000_0001);
+
+    // adaptation restarts at c = 3000: the first updates correlate history written before, on which seam 2
+    // failed the gain test in window 9, but no seam has valid history
+    ctrl_from(cycle_in(11, 3000), 1'b1, 4'hF);
+    lost_update(11, 0, 0, 3'b000, "ADAPT set at c = 3000, window 8's history in the bank");
+    lost_update(12, 0, 0, 3'b000, "window 11 began with ADAPT clear");
+    lost_update(13, 0, 1, 3'b111, "the first window with ADAPT from its start");
+
+    // reset clears it
+    pulse_reset(5);
+    wait_cycles(30);
+    reg_read_spaced(REG_STATUS);
+    drain();
+    if (rm.seam_lost)
+      fail("the model kept the flag through reset");
+
+    for (int s = 0; s < 3; s++)
+      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped", s, lms_updates[s], lms_quiet[s],
+               lms_skipped[s]);
+  endtask
--- a/tb/aligner_tb_pkg.sv
+++ b/tb/aligner_tb_pkg.sv
@@ -148,7 +148,7 @@
       cplx12_t line [6];
       for (int j = 0; j < 6; j++)
         line[j] = sample[(k - longint'(j)) % 64];
-      return apply_gain(fir(line, h), 12'(gi), 12'(gq));
+      return lane_sample(apply_gain(fir(line, h), 12'(gi), 12'(gq)));
     endfunction
 
     // runs of converter samples that give the 24 captured lanes under the set
--- a/tb/band_tb.sv
+++ b/tb/band_tb.sv
@@ -13,6 +13,8 @@
   localparam int SRC_LOWER_PEAK = 3;
   localparam int SRC_UPPER_PEAK = 4;
   localparam int SRC_RAILS = 5;
+  localparam int SRC_LOW = 6;
+  localparam int SRC_PATTERN = 7;
 
   // ports
   logic        clk_smp = 1'b0;
@@ -92,6 +94,7 @@
   bit          reload_on_release = 1'b0;
   bit          run_seen = 1'b0;
   int          edges_seen = 0;
+  cplx12_t     pattern [$];
 
   band_reference model;
 
@@ -150,6 +153,17 @@
     return int'($urandom_range(2 * amplitude)) - amplitude;
   endfunction
 
+  // -2048 in a third of the samples, and its neighbour -2047 in a tenth
+  function automatic int low_part();
+    int pick = int'($urandom_range(29));
+
+    if (pick < 10)
+      return -2048;
+    if (pick < 13)
+      return -2047;
+    return noise(2047);
+  endfunction
+
   function automatic cplx12_t next_sample();
     real angle;
     int n = int'(source_count) + source_shift;
@@ -163,6 +177,8 @@
       SRC_LOWER_PEAK: return peak(n, 1'b0);
       SRC_UPPER_PEAK: return peak(n, 1'b1);
       SRC_RAILS: return make_cplx($urandom_range(1) ? 2047 : -2048, $urandom_range(1) ? 2047 : -2048);
+      SRC_LOW: return make_cplx(low_part(), low_part());
+      SRC_PATTERN: return pattern[n % pattern.size()];
       default: return '0;
     endcase
   endfunction
@@ -609,6 +625,98 @@
     tick(400);
   endtask
 
+  // results at -2048 read -2047 on the lanes, while the edges sum the -2048
+  task automatic test_symmetric_lanes();
+    // gain 1900 + j700 gives exactly -2048 in I, Q or both from these samples, unsaturated; the
+    // neighbours below them saturate, or give -2047 and -2046
+    cplx12_t exact [12] = '{
+      '{-1330, -614}, '{-1225, -329}, '{-914, 515}, '{182, -1171}, '{-1183, -668}, '{-1330, -614},
+      '{-1329, -614}, '{-1330, -613}, '{-1331, -614}, '{-714, 1058}, '{-808, -806}, '{0, 0}
+    };
+
+    source = SRC_LOW;
+    start(1'b0);
+    tick(400);
+
+    // through a gain that is not unity
+    pattern.delete();
+    foreach (exact[k])
+      pattern.push_back(exact[k]);
+    load_set(unit_taps(), 1900, 700);
+    tick();
+    swap = 1'b1;
+    source = SRC_PATTERN;
+    tick(150);
+    source = SRC_LOW;
+    tick(100);
+
+    // through fir taps that give exactly -2048 at unit gain
+    pattern = '{'{-1748, -1748}, '{-1748, 300}, '{-1026, -1748}, '{-1747, -1747}, '{-1026, -1026}, '{500, -1026}};
+    load_set(taps_of(0, 0, 300, 0, 0, 0), GAIN_UNIT, 0);
+    tick();
+    swap = 1'b1;
+    source = SRC_PATTERN;
+    tick(100);
+    load_set(taps_of(0, 0, 511, 0, 0, 0), GAIN_UNIT, 0);
+    tick();
+    swap = 1'b1;
+    tick(100);
+
+    // resets of one to four cycles while every result is -2048, also with the band stopped
+    pattern = '{'{-2048, -2048}};
+    load_set(unit_taps(), GAIN_UNIT, 0);
+    tick();
+    swap = 1'b1;
+    tick(40);
+    for (int width = 1; width <= 4; width++) begin
+      reset_for(width);
+      tick(20 + 3 * width);
+    end
+    band_en = 1'b0;
+    tick(3);
+    reset_for(1);
+    tick(4);
+    band_en = 1'b1;
+    tick(30);
+    source = SRC_LOW;
+    tick(20);
+    reset_for(1);
+    tick(30);
+
+    // stops, loads and swaps with a saturating set
+    for (int k = 0; k < 6; k++) begin
+      load_set(random_taps(300), 2047 - 200 * k, 150 * k - 400);
+      tick();
+      wait_term(TERM_AT_RESET);
+      swap = 1'b1;
+      tick(20 + k);
+      band_en = 1'b0;
+      tick(1 + k);
+      band_en = 1'b1;
+      tick(30);
+    end
+
+    $display("results at -2048 on the lanes: I %0d, Q %0d, both %0d", model.minimum_lanes[0],
+             model.minimum_lanes[1], model.minimum_both);
+    $display("exactly -2048 from the fir: I %0d, Q %0d; from the gain: I %0d, Q %0d; saturated in the gain: I %0d, Q %0d",
+             model.minimum_fir[0], model.minimum_fir[1], model.minimum_exact[0], model.minimum_exact[1],
+             model.minimum_saturated[0], model.minimum_saturated[1]);
+    $display("resets on a -2048 result %0d, first result -2048 after %0d releases, edge samples that take the -2048 %0d",
+             model.minimum_at_reset, model.minimum_after_release, model.edges_on_minimum);
+    for (int part = 0; part < 2; part++) begin
+      if (model.minimum_lanes[part] < 100)
+        fail($sformatf("only %0d results at -2048 in %s", model.minimum_lanes[part], part ? "Q" : "I"));
+      if (model.minimum_fir[part] == 0 || model.minimum_exact[part] == 0 || model.minimum_saturated[part] == 0)
+        fail($sformatf("%s did not reach -2048 exactly in the fir and the gain, and by saturation", part ? "Q" : "I"));
+    end
+    if (model.minimum_both < 20)
+      fail("too few results at -2048 in both parts at once");
+    if (model.minimum_at_reset < 5 || model.minimum_after_release < 5)
+      fail("the resets did not meet -2048 results on both sides");
+    if (model.edges_on_minimum < 10)
+      fail("too few edge samples depend on the -2048 results");
+  endtask
+
   // run
 
   initial begin
@@ -632,6 +740,7 @@
       "gate": phase_ps = period_ps * 12 / 100;
       "swaps": phase_ps = period_ps * 74 / 100;
       "saturate": phase_ps = period_ps * 49 / 100;
+      "symmetric_lanes": phase_ps = period_ps * 66 / 100;
       "phases": begin
         phase_ps = period_ps * 5 / 100;
         drift_ps = period_ps * 850 / 2900;
@@ -664,6 +773,7 @@
       "swaps": test_swaps();
       "saturate": test_saturate();
       "phases": test_phases();
+      "symmetric_lanes": test_symmetric_lanes();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     tick(2);
--- a/tb/band_tb_pkg.sv
+++ b/tb/band_tb_pkg.sv
@@ -128,6 +128,17 @@
     int edges_unknown;
     int clock_edges;
 
+    // results at -2048, and edge samples that would differ if they were taken from the lanes
+    int  minimum_lanes [2];
+    int  minimum_both;
+    int  minimum_fir [2];
+    int  minimum_exact [2];
+    int  minimum_saturated [2];
+    int  minimum_at_reset;
+    int  minimum_after_release;
+    int  edges_on_minimum;
+    bit  released;
+
     function new();
       foreach (entries[e])
         entries[e] = '0;
@@ -143,6 +154,15 @@
       edge_saturated = '{'{0, 0}, '{0, 0}};
       edges_unknown = 0;
       clock_edges = 0;
+      minimum_lanes = '{0, 0};
+      minimum_both = 0;
+      minimum_fir = '{0, 0};
+      minimum_exact = '{0, 0};
+      minimum_saturated = '{0, 0};
+      minimum_at_reset = 0;
+      minimum_after_release = 0;
+      edges_on_minimum = 0;
+      released = 1'b0;
       reset_band();
     endfunction
 
@@ -200,6 +220,9 @@
     function void sample_edge(bit rst_n, bit band_en, bit swap, bit load, logic [83:0] load_data,
                               logic [2:0] rd_index);
       if (!rst_n) begin
+        if (gain_output.i == 12'sh800 || gain_output.q == 12'sh800)
+          minimum_at_reset++;
+        released = 1'b1;
         gray_stage1 = '0;
         gray_stage2 = '0;
         run_stage1 = 1'b0;
@@ -227,6 +250,8 @@
         span_mixed = 1'b0;
         if (!edge_known)
           edges_unknown++;
+        if (edge_known && edges_differ_on_lanes())
+          edges_on_minimum++;
         for (int upper = 0; upper < 2; upper++)
           for (int part = 0; part < 2; part++)
             if (beyond12(edge_raw(span, upper, part)))
@@ -242,19 +267,29 @@
       end
 
       // output register and gain
-      lane = gain_output;
-      for (int part = 0; part < 2; part++)
+      lane = lane_sample(gain_output);
+      count_minimum();
+      for (int part = 0; part < 2; part++) begin
         if (beyond12(gain_raw(gain_input, gain_input_gi, gain_input_gq, part)))
           gain_saturated[part]++;
+        if (gain_raw(gain_input, gain_input_gi, gain_input_gq, part) == -2048 &&
+            !(gain_input_gi == GAIN_UNIT && gain_input_gq == 0))
+          minimum_exact[part]++;
+        else if (gain_raw(gain_input, gain_input_gi, gain_input_gq, part) < -2048)
+          minimum_saturated[part]++;
+      end
       gain_output = apply_gain(gain_input, 12'(gain_input_gi), 12'(gain_input_gq));
       gain_input = filtered;
       gain_input_gi = active_gi;
       gain_input_gq = active_gq;
 
       // fir
-      for (int part = 0; part < 2; part++)
+      for (int part = 0; part < 2; part++) begin
         if (beyond12(fir_raw(sum_window, sum_taps, part)))
           fir_saturated[part]++;
+        if (fir_raw(sum_window, sum_taps, part) == -2048 && taps_to_word(sum_taps) != taps_to_word(unit_taps()))
+          minimum_fir[part]++;
+      end
       filtered = fir(sum_window, sum_taps);
       sum_window = product_window;
       sum_taps = product_taps;
@@ -282,6 +317,28 @@
       end
     endfunction
 
+    function void count_minimum();
+      if (gain_output.i == 12'sh800)
+        minimum_lanes[0]++;
+      if (gain_output.q == 12'sh800)
+        minimum_lanes[1]++;
+      if (gain_output.i == 12'sh800 && gain_output.q == 12'sh800)
+        minimum_both++;
+      if (released && gain_output != '0) begin
+        released = 1'b0;
+        if (gain_output.i == 12'sh800 || gain_output.q == 12'sh800)
+          minimum_after_release++;
+      end
+    endfunction
+
+    function bit edges_differ_on_lanes();
+      cplx12_t lanes [16];
+
+      foreach (span[k])
+        lanes[k] = lane_sample(span[k]);
+      return edge_sum(lanes, 1'b0) != edge_sum(span, 1'b0) || edge_sum(lanes, 1'b1) != edge_sum(span, 1'b1);
+    endfunction
+
     function int wr_ptr_sync();
       return binary_of(gray_stage2);
     endfunction
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,7 @@
 stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 
-tests="workload phases gate gate_adapt reset_smp reset_cv packets reads taptable saturate lms_limits edges hold"
+tests="workload phases gate gate_adapt reset_smp reset_cv packets reads taptable saturate lms_limits edges hold symmetric_lanes seam_lost"
 if [ $# -gt 0 ]; then
   tests="$*"
 fi
--- a/tb/run_band.sh
+++ b/tb/run_band.sh
@@ -8,7 +8,7 @@
 
 stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 
-tests="workload reset_hold reset_smp reset_cv gate swaps saturate phases"
+tests="workload reset_hold reset_smp reset_cv gate swaps saturate phases symmetric_lanes"
 if [ $# -gt 0 ]; then
   tests="$*"
 fi
