module aligner_tb;

  import bsa_model_pkg::*;
  import aligner_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // source kinds
  localparam int SRC_COMMON = 0;
  localparam int SRC_NOISE = 1;
  localparam int SRC_TONE = 2;
  localparam int SRC_TONE_UP = 3;
  localparam int SRC_EDGES = 4;
  localparam int SRC_MARKED = 5;
  localparam int SRC_SEAMS = 6;

  typedef struct {
    logic [7:0] bytes [$];
    longint     end_cycle;
  } frame_t;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    longint      end_cycle;
    longint      sample_cycle;
    int          sample_c;
    bit          droppable;
    bit          tap;
    bit          waited;
  } expected_rsp_t;

  typedef struct {
    longint request;
    longint first;
    longint last;
  } sent_rsp_t;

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
  string  test_name = "workload";
  int     period_ps = 7518;
  int     drive_ps = 2000;
  int     phase_ps [4] = '{1301, -2099, 3301, 701};
  int     errors = 0;
  bit     clocks_started = 1'b0;
  bit     verbose = 1'b0;
  bit     valid_seen = 1'b0;
  bit     lane_seen [4] = '{default: 1'b0};

  // converter side
  longint     bedge [4] = '{default: 0};
  longint     cv_low_from [4] = '{default: 0};
  longint     cv_low_to [4] = '{default: 6};
  int         wptr [4] = '{default: 0};
  bit         cvreg [4] = '{default: 1'b0};
  longint     release_k [4] = '{default: 0};
  cplx12_t    fifo_val [4][8];
  longint     fifo_time [4][8];
  longint     fifo_index [4][8];
  int         src_mode [4] = '{default: SRC_COMMON};
  int         src_delay [4] = '{default: 0};
  int         src_gain [4] = '{default: 1024};
  int         src_amp = 600;
  int unsigned src_seed [4] = '{11, 23, 37, 41};
  int         src_shift [4] = '{default: 0};
  longint     edge_offset [4] = '{default: 0};
  lane_meter  meter [4];

  // reset, window and synchronizer mirrors
  longint cyc = 0;
  bit     sync1 = 1'b0;
  bit     sync2 = 1'b0;
  bit     region = 1'b0;
  bit     in_reset = 1'b1;
  longint reset_end = -1;
  int     cnt_c = 0;
  longint win = 0;
  longint absc = 0;
  bit     run1 [4] = '{default: 1'b0};
  bit     run2 [4] = '{default: 1'b0};
  int     ws1 [4] = '{default: 0};
  int     ws2 [4] = '{default: 0};

  // read index mirror
  int     r_idx = 0;
  bit     r_ok = 1'b0;
  longint load_at = -1;
  int     ref_band = 0;
  bit     all_low_seen = 1'b1;
  longint last_common = -1;
  longint step_k = 6;
  int     lone_enabled = 0;
  int     lone_held = 0;
  int     lone_enabled_band [4] = '{default: 0};
  int     lone_held_band [4] = '{default: 0};

  // index_ok, lane_ok, BAND_EN, ADAPT and FETCH as seen by the mask
  longint idx_fall_early = 0;
  longint idx_fall_late = 0;
  longint idx_rise_early = 64'h7fffffffffffffff;
  longint idx_rise_late = 64'h7fffffffffffffff;
  int     lok_prev [4] = '{default: MAYBE};
  int     lok_val [4] = '{default: MAYBE};
  longint lok_early [4] = '{default: 0};
  longint lok_late [4] = '{default: 0};
  longint lok_eval_at [4] = '{default: -1};
  bit     en_prev [4] = '{default: 1'b1};
  bit     en_new [4] = '{default: 1'b1};
  longint en_at [4] = '{default: 0};
  bit     adapt_prev = 1'b0;
  bit     adapt_new = 1'b0;
  longint adapt_at = 0;
  bit     fetch_prev = 1'b0;
  bit     fetch_new = 1'b0;
  longint fetch_at = 0;

  int     good_hist [4][16];
  int     idx_hist [16];
  int     open_now [4] = '{default: NO};
  int     valid_now = NO;
  int     lok_now [4] = '{default: NO};

  // expected lanes
  band_model bm [4];
  bit        bm_unknown [4] = '{default: 1'b0};
  cplx12_t   exp_val [4][32];
  cplx12_t   exp_edge [4][32];
  bit        exp_known [4][32];
  longint    exp_k [4][32];
  longint    exp_t [4][32];
  longint    edge_time [32];

  // adaptation mirror
  reg_model  rm;
  cplx12_t   zacc [4][16];
  cplx12_t   zacc_fir [4][16];
  cplx12_t   edge_lo [4][2][512];
  cplx12_t   edge_hi [4][2][512];
  int        span_acc [4][2];
  int        adapt_acc [2];
  int        stream_valid [4][2];
  int        seam_valid_last [3] = '{default: NO};
  int        fetch_delay [4] = '{default: 0};
  bit        fetch_on = 1'b0;
  int        lms_updates [3] = '{default: 0};
  int        lms_quiet [3] = '{default: 0};
  int        lms_skipped [3] = '{default: 0};
  int        lms_clamped [3] = '{default: 0};
  int        lms_moved [3] = '{default: 0};
  int        edge_saturated [4][2] = '{default: '{default: 0}};
  int        edge_full_scale [4][2][2] = '{default: '{default: '{default: 0}}};
  seam_sums_t lms_sums [3];
  int        lms_seen_gi [3] = '{default: GAIN_UNIT};
  int        lms_seen_gq [3] = '{default: 0};
  int        lms_steps = 0;

  // packets
  frame_t        frames [$];
  frame_t        deferred [$];
  expected_rsp_t rsp_expected [$];
  expected_rsp_t rsp_cut;
  bit            rsp_cut_ok = 1'b0;
  sent_rsp_t     rsp_sent [$];
  bit            reads_droppable = 1'b0;
  int            dropped_reads = 0;
  int            answered_reads = 0;
  bit            armed = 1'b0;
  bit            collecting = 1'b0;
  logic [7:0]    rx_bytes [$];
  logic [7:0]    rsp_bytes [$];
  longint        rsp_first = 0;
  longint        rsp_last_end = -100;
  longint        reset_seen = -100;
  int            accepted_writes = 0;

  // figures
  longint    delivered [4] = '{default: 0};
  longint    count_from = 64'h7fffffffffffffff;
  longint    count_to = 64'h7fffffffffffffff;
  int        lat_max [4] = '{default: 0};
  int        lat_min [4] = '{default: 99};
  bit        check_align = 1'b1;
  longint    updates_seen [$];
  logic [31:0] gain_before = '0;
  logic [31:0] read_seen [logic [15:0]];

  // sets active before a stop
  taps_t     kept_taps [4];
  int        kept_gi [4];
  int        kept_gq [4];

  int        resumes_checked = 0;
  int        resumes_wrong = 0;

  // BAND_EN as last written by ctrl_from
  logic [3:0] ctrl_bands = 4'hF;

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

  task automatic band_clock(int b);
    longint k = 0;
    longint t;
    forever begin
      k++;
      t = k * longint'(period_ps) + longint'(phase_ps[b]);
      // an edge on a clk_smp edge would make the synchronizer mirror race the design
      if (t % longint'(period_ps) == 0)
        t++;
      if (t <= $time)
        t = $time + 1;
      #(t - $time) clk_b[b] = 1'b1;
      #(period_ps / 2) clk_b[b] = 1'b0;
    end
  endtask

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (c=%0d, window %0d): %s", cyc, cnt_c, win, text);
    if (errors == 41)
      $display("further errors not shown");
  endfunction

  // converter sources

  function automatic cplx12_t make_sample(int b, longint k);
    int i;
    int q;
    longint kk;

    case (src_mode[b])
      SRC_COMMON: begin
        kk = k - longint'(src_delay[b]);
        i = noise(src_seed[0], 2 * kk, src_amp);
        q = noise(src_seed[0], 2 * kk + 1, src_amp);
        i = (i * src_gain[b] + 512) >>> 10;
        q = (q * src_gain[b] + 512) >>> 10;
        if (((longint'(b) * k) % 2) != 0) begin
          i = -i;
          q = -q;
        end
        return cplx(i, q);
      end
      SRC_NOISE: begin
        i = noise(src_seed[b] + 1000, 2 * k, src_amp);
        q = noise(src_seed[b] + 1000, 2 * k + 1, src_amp);
        return cplx(i, q);
      end
      SRC_TONE: return tone(int'((k + longint'(src_shift[b])) % 4), 1'b0);
      SRC_TONE_UP: return tone(int'((k + longint'(src_shift[b])) % 4), 1'b1);
      SRC_EDGES: return edge_source(b, k);
      SRC_MARKED: return marked_source(b, k);
      SRC_SEAMS: return seam_source(b, k);
      default: return '0;
    endcase
  endfunction

  // rotated by its edge this pattern sums past full scale, and it sums to zero on the other edge
  function automatic cplx12_t tone(int phase, bit upper);
    case (phase)
      0: return cplx(2047, 2047);
      1: return upper ? cplx(-2048, 2047) : cplx(2047, -2048);
      2: return cplx(-2048, -2048);
      default: return upper ? cplx(2047, -2048) : cplx(-2048, 2047);
    endcase
  endfunction

  // offset of stream b against stream a in the edges run, where -1 makes stream b one sample late
  function automatic int edge_shift(int s, longint w);
    if (w == 3)
      return (s == 1) ? 1 : -1;
    if (w == 4)
      return (s == 1) ? -1 : 1;
    return 0;
  endfunction

  // in the exact windows, blocks 1, 3 and 5 of every eight saturate seam 0, 1 or 2, and block 7 saturates
  // the two edges that no seam uses
  function automatic int tone_seam(longint w, longint m);
    if (edge_shift(0, w) != 0 || m % 2 == 0)
      return -1;
    return int'((m % 8) / 2);
  endfunction

  // planned edge sample m of stream a of seam s in window w
  function automatic cplx12_t seam_value(int s, longint w, longint m);
    longint key;
    int ts;

    if (edge_shift(s, w) != 0) begin
      key = 4096 * w + (m + 8) / 4;
      return cplx(noise(101 + s, 2 * key, 1000), noise(101 + s, 2 * key + 1, 1000));
    end
    ts = tone_seam(w, m);
    if (ts >= 0)
      return (ts == s) ? cplx(2047, 2047) : cplx(0, 0);
    if (m % 16 == 0)
      return (s == (m / 16) % 3) ? cplx(-2047, -2047) : cplx(0, 0);
    key = 4096 * w + m;
    return cplx(24 + int'(mix32(32'(3 * key + s)) % 1000), 24 + int'(mix32(32'(3 * key + s) ^ 32'h5bd1e995) % 1000));
  endfunction

  // a lower edge value A and an upper edge value B are sent as A (-j)^n + B j^n, which sums to 16 A
  // on the lower edge and 16 B on the upper one
  function automatic cplx12_t edge_source(int b, longint k);
    longint  e;
    longint  w;
    int      position;
    longint  m;
    int      n;
    int      ts;
    cplx12_t lower;
    cplx12_t upper;
    int      li;
    int      lq;
    int      ui;
    int      uq;

    e = k + edge_offset[b] - 8;
    if (e < 0)
      return '0;
    w = e / WINDOW_CYCLES;
    position = int'(e % WINDOW_CYCLES);
    m = position / 16;
    n = position % 4;

    ts = tone_seam(w, m);
    if (ts >= 0) begin
      if (b == ((ts == 3) ? 3 : ts))
        return tone(n, 1'b1);
      if (b == ((ts == 3) ? 0 : ts + 1))
        return tone(n, 1'b0);
      return '0;
    end

    lower = (b >= 1) ? seam_value(b - 1, w, m + edge_shift(b - 1, w)) : '0;
    upper = (b <= 2) ? seam_value(b, w, m) : '0;
    rotate13(lower, n, 1'b1, li, lq);
    rotate13(upper, n, 1'b0, ui, uq);
    return cplx(li + ui, lq + uq);
  endfunction

  task automatic converter_edge(int b);
    cplx12_t x;
    longint next;

    bedge[b]++;
    if (cv_rst_n[b]) begin
      x.i = cv_i[b];
      x.q = cv_q[b];
      fifo_val[b][wptr[b]] = x;
      fifo_time[b][wptr[b]] = $time;
      fifo_index[b][wptr[b]] = bedge[b];
      meter[b].record(bedge[b], x, $time);
      if (!cvreg[b])
        release_k[b] = bedge[b];
      wptr[b] = (wptr[b] + 1) % 8;
    end else begin
      wptr[b] = 0;
    end
    cvreg[b] = cv_rst_n[b];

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

  // predicted states: YES and NO are required of the design, MAYBE accepts either

  function automatic int idx_state(longint j);
    if (j < idx_fall_early)
      return YES;
    if (j < idx_fall_late)
      return MAYBE;
    if (j < idx_rise_early)
      return NO;
    if (j < idx_rise_late)
      return MAYBE;
    return YES;
  endfunction

  function automatic int step_state(bit old_value, bit new_value, longint at, longint j);
    if (j < at)
      return old_value ? YES : NO;
    return new_value ? YES : NO;
  endfunction

  function automatic int lok_state(int b, longint j);
    if (j < lok_early[b])
      return lok_prev[b];
    if (j < lok_late[b])
      return (lok_prev[b] == lok_val[b]) ? lok_val[b] : MAYBE;
    return lok_val[b];
  endfunction

  function automatic int adapt_state(longint j);
    return step_state(adapt_prev, adapt_new, adapt_at, j);
  endfunction

  function automatic int fetch_state(longint j);
    return step_state(fetch_prev, fetch_new, fetch_at, j);
  endfunction

  // the bench mirror of everything that decides the lanes, run at each clk_smp edge

  task automatic reset_mirrors();
    for (int b = 0; b < 4; b++) begin
      bm[b].reset();
      bm_unknown[b] = 1'b0;
      en_prev[b] = 1'b1;
      en_new[b] = 1'b1;
      lok_prev[b] = MAYBE;
      lok_val[b] = MAYBE;
      lok_eval_at[b] = -1;
      for (int p = 0; p < 2; p++) begin
        stream_valid[b][p] = NO;
        span_acc[b][p] = NO;
      end
    end
    adapt_prev = 1'b0;
    adapt_new = 1'b0;
    fetch_prev = 1'b0;
    fetch_new = 1'b0;
    adapt_acc[0] = NO;
    adapt_acc[1] = NO;
    foreach (seam_valid_last[s])
      seam_valid_last[s] = NO;
    fetch_on = 1'b0;
    rm.reset();
    frames.delete();
    deferred.delete();
    if (rsp_expected.size() > 0) begin
      rsp_cut = rsp_expected[0];
      rsp_cut_ok = 1'b1;
    end
    rsp_expected.delete();
    r_ok = 1'b0;
    load_at = -1;
    idx_rise_early = 64'h7fffffffffffffff;
    idx_rise_late = 64'h7fffffffffffffff;
  endtask

  task automatic engine();
    bit      was_reset;
    int      prev_c;
    int      prev_ws [4];
    bit      prev_run [4];
    int      prev_r;
    bit      prev_r_ok;
    int      prev_adapt;
    longint  prev_win;
    cplx12_t x;
    cplx12_t y;
    longint  rem;
    int      w_index;
    int      n_index;
    int      any_run;
    int      all_run;
    int      good;
    int      open;
    int      valid;
    int      lag;

    was_reset = in_reset;
    prev_c = cnt_c;
    prev_win = win;
    prev_r = r_idx;
    prev_r_ok = r_ok;
    prev_adapt = adapt_state(cyc);
    for (int b = 0; b < 4; b++) begin
      prev_ws[b] = ws2[b];
      prev_run[b] = run2[b];
    end

    cyc++;
    edge_time[cyc % 32] = $time;

    // reset synchronizer and region stage
    region = sync2;
    sync2 = sync1;
    sync1 = rst_n;
    in_reset = !region;
    if (in_reset && !was_reset) begin
      reset_mirrors();
      reset_seen = cyc;
    end

    // window counter
    if (was_reset) begin
      cnt_c = 0;
      win = 0;
    end else begin
      cnt_c = (prev_c + 1) % WINDOW_CYCLES;
      if (prev_c == WINDOW_CYCLES - 1)
        win++;
    end
    absc = win * WINDOW_CYCLES + longint'(cnt_c);
    if (was_reset && !in_reset) begin
      reset_end = cyc;
      load_at = cyc + 4;
      idx_rise_early = cyc + 5;
      idx_rise_late = cyc + 5;
    end

    // read register and the band models
    for (int b = 0; b < 4; b++) begin
      int slot;
      slot = int'((cyc + 7) % 32);
      if (prev_r_ok) begin
        x = fifo_val[b][prev_r];
        exp_k[b][slot] = fifo_index[b][prev_r];
        exp_t[b][slot] = fifo_time[b][prev_r];
      end else begin
        x = '0;
        exp_k[b][slot] = -1;
        exp_t[b][slot] = 0;
      end
      if (!in_reset && cnt_c == WINDOW_CYCLES - 2)
        bm[b].swap_gain();
      if (!in_reset && cnt_c == 1)
        bm[b].swap_taps();
      y = bm[b].push(x);
      exp_val[b][slot] = lane_sample(y);
      exp_edge[b][slot] = y;
      exp_known[b][slot] = prev_r_ok && !in_reset && !bm_unknown[b];

      // edge samples follow the unmasked lanes, the lower edge before the gain
      if (!in_reset && absc + 7 >= 8) begin
        rem = absc + 7 - 8;
        w_index = int'((rem / WINDOW_CYCLES) % 2);
        n_index = int'(rem % WINDOW_CYCLES);
        zacc[b][n_index % 16] = y;
        zacc_fir[b][n_index % 16] = bm[b].filtered;
        if (n_index % 16 == 15) begin
          edge_lo[b][w_index][n_index / 16] = edge_sum(zacc_fir[b], 1'b0);
          edge_hi[b][w_index][n_index / 16] = edge_sum(zacc[b], 1'b1);
          count_saturated(b);
        end
      end
    end

    // read index
    if (in_reset) begin
      r_ok = 1'b0;
      r_idx = 0;
    end else if (load_at >= 0 && cyc - 1 >= load_at) begin
      any_run = 0;
      for (int b = 3; b >= 0; b--)
        if (prev_run[b]) begin
          any_run = 1;
          ref_band = b;
        end
      if (any_run != 0) begin
        r_idx = (prev_ws[ref_band] + 7) % 8;
        r_ok = 1'b1;
        load_at = -1;
        step_k = release_k[ref_band];
        for (int b = 0; b < 4; b++) begin
          lag = (prev_ws[b] - r_idx + 8) % 8;
          lok_prev[b] = prev_run[b] ? ((lag <= 3) ? YES : NO) : MAYBE;
          lok_val[b] = lok_prev[b];
          lok_eval_at[b] = -1;
        end
      end else begin
        r_idx = (r_idx + 1) % 8;
      end
    end else begin
      r_idx = (r_idx + 1) % 8;
    end

    // converter flags and write pointers through their synchronizers
    for (int b = 0; b < 4; b++) begin
      if (was_reset) begin
        run2[b] = 1'b0;
        run1[b] = 1'b0;
        ws2[b] = 0;
        ws1[b] = 0;
      end else begin
        run2[b] = run1[b];
        run1[b] = cvreg[b];
        ws2[b] = ws1[b];
        ws1[b] = wptr[b];
      end
    end

    // common release and lone releases
    all_run = 1;
    any_run = 0;
    for (int b = 0; b < 4; b++) begin
      if (!run2[b])
        all_run = 0;
      if (run2[b])
        any_run = 1;
    end
    // the flags are ignored in reset and for two cycles after it, while the synchronizers refill
    if (in_reset || cyc < reset_end + 2) begin
      all_low_seen = 1'b0;
    end else if (any_run == 0) begin
      all_low_seen = 1'b1;
    end else if (all_run != 0 && all_low_seen) begin
      all_low_seen = 1'b0;
      last_common = cyc;
      load_at = cyc + 4;
      idx_fall_early = cyc;
      idx_fall_late = cyc + 1;
      idx_rise_early = cyc + 5;
      idx_rise_late = cyc + 5;
    end else if (cyc >= reset_end + 3) begin
      for (int b = 0; b < 4; b++)
        if (run2[b] && !prev_run[b])
          lok_eval_at[b] = cyc + 4;
    end
    for (int b = 0; b < 4; b++) begin
      if (!run2[b] && prev_run[b] && !was_reset) begin
        lok_prev[b] = NO;
        lok_val[b] = NO;
        lok_eval_at[b] = -1;
      end
      if (lok_eval_at[b] == cyc) begin
        lag = (ws2[b] - r_idx - 1 + 16) % 8;
        lok_prev[b] = lok_state(b, cyc);
        lok_val[b] = (lag <= 3) ? YES : NO;
        lok_early[b] = cyc;
        lok_late[b] = cyc + 2;
        lok_eval_at[b] = -1;
        if (load_at < 0)
          $display("note: band %0d released alone in cycle %0d, lag %0d, lanes %s", b, cyc - 4, lag,
                   (lag <= 3) ? "enabled" : "held at zero");
        if (load_at < 0 && lag <= 3) begin
          lone_enabled++;
          lone_enabled_band[b]++;
        end
        if (load_at < 0 && lag > 3) begin
          lone_held++;
          lone_held_band[b]++;
        end
      end
    end

    // lane mask and rc_valid from the previous 16 cycles
    valid = YES;
    for (int k = 0; k < 16; k++)
      valid = lo_and(valid, idx_hist[k]);
    valid_now = valid;
    for (int b = 0; b < 4; b++) begin
      open = YES;
      for (int k = 0; k < 16; k++)
        open = lo_and(open, good_hist[b][k]);
      open_now[b] = open;
    end
    for (int b = 0; b < 4; b++) begin
      lok_now[b] = lok_state(b, cyc);
      good = step_state(en_prev[b], en_new[b], en_at[b], cyc);
      good = lo_and(good, run2[b] ? YES : NO);
      good = lo_and(good, lok_now[b]);
      good = lo_and(good, idx_state(cyc));
      good_hist[b][cyc % 16] = good;
    end
    idx_hist[cyc % 16] = idx_state(cyc);

    // LMS update made in cycle 7040, from the valid bits as they stood then
    if (!was_reset && prev_c == LMS_CYCLE && prev_adapt == YES) begin
      lms_step(int'((prev_win + 1) % 2));
      lms_steps++;
    end

    // stream validity over the edge span, and ADAPT from c = 0 to the last history write
    if (!in_reset) begin
      int adapt_now;
      adapt_now = adapt_state(cyc);
      if (adapt_now == NO)
        for (int b = 0; b < 4; b++) begin
          stream_valid[b][0] = NO;
          stream_valid[b][1] = NO;
        end
      if (cnt_c == 0)
        adapt_acc[win % 2] = YES;
      adapt_acc[win % 2] = lo_and(adapt_acc[win % 2], adapt_now);
      if (cnt_c <= 7 && win > 0)
        adapt_acc[(win + 1) % 2] = lo_and(adapt_acc[(win + 1) % 2], adapt_now);
      if (absc >= 8) begin
        rem = absc - 8;
        w_index = int'((rem / WINDOW_CYCLES) % 2);
        n_index = int'(rem % WINDOW_CYCLES);
        for (int b = 0; b < 4; b++) begin
          if (n_index == 0) begin
            span_acc[b][w_index] = YES;
            stream_valid[b][w_index] = NO;
          end
          span_acc[b][w_index] = lo_and(span_acc[b][w_index], open_now[b]);
          if (n_index == WINDOW_CYCLES - 1)
            stream_valid[b][w_index] = lo_and(span_acc[b][w_index], adapt_acc[w_index]);
        end
      end
    end

    // gain registers that set the direction of each seam's next update, before this cycle's writes
    for (int s = 0; s < 3; s++)
      if (!in_reset && cnt_c == gain_seen_cycle(s)) begin
        lms_seen_gi[s] = rm.gain_i[s + 1];
        lms_seen_gq[s] = rm.gain_q[s + 1];
      end

    // shadow loads from the fetch, ahead of any table access that waited for it
    if (!in_reset && cnt_c == FETCH_CYCLE + 4 && fetch_on)
      load_shadows();

    // tap fetch reads the delay index of band c - 8000
    if (!in_reset && cnt_c >= FETCH_CYCLE && cnt_c <= FETCH_CYCLE + 3) begin
      fetch_delay[cnt_c - FETCH_CYCLE] = rm.delay[cnt_c - FETCH_CYCLE];
      if (cnt_c == FETCH_CYCLE)
        fetch_on = fetch_state(cyc) == YES;
    end

    // packets act two cycles after the frame falls at the port, behind the port register
    while (frames.size() > 0 && frames[0].end_cycle + 2 <= cyc) begin
      frame_t f;
      f = frames.pop_front();
      if (!in_reset)
        process_frame(f);
    end
    if (!in_reset && cnt_c == FETCH_CYCLE + 4)
      while (deferred.size() > 0) begin
        frame_t f;
        f = deferred.pop_front();
        process_frame(f);
      end
  endtask

  // edge sums that reach +2048 before saturation
  function automatic void count_saturated(int b);
    int ri;
    int rq;
    for (int upper = 0; upper < 2; upper++) begin
      int sum_i = 0;
      int sum_q = 0;
      for (int k = 0; k < 16; k++) begin
        rotate13(upper ? zacc[b][k] : zacc_fir[b][k], k, upper[0], ri, rq);
        sum_i += ri;
        sum_q += rq;
      end
      if ((sum_i + 8) >>> 4 > 2047 || (sum_q + 8) >>> 4 > 2047)
        edge_saturated[b][upper]++;
      if ((sum_i + 8) >>> 4 > 2047)
        edge_full_scale[b][upper][0]++;
      if ((sum_q + 8) >>> 4 > 2047)
        edge_full_scale[b][upper][1]++;
    end
  endfunction

  task automatic load_shadows();
    taps_t h;
    for (int b = 0; b < 4; b++) begin
      if (!rm.table_known(fetch_delay[b])) begin
        fail($sformatf("band %0d fetches tap set %0d, which was never written", b, fetch_delay[b]));
        bm_unknown[b] = 1'b1;
      end
      h = rm.table_taps(fetch_delay[b]);
      bm[b].load_shadow(h, rm.gain_i[b], rm.gain_q[b]);
    end
  endtask

  task automatic lms_step(int bank);
    seam_sums_t sums;
    int v;
    int band;
    int delay;
    int gi;
    int gq;
    int old_delay;
    longint power;
    longint skew;

    for (int s = 0; s < 3; s++) begin
      v = lo_and(stream_valid[s][bank], stream_valid[s + 1][bank]);
      seam_valid_last[s] = v;
      if (v == MAYBE)
        fail($sformatf("seam %0d validity is not predictable in this window", s));
      if (v != YES) begin
        lms_skipped[s]++;
        continue;
      end
      band = s + 1;
      sums = correlate(edge_hi[s][bank], edge_lo[band][bank]);
      lms_sums[s] = sums;
      delay = rm.delay[band];
      gi = rm.gain_i[band];
      gq = rm.gain_q[band];
      old_delay = delay;
      lms_update(sums, rm.gain_step, lms_seen_gi[s], lms_seen_gq[s], delay, gi, gq);
      power = sums.pa + sums.pb;
      skew = mag(sums.late_re, sums.late_im) - mag(sums.early_re, sums.early_im);
      if (!seam_usable(sums)) begin
        lms_quiet[s]++;
        rm.lose_seam();
      end else begin
        lms_updates[s]++;
        if (delay != old_delay)
          lms_moved[s]++;
        if ((skew > 0 ? skew : -skew) > (power >>> 6) && delay == old_delay)
          lms_clamped[s]++;
      end
      rm.lms_write(band, delay, gi, gq);
    end
  endtask

  // configuration packets as the receiver takes them

  task automatic process_frame(frame_t f);
    pkt_result_e result;
    logic [31:0] read_data;
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_after;
    logic [15:0] addr;
    bit          tap_access;
    expected_rsp_t e;

    addr = (f.bytes.size() >= 3) ? {f.bytes[2], f.bytes[1]} : 16'h0000;
    tap_access = reg_model::is_tap_addr(addr);
    if (tap_access && cnt_c >= FETCH_CYCLE && cnt_c <= FETCH_CYCLE + 3) begin
      deferred.push_back(f);
      return;
    end

    if (verbose)
      $display("frame of %0d bytes for %h ended in cycle %0d, applied in cycle %0d", f.bytes.size(), addr,
               f.end_cycle, cyc);
    ctrl_before = rm.ctrl_word();
    result = rm.frame(f.bytes, read_data);
    ctrl_after = rm.ctrl_word();

    if (ctrl_before != ctrl_after) begin
      for (int b = 0; b < 4; b++) begin
        en_prev[b] = en_new[b];
        en_new[b] = ctrl_after[4 + b];
        en_at[b] = cyc + 1;
      end
      adapt_prev = adapt_new;
      adapt_new = ctrl_after[0];
      adapt_at = cyc + 1;
      fetch_prev = fetch_new;
      fetch_new = ctrl_after[1];
      fetch_at = cyc + 1;
    end

    if (result == PKT_WRITE)
      accepted_writes++;
    if (result != PKT_READ)
      return;

    e.addr = addr;
    e.data = read_data;
    e.mask = 32'hFFFFFFFF;
    e.end_cycle = f.end_cycle;
    e.sample_cycle = cyc;
    e.sample_c = cnt_c;
    e.droppable = reads_droppable;
    e.tap = tap_access;
    e.waited = cyc > f.end_cycle + 2;
    if (addr == REG_WINDOW)
      e.data = 32'(win);
    if (addr == REG_STATUS)
      status_expect(e.data, e.mask);
    rsp_expected.push_back(e);
  endtask

  task automatic status_expect(output logic [31:0] data, output logic [31:0] mask);
    data = '0;
    mask = 32'h000F_71FF;
    for (int b = 0; b < 4; b++) begin
      data[b] = run2[b];
      if (lok_now[b] == MAYBE)
        mask[4 + b] = 1'b0;
      data[4 + b] = lok_now[b] == YES;
    end
    if (valid_now == MAYBE)
      mask[8] = 1'b0;
    data[8] = valid_now == YES;
    if (!r_ok)
      mask[14:12] = 3'b000;
    data[14:12] = 3'(r_idx);
    for (int s = 0; s < 3; s++) begin
      if (seam_valid_last[s] == MAYBE)
        mask[16 + s] = 1'b0;
      data[16 + s] = seam_valid_last[s] == YES;
    end
    data[19] = rm.seam_lost;
  endtask

  // responses on rc_side

  // responses requested before a cycle and not yet started, or not yet finished, in it
  // the cycle in which a slot frees is not stated, so the count is taken both ways
  function automatic int not_finished(longint at, bit counting_last);
    int n = 0;
    foreach (rsp_sent[k])
      if (rsp_sent[k].request < at && (rsp_sent[k].last > at || (counting_last && rsp_sent[k].last == at)))
        n++;
    return n;
  endfunction

  task automatic response_done(longint first, longint last);
    logic [15:0] addr;
    logic [31:0] data;
    bit ok;
    longint earliest;
    expected_rsp_t e;

    if (rsp_bytes.size() != 9) begin
      if (reset_seen >= first - 1 && reset_seen <= last + 3) begin
        $display("note: response cut by reset after %0d bytes", rsp_bytes.size());
        rsp_cut_ok = 1'b0;
        return;
      end
      fail($sformatf("response of %0d bytes, cycles %0d to %0d", rsp_bytes.size(), first, last));
      return;
    end
    ok = parse_response(rsp_bytes, addr, data);
    if (!ok)
      fail($sformatf("response with a bad PID or CRC: %p", rsp_bytes));
    if (first - rsp_last_end < 2)
      fail("responses without an idle cycle between them");

    if (rsp_expected.size() == 0 && rsp_cut_ok && reset_seen >= first - 1) begin
      rsp_cut_ok = 1'b0;
      e = rsp_cut;
    end else begin
      while (rsp_expected.size() > 0 && rsp_expected[0].droppable && rsp_expected[0].addr != addr) begin
        drop_read(rsp_expected.pop_front());
      end
      if (rsp_expected.size() == 0) begin
        fail($sformatf("unexpected response for address %h", addr));
        return;
      end
      e = rsp_expected.pop_front();
    end
    answered_reads++;
    read_seen[addr] = data;
    if (addr == reg_gain(1) && addr == e.addr && data == e.data) begin
      if (e.sample_c == LMS_CYCLE)
        gain_before = data;
      if (e.sample_c == LMS_CYCLE + 6 && data != gain_before)
        updates_seen.push_back(e.sample_cycle - 6);
    end

    if (addr != e.addr)
      fail($sformatf("response for address %h, expected %h", addr, e.addr));
    else if ((data & e.mask) != (e.data & e.mask))
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", addr, data, e.data, e.mask));
    earliest = e.end_cycle + (e.tap ? 7 : 5);
    if (rsp_last_end + 2 > earliest && rsp_last_end >= e.end_cycle - 20)
      earliest = rsp_last_end + 2;
    if (e.waited ? first < earliest : first != earliest)
      fail($sformatf("response to the frame ending in cycle %0d began in cycle %0d, expected %0d", e.end_cycle,
                     first, earliest));
    if (e.droppable && not_finished(e.sample_cycle, 1'b0) > 3)
      fail("a read was queued with four responses outstanding");
    rsp_sent.push_back('{e.sample_cycle, first, last});
    if (verbose)
      $display("response %h: frame end %0d, bytes %0d to %0d", addr, e.end_cycle, first, last);
    if (rsp_sent.size() > 16)
      void'(rsp_sent.pop_front());
  endtask

  function automatic void drop_read(expected_rsp_t e);
    int busy;
    busy = not_finished(e.sample_cycle, 1'b1);
    dropped_reads++;
    rm.count_overrun();
    if (busy < 4)
      fail($sformatf("read of %h dropped with only %0d responses outstanding", e.addr, busy));
  endfunction

  // lanes and rc_valid, sampled mid-cycle

  task automatic check_lanes();
    cplx12_t lane_value;
    cplx12_t expected;
    bit      known;
    bit      match;
    int      slot;
    int      latency;
    longint  first_k;
    bit      first_set;

    slot = int'(cyc % 32);
    if (rc_valid === 1'b1 && !valid_seen)
      $display("note: rc_valid rose in cycle %0d, %0d cycles after %s", cyc,
               cyc - ((last_common > reset_end) ? last_common : reset_end),
               (last_common > reset_end) ? "the last common release" : "the regions left reset");
    valid_seen = rc_valid === 1'b1;
    if (valid_now != MAYBE && rc_valid !== (valid_now == YES))
      fail($sformatf("rc_valid is %b, expected %0d", rc_valid, valid_now == YES));
    first_set = 1'b0;
    first_k = 0;

    for (int b = 0; b < 4; b++) begin
      lane_value.i = rc_data[24 * b + 12 +: 12];
      lane_value.q = rc_data[24 * b +: 12];
      expected = exp_val[b][slot];
      known = exp_known[b][slot];
      match = lane_value === expected;

      if (verbose && ((lane_value !== '0) != lane_seen[b]))
        $display("lanes of band %0d %s in cycle %0d, predicted %0d", b, (lane_value !== '0) ? "open" : "close",
                 cyc, open_now[b]);
      lane_seen[b] = lane_value !== '0;

      case (open_now[b])
        NO: begin
          if (lane_value !== '0)
            fail($sformatf("band %0d lanes %s while masked", b, cplx_text(lane_value)));
        end
        YES: begin
          if (!known)
            continue;
          if (!match)
            fail($sformatf("band %0d lanes %s, expected %s (sample %0d)", b, cplx_text(lane_value),
                           cplx_text(expected), exp_k[b][slot]));
          if (cyc >= count_from && cyc < count_to)
            delivered[b]++;
          // a band released out of step may sit up to three samples further back
          latency = int'((edge_time[slot] - exp_t[b][slot] + longint'(period_ps) - 1) / longint'(period_ps));
          if ((release_k[b] - step_k) % 8 == 0) begin
            if (latency > lat_max[b])
              lat_max[b] = latency;
            if (latency < lat_min[b])
              lat_min[b] = latency;
            if (latency > 12)
              fail($sformatf("band %0d latency %0d cycles", b, latency));
          end
          if (check_align && (release_k[b] - step_k) % 8 == 0) begin
            if (!first_set) begin
              first_set = 1'b1;
              first_k = exp_k[b][slot];
            end else if (exp_k[b][slot] != first_k) begin
              fail($sformatf("band %0d carries sample %0d beside sample %0d", b, exp_k[b][slot], first_k));
            end
          end
        end
        default: begin
          if (lane_value !== '0 && known && !match)
            fail($sformatf("band %0d lanes %s at a mask edge, expected zero or %s", b,
                           cplx_text(lane_value), cplx_text(expected)));
        end
      endcase
    end
  endtask

  // monitors at mid-cycle

  // outputs are judged only once the reset has reached every flop
  always @(negedge clk_smp) begin
    if (clocks_started && cyc > 6) begin
      check_lanes();

      // receiver framing and arming
      if (in_reset) begin
        armed = 1'b0;
        collecting = 1'b0;
        rx_bytes.delete();
      end else if (!armed) begin
        if (!rc_pkt_frame)
          armed = 1'b1;
      end else if (rc_pkt_frame) begin
        collecting = 1'b1;
        if (rc_pkt_valid)
          rx_bytes.push_back(rc_pkt);
      end else if (collecting) begin
        collecting = 1'b0;
        if (rx_bytes.size() > 0)
          frames.push_back('{rx_bytes, cyc});
        rx_bytes.delete();
      end

      // response bytes
      if (rc_side_valid !== 1'b1 && rc_side !== 8'h00)
        fail($sformatf("rc_side is %h while idle", rc_side));
      if (rc_side_valid === 1'b1) begin
        if (rsp_bytes.size() == 0)
          rsp_first = cyc;
        rsp_bytes.push_back(rc_side);
      end else if (rsp_bytes.size() > 0) begin
        response_done(rsp_first, cyc - 1);
        rsp_last_end = cyc - 1;
        rsp_bytes.delete();
      end
    end
  end

  always @(posedge clk_smp)
    if (clocks_started)
      engine();

  // stimulus helpers

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_smp);
  endtask

  // absolute cycle of the next c = target at least margin cycles ahead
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

  task automatic send_bytes(logic [7:0] bytes [$], int hole = -1);
    for (int n = 0; n < bytes.size(); n++) begin
      if (n == hole) begin
        @(posedge clk_smp);
        #(drive_ps);
        rc_pkt_frame = 1'b1;
        rc_pkt_valid = 1'b0;
      end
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

  // the frame of these bytes ends (frame low) in cycle end_cycle
  task automatic send_ending(logic [7:0] bytes [$], longint end_cycle);
    if (cyc > end_cycle - bytes.size() - 1)
      fail($sformatf("packet planned to end in cycle %0d cannot start in time", end_cycle));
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

  // start-to-start spacing of reads is 10 cycles
  task automatic reg_read_spaced(logic [15:0] addr);
    reg_read(addr);
    wait_cycles(5);
  endtask

  task automatic write_ending(logic [15:0] addr, logic [31:0] data, longint end_cycle);
    logic [7:0] pkt [$];
    build_write(addr, data, pkt);
    send_ending(pkt, end_cycle);
  endtask

  task automatic read_ending(logic [15:0] addr, longint end_cycle);
    logic [7:0] pkt [$];
    build_read(addr, pkt);
    send_ending(pkt, end_cycle);
  endtask

  task automatic drain();
    longint limit;
    limit = cyc + 400;
    while ((rsp_expected.size() > 0 || rsp_bytes.size() > 0 || frames.size() > 0 || deferred.size() > 0)
           && cyc < limit) begin
      @(negedge clk_smp);
      // droppable reads that no response can still answer
      if (rsp_expected.size() > 0 && rsp_bytes.size() == 0 && frames.size() == 0 &&
          rsp_expected[0].droppable && cyc > rsp_last_end + 60)
        drop_read(rsp_expected.pop_front());
    end
    if (rsp_expected.size() > 0) begin
      fail($sformatf("%0d read responses never came, first for address %h", rsp_expected.size(),
                     rsp_expected[0].addr));
      rsp_expected.delete();
    end
    wait_cycles(2);
  endtask

  task automatic write_table(int set, taps_t h);
    reg_write(reg_tap_lo(set), taps_lo_word(h));
    reg_write(reg_tap_hi(set), taps_hi_word(h));
  endtask

  task automatic check_regs(int first, int last);
    for (int b = first; b <= last; b++) begin
      reg_read_spaced(reg_delay(b));
      reg_read_spaced(reg_gain(b));
    end
  endtask

  // every error counter above zero, each read back
  task automatic raise_counters();
    logic [7:0]  pkt [$];
    logic [15:0] burst [14];

    build_write(reg_delay(1), 32'h11, pkt);
    pkt[0] = 8'hC2;
    send_bytes(pkt);
    build_read(REG_ID, pkt);
    void'(pkt.pop_back());
    send_bytes(pkt);
    build_read(REG_ID, pkt);
    bad_crc(pkt);
    reg_write(reg_tap_hi(9), taps_hi_word(delay_taps(9)));

    // reads at six cycles overrun the queue
    burst = '{reg_delay(0), reg_gain(0), reg_delay(1), reg_gain(1), reg_delay(2), reg_gain(2), reg_delay(3),
              reg_gain(3), REG_ID, REG_CTRL, 16'h0100, 16'h0104, 16'h0108, 16'h010C};
    reads_droppable = 1'b1;
    foreach (burst[k])
      reg_read(burst[k]);
    wait_cycles(3);
    reads_droppable = 1'b0;
    drain();

    for (int k = 0; k < 5; k++)
      reg_read_spaced(REG_ERR_PID + 16'(4 * k));
    if (rm.err_pid == 0 || rm.err_len == 0 || rm.err_crc == 0 || rm.err_overrun == 0 || rm.err_taphalf == 0)
      fail("an error counter stayed at zero");
  endtask

  // a read whose frame rises in the first cycle that the receiver takes after a reset, for the first
  // reset that ends later than previous_end
  task automatic read_after_reset(longint previous_end, logic [15:0] addr);
    int answered;

    while (in_reset || reset_end <= previous_end)
      @(negedge clk_smp);
    if (cyc != reset_end)
      fail($sformatf("the read after the reset starts late, in cycle %0d", cyc));
    answered = answered_reads;
    reg_read(addr);
    wait_cycles(16);
    if (answered_reads != answered + 1)
      fail($sformatf("the read of %h in the first frame after the reset was not answered", addr));
  endtask

  // rst_n low for the given number of cycles, released mid-cycle
  task automatic pulse_reset(int low_cycles);
    @(negedge clk_smp);
    rst_n = 1'b0;
    idx_fall_early = cyc + 1;
    idx_fall_late = cyc + 6;
    idx_rise_early = 64'h7fffffffffffffff;
    idx_rise_late = 64'h7fffffffffffffff;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  // rst_n rises in the middle of cycle release_cycle
  task automatic bring_up(longint release_cycle = 14);
    for (int b = 0; b < 4; b++) begin
      cv_low_from[b] = 0;
      cv_low_to[b] = 6;
    end
    rst_n = 1'b0;
    wait_until(release_cycle);
    rst_n = 1'b1;
    wait_cycles(40);
    if (valid_now != YES || rc_valid !== 1'b1)
      fail("rc_valid did not rise after reset");
  endtask

  // converter reset of one band from edge first to edge last - 1
  task automatic converter_reset(int b, longint first, longint last);
    cv_low_from[b] = first;
    cv_low_to[b] = last;
  endtask

  // clk_smp cycle in which edge k of clk_b[b] falls, at the band's present phase
  function automatic longint cycle_of_band_edge(int b, longint k);
    longint t;
    t = k * longint'(period_ps) + longint'(phase_ps[b]);
    if (t % longint'(period_ps) == 0)
      t++;
    return t / longint'(period_ps);
  endfunction

  task automatic wait_band_edge(int b, longint k);
    while (bedge[b] < k)
      @(posedge clk_b[b]);
  endtask

  function automatic longint next_edge_mod8(int b, longint from, int offset);
    longint k;
    k = from;
    while (((k - release_k[0]) % 8 + 8) % 8 != offset)
      k++;
    return k;
  endfunction

  function automatic longint next_edge_in_step(int b, longint from, int offset);
    longint k;
    k = from;
    while (((k - step_k) % 8 + 8) % 8 != offset)
      k++;
    return k;
  endfunction

  // phases

  task automatic move_phase(int b, int target);
    while (phase_ps[b] != target) begin
      if (target > phase_ps[b])
        phase_ps[b] = (target - phase_ps[b] > 500) ? phase_ps[b] + 500 : target;
      else
        phase_ps[b] = (phase_ps[b] - target > 500) ? phase_ps[b] - 500 : target;
      @(posedge clk_b[b]);
    end
  endtask

  task automatic program_table(int first, int last);
    for (int s = first; s <= last; s++)
      write_table(s, delay_taps(s));
  endtask

  // LMS registers around the update: GAIN_1 is sampled in cycles 7040 and 7046, two after each frame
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
    check_regs(1, 3);
    reg_read_spaced(REG_STATUS);
  endtask

  task automatic test_workload();
    real per_clock;
    real lowest;
    longint spacing;

    src_delay = '{0, 1, 0, 2};
    src_gain = '{1024, 900, 1100, 980};
    bring_up();

    program_table(0, 255);
    reg_write(reg_delay(0), 128);
    reg_write(reg_delay(1), 124);
    reg_write(reg_delay(2), 132);
    reg_write(reg_delay(3), 128);
    reg_write(reg_gain(2), gain_value(1000, 24));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    reg_read_spaced(REG_CTRL);

    wait_until(cycle_of(100, 2));
    count_from = cyc;
    for (int w = 0; w < 11; w++) begin
      wait_until(cycle_of(1000, 2));
      reg_read_spaced(REG_WINDOW);
      reg_read_spaced(REG_STATUS);
      lms_window_reads();
    end
    wait_until(cycle_of(100, 2));
    count_to = cyc;
    drain();

    lowest = 2.0;
    for (int b = 0; b < 4; b++) begin
      per_clock = real'(delivered[b]) / real'(count_to - count_from);
      $display("band %0d: %0d samples in %0d cycles, latency %0d to %0d cycles", b, delivered[b],
               count_to - count_from, lat_min[b], lat_max[b]);
      if (per_clock < lowest)
        lowest = per_clock;
    end
    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates (%0d delay moves), %0d below threshold, %0d skipped", s,
               lms_updates[s], lms_moved[s], lms_quiet[s], lms_skipped[s]);
    if (lms_updates[0] + lms_updates[1] + lms_updates[2] < 20)
      fail("the LMS made too few updates to exercise it");

    spacing = 0;
    for (int k = 1; k < updates_seen.size(); k++)
      if (updates_seen[k] - updates_seen[k - 1] <= WINDOW_CYCLES && updates_seen[k] - updates_seen[k - 1] > spacing)
        spacing = updates_seen[k] - updates_seen[k - 1];
    if (spacing == 0)
      fail("no two successive LMS updates were seen in the registers");

    $display("FIGURE samples_per_clock %0.3f", lowest);
    $display("FIGURE update_cycles %0d", spacing);
    $display("FIGURE latency_cycles %0d", max_latency());
  endtask

  function automatic int max_latency();
    int worst = 0;
    for (int b = 0; b < 4; b++)
      if (lat_max[b] > worst)
        worst = lat_max[b];
    return worst;
  endfunction

  task automatic clear_latency();
    for (int b = 0; b < 4; b++) begin
      lat_max[b] = 0;
      lat_min[b] = 99;
    end
  endtask

  // all four converters held in reset while their clocks move, then released on one sample
  task automatic common_release(int p0, int p1, int p2, int p3, int hold_edges);
    longint first;
    longint last;
    int targets [4];

    targets = '{p0, p1, p2, p3};
    first = bedge[0] + 2;
    for (int b = 0; b < 4; b++)
      if (bedge[b] + 2 > first)
        first = bedge[b] + 2;
    for (int b = 0; b < 4; b++)
      converter_reset(b, first, 64'h7fffffffffffffff);
    wait_band_edge(0, first + 2);
    fork
      move_phase(0, targets[0]);
      move_phase(1, targets[1]);
      move_phase(2, targets[2]);
      move_phase(3, targets[3]);
    join
    last = first + hold_edges;
    for (int b = 0; b < 4; b++)
      if (bedge[b] + 3 > last)
        last = bedge[b] + 3;
    for (int b = 0; b < 4; b++)
      converter_reset(b, first, last);
    wait_band_edge(0, last);
  endtask

  task automatic test_phases();
    int points [7][4];
    int worst;

    phase_ps = '{-251, 249, -101, 99};
    bring_up();
    wait_cycles(40);
    clear_latency();

    // band 0 drifts later and band 1 earlier, both through a clk_smp edge
    for (int k = 0; k < 250; k++) begin
      phase_ps[0] += 2;
      phase_ps[1] -= 2;
      wait_cycles(4);
    end
    $display("drift: latency band 0 %0d to %0d, band 1 %0d to %0d cycles", lat_min[0], lat_max[0],
             lat_min[1], lat_max[1]);
    worst = max_latency();

    points = '{'{101, 1901, 3701, 5501},
               '{-3701, -1201, 1201, 3701},
               '{3001, 3001, 3001, 3001},
               '{-101, 99, -3001, 2999},
               '{7001, 5001, 3001, 1001},
               '{-3751, 3741, -1, 1},
               '{5601, -1801, 2201, 7401}};
    for (int p = 0; p < 7; p++) begin
      common_release(points[p][0], points[p][1], points[p][2], points[p][3], 6);
      wait_cycles(60);
      clear_latency();
      wait_cycles(100);
      $display("phases %0d %0d %0d %0d ps: latency %0d %0d %0d %0d cycles", phase_ps[0], phase_ps[1],
               phase_ps[2], phase_ps[3], lat_max[0], lat_max[1], lat_max[2], lat_max[3]);
      if (lat_max[ref_band] < 11 || lat_max[ref_band] > 12 || lat_min[ref_band] != lat_max[ref_band])
        fail($sformatf("reference band %0d latency %0d to %0d cycles, expected 11 or 12", ref_band,
                       lat_min[ref_band], lat_max[ref_band]));
      for (int b = 0; b < 4; b++)
        if (lat_max[b] == 0)
          fail($sformatf("band %0d delivered no samples", b));
      if (max_latency() > worst)
        worst = max_latency();
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // absolute cycle of c in window w
  function automatic longint cycle_in(longint w, int c);
    return cyc - absc + w * WINDOW_CYCLES + longint'(c);
  endfunction

  task automatic keep_sets();
    for (int b = 0; b < 4; b++) begin
      kept_taps[b] = bm[b].active_taps;
      kept_gi[b] = bm[b].active_gi;
      kept_gq[b] = bm[b].active_gq;
    end
  endtask

  // 24 cycles of lanes, clear of the window start where the set changes on the lanes, matched against the
  // converter samples under the model's active set
  task automatic check_resume(logic [3:0] bands, string what, bit changed = 1'b0);
    string  fault;
    longint first_k;
    int     latency;

    if (cnt_c < 24 || cnt_c > 7950)
      wait_until(cycle_of(24, 2));
    for (int n = 0; n < 24; n++) begin
      @(negedge clk_smp);
      for (int b = 0; b < 4; b++) begin
        if (bands[b] && open_now[b] != YES)
          fail($sformatf("%s: band %0d lanes are not open while its latency is measured", what, b));
        meter[b].seen[n] = lane(rc_data, b);
        meter[b].launch[n] = edge_time[cyc % 32];
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (!bands[b])
        continue;
      fault = meter[b].judge(bm[b].active_taps, bm[b].active_gi, bm[b].active_gq, changed, kept_taps[b],
                             kept_gi[b], kept_gq[b], period_ps, first_k, latency);
      resumes_checked++;
      if (fault != "") begin
        resumes_wrong++;
        fail($sformatf("%s: band %0d %s", what, b, fault));
      end else begin
        $display("%s: band %0d carries samples from %0d at %0d cycles%s", what, b, first_k, latency,
                 changed ? ", under the new set" : "");
      end
    end
  endtask

  // CTRL write that the register holds from cycle at
  task automatic ctrl_from(longint at, bit adapt, logic [3:0] bands);
    ctrl_bands = bands;
    write_ending(REG_CTRL, ctrl_value(adapt, 1'b1, bands, 4), at - 3);
  endtask

  task automatic test_gate();
    for (int b = 0; b < 4; b++) begin
      src_delay[b] = b;
      src_gain[b] = 1024 - 40 * b;
    end
    bring_up();
    program_table(100, 110);
    for (int b = 0; b < 4; b++) begin
      reg_write(reg_delay(b), 100 + 2 * b);
      reg_write(reg_gain(b), gain_value(1024 - 30 * b, 20 * b - 30));
    end
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    wait_until(cycle_of(200, 2));
    clear_latency();
    check_resume(4'hF, "running");

    // each band alone, then all four
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF & ~(4'h1 << b), 4));
      wait_cycles(40 + 7 * b);
      reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
      wait_cycles(60);
      check_resume(4'h1 << b, "restarted alone");
    end
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'h0, 4));
    wait_cycles(50);
    reg_read_spaced(REG_STATUS);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    wait_cycles(40);
    check_resume(4'hF, "all four restarted");

    // band 2 stopped across a swap that brings it new taps and gain
    keep_sets();
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b1011, 4), cycle_of(7600, 20));
    reg_write(reg_gain(2), gain_value(900, -100));
    reg_write(reg_delay(2), 109);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4), cycle_of(300, 20));
    wait_cycles(100);
    check_resume(4'b0100, "stopped across the swap", 1'b1);
    if (!taps_equal(bm[2].active_taps, delay_taps(109)))
      fail("band 2 did not take tap set 109 while it was stopped");

    // band 0 stopped in the shadow-load cycles
    keep_sets();
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b1110, 4), cycle_of(7960, 20));
    reg_write(reg_gain(0), gain_value(1100, 60));
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4), cycle_of(8100, 20));
    wait_until(cycle_of(200, 2));
    check_resume(4'b0001, "stopped in the load cycles", 1'b1);

    // stops that end or begin on the swap cycle, with a new set for every band
    reg_write(reg_delay(0), 105);
    reg_write(reg_delay(1), 108);
    reg_write(reg_delay(2), 101);
    reg_write(reg_delay(3), 110);
    reg_write(reg_gain(1), gain_value(1000, -50));
    reg_write(reg_gain(3), gain_value(950, 80));
    keep_sets();
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b0101, 4), cycle_of(8180, 20) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b0110, 4), cycle_of(0, 8) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4), cycle_of(30, 8) - 3);
    wait_until(cycle_of(100, 2));
    check_resume(4'hF, "stops on the swap cycle", 1'b1);

    // stops that end or begin on the cycle after the swap; band 0 misses its load and the swap
    reg_write(reg_delay(0), 107);
    reg_write(reg_delay(1), 100);
    reg_write(reg_delay(2), 104);
    reg_write(reg_delay(3), 103);
    reg_write(reg_gain(0), gain_value(1024, 0));
    reg_write(reg_gain(2), gain_value(1040, -20));
    keep_sets();
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b1110, 4), cycle_of(8002, 20) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b1000, 4), cycle_of(8181, 20) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b0100, 4), cycle_of(1, 8) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b0110, 4), cycle_of(11, 8) - 3);
    write_ending(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4), cycle_of(40, 8) - 3);
    wait_until(cycle_of(100, 2));
    check_resume(4'hF, "stops after the swap cycle", 1'b1);

    $display("lanes measured %0d times, %0d of them wrong", resumes_checked, resumes_wrong);
    for (int b = 0; b < 4; b++)
      $display("band %0d latency %0d to %0d cycles", b, lat_min[b], lat_max[b]);
    for (int b = 0; b < 4; b++)
      if (lat_min[b] != lat_max[b])
        fail($sformatf("band %0d latency moved between %0d and %0d cycles", b, lat_min[b], lat_max[b]));
  endtask

  // the LMS update at c = 7040 of window w, expected to use the seams in used (bit s for seam s), or
  // expected not to be made (used = -1) because ADAPT is clear in that cycle. A clear_at cycle clears
  // ADAPT around the update.
  task automatic expect_update(longint w, int used, string why, longint clear_at = -1);
    longint at;
    int     steps;
    int     delay_was [4];
    int     gi_was [4];
    int     gq_was [4];
    int     seams;
    bit     moved;

    at = cycle_in(w, LMS_CYCLE);
    if (cyc > at - 130)
      fail($sformatf("the reads around the update of window %0d start too late", w));
    wait_until(at - 130);
    steps = lms_steps;
    for (int b = 0; b < 4; b++) begin
      delay_was[b] = rm.delay[b];
      gi_was[b] = rm.gain_i[b];
      gq_was[b] = rm.gain_q[b];
    end

    if (clear_at < 0) begin
      lms_window_reads();
    end else begin
      read_ending(reg_gain(1), at - 22);
      ctrl_from(clear_at, 1'b0, ctrl_bands);
      wait_cycles(5);
      check_regs(1, 3);
      reg_read_spaced(REG_STATUS);
    end

    seams = 0;
    for (int s = 0; s < 3; s++)
      if (seam_valid_last[s] == YES)
        seams |= 1 << s;
    if (used < 0 && lms_steps != steps)
      fail($sformatf("window %0d: an update was made with ADAPT clear", w));
    if (used >= 0 && lms_steps != steps + 1)
      fail($sformatf("window %0d: no update was made with ADAPT set", w));
    if (used >= 0 && seams != used)
      fail($sformatf("window %0d: the update used seams %03b, planned %03b", w, seams, used));
    for (int s = 0; s < 3; s++) begin
      moved = rm.delay[s + 1] != delay_was[s + 1] || rm.gain_i[s + 1] != gi_was[s + 1] ||
              rm.gain_q[s + 1] != gq_was[s + 1];
      if (used >= 0 && used[s] && !moved)
        fail($sformatf("window %0d: seam %0d was used but moved nothing, so its use is not seen", w, s));
      if (!(used >= 0 && used[s]) && moved)
        fail($sformatf("window %0d: band %0d moved without a usable seam", w, s + 1));
    end
    if (used < 0)
      $display("window %0d: no update, ADAPT clear at c = 7040 (%s)", w, why);
    else
      $display("window %0d: update uses seams %03b (%s)", w, seams, why);
  endtask

  typedef struct {
    longint     w;
    int         c;
    bit         adapt;
    logic [3:0] bands;
  } ctrl_step_t;

  task automatic test_gate_adapt();
    // CTRL from cycle c of window w, in time order
    ctrl_step_t steps [14] = '{
      // ADAPT set one cycle after window 1 starts
      '{1, 1, 1'b1, 4'hF},
      // band 3 lanes reopen on c = 8 of window 2, the first cycle of its edge span
      '{1, 8000, 1'b1, 4'b0111},
      '{1, 8184, 1'b1, 4'hF},
      // band 0 lanes close on c = 8 of window 3, just after the edge span of window 2
      '{3, 7, 1'b1, 4'b1110},
      '{3, 30, 1'b1, 4'hF},
      // ADAPT clear while the correlator is idle, and band 3 lanes reopen on c = 9 of window 4
      '{3, 7200, 1'b0, 4'hF},
      '{3, 8000, 1'b0, 4'b0111},
      '{3, 8100, 1'b1, 4'b0111},
      '{3, 8185, 1'b1, 4'hF},
      // band 0 lanes close on c = 7 of window 5, the last cycle of the edge span of window 4
      '{5, 6, 1'b1, 4'b1110},
      '{5, 30, 1'b1, 4'hF},
      // ADAPT, cleared in c = 7041 of window 5, is set again on the first cycle of window 6
      '{6, 0, 1'b1, 4'hF},
      // ADAPT, cleared in c = 7040 of window 8, is set again in the middle of the correlator passes
      '{10, 3000, 1'b1, 4'hF},
      // none after the last update
      '{99, 0, 1'b1, 4'hF}
    };
    // seams that the update at c = 7040 of each window uses, or -1 for no update
    int used [13] = '{-1, 0, 0, 3'b111, 0, 3'b010, 0, 3'b111, -1, -1, 0, 0, 3'b111};
    // cycle of the window in which ADAPT is cleared around its update
    int clear_c [13] = '{-1, -1, -1, -1, -1, LMS_CYCLE + 1, -1, -1, LMS_CYCLE, -1, -1, -1, -1};
    string why [13] = '{
      "ADAPT clear since reset",
      "window 0 was written with ADAPT clear",
      "window 1 began with ADAPT clear",
      "window 2, the first after the restart",
      "window 3 had ADAPT clear from c = 7200 to 8099",
      "window 4, with seam 0 cut at the end of its span and seam 2 at the start",
      "window 5 had ADAPT clear from c = 7041",
      "window 6, with ADAPT set from its c = 0",
      "ADAPT cleared on the update cycle",
      "ADAPT clear",
      "window 9 had ADAPT clear",
      "window 10 began with ADAPT clear",
      "window 11, the first after the restart"
    };
    int next;

    src_delay = '{0, 1, 0, 2};
    src_gain = '{1024, 900, 1100, 980};
    bring_up();
    program_table(90, 130);
    reg_write(reg_delay(0), 110);
    reg_write(reg_delay(1), 106);
    reg_write(reg_delay(2), 114);
    reg_write(reg_delay(3), 110);
    reg_write(reg_gain(2), gain_value(1000, 24));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    ctrl_bands = 4'hF;

    next = 0;
    for (int w = 0; w < 13; w++) begin
      while (cycle_in(steps[next].w, steps[next].c) < cycle_in(w, LMS_CYCLE - 200)) begin
        ctrl_from(cycle_in(steps[next].w, steps[next].c), steps[next].adapt, steps[next].bands);
        next++;
      end
      expect_update(w, used[w], why[w], (clear_c[w] < 0) ? -1 : cycle_in(w, clear_c[w]));

      // configuration writes while adaptation is frozen are kept
      if (w == 8) begin
        reg_write(reg_delay(2), rm.delay[2] + 3);
        reg_write(reg_gain(3), gain_value(rm.gain_i[3] - 20, rm.gain_q[3] + 12));
      end
    end
    check_regs(0, 3);
    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates (%0d delay moves), %0d below threshold, %0d skipped", s,
               lms_updates[s], lms_moved[s], lms_quiet[s], lms_skipped[s]);
  endtask

  task automatic test_reset_smp();
    longint release_cycle;
    longint end_cycle;
    longint previous_end;
    logic [7:0] pkt [$];

    bring_up();
    program_table(20, 24);
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 20 + b);
    reg_write(reg_gain(3), gain_value(950, 40));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    wait_until(cycle_of(100, 2));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'b1101, 4));
    wait_cycles(300);

    // rst_n alone in mid-traffic
    pulse_reset(6);
    release_cycle = cyc;
    wait_cycles(60);
    $display("rst_n released in cycle %0d, regions out of reset in cycle %0d", release_cycle, reset_end);
    reg_read_spaced(REG_CTRL);
    check_regs(0, 3);
    reg_read_spaced(REG_STATUS);
    wait_cycles(100);

    // rst_n alone with every error counter above zero, a response on rc_side and a bad PID that ends
    // into the first reset cycle, then reads from the first frame that the receiver takes
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 20 + b);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 4));
    raise_counters();
    build_write(reg_delay(1), 32'h12, pkt);
    pkt[0] = 8'hC2;
    end_cycle = cyc + 30;
    previous_end = reset_end;
    fork
      begin
        read_ending(REG_ID, end_cycle - 11);
        send_ending(pkt, end_cycle);
      end
      begin
        wait_until(end_cycle - 3);
        pulse_reset(4);
      end
    join
    read_after_reset(previous_end, REG_ERR_PID);
    for (int k = 1; k < 5; k++)
      reg_read_spaced(REG_ERR_PID + 16'(4 * k));
    reg_read_spaced(REG_CTRL);
    check_regs(1, 1);
    drain();

    // reset clears a staged low half but not the table
    reg_write(reg_tap_lo(22), taps_lo_word(delay_taps(200)));
    pulse_reset(5);
    wait_cycles(30);
    reg_write(reg_tap_hi(22), taps_hi_word(delay_taps(200)));
    reg_read_spaced(reg_tap_lo(22));
    reg_read_spaced(reg_tap_hi(22));
    reg_read_spaced(REG_ERR_TAPHALF);
    drain();

    // a write starting 0 to 4 cycles after the release
    for (int j = 0; j <= 4; j++) begin
      int writes_before;
      pulse_reset(5);
      wait_cycles(j);
      writes_before = accepted_writes;
      reg_write(reg_delay(2), 32'h30 + j);
      wait_cycles(30);
      $display("write starting %0d cycles after the release: %s", j,
               (accepted_writes > writes_before) ? "accepted" : "discarded");
      if ((accepted_writes > writes_before) != (j >= 3))
        fail($sformatf("write starting %0d cycles after the release was %s", j,
                       (accepted_writes > writes_before) ? "accepted" : "discarded"));
      reg_read_spaced(reg_delay(2));
      reg_read_spaced(REG_ERR_PID);
      reg_read_spaced(REG_ERR_LEN);
      reg_read_spaced(REG_ERR_CRC);
      drain();
    end

    // rst_n in the middle of a tap fetch, then a full fetch and swap with other sets
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 20 + b);
    reg_write(reg_gain(1), gain_value(980, -60));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    wait_until(cycle_of(FETCH_CYCLE + 2, 50));
    pulse_reset(4);
    wait_cycles(30);
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 24 - b);
    reg_write(reg_gain(2), gain_value(1050, 70));
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    wait_until(cycle_of(FETCH_CYCLE, 2));
    wait_until(cycle_of(200, 2));
    check_regs(0, 3);
    drain();
  endtask

  task automatic test_reset_cv();
    int offsets [6] = '{0, 1, 6, 3, 0, 5};
    int bands [6] = '{1, 2, 3, 1, 0, 2};
    longint first;
    longint last;

    phase_ps = '{901, 2701, 4401, 6101};
    for (int b = 0; b < 4; b++)
      src_delay[b] = b;
    bring_up();
    program_table(60, 63);
    for (int b = 0; b < 4; b++) begin
      reg_write(reg_delay(b), 60 + b);
      reg_write(reg_gain(b), gain_value(1024 - 16 * b, 8 * b));
    end
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));
    wait_until(cycle_of(100, 2));

    // one band at a time, in step (offset 0) or out of step, with STATUS sampled in the first cycle in
    // which the synchronized flag shows the converter running again, or in the cycle before
    for (int k = 0; k < 6; k++) begin
      int b;
      longint running_from;
      b = bands[k];
      first = bedge[b] + 3;
      last = next_edge_mod8(b, first + 10, offsets[k]);
      $display("band %0d converter reset from edge %0d, released at edge %0d (%0d samples from step)", b,
               first, last, offsets[k]);
      converter_reset(b, first, last);
      running_from = cycle_of_band_edge(b, last) + 2;
      read_ending(REG_STATUS, running_from - 2 - k % 2);
      wait_until(running_from - 1);
      if (run2[b])
        fail($sformatf("band %0d: the mirror shows the release before the planned cycle %0d", b, running_from));
      wait_until(running_from);
      if (!run2[b])
        fail($sformatf("band %0d: the mirror shows no release in the planned cycle %0d", b, running_from));
      wait_band_edge(b, last + 2);
      wait_cycles(40);
      reg_read_spaced(REG_STATUS);
      wait_cycles(40);
    end

    if (lone_enabled < 2 || lone_held < 1)
      fail("the lone releases did not cover lags inside and outside 0 to 3");

    // common release with rst_n high reloads the read index
    common_release(phase_ps[0], phase_ps[1], phase_ps[2], phase_ps[3], 8);
    wait_cycles(12);
    reg_read_spaced(REG_STATUS);
    wait_cycles(60);
    reg_read_spaced(REG_STATUS);
    for (int b = 0; b < 4; b++)
      if (open_now[b] != YES)
        fail($sformatf("band %0d lanes not open after the common release", b));

    // a common release out of step with the old one
    first = bedge[0] + 3;
    for (int b = 0; b < 4; b++)
      converter_reset(b, first, first + 13);
    wait_band_edge(0, first + 60);
    wait_cycles(20);
    for (int b = 0; b < 4; b++)
      if (open_now[b] != YES)
        fail($sformatf("band %0d lanes not open after the second common release", b));

    // every band alone at each offset from the common step, ending in step
    for (int b = 0; b < 4; b++)
      for (int k = 1; k <= 8; k++) begin
        first = bedge[b] + 3;
        last = next_edge_in_step(b, first + 10, k % 8);
        converter_reset(b, first, last);
        wait_band_edge(b, last + 2);
        wait_cycles(24);
        reg_read_spaced(REG_STATUS);
      end
    for (int b = 0; b < 4; b++) begin
      $display("band %0d alone: lanes enabled %0d times, held at zero %0d times", b, lone_enabled_band[b],
               lone_held_band[b]);
      if (lone_enabled_band[b] == 0 || lone_held_band[b] == 0)
        fail($sformatf("the lone releases of band %0d did not cover lags inside and outside 0 to 3", b));
    end

    // rst_n with the lower bands in converter reset, so that band 1, 2 or 3 sets the read index
    for (int held = 1; held <= 3; held++) begin
      for (int b = 0; b < held; b++)
        converter_reset(b, bedge[b] + 3, 64'h7fffffffffffffff);
      wait_cycles(12);
      for (int j = 0; j < ((held == 1) ? 8 : 4); j++) begin
        // one more cycle each time, so that the reference write pointer is met at every value
        while (cyc % 8 != j)
          @(negedge clk_smp);
        pulse_reset(5);
        wait_cycles(40);
        if (ref_band != held)
          fail($sformatf("band %0d set the read index with bands 0 to %0d held", ref_band, held - 1));
        reg_read_spaced(REG_STATUS);
        drain();
      end
      for (int b = 0; b < held; b++)
        converter_reset(b, cv_low_from[b], next_edge_in_step(b, bedge[b] + 3, 0));
      wait_cycles(40);
      reg_read_spaced(REG_STATUS);
      for (int b = 0; b < 4; b++)
        if (open_now[b] != YES)
          fail($sformatf("band %0d lanes not open after the release in step", b));
    end
  endtask

  task automatic bad_crc(logic [7:0] pkt [$]);
    pkt[pkt.size() - 1] = pkt[pkt.size() - 1] ^ 8'h10;
    send_bytes(pkt);
  endtask

  task automatic test_packets();
    logic [7:0] pkt [$];
    logic [7:0] other [$];

    bring_up();

    // every register
    reg_read_spaced(REG_ID);
    reg_read_spaced(REG_CTRL);
    reg_read_spaced(REG_STATUS);
    reg_read_spaced(REG_WINDOW);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF, 9));
    reg_read_spaced(REG_CTRL);
    for (int b = 0; b < 4; b++) begin
      reg_write(reg_delay(b), 32'hFFFFFF00 | (17 * b + 3));
      reg_write(reg_gain(b), 32'hF000_F000 | gain_value(-2048 + 1000 * b, 2047 - 999 * b));
    end
    check_regs(0, 3);
    write_table(3, delay_taps(77));
    write_table(200, '{-512, 511, 3, -4, 100, -100});
    reg_read_spaced(reg_tap_lo(3));
    reg_read_spaced(reg_tap_hi(3));
    reg_read_spaced(reg_tap_lo(200));
    reg_read_spaced(reg_tap_hi(200));
    for (int a = 9; a <= 16; a++)
      reg_read_spaced(REG_ID + 16'(4 * a));
    reg_read_spaced(16'h0060);
    reg_read_spaced(16'h0800);
    reg_read_spaced(16'h2000);
    reg_read_spaced(16'h1002);
    reg_write(REG_ID, 32'h12345678);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_write(REG_WINDOW, 32'hFFFFFFFF);
    reg_write(16'h0030, 32'hFFFFFFFF);
    reg_read_spaced(REG_ID);
    reg_read_spaced(REG_STATUS);
    reg_read_spaced(REG_WINDOW);
    reg_read_spaced(16'h0030);

    // WINDOW sampled in the last cycle of a window and in the first of the next
    read_ending(REG_WINDOW, cycle_of(WINDOW_CYCLES - 3, 20));
    read_ending(REG_WINDOW, cycle_of(WINDOW_CYCLES - 2, 20));
    wait_cycles(20);

    // PID errors: a broken check field, then valid PIDs of other types
    build_write(reg_delay(1), 32'h55, pkt);
    pkt[0] = 8'hC2;
    send_bytes(pkt);
    pkt[0] = 8'h69;
    send_bytes(pkt);
    pkt[0] = 8'h87;
    send_bytes(pkt);
    pkt[0] = 8'hD2;
    send_bytes(pkt);

    // CRC and length errors
    build_write(reg_delay(1), 32'h66, pkt);
    bad_crc(pkt);
    build_read(REG_ID, pkt);
    bad_crc(pkt);
    build_write(reg_delay(1), 32'h77, pkt);
    void'(pkt.pop_back());
    send_bytes(pkt);
    build_write(reg_delay(1), 32'h78, pkt);
    pkt.push_back(8'h00);
    send_bytes(pkt);
    build_read(REG_ID, pkt);
    pkt.push_back(8'h00);
    send_bytes(pkt);
    build_read(REG_ID, pkt);
    pkt[0] = 8'hC3;
    send_bytes(pkt);
    build_write(reg_delay(1), 32'h79, pkt);
    pkt[0] = 8'h4B;
    send_bytes(pkt);
    other = '{8'hC3};
    send_bytes(other);
    check_regs(1, 1);

    // a frame with a hole, and an empty frame
    build_write(reg_delay(2), 32'h5A, pkt);
    send_bytes(pkt, 4);
    @(posedge clk_smp);
    #(drive_ps);
    rc_pkt_frame = 1'b1;
    wait_cycles(3);
    @(posedge clk_smp);
    #(drive_ps);
    rc_pkt_frame = 1'b0;
    wait_cycles(2);

    // back-to-back packets led by a bad one
    build_write(reg_delay(3), 32'h21, pkt);
    pkt[0] = 8'h3C;
    send_bytes(pkt);
    build_write(reg_delay(3), 32'h22, pkt);
    send_bytes(pkt);
    build_read(reg_delay(3), pkt);
    send_bytes(pkt);
    build_write(reg_delay(3), 32'h23, pkt);
    bad_crc(pkt);
    build_read(reg_delay(3), pkt);
    send_bytes(pkt);
    wait_cycles(10);

    // counters, then clear on write
    reg_read_spaced(REG_ERR_PID);
    reg_read_spaced(REG_ERR_LEN);
    reg_read_spaced(REG_ERR_CRC);
    reg_read_spaced(REG_ERR_OVERRUN);
    reg_read_spaced(REG_ERR_TAPHALF);
    reg_write(REG_ERR_PID, 32'h0);
    reg_write(REG_ERR_CRC, 32'hFFFFFFFF);
    reg_read_spaced(REG_ERR_PID);
    reg_read_spaced(REG_ERR_LEN);
    reg_read_spaced(REG_ERR_CRC);
    reg_write(REG_ERR_LEN, 32'h1);
    reg_read_spaced(REG_ERR_LEN);
    reg_write(reg_tap_hi(5), taps_hi_word(delay_taps(5)));
    reg_write(reg_tap_hi(6), taps_hi_word(delay_taps(6)));
    reg_read_spaced(REG_ERR_TAPHALF);
    reg_write(REG_ERR_TAPHALF, 32'h0000_0100);
    reg_read_spaced(REG_ERR_TAPHALF);
    reg_write(REG_ERR_OVERRUN, 32'h7);
    reg_read_spaced(REG_ERR_OVERRUN);
    drain();

    // rst_n around the end of a frame with a bad PID
    for (int d = -3; d <= 3; d++) begin
      longint end_cycle;
      build_write(reg_delay(1), 32'h44, pkt);
      pkt[0] = 8'hC2;
      end_cycle = cyc + 20;
      fork
        send_ending(pkt, end_cycle);
        begin
          wait_until(end_cycle + d - 1);
          pulse_reset(4);
        end
      join
      wait_cycles(30);
      reg_read_spaced(REG_ERR_PID);
      reg_read_spaced(REG_ERR_LEN);
      drain();
    end

    // rst_n in the middle of a write
    build_write(reg_delay(1), 32'h99, pkt);
    fork
      send_bytes(pkt);
      begin
        wait_cycles(4);
        pulse_reset(5);
      end
    join
    wait_cycles(30);
    check_regs(1, 1);
    reg_read_spaced(REG_ERR_LEN);
    reg_read_spaced(REG_ERR_CRC);
    drain();

    // rst_n in the middle of a response, then a read after it
    reg_read(REG_ID);
    reg_read(REG_CTRL);
    while (rc_side_valid !== 1'b1)
      @(negedge clk_smp);
    wait_cycles(3);
    pulse_reset(5);
    wait_cycles(30);
    reg_read_spaced(REG_ID);
    reg_read_spaced(REG_CTRL);
    drain();
  endtask

  task automatic test_reads();
    logic [15:0] addresses [16];

    bring_up();
    program_table(0, 31);
    reg_write(reg_gain(1), gain_value(-700, 300));
    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_WINDOW, REG_ERR_PID, REG_ERR_LEN, REG_ERR_CRC,
                  REG_ERR_OVERRUN, REG_ERR_TAPHALF, reg_delay(0), reg_gain(1), reg_delay(3),
                  reg_gain(3), reg_tap_lo(5), reg_tap_hi(6), 16'h0100};

    // 64 reads at the stated spacing
    for (int k = 0; k < 64; k++) begin
      if (k % 4 == 3)
        reg_read_spaced(reg_tap_lo(k % 32));
      else
        reg_read_spaced(addresses[k % 16]);
    end
    drain();
    if (answered_reads < 64)
      fail($sformatf("only %0d of 64 reads answered", answered_reads));
    reg_read_spaced(REG_ERR_OVERRUN);
    drain();

    // a burst at six cycles a read
    reads_droppable = 1'b1;
    for (int k = 0; k < 24; k++)
      reg_read(reg_tap_hi(k));
    reads_droppable = 1'b0;
    drain();
    $display("burst: %0d reads dropped", dropped_reads);
    if (dropped_reads == 0)
      fail("a burst above the stated rate lost no read");

    // no lock-up
    reg_read_spaced(REG_ERR_OVERRUN);
    for (int k = 0; k < 12; k++)
      reg_read_spaced(addresses[k]);
    reg_write(REG_ERR_OVERRUN, 0);
    reg_read_spaced(REG_ERR_OVERRUN);
    drain();
  endtask

  function automatic taps_t variant_taps(int n);
    taps_t h;
    h = delay_taps((37 * n + 11) % 256);
    h[0] = 10'(n % 7 - 3);
    h[5] = 10'(-(n % 5));
    return h;
  endfunction

  task automatic test_taptable();
    longint at;
    taps_t h;
    taps_t kept;

    for (int b = 0; b < 4; b++)
      src_delay[b] = 2 * b;
    bring_up();
    program_table(50, 51);
    for (int b = 0; b < 4; b++)
      reg_write(reg_delay(b), 50);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 4'hF, 4));

    // the committing high half acts in cycles 7994 to 8006
    for (int d = 0; d <= 12; d++) begin
      h = variant_taps(d);
      at = cycle_of(FETCH_CYCLE, 200);
      write_ending(reg_tap_lo(50), taps_lo_word(h), at - 18 + d);
      reg_write(reg_tap_hi(50), taps_hi_word(h));
      if (d == 7)
        reg_write(reg_gain(1), gain_value(1000 - d, d));
    end

    // the low half acts in cycles 7994 to 8006 and its high half ten cycles later
    for (int d = 0; d <= 12; d++) begin
      h = variant_taps(d + 20);
      at = cycle_of(FETCH_CYCLE, 200);
      write_ending(reg_tap_lo(50), taps_lo_word(h), at - 8 + d);
      reg_write(reg_tap_hi(50), taps_hi_word(h));
    end
    wait_until(cycle_of(100, 2));

    // a lost low half: the high half is dropped and counted
    kept = rm.table_taps(50);
    h = variant_taps(40);
    begin
      logic [7:0] pkt [$];
      build_write(reg_tap_lo(50), taps_lo_word(h), pkt);
      bad_crc(pkt);
    end
    reg_write(reg_tap_hi(50), taps_hi_word(h));
    reg_read_spaced(reg_tap_lo(50));
    reg_read_spaced(reg_tap_hi(50));
    reg_read_spaced(REG_ERR_TAPHALF);
    reg_read_spaced(REG_ERR_CRC);
    if (!taps_equal(kept, rm.table_taps(50)))
      fail("the model changed the table on a lost low half");

    // a high half of another set leaves the staged low half in place, then both halves are resent
    reg_write(reg_tap_lo(51), taps_lo_word(variant_taps(41)));
    reg_write(reg_tap_hi(50), taps_hi_word(h));
    reg_write(reg_tap_hi(51), taps_hi_word(variant_taps(41)));
    reg_read_spaced(reg_tap_lo(51));
    reg_read_spaced(reg_tap_hi(51));
    write_table(50, h);
    reg_read_spaced(reg_tap_lo(50));
    reg_read_spaced(reg_tap_hi(50));
    reg_read_spaced(REG_ERR_TAPHALF);
    reg_write(REG_ERR_TAPHALF, 32'h0);
    reg_read_spaced(REG_ERR_TAPHALF);

    // a gain change reaches the band on the swap
    write_ending(reg_gain(3), gain_value(800, -200), cycle_of(7900, 20));
    wait_until(cycle_of(200, 2));
  endtask

  task automatic test_saturate();
    taps_t big;

    src_mode = '{SRC_NOISE, SRC_NOISE, SRC_TONE_UP, SRC_TONE};
    src_amp = 2047;
    bring_up();
    big = '{511, 511, 511, -512, 511, 511};
    write_table(7, big);
    write_table(9, '{0, 0, 256, 0, 0, 0});
    write_table(10, '{-512, -512, 0, 0, 0, 0});
    reg_write(reg_delay(0), 7);
    reg_write(reg_delay(1), 10);
    reg_write(reg_delay(2), 9);
    reg_write(reg_delay(3), 9);
    reg_write(reg_gain(0), gain_value(2047, -2048));
    reg_write(reg_gain(1), gain_value(2047, 2047));
    reg_write(reg_gain(3), gain_value(2040, -2048));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 15));

    // one rotation phase of the tones per window, so that one of them sums past full scale
    for (int w = 0; w < 5; w++) begin
      wait_until(cycle_of(8180, 2));
      src_shift = '{0, 0, w % 4, w % 4};
      lms_window_reads();
    end
    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates, %0d below threshold, %0d skipped", s, lms_updates[s], lms_quiet[s],
               lms_skipped[s]);
    $display("edge sums past full scale: band 2 upper %0d, band 3 lower %0d", edge_saturated[2][1],
             edge_saturated[3][0]);
    if (edge_saturated[2][1] == 0 || edge_saturated[3][0] == 0)
      fail("no edge sum went past full scale");
    if (lms_updates[2] == 0)
      fail("the saturated seam made no update");
  endtask

  task automatic test_lms_limits();
    longint first;
    longint last;
    longint previous_end;
    int     delay_was [4];

    phase_ps = '{1501, 3001, 4501, 6001};
    src_delay = '{0, 3, 4, 0};
    bring_up();
    program_table(0, 3);
    program_table(126, 130);
    program_table(252, 255);
    reg_write(reg_delay(0), 128);
    reg_write(reg_delay(1), 0);
    reg_write(reg_delay(2), 128);
    reg_write(reg_delay(3), 255);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 6));

    // window A: band 1 lags at index 0 and band 3 leads at index 255
    wait_until(cycle_of(8150, 300));
    wait_until(cycle_of(1000, 2));
    reg_read_spaced(REG_WINDOW);

    // window B: band 2 carries independent noise and band 0 is held in converter reset
    wait_until(cycle_of(8180, 2));
    src_mode[2] = SRC_NOISE;
    wait_until(cycle_of(30, 2));
    first = bedge[0] + 1;
    converter_reset(0, first, 64'h7fffffffffffffff);
    lms_window_reads();
    wait_until(cycle_of(8080, 2));
    last = next_edge_mod8(0, bedge[0] + 2, 0);
    converter_reset(0, first, last);

    // window C: band 1 stopped for a while in the middle
    wait_until(cycle_of(8180, 2));
    src_mode[2] = SRC_COMMON;
    wait_until(cycle_of(3000, 2));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b1101, 6));
    wait_cycles(100);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 6));
    lms_window_reads();
    lms_window_reads();

    // rst_n in the shadow loads after bands 0 and 1 took theirs, then the first fetch after the reset and
    // the first update, in which band 1 is one sample late, band 2 on time and band 3 one sample early
    src_delay = '{0, 1, 1, 0};
    previous_end = reset_end;
    wait_until(cycle_of(FETCH_CYCLE + 4, 50));
    pulse_reset(4);
    while (in_reset || reset_end <= previous_end)
      @(negedge clk_smp);
    keep_sets();
    reg_write(reg_delay(0), 2);
    reg_write(reg_delay(1), 2);
    reg_write(reg_delay(2), 3);
    reg_write(reg_delay(3), 1);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'hF, 6));
    wait_until(cycle_in(1, 100));
    check_resume(4'hF, "first fetch after reset", 1'b1);
    check_regs(0, 3);
    expect_update(1, 0, "window 0 began with ADAPT clear");
    for (int b = 0; b < 4; b++)
      delay_was[b] = rm.delay[b];
    expect_update(2, 3'b111, "window 1, the first after the reset");
    $display("update from window 1: DELAY_1 %0d to %0d, DELAY_2 %0d to %0d, DELAY_3 %0d to %0d", delay_was[1],
             rm.delay[1], delay_was[2], rm.delay[2], delay_was[3], rm.delay[3]);
    if (rm.delay[1] != delay_was[1] - 1 || rm.delay[2] != delay_was[2] || rm.delay[3] != delay_was[3] + 1)
      fail("the delay indices of the late, on-time and early bands did not move by -1, 0 and +1");
    keep_sets();
    wait_until(cycle_of(100, 2));
    check_resume(4'b1010, "fetch of the moved indices", 1'b1);

    for (int s = 0; s < 3; s++)
      $display("seam %0d: %0d updates, %0d clamped, %0d below threshold, %0d skipped", s, lms_updates[s],
               lms_clamped[s], lms_quiet[s], lms_skipped[s]);
    if (lms_clamped[0] == 0 || lms_clamped[2] == 0)
      fail("the delay clamps at 0 and 255 were not exercised");
    if (lms_quiet[1] == 0 || lms_quiet[2] == 0)
      fail("the noise-only seams made an update in the model");
    if (lms_skipped[0] < 2 || lms_skipped[1] < 1)
      fail("the invalid windows were not exercised");
  endtask

  // rc_data position of sample 0 of each band, read off the mirror while the taps are a pure delay of two
  task automatic measure_offsets();
    int slot;
    slot = int'(cyc % 32);
    for (int b = 0; b < 4; b++) begin
      if (!exp_known[b][slot] || exp_k[b][slot] < 2)
        fail($sformatf("band %0d carries no known sample to measure its offset", b));
      edge_offset[b] = absc - (exp_k[b][slot] - 2);
    end
  endtask

  // the mirror's edge samples of window w against the planned ones
  task automatic check_edge_plan(longint w);
    int bank;
    int wrong;
    cplx12_t a;
    cplx12_t b;

    bank = int'(w % 2);
    wrong = 0;
    for (int s = 0; s < 3; s++)
      for (int m = 0; m < 512; m++) begin
        a = seam_value(s, w, m);
        b = seam_value(s, w, m + edge_shift(s, w));
        if (edge_hi[s][bank][m] != a || edge_lo[s + 1][bank][m] != b) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("window %0d seam %0d edge sample %0d is %s and %s, planned %s and %s", w, s, m,
                           cplx_text(edge_hi[s][bank][m]), cplx_text(edge_lo[s + 1][bank][m]), cplx_text(a),
                           cplx_text(b)));
        end
      end
  endtask

  // in windows 1 and 2 both streams of a seam carry the same samples. Re Con - Pb, Im Con and the
  // early-late spread are then exactly zero, so one wrong LSB in any stored edge sample shows in the sums.
  task automatic test_edges();
    int delay_before [3];
    longint skew;

    bring_up();
    measure_offsets();
    src_mode = '{default: SRC_EDGES};
    reg_write(reg_delay(1), 100);
    reg_write(reg_delay(2), 120);
    reg_write(reg_delay(3), 140);
    reg_write(reg_gain(2), gain_value(1000, -40));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'hF, 5));

    for (int w = 2; w <= 5; w++) begin
      while (win < w)
        @(negedge clk_smp);
      wait_until(cycle_of(6800, 2));
      check_edge_plan(w - 1);
      for (int s = 0; s < 3; s++)
        delay_before[s] = rm.delay[s + 1];
      lms_window_reads();

      for (int s = 0; s < 3; s++) begin
        skew = mag(lms_sums[s].late_re, lms_sums[s].late_im) - mag(lms_sums[s].early_re, lms_sums[s].early_im);
        if (seam_valid_last[s] != YES)
          fail($sformatf("seam %0d made no update from window %0d", s, w - 1));
        else if (edge_shift(s, w - 1) == 0 &&
                 (lms_sums[s].con_re != lms_sums[s].pb || lms_sums[s].con_im != 0 || skew != 0))
          fail($sformatf("seam %0d of window %0d is off zero: Re Con - Pb %0d, Im Con %0d, spread %0d", s, w - 1,
                         lms_sums[s].con_re - lms_sums[s].pb, lms_sums[s].con_im, skew));
        else if (rm.delay[s + 1] - delay_before[s] != edge_shift(s, w - 1))
          fail($sformatf("seam %0d delay moved from %0d to %0d after window %0d", s, delay_before[s], rm.delay[s + 1],
                         w - 1));
      end
    end

    for (int b = 0; b < 4; b++)
      $display("band %0d edge sums past full scale: lower %0d and %0d, upper %0d and %0d", b,
               edge_full_scale[b][0][0], edge_full_scale[b][0][1], edge_full_scale[b][1][0], edge_full_scale[b][1][1]);
    for (int b = 0; b < 4; b++)
      for (int upper = 0; upper < 2; upper++)
        for (int part = 0; part < 2; part++)
          if (edge_full_scale[b][upper][part] < 2 * 64)
            fail($sformatf("band %0d %s edge, %s part, went past full scale only %0d times", b,
                           upper ? "upper" : "lower", part ? "Q" : "I", edge_full_scale[b][upper][part]));
  endtask

  `include "aligner_tb_hold.svh"
  `include "aligner_tb_lanes.svh"
  `include "aligner_tb_seam_lost.svh"
  `include "aligner_tb_seam_phase.svh"

  // run

  initial begin
    real period_ns;
    longint watchdog_cycles;
    string first_test = "";
    string second_test = "";

    for (int b = 0; b < 4; b++) begin
      bm[b] = new();
      meter[b] = new();
      for (int e = 0; e < 8; e++) begin
        fifo_val[b][e] = '0;
        fifo_time[b][e] = 0;
        fifo_index[b][e] = 0;
      end
      for (int k = 0; k < 32; k++) begin
        exp_val[b][k] = '0;
        exp_known[b][k] = 1'b0;
        exp_k[b][k] = 0;
        exp_t[b][k] = 0;
      end
      for (int k = 0; k < 16; k++) begin
        good_hist[b][k] = NO;
        zacc[b][k] = '0;
        zacc_fir[b][k] = '0;
      end
      for (int p = 0; p < 2; p++) begin
        span_acc[b][p] = NO;
        stream_valid[b][p] = NO;
        for (int m = 0; m < 512; m++) begin
          edge_lo[b][p][m] = '0;
          edge_hi[b][p][m] = '0;
        end
      end
    end
    for (int k = 0; k < 16; k++)
      idx_hist[k] = NO;
    adapt_acc[0] = NO;
    adapt_acc[1] = NO;
    for (int k = 0; k < 32; k++)
      edge_time[k] = 0;
    rm = new();

    period_ns = 7.518;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // the bench is held to twelve runs, so hold and the tests of release 2.2 can follow a 1.0 test (+first) in one
    // run and start from their own reset
    if (test_name inside {"hold", "symmetric_lanes", "seam_lost"} && $value$plusargs("first=%s", first_test)) begin
      second_test = test_name;
      test_name = first_test;
    end
    if (first_test != "")
      $display("test %s then %s, clk_smp period %0d ps", test_name, second_test, period_ps);
    else
      $display("test %s, clk_smp period %0d ps", test_name, period_ps);

    watchdog_cycles = 40000;
    case (test_name)
      "workload": watchdog_cycles = 130000;
      "taptable": watchdog_cycles = 300000;
      "lms_limits": watchdog_cycles = 100000;
      "gate": watchdog_cycles = 70000;
      "gate_adapt": watchdog_cycles = 120000;
      "saturate": watchdog_cycles = 60000;
      "edges": watchdog_cycles = 60000;
      "reset_smp": watchdog_cycles = 60000;
      "hold": watchdog_cycles = HOLD_CYCLES;
      "symmetric_lanes": watchdog_cycles = 90000;
      "seam_lost": watchdog_cycles = 140000;
      "seam_phase", "seam_matched": watchdog_cycles = SEAM_CYCLES;
      default: ;
    endcase
    case (second_test)
      "hold": watchdog_cycles += HOLD_CYCLES;
      "symmetric_lanes": watchdog_cycles += 90000;
      "seam_lost": watchdog_cycles += 140000;
      default: ;
    endcase
    fork
      begin
        #(watchdog_cycles * longint'(period_ps));
        $display("ERROR watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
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

    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "gate": test_gate();
      "gate_adapt": test_gate_adapt();
      "reset_smp": test_reset_smp();
      "reset_cv": test_reset_cv();
      "packets": test_packets();
      "reads": test_reads();
      "taptable": test_taptable();
      "saturate": test_saturate();
      "lms_limits": test_lms_limits();
      "edges": test_edges();
      "hold": test_hold();
      "symmetric_lanes": test_symmetric_lanes();
      "seam_lost": test_seam_lost();
      "seam_phase": test_seam_phase();
      "seam_matched": test_seam_matched();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (first_test != "") begin
      drain();
      case (second_test)
        "hold": test_hold();
        "symmetric_lanes": test_symmetric_lanes();
        "seam_lost": test_seam_lost();
        default: ;
      endcase
    end

    drain();
    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
