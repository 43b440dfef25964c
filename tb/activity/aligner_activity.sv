module aligner_activity;

  timeunit 1ps;
  timeprecision 1ps;

  import bsa_model_pkg::*;
  import aligner_tb_pkg::*;

  // ports
  logic        clk_smp = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  clk_b = 4'h0;
  logic [3:0]  cv_rst_n = 4'h0;
  logic [11:0] cv_i [4] = '{default: '0};
  logic [11:0] cv_q [4] = '{default: '0};
  logic [95:0] rc_data;
  logic        rc_valid;
  logic [7:0]  rc_side;
  logic        rc_side_valid;
  logic [7:0]  rc_pkt = 8'h00;
  logic        rc_pkt_valid = 1'b0;
  logic        rc_pkt_frame = 1'b0;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  aligner dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .clk_b0        (clk_b[0]),
    .clk_b1        (clk_b[1]),
    .clk_b2        (clk_b[2]),
    .clk_b3        (clk_b[3]),
    .cv0_rst_n     (cv_rst_n[0]),
    .cv1_rst_n     (cv_rst_n[1]),
    .cv2_rst_n     (cv_rst_n[2]),
    .cv3_rst_n     (cv_rst_n[3]),
    .cv0_i         (cv_i[0]),
    .cv0_q         (cv_q[0]),
    .cv1_i         (cv_i[1]),
    .cv1_q         (cv_q[1]),
    .cv2_i         (cv_i[2]),
    .cv2_q         (cv_q[2]),
    .cv3_i         (cv_i[3]),
    .cv3_q         (cv_q[3]),
    .rc_data       (rc_data),
    .rc_valid      (rc_valid),
    .rc_side       (rc_side),
    .rc_side_valid (rc_side_valid),
    .rc_pkt        (rc_pkt),
    .rc_pkt_valid  (rc_pkt_valid),
    .rc_pkt_frame  (rc_pkt_frame),
    .clk_scan      (clk_scan),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string  case_name = "";
  int     period_ps = 7518;
  int     drive_ps = 2000;
  int     phase_ps [4] = '{1301, -2099, 3301, 701};
  int     windows = 1;
  bit     clocks_started = 1'b0;

  // converters, with the sources of the bench's workload
  bit          clock_on [4] = '{default: 1'b1};
  longint      bedge [4] = '{default: 0};
  longint      cv_low_from [4] = '{default: 0};
  longint      cv_low_to [4] = '{default: 6};
  int          src_delay [4] = '{0, 1, 0, 2};
  int          src_gain [4] = '{1024, 900, 1100, 980};
  int          src_amp = 600;
  int unsigned src_seed = 11;

  // clk_smp cycles and the window counter, mirrored as the bench does
  longint cyc = 0;
  bit     sync1 = 1'b0;
  bit     sync2 = 1'b0;
  bit     region = 1'b0;
  bit     in_reset = 1'b1;
  int     cnt_c = 0;
  longint win = 0;

  // clocks

  task automatic smp_clock();
    longint k = 0;
    longint t;
    forever begin
      k++;
      t = k * longint'(period_ps);
      #(t - $time) clk_smp = 1'b1;
      #(period_ps / 2) clk_smp = 1'b0;
    end
  endtask

  // a stopped converter clock skips whole periods, so it stops and stays low
  // after a full high phase
  task automatic band_clock(int b);
    longint k = 0;
    longint t;
    forever begin
      k++;
      t = k * longint'(period_ps) + longint'(phase_ps[b]);
      if (t % longint'(period_ps) == 0)
        t++;
      if (t <= $time)
        t = $time + 1;
      #(t - $time);
      if (clock_on[b])
        clk_b[b] = 1'b1;
      #(period_ps / 2) clk_b[b] = 1'b0;
    end
  endtask

  // converter sources

  function automatic cplx12_t make_sample(int b, longint k);
    longint kk;
    int     i;
    int     q;

    kk = k - longint'(src_delay[b]);
    i = noise(src_seed, 2 * kk, src_amp);
    q = noise(src_seed, 2 * kk + 1, src_amp);
    i = (i * src_gain[b] + 512) >>> 10;
    q = (q * src_gain[b] + 512) >>> 10;
    if (((longint'(b) * k) % 2) != 0) begin
      i = -i;
      q = -q;
    end
    return cplx(i, q);
  endfunction

  task automatic converter_edge(int b);
    cplx12_t x;
    longint  next;

    bedge[b]++;
    #(drive_ps);
    next = bedge[b] + 1;
    cv_rst_n[b] = !(next >= cv_low_from[b] && next < cv_low_to[b]);
    x = make_sample(b, next);
    cv_i[b] = x.i;
    cv_q[b] = x.q;
  endtask

  for (genvar gb = 0; gb < 4; gb++) begin : g_converter
    always @(posedge clk_b[gb])
      if (clocks_started)
        converter_edge(gb);
  end

  always @(posedge clk_smp) begin
    bit was_reset;
    int prev_c;

    was_reset = in_reset;
    prev_c = cnt_c;
    cyc++;
    region = sync2;
    sync2 = sync1;
    sync1 = rst_n;
    in_reset = !region;
    if (was_reset) begin
      cnt_c = 0;
      win = 0;
    end else begin
      cnt_c = (prev_c + 1) % WINDOW_CYCLES;
      if (prev_c == WINDOW_CYCLES - 1)
        win++;
    end
  end

  // stimulus, as the bench's tasks of the same names drive it

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_smp);
  endtask

  function automatic longint cycle_of(int target, int margin = 2);
    longint ahead;
    ahead = longint'((target - cnt_c + 2 * WINDOW_CYCLES) % WINDOW_CYCLES);
    while (ahead < margin)
      ahead += WINDOW_CYCLES;
    return cyc + ahead;
  endfunction

  task automatic wait_until(longint target);
    while (cyc < target)
      @(negedge clk_smp);
  endtask

  task automatic send_bytes(logic [7:0] bytes [$]);
    for (int n = 0; n < bytes.size(); n++) begin
      @(posedge clk_smp);
      #(drive_ps);
      rc_pkt_frame = 1'b1;
      rc_pkt_valid = 1'b1;
      rc_pkt = bytes[n];
    end
    @(posedge clk_smp);
    #(drive_ps);
    rc_pkt_frame = 1'b0;
    rc_pkt_valid = 1'b0;
    rc_pkt = 8'h00;
  endtask

  task automatic send_ending(logic [7:0] bytes [$], longint end_cycle);
    wait_until(end_cycle - bytes.size() - 1);
    send_bytes(bytes);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [7:0] pkt [$];
    build_write(addr, data, pkt);
    send_bytes(pkt);
  endtask

  task automatic reg_read(logic [15:0] addr);
    logic [7:0] pkt [$];
    build_read(addr, pkt);
    send_bytes(pkt);
  endtask

  task automatic reg_read_spaced(logic [15:0] addr);
    reg_read(addr);
    wait_cycles(5);
  endtask

  task automatic read_ending(logic [15:0] addr, longint end_cycle);
    logic [7:0] pkt [$];
    build_read(addr, pkt);
    send_ending(pkt, end_cycle);
  endtask

  task automatic program_table(int first, int last);
    for (int s = first; s <= last; s++) begin
      reg_write(reg_tap_lo(s), taps_lo_word(delay_taps(s)));
      reg_write(reg_tap_hi(s), taps_hi_word(delay_taps(s)));
    end
  endtask

  task automatic bring_up();
    for (int b = 0; b < 4; b++) begin
      cv_low_from[b] = 0;
      cv_low_to[b] = 6;
    end
    rst_n = 1'b0;
    wait_until(14);
    rst_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic lms_window_reads();
    longint at;
    at = cycle_of(LMS_CYCLE, 120);
    read_ending(reg_delay(1), at - 52);
    read_ending(reg_delay(2), at - 42);
    read_ending(reg_delay(3), at - 32);
    read_ending(reg_gain(3), at - 22);
    read_ending(reg_gain(2), at - 12);
    read_ending(reg_gain(1), at - 2);
    reg_read(reg_gain(1));
    wait_cycles(5);
    for (int b = 1; b <= 3; b++) begin
      reg_read_spaced(reg_delay(b));
      reg_read_spaced(reg_gain(b));
    end
    reg_read_spaced(REG_STATUS);
  endtask

  // the register reads of each window of the workload
  task automatic window_reads();
    forever begin
      wait_until(cycle_of(1000, 2));
      reg_read_spaced(REG_WINDOW);
      reg_read_spaced(REG_STATUS);
      lms_window_reads();
    end
  endtask

  // converter reset first, for at least 4 edges of the running clock, so that
  // the top sees the converter stop; the clock is stopped after that
  task automatic stop_converter(int b);
    cv_low_from[b] = bedge[b] + 2;
    cv_low_to[b] = 64'h7fffffffffffffff;
    wait (bedge[b] >= cv_low_from[b] + 8);
    clock_on[b] = 1'b0;
  endtask

  // time before a clk_smp rise that falls in the longest span without a clock
  // edge or a driven input, so that every event of the window counts once
  function automatic int quiet_offset();
    int events [$];
    int gap;
    int best;
    int offset;
    int position;

    events = '{0, period_ps / 2, drive_ps % period_ps};
    for (int b = 0; b < 4; b++) begin
      position = (phase_ps[b] % period_ps + period_ps) % period_ps;
      events.push_back(position);
      events.push_back((position + period_ps / 2) % period_ps);
      events.push_back((position + drive_ps) % period_ps);
    end
    events.sort();
    events.push_back(events[0] + period_ps);
    best = 0;
    offset = 0;
    for (int n = 1; n < events.size(); n++) begin
      gap = events[n] - events[n - 1];
      if (gap > best) begin
        best = gap;
        offset = period_ps - (events[n - 1] + gap / 2) % period_ps;
      end
    end
    return offset;
  endfunction

  // run

  initial begin
    real          period_ns;
    bit           adapt;
    logic [3:0]   bands;
    longint       start_cycle;
    longint       from_ps;
    longint       to_ps;

    period_ns = 7.518;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($value$plusargs("windows=%d", windows));
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no case given, +case=frozen, narrow_stopped, narrow_running or idle");
    case (case_name)
      "frozen": begin
        adapt = 1'b0;
        bands = 4'b1111;
      end
      "narrow_stopped", "narrow_running": begin
        adapt = 1'b1;
        bands = 4'b0001;
      end
      "idle": begin
        adapt = 1'b1;
        bands = 4'b0000;
      end
      default: $fatal(1, "unknown case %s", case_name);
    endcase
    if (windows < 1)
      $fatal(1, "windows must be at least 1");
    $display("case %s, clk_smp period %0d ps, %0d windows", case_name, period_ps, windows);

    fork
      begin
        #((longint'(windows) + 4) * WINDOW_CYCLES * longint'(period_ps));
        $fatal(1, "case %s did not reach the end of its window", case_name);
      end
    join_none

    clocks_started = 1'b1;
    fork
      smp_clock();
      band_clock(0);
      band_clock(1);
      band_clock(2);
      band_clock(3);
    join_none

    // the workload's set-up, with the case's CTRL
    bring_up();
    program_table(0, 255);
    reg_write(reg_delay(0), 128);
    reg_write(reg_delay(1), 124);
    reg_write(reg_delay(2), 132);
    reg_write(reg_delay(3), 128);
    reg_write(reg_gain(2), gain_value(1000, 24));
    reg_write(REG_CTRL, ctrl_value(adapt, 1'b1, bands, 4));
    reg_read_spaced(REG_CTRL);

    if (case_name == "narrow_stopped") begin
      fork
        stop_converter(1);
        stop_converter(2);
        stop_converter(3);
      join
    end
    $display("case set in cycle %0d (c=%0d, window %0d)", cyc, cnt_c, win);

    fork
      window_reads();
    join_none

    // two whole windows to settle. The correlator of the first reads history
    // from before the case, part of it never written, and its sums stay
    // unknown into the next window until its first pass clears them.
    start_cycle = cycle_of(0, 2 * WINDOW_CYCLES + 2);
    from_ps = start_cycle * longint'(period_ps) - longint'(quiet_offset());
    to_ps = from_ps + longint'(windows) * WINDOW_CYCLES * longint'(period_ps);

    #(from_ps - $time);
    $display("FIGURE window_from_ns %0.3f", real'(from_ps) / 1000.0);
    #(to_ps - $time);
    $display("FIGURE window_to_ns %0.3f", real'(to_ps) / 1000.0);
    $display("FIGURE window_cycles %0d", longint'(windows) * WINDOW_CYCLES);
    $display("ACTIVITY DONE case=%s", case_name);
    $finish;
  end

endmodule
