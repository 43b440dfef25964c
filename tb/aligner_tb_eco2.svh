  // marked edge plan
  // In each span of 16 edge terms one band in five is marked: its lower and upper edge values sum to
  // -2041 in both parts, and its first sample of the span takes -7 and its fifth +14, so that the first
  // sample is -2048 in both parts and both edge sums land 7 above a multiple of 16. Each edge then reads
  // its planned value, and would read one more in both parts if it took the lanes' -2047.
  localparam int MARK_LOW = -1021;
  localparam int MARK_HIGH = -1020;

  bit     lane_watch = 1'b0;
  int     minimum_lanes [4][2] = '{default: '{default: 0}};
  int     marked_updates [3] = '{default: 0};

  function automatic int marked_band(longint m);
    return int'(m % 5);
  endfunction

  // edge value of seam s in span m of window w, on both of its streams
  function automatic cplx12_t marked_value(int s, longint w, longint m);
    longint key;

    if (marked_band(m) == s)
      return cplx(MARK_HIGH, MARK_LOW);
    if (marked_band(m) == s + 1)
      return cplx(MARK_LOW, MARK_HIGH);
    key = 4096 * w + m;
    return cplx(24 + int'(mix32(32'(3 * key + s)) % 1000), 24 + int'(mix32(32'(3 * key + s) ^ 32'h2545f491) % 1000));
  endfunction

  // band 0's lower edge and band 3's upper edge are in no seam and serve only to complete a mark
  function automatic cplx12_t marked_source(int b, longint k);
    longint  e;
    longint  w;
    longint  m;
    int      position;
    cplx12_t lower;
    cplx12_t upper;
    int      li;
    int      lq;
    int      ui;
    int      uq;
    int      nudge;

    e = k + edge_offset[b] - 8;
    if (e < 0)
      return '0;
    w = e / WINDOW_CYCLES;
    position = int'(e % WINDOW_CYCLES);
    m = position / 16;

    if (b >= 1)
      lower = marked_value(b - 1, w, m);
    else
      lower = (marked_band(m) == 0) ? cplx(MARK_LOW, MARK_HIGH) : cplx(0, 0);
    if (b <= 2)
      upper = marked_value(b, w, m);
    else
      upper = (marked_band(m) == 3) ? cplx(MARK_HIGH, MARK_LOW) : cplx(0, 0);
    rotate13(lower, position % 4, 1'b1, li, lq);
    rotate13(upper, position % 4, 1'b0, ui, uq);

    nudge = 0;
    if (marked_band(m) == b && position % 16 == 0)
      nudge = -7;
    if (marked_band(m) == b && position % 16 == 4)
      nudge = 14;
    return cplx(li + ui + nudge, lq + uq + nudge);
  endfunction

  // edge sample m of band b in window w, summed from its converter samples as the partition takes them
  // or as the lanes carry them
  function automatic cplx12_t marked_edge(int b, longint w, longint m, bit upper, bit from_lanes);
    cplx12_t span [16];
    longint  first;

    first = w * WINDOW_CYCLES + 16 * m + 8 - edge_offset[b];
    for (int n = 0; n < 16; n++) begin
      span[n] = make_sample(b, first + longint'(n));
      if (from_lanes)
        span[n] = lane_sample(span[n]);
    end
    return edge_sum(span, upper);
  endfunction

  // the update from window w: the model's edges must be the planned ones, and each seam counts when
  // edges taken from the lanes would have moved its band
  task automatic check_marked_window(longint w);
    cplx12_t    a [512];
    cplx12_t    b [512];
    cplx12_t    a_lanes [512];
    cplx12_t    b_lanes [512];
    seam_sums_t sums;
    seam_sums_t sums_lanes;
    int         bank;
    int         wrong;
    int         delay [2];
    int         gi [2];
    int         gq [2];
    longint     skew;

    bank = int'(w % 2);
    for (int s = 0; s < 3; s++) begin
      wrong = 0;
      for (int m = 0; m < 512; m++) begin
        a[m] = marked_edge(s, w, m, 1'b1, 1'b0);
        b[m] = marked_edge(s + 1, w, m, 1'b0, 1'b0);
        a_lanes[m] = marked_edge(s, w, m, 1'b1, 1'b1);
        b_lanes[m] = marked_edge(s + 1, w, m, 1'b0, 1'b1);
        if (a[m] != marked_value(s, w, m) || b[m] != a[m] || edge_hi[s][bank][m] != a[m] ||
            edge_lo[s + 1][bank][m] != b[m]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("window %0d seam %0d edge sample %0d: plan %s, summed %s and %s, model %s and %s", w, s,
                           m, cplx_text(marked_value(s, w, m)), cplx_text(a[m]), cplx_text(b[m]),
                           cplx_text(edge_hi[s][bank][m]), cplx_text(edge_lo[s + 1][bank][m])));
        end
      end

      sums = correlate(a, b);
      sums_lanes = correlate(a_lanes, b_lanes);
      skew = mag(sums.late_re, sums.late_im) - mag(sums.early_re, sums.early_im);
      if (sums.con_re != sums.pb || sums.con_im != 0 || skew != 0)
        fail($sformatf("seam %0d of window %0d is off zero", s, w));
      for (int k = 0; k < 2; k++) begin
        delay[k] = 100;
        gi[k] = 1000;
        gq[k] = 0;
      end
      lms_update(sums, 4, delay[0], gi[0], gq[0]);
      lms_update(sums_lanes, 4, delay[1], gi[1], gq[1]);
      if (delay[0] != delay[1] || gi[0] != gi[1] || gq[0] != gq[1])
        marked_updates[s]++;
    end
  endtask

  // lanes never carry 0x800; count the compared lanes whose band output was -2048
  always @(negedge clk_smp) begin
    if (lane_watch && clocks_started && cyc > 6) begin
      int slot;
      slot = int'(cyc % 32);
      for (int b = 0; b < 4; b++) begin
        if (rc_data[24 * b + 12 +: 12] === 12'h800 || rc_data[24 * b +: 12] === 12'h800)
          fail($sformatf("band %0d lanes carry 0x800: %s", b, cplx_text(lane(rc_data, b))));
        if (open_now[b] == YES && exp_known[b][slot]) begin
          if (exp_edge[b][slot].i == 12'sh800)
            minimum_lanes[b][0]++;
          if (exp_edge[b][slot].q == 12'sh800)
            minimum_lanes[b][1]++;
        end
      end
    end
  end

  // alone a run starts from power-up. After another test (+first) the block is reset in mid-traffic, released on
  // the power-up cycle modulo 4 as in the hold test, so that the edges of a seam agree as they do after power-up.
  task automatic start_fresh();
    if (reset_end < 0) begin
      bring_up();
      return;
    end
    while ((cyc + 7) % 4 != 14 % 4)
      @(negedge clk_smp);
    pulse_reset(6);
    wait_cycles(40);
    if (reset_end % 4 != 17 % 4)
      fail($sformatf("the regions left reset in cycle %0d, off the power-up phase", reset_end));
  endtask

  // the stimulus of the test before goes back to its defaults
  task automatic stimulus_defaults();
    src_mode = '{default: SRC_COMMON};
    src_delay = '{default: 0};
    src_gain = '{default: 1024};
    src_amp = 600;
    src_shift = '{default: 0};
    lane_watch = 1'b0;
  endtask

  task automatic test_symmetric_lanes();
    stimulus_defaults();
    start_fresh();
    measure_offsets();
    lane_watch = 1'b1;

    // unit taps and gain, so that the marks reach the edges as planned
    src_mode = '{default: SRC_MARKED};
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'hF, 4));
    for (int w = 2; w <= 4; w++) begin
      while (win < w)
        @(negedge clk_smp);
      wait_until(cycle_of(6800, 2));
      lms_window_reads();
      for (int s = 0; s < 3; s++)
        if (seam_valid_last[s] != YES)
          fail($sformatf("seam %0d made no update from window %0d", s, w - 1));
      check_marked_window(w - 1);
    end

    // saturating gains and fetched taps, with the LMS running on the saturated edges
    src_mode = '{default: SRC_COMMON};
    src_amp = 2047;
    src_delay = '{0, 1, 0, 2};
    src_gain = '{1024, 900, 1100, 980};
    program_table(96, 104);
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 100);
    reg_write(reg_gain(0), gain_value(1500, -900));
    reg_write(reg_gain(1), gain_value(2047, 400));
    reg_write(reg_gain(2), gain_value(1800, 1000));
    reg_write(reg_gain(3), gain_value(-1900, 700));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    for (int w = 0; w < 2; w++) begin
      wait_until(cycle_of(6800, 200));
      lms_window_reads();
    end
    lane_watch = 1'b0;

    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped; %0d of the marked updates would differ on lane values",
               s, lms_updates[s], lms_quiet[s], lms_skipped[s], marked_updates[s]);
    for (int b = 0; b < 4; b++) begin
      $display("band %0d: lanes compared on a -2048 output: I %0d, Q %0d", b, minimum_lanes[b][0], minimum_lanes[b][1]);
      if (minimum_lanes[b][0] < 200 || minimum_lanes[b][1] < 200)
        fail($sformatf("band %0d lanes met too few -2048 outputs", b));
    end
    for (int s = 0; s < 3; s++)
      if (marked_updates[s] < 3)
        fail($sformatf("seam %0d: only %0d updates would see edges taken from the lanes", s, marked_updates[s]));
  endtask

  // the update at c = 7040 of window w, with STATUS read in that cycle (or before a write planned near it)
  // and after it. A write of value to STATUS can be made in cycle 7040 + made (made from -1 to 1). The
  // model must show the planned flag before and after the update and the planned seams (-1 for no update).
  task automatic lost_update(longint w, bit flag_before, bit flag_after, int seams, string why, int made = 99,
                             logic [31:0] value = 32'h0);
    longint at;
    longint write_end;
    int     steps;
    int     writes;
    int     used;
    bit     writing;

    at = cycle_in(w, LMS_CYCLE);
    if (cyc > at - 40)
      fail($sformatf("the reads around the update of window %0d start too late", w));
    writing = made >= -1 && made <= 1;
    write_end = at + made - 2;
    if (writing) begin
      read_ending(REG_STATUS, write_end - 10);
      write_ending(REG_STATUS, value, write_end);
    end else begin
      read_ending(REG_STATUS, at - 2);
    end

    // the model takes a write in the cycle of its strobe and the update in the cycle after 7040
    writes = accepted_writes;
    for (longint t = at - 2; t <= at + 1; t++) begin
      wait_until(t);
      if (t == at + made - 1)
        writes = accepted_writes;
      if (t == at + made && accepted_writes != writes + 1)
        fail($sformatf("window %0d: the write of STATUS missed cycle %0d", w, LMS_CYCLE + made));
      if (t == at) begin
        steps = lms_steps;
        if (rm.seam_lost != flag_before)
          fail($sformatf("window %0d: the plan expects the flag at %0d before the update", w, flag_before));
      end
    end
    if (rm.seam_lost != flag_after)
      fail($sformatf("window %0d: the plan expects the flag at %0d after the update", w, flag_after));
    used = 0;
    for (int s = 0; s < 3; s++)
      if (seam_valid_last[s] == YES)
        used |= 1 << s;
    if (seams < 0 && lms_steps != steps)
      fail($sformatf("window %0d: an update was made with ADAPT clear", w));
    if (seams >= 0 && (lms_steps != steps + 1 || used != seams))
      fail($sformatf("window %0d: the update used seams %03b, planned %03b", w, used, seams));
    read_ending(REG_STATUS, at + 8);
    drain();
    $display("window %0d: SEAM_LOST %0d before the update and %0d after it, seams %03b (%s)", w, flag_before, flag_after,
             used, why);
  endtask

  task automatic lost_clear(logic [31:0] value);
    reg_write(REG_STATUS, value);
    reg_read_spaced(REG_STATUS);
    reg_read_spaced(REG_CTRL);
    drain();
    if (rm.seam_lost)
      fail("the write of STATUS left the flag set");
  endtask

  task automatic test_seam_lost();
    stimulus_defaults();
    src_delay = '{0, 1, 0, 2};
    src_gain = '{1024, 900, 1100, 980};
    src_mode[3] = SRC_NOISE;
    start_fresh();
    program_table(90, 130);
    reg_write(reg_delay(0), 110);
    reg_write(reg_delay(1), 106);
    reg_write(reg_delay(2), 114);
    reg_write(reg_delay(3), 110);
    reg_write(reg_gain(2), gain_value(1000, 24));

    // band 3 off, so seam 2 never has valid history
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b0111, 4));
    reg_read_spaced(REG_STATUS);
    lost_update(0, 0, 0, 3'b000, "ADAPT set in window 0");
    lost_update(1, 0, 0, 3'b000, "window 0 began with ADAPT clear");
    lost_clear(32'h0);
    lost_update(2, 0, 0, 3'b011, "band 3 off");
    lost_update(3, 0, 0, 3'b011, "band 3 off");
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    lost_update(4, 0, 0, 3'b011, "band 3 back on late in window 3");

    // band 3 carries noise alone, so seam 2 fails the gain test
    lost_update(5, 0, 1, 3'b111, "seam 2 holds noise");
    check_regs(1, 3);
    reg_write(16'h000A, 32'hFFFFFFFF);
    reg_write(16'h0108, 32'hFFFFFFFF);
    reg_write(REG_ERR_PID, 32'h0);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    reg_read_spaced(REG_STATUS);
    drain();
    if (!rm.seam_lost)
      fail("the flag was not set after the update");
    lost_clear(32'h0);

    // HOLD of band 3 keeps its gain and delay but not the flag
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4) | 32'h0000_4000);
    lost_update(6, 0, 1, 3'b111, "set again, band 3 held");
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    lost_clear(32'hFFFFFFFF);

    // writes of STATUS in the update cycle and beside it
    lost_update(7, 0, 1, 3'b111, "cleared in the update cycle", 0, 32'h0008_0000);
    lost_update(8, 1, 0, 3'b111, "cleared in the cycle after the update", 1, 32'h1234_5678);
    lost_update(9, 0, 1, 3'b111, "set again");

    // ADAPT clear keeps the flag, and a write clears it with the correlator and history gates closed
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    lost_update(10, 1, 1, -1, "ADAPT clear");
    lost_clear(32'h0000_0001);

    // adaptation restarts at c = 3000: the first updates correlate history written before, on which seam 2
    // failed the gain test in window 9, but no seam has valid history
    ctrl_from(cycle_in(11, 3000), 1'b1, 4'hF);
    lost_update(11, 0, 0, 3'b000, "ADAPT set at c = 3000, window 8's history in the bank");
    lost_update(12, 0, 0, 3'b000, "window 11 began with ADAPT clear");
    lost_update(13, 0, 1, 3'b111, "the first window with ADAPT from its start");

    // reset clears it
    pulse_reset(5);
    wait_cycles(30);
    reg_read_spaced(REG_STATUS);
    drain();
    if (rm.seam_lost)
      fail("the model kept the flag through reset");

    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped", s, lms_updates[s], lms_quiet[s],
               lms_skipped[s]);
  endtask
