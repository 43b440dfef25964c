  localparam int SEAM_WINDOWS = 300;
  localparam int SEAM_STEP = 15;
  localparam int SEAM_MEASURED = 4;
  localparam longint SEAM_CYCLES = longint'(SEAM_WINDOWS + 2) * WINDOW_CYCLES;

  // A sign-error loop settles within one step of its target. Band k's target follows band k-1's gain at
  // 1/0.9 of its swing, so band 3 can stand 1 + 1.1 + 1.2 steps off in each part, and four steps cover it.
  localparam int SEAM_GAIN_TOLERANCE = 4 * SEAM_STEP;

  // On rc_data a seam is off by the dither of both of its gains. Gain k stands within one step of its target
  // in each part, and gain k-1 can have moved two steps since the window whose data set that target. At the
  // gains of these cases that is at most 1.7 % and 3.7 %, so every seam must come within 6 % of 1.
  localparam real SEAM_RATIO_BOUND = 0.06;

  // band n's lower overlap against band n-1's upper overlap, in the converters' sample index
  real     seam_gain = -0.9;
  bit      seam_watch = 1'b0;
  cplx12_t seam_span [4][16];
  int      seam_filled = 0;
  int      seam_blocks = 0;
  longint  seam_cross_re [3] = '{default: 0};
  longint  seam_cross_im [3] = '{default: 0};
  longint  seam_power [3] = '{default: 0};

  function automatic string gain_text(int gi, int gq);
    return $sformatf("%0d%s%0dj", gi, (gq < 0) ? "-" : "+", (gq < 0) ? -gq : gq);
  endfunction

  function automatic string ratio_text(real re, real im);
    return $sformatf("%0.3f%s%0.3fj", re, (im < 0.0) ? "-" : "+", (im < 0.0) ? -im : im);
  endfunction

  // upper overlap of band s: random points every 32 samples, linear between them
  function automatic cplx12_t overlap_signal(int s, longint j);
    longint p;
    int     f;
    int     i0;
    int     i1;
    int     q0;
    int     q1;

    p = j / 32;
    f = int'(j % 32);
    i0 = noise(301 + s, 2 * p, 600);
    q0 = noise(301 + s, 2 * p + 1, 600);
    i1 = noise(301 + s, 2 * p + 2, 600);
    q1 = noise(301 + s, 2 * p + 3, 600);
    return cplx(i0 + (i1 - i0) * f / 32, q0 + (q1 - q0) * f / 32);
  endfunction

  // sample j of band b: its own upper overlap turned by j^j, band b-1's turned by j^-j and scaled, and noise
  function automatic cplx12_t seam_source(int b, longint j);
    cplx12_t own;
    cplx12_t shared;
    int      ui;
    int      uq;
    int      li;
    int      lq;

    rotate13(overlap_signal(b, j), int'(j & 3), 1'b0, ui, uq);
    li = 0;
    lq = 0;
    if (b > 0) begin
      shared = overlap_signal(b - 1, j);
      shared = cplx(int'(seam_gain * real'(int'(shared.i))), int'(seam_gain * real'(int'(shared.q))));
      rotate13(shared, int'(j & 3), 1'b1, li, lq);
    end
    return cplx(ui + li + noise(src_seed[b] + 3000, 2 * j, 5), uq + lq + noise(src_seed[b] + 3000, 2 * j + 1, 5));
  endfunction

  // Rotation index n of converter sample j on rc_data, less j, for rst_n released in cycle release_cycle.
  // Sample j is written in cycle j, because band 0's clock runs 1.3 ns after clk_smp. The read register takes
  // it four edges later, and it leaves on rc_data seven stages and the tap set's two samples after that, in
  // cycle j + 13. The regions leave reset in cycle release_cycle + 3, which has c = 0, and n = c - 8.
  function automatic longint seam_offset(longint release_cycle);
    return 13 - (release_cycle + 3) - 8;
  endfunction

  // edge sums of the lanes over the spans of the window schedule, in the aligner's frame
  task automatic seam_block();
    int ri;
    int rq;
    int sum_i [4][2];
    int sum_q [4][2];

    for (int b = 0; b < 4; b++)
      for (int upper = 0; upper < 2; upper++) begin
        sum_i[b][upper] = 0;
        sum_q[b][upper] = 0;
        for (int k = 0; k < 16; k++) begin
          rotate13(seam_span[b][k], k, upper[0], ri, rq);
          sum_i[b][upper] += ri;
          sum_q[b][upper] += rq;
        end
      end
    for (int s = 0; s < 3; s++) begin
      seam_cross_re[s] += longint'(sum_i[s + 1][0]) * sum_i[s][1] + longint'(sum_q[s + 1][0]) * sum_q[s][1];
      seam_cross_im[s] += longint'(sum_q[s + 1][0]) * sum_i[s][1] - longint'(sum_i[s + 1][0]) * sum_q[s][1];
      seam_power[s] += longint'(sum_i[s][1]) * sum_i[s][1] + longint'(sum_q[s][1]) * sum_q[s][1];
    end
    seam_blocks++;
  endtask

  always @(negedge clk_smp) begin
    int term;
    if (seam_watch && clocks_started) begin
      term = (cnt_c + 8) % 16;
      if (term == 0)
        seam_filled = 0;
      for (int b = 0; b < 4; b++) begin
        if (open_now[b] != YES)
          fail($sformatf("band %0d lanes are not open while the seams are measured", b));
        seam_span[b][term] = lane(rc_data, b);
      end
      seam_filled++;
      if (term == 15 && seam_filled == 16)
        seam_block();
    end
  end

  task automatic seam_run(longint release_cycle, real converter_gain);
    real    ratio;
    real    target;
    real    re;
    real    im;
    real    off;
    int     gi;
    int     gq;
    logic [31:0] data;

    // setup
    src_mode = '{default: SRC_SEAMS};
    seam_gain = converter_gain;
    ratio = (seam_offset(release_cycle) % 2 == 0) ? converter_gain : -converter_gain;
    $display("rst_n released in cycle %0d, n - j = %0d, seam ratio %0.2f in the converters' index and %0.2f in the aligner's frame",
             release_cycle, seam_offset(release_cycle), converter_gain, ratio);
    bring_up(release_cycle);
    measure_offsets();
    for (int b = 0; b < 4; b++)
      if (edge_offset[b] - 8 != seam_offset(release_cycle))
        fail($sformatf("band %0d: n - j is %0d on rc_data, derived %0d", b, edge_offset[b] - 8,
                       seam_offset(release_cycle)));
    for (int s = 0; s < 256; s++)
      write_table(s, unit_taps());
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, SEAM_STEP));
    reg_read_spaced(REG_CTRL);
    if (win != 0)
      fail("setup ran past window 0");

    // adaptation from the reset gain
    for (int w = 50; w < SEAM_WINDOWS - SEAM_MEASURED; w += 50) begin
      while (win < w)
        @(negedge clk_smp);
      $display("window %0d: gains %s, %s, %s", w, gain_text(rm.gain_i[1], rm.gain_q[1]),
               gain_text(rm.gain_i[2], rm.gain_q[2]), gain_text(rm.gain_i[3], rm.gain_q[3]));
    end
    while (win < SEAM_WINDOWS - SEAM_MEASURED)
      @(negedge clk_smp);
    seam_watch = 1'b1;
    while (win < SEAM_WINDOWS)
      @(negedge clk_smp);
    wait_until(cycle_of(40, 2));
    seam_watch = 1'b0;
    for (int b = 1; b <= 3; b++)
      reg_read_spaced(reg_gain(b));
    drain();

    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped", s, lms_updates[s], lms_quiet[s],
               lms_skipped[s]);

    // gains read back
    target = 1024.0;
    for (int b = 1; b <= 3; b++) begin
      target = target / ratio;
      if (!read_seen.exists(reg_gain(b))) begin
        fail($sformatf("GAIN_%0d was not read back", b));
        continue;
      end
      data = read_seen[reg_gain(b)];
      gi = int'(signed'(data[11:0]));
      gq = int'(signed'(data[27:16]));
      // shown even past the error limit, so that a run that floods the lane checks still gives its gains
      $display("GAIN_%0d reads %08h (%s), expected %0.0f+0j within %0d", b, data, gain_text(gi, gq), target,
               SEAM_GAIN_TOLERANCE);
      if (gi - target > SEAM_GAIN_TOLERANCE || target - gi > SEAM_GAIN_TOLERANCE || gq > SEAM_GAIN_TOLERANCE ||
          -gq > SEAM_GAIN_TOLERANCE)
        fail($sformatf("GAIN_%0d is off its target", b));
    end

    // seams on rc_data
    if (seam_blocks < SEAM_MEASURED * 500)
      fail($sformatf("only %0d edge spans were measured", seam_blocks));
    for (int s = 0; s < 3; s++) begin
      if (seam_power[s] == 0) begin
        fail($sformatf("seam %0d: band %0d's upper overlap is empty on rc_data", s, s));
        continue;
      end
      re = real'(seam_cross_re[s]) / real'(seam_power[s]);
      im = real'(seam_cross_im[s]) / real'(seam_power[s]);
      off = $sqrt((re - 1.0) * (re - 1.0) + im * im);
      $display("seam %0d: band %0d lower over band %0d upper on rc_data is %s, %0.1f %% off 1", s, s + 1, s,
               ratio_text(re, im), 100.0 * off);
      if (off > SEAM_RATIO_BOUND)
        fail($sformatf("seam %0d is more than %0.0f %% off 1", s, 100.0 * SEAM_RATIO_BOUND));
    end
  endtask

  // bands 1 to 3 each -0.9 times their lower neighbour at the seam, as the aligner sees it
  task automatic test_seam_phase();
    seam_run(14, (seam_offset(14) % 2 == 0) ? -0.9 : 0.9);
  endtask

  // matched converters, with rst_n released where the window turns every seam by 180 degrees
  task automatic test_seam_matched();
    longint release_cycle;

    release_cycle = 14;
    if (seam_offset(release_cycle) % 2 == 0)
      release_cycle++;
    seam_run(release_cycle, 1.0);
  endtask
