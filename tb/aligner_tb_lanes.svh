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
      // at unit gain the planned edges give no gain step, so a step on the lanes' edges shows
      for (int k = 0; k < 2; k++) begin
        delay[k] = 100;
        gi[k] = GAIN_UNIT;
        gq[k] = 0;
      end
      lms_update(sums, 4, GAIN_UNIT, 0, delay[0], gi[0], gq[0]);
      lms_update(sums_lanes, 4, GAIN_UNIT, 0, delay[1], gi[1], gq[1]);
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
