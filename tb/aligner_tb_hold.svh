  localparam int HOLD_STEP = 15;
  localparam longint HOLD_CYCLES = 170000;

  int hold_would_move [4] = '{default: 0};
  int hold_gains [4][$];
  int hold_delays [$];

  // the LMS update takes HOLD as it stood when its cycle began, so the mirror latches it half a cycle ahead
  always @(negedge clk_smp)
    if (clocks_started && !in_reset && cnt_c == LMS_CYCLE - 1)
      rm.start_update();

  function automatic logic [31:0] hold_ctrl(logic [3:1] held);
    return ctrl_value(1'b1, 1'b1, 4'hF, HOLD_STEP) | {17'h0, held, 12'h0};
  endfunction

  // a sign-error loop has converged once its gain turns back, and from then on it swings within three steps
  function automatic void check_settled(int b, string what);
    int turn;
    int low;
    int high;

    turn = -1;
    for (int k = 2; k < hold_gains[b].size() && turn < 0; k++)
      if ((hold_gains[b][k] - hold_gains[b][k - 1]) * (hold_gains[b][k - 1] - hold_gains[b][k - 2]) < 0)
        turn = k - 1;
    if (turn < 0) begin
      fail($sformatf("%s: the gain of band %0d never turned back: %p", what, b, hold_gains[b]));
      return;
    end
    low = hold_gains[b][turn];
    high = low;
    for (int k = turn; k < hold_gains[b].size(); k++) begin
      low = (hold_gains[b][k] < low) ? hold_gains[b][k] : low;
      high = (hold_gains[b][k] > high) ? hold_gains[b][k] : high;
    end
    if (high - low > 3 * HOLD_STEP)
      fail($sformatf("%s: the gain of band %0d swings from %0d to %0d after it turned", what, b, low, high));
    $display("%s: band %0d gain turned at %0d after %0d updates and stays within %0d to %0d", what, b,
             hold_gains[b][turn], turn, low, high);
  endfunction

  // the update at c = 7040 of window w, which must leave the bands in held alone and move the others. One write
  // of addr can be made in cycle 7040 + made (made from -1 to 1).
  task automatic hold_update(longint w, logic [3:1] held, logic [15:0] addr = 16'h0, logic [31:0] data = '0,
                             int made = 99);
    longint at;
    int     steps;
    int     delay_was [4];
    int     gi_was [4];
    int     gq_was [4];
    int     delay;
    int     gi;
    int     gq;
    int     expect_delay;
    int     expect_gi;
    int     expect_gq;
    bit     moved;
    bit     written;

    at = cycle_in(w, LMS_CYCLE);
    if (cyc > at - 90)
      fail($sformatf("the reads around the update of window %0d start too late", w));

    // registers before
    for (int b = 1; b <= 3; b++) begin
      read_ending(reg_delay(b), at - 94 + 20 * b);
      read_ending(reg_gain(b), at - 84 + 20 * b);
    end
    written = made >= -1 && made <= 1;
    if (written)
      write_ending(addr, data, at + made - 2);

    // as the update cycle begins
    wait_until(at - 1);
    steps = lms_steps;
    for (int b = 0; b < 4; b++) begin
      delay_was[b] = rm.delay[b];
      gi_was[b] = rm.gain_i[b];
      gq_was[b] = rm.gain_q[b];
    end

    // registers after
    wait_until(at + 2);
    check_regs(1, 3);
    reg_read_spaced(REG_STATUS);
    reg_read_spaced(REG_CTRL);

    if (lms_steps != steps + 1)
      fail($sformatf("window %0d: no LMS update was made", w));
    for (int b = 1; b <= 3; b++) begin
      if (seam_valid_last[b - 1] != YES) begin
        fail($sformatf("window %0d: seam %0d was not usable, so the update of band %0d is not seen", w, b - 1, b));
        continue;
      end
      hold_gains[b].push_back(rm.gain_i[b]);
      if (b == 3)
        hold_delays.push_back(rm.delay[3]);

      // what the update would have made of a held band
      delay = delay_was[b];
      gi = gi_was[b];
      gq = gq_was[b];
      lms_update(lms_sums[b - 1], HOLD_STEP, lms_seen_gi[b - 1], lms_seen_gq[b - 1], delay, gi, gq);
      if (held[b] && delay != delay_was[b])
        hold_would_move[b]++;

      if (held[b]) begin
        expect_delay = (written && addr == reg_delay(b)) ? int'(data[7:0]) : delay_was[b];
        expect_gi = (written && addr == reg_gain(b)) ? int'(signed'(data[11:0])) : gi_was[b];
        expect_gq = (written && addr == reg_gain(b)) ? int'(signed'(data[27:16])) : gq_was[b];
        if (rm.delay[b] != expect_delay || rm.gain_i[b] != expect_gi || rm.gain_q[b] != expect_gq)
          fail($sformatf("window %0d: held band %0d went to delay %0d gain %0d,%0d, expected %0d and %0d,%0d", w, b,
                         rm.delay[b], rm.gain_i[b], rm.gain_q[b], expect_delay, expect_gi, expect_gq));
        if (gi == gi_was[b] && gq == gq_was[b] && delay == delay_was[b])
          fail($sformatf("window %0d: the update would not have moved held band %0d either", w, b));
      end else begin
        moved = rm.delay[b] != delay_was[b] || rm.gain_i[b] != gi_was[b] || rm.gain_q[b] != gq_was[b];
        if (!moved)
          fail($sformatf("window %0d: free band %0d did not move", w, b));
      end
    end
    $display("window %0d: held %03b, delay %0d %0d %0d, gain %0d,%0d %0d,%0d %0d,%0d", w, {held[3], held[2], held[1]},
             rm.delay[1], rm.delay[2], rm.delay[3], rm.gain_i[1], rm.gain_q[1], rm.gain_i[2], rm.gain_q[2],
             rm.gain_i[3], rm.gain_q[3]);
  endtask

  task automatic test_hold();
    int     held_delay;
    int     held_gi;
    int     held_gq;

    // band 3 lags four samples, which keeps the edge phase of its seam and moves its delay in every window
    src_mode = '{default: SRC_COMMON};
    src_delay = '{0, 0, 0, 4};
    src_gain = '{1024, 980, 1060, 760};

    // alone the run starts from power-up, after another test from a reset in mid-traffic. That reset is released
    // on the power-up cycle modulo 4, because the odd bands' source alternates sign with the sample index while the
    // edge rotation follows the window counter, and the edges of a seam agree only in the power-up phase.
    if (reset_end < 0) begin
      bring_up();
    end else begin
      while ((cyc + 7) % 4 != 14 % 4)
        @(negedge clk_smp);
      pulse_reset(6);
      wait_cycles(40);
      if (reset_end % 4 != 17 % 4)
        fail($sformatf("the regions left reset in cycle %0d, off the power-up phase", reset_end));
    end

    program_table(100, 150);
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 128);
    reg_write(REG_CTRL, hold_ctrl(3'b100));
    reg_read_spaced(REG_CTRL);
    if (win != 0)
      fail("setup ran past window 0");

    // band 3 held through windows 2 to 8 while bands 1 and 2 settle
    held_delay = rm.delay[3];
    held_gi = rm.gain_i[3];
    held_gq = rm.gain_q[3];
    for (longint w = 2; w <= 8; w++) begin
      if (w == 5) begin
        check_resume(4'b1000, "held band 3");
        if (!taps_equal(bm[3].active_taps, delay_taps(held_delay)) || bm[3].active_gi != held_gi ||
            bm[3].active_gq != held_gq)
          fail("band 3 left its set while held");
      end
      if (w == 8)
        hold_update(w, 3'b100, REG_CTRL, hold_ctrl(3'b000), 0);
      else
        hold_update(w, 3'b100);
    end
    if (rm.delay[3] != held_delay || rm.gain_i[3] != held_gi || rm.gain_q[3] != held_gq)
      fail("band 3 moved while held");
    if (hold_would_move[3] != 7)
      fail($sformatf("the LMS would have moved the delay of band 3 in %0d of 7 held windows", hold_would_move[3]));
    hold_delays = '{rm.delay[3]};
    check_settled(1, "band 3 held");
    check_settled(2, "band 3 held");
    for (int b = 1; b <= 2; b++)
      if (rm.delay[b] != 128)
        fail($sformatf("band %0d left the aligned delay while band 3 was held", b));

    // band 1 written while free, then held from cycle 7039 of window 9, while band 3 runs free from window 9 on
    wait_cycles(20);
    reg_write(reg_delay(1), 131);
    reg_write(reg_gain(1), gain_value(rm.gain_i[1] + 30, rm.gain_q[1] + 20));
    keep_sets();
    wait_until(cycle_of(30, 2));
    check_resume(4'b0010, "band 1 written, then held", 1'b1);
    hold_gains[3].delete();
    hold_update(9, 3'b001, REG_CTRL, hold_ctrl(3'b001), -1);

    // HOLD moved from band 1 to band 2 in cycle 7040, then back in cycle 7041
    hold_update(10, 3'b001, REG_CTRL, hold_ctrl(3'b010), 0);
    hold_update(11, 3'b010, REG_CTRL, hold_ctrl(3'b001), 1);

    // band 1 held, then written
    wait_cycles(20);
    reg_write(reg_delay(1), 126);
    reg_write(reg_gain(1), gain_value(rm.gain_i[1] - 40, rm.gain_q[1] - 10));
    keep_sets();
    wait_until(cycle_of(30, 2));
    check_resume(4'b0010, "band 1 held, then written", 1'b1);
    hold_update(12, 3'b001);

    // DELAY_1 written in the update cycle while band 1 is held, then HOLD cleared in cycle 7039
    hold_update(13, 3'b001, reg_delay(1), 129, 0);
    hold_update(14, 3'b000, REG_CTRL, hold_ctrl(3'b000), -1);

    // band 3 released in the update cycle of window 8
    for (int k = 1; k < hold_delays.size(); k++)
      if (hold_delays[k] != hold_delays[k - 1] - 1)
        fail($sformatf("released band 3 stepped from delay %0d to %0d, not toward its source", hold_delays[k - 1],
                       hold_delays[k]));
    check_settled(3, "band 3 released");

    // rst_n in mid-traffic with every HOLD bit set, then CTRL read in the first frame the receiver takes
    wait_cycles(20);
    reg_write(REG_CTRL, hold_ctrl(3'b111) | 32'hFFFF_8000);
    reg_read_spaced(REG_CTRL);
    wait_cycles(200);
    pulse_reset(5);
    do
      @(negedge clk_smp);
    while (in_reset);
    reg_read(REG_CTRL);
    wait_cycles(5);
    check_regs(1, 3);
    if (rm.ctrl_word() != CTRL_RESET)
      fail("the model kept HOLD through reset");
  endtask
