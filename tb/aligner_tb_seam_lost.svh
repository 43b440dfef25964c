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
