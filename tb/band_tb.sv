module band_tb;

  import bsa_model_pkg::*;
  import band_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // source kinds
  localparam int SRC_ZERO = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_TONE = 2;
  localparam int SRC_LOWER_PEAK = 3;
  localparam int SRC_UPPER_PEAK = 4;
  localparam int SRC_RAILS = 5;
  localparam int SRC_LOW = 6;
  localparam int SRC_PATTERN = 7;

  // ports
  logic        clk_smp = 1'b0;
  logic        clk_b = 1'b0;
  logic        rst_n = 1'b0;
  logic        cv_rst_n = 1'b0;
  logic [11:0] cv_i = '0;
  logic [11:0] cv_q = '0;
  logic [2:0]  rd_index = '0;
  logic        band_en = 1'b1;
  logic        swap = 1'b0;
  logic        load = 1'b0;
  logic [83:0] load_data = '0;
  logic [11:0] lane_i;
  logic [11:0] lane_q;
  logic [11:0] edge_lo_i;
  logic [11:0] edge_lo_q;
  logic [11:0] edge_hi_i;
  logic [11:0] edge_hi_q;
  logic        edge_valid;
  logic [2:0]  wr_ptr_sync;
  logic        cv_run;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  band dut (
    .clk_smp     (clk_smp),
    .clk_b       (clk_b),
    .rst_n       (rst_n),
    .cv_rst_n    (cv_rst_n),
    .cv_i        (cv_i),
    .cv_q        (cv_q),
    .rd_index    (rd_index),
    .band_en     (band_en),
    .swap        (swap),
    .load        (load),
    .load_data   (load_data),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .edge_lo_i   (edge_lo_i),
    .edge_lo_q   (edge_lo_q),
    .edge_hi_i   (edge_hi_i),
    .edge_hi_q   (edge_hi_q),
    .edge_valid  (edge_valid),
    .wr_ptr_sync (wr_ptr_sync),
    .cv_run      (cv_run),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string  test_name = "workload";
  longint period_ps = 7518;
  longint phase_ps = 0;
  longint drift_ps = 0;
  longint drive_ps = 1000;
  longint cv_drive_ps = 2000;
  int     errors = 0;
  longint cycle = 0;
  bit     checking = 1'b0;
  longint compared = 0;

  // stimulus state
  bit          cv_run_request = 1'b0;
  int          source = SRC_RANDOM;
  int          source_amplitude = 2047;
  longint      source_count = 0;
  int          source_shift = 0;
  bit          schedule_on = 1'b0;
  int          window_cycle = 0;
  logic [83:0] next_load = '0;
  int          reload_in = 0;
  bit          reload_on_release = 1'b0;
  bit          run_seen = 1'b0;
  int          edges_seen = 0;
  cplx12_t     pattern [$];

  band_reference model;

  // clocks

  task automatic sample_clock();
    longint k = 0;
    forever begin
      k++;
      #(k * period_ps - $time) clk_smp = 1'b1;
      #(period_ps / 2) clk_smp = 1'b0;
    end
  endtask

  // clk_b slips by drift_ps every thousand cycles. The phase and the drift keep every
  // clk_b edge off the clk_smp edge, where the reference would race the design.
  task automatic converter_clock();
    longint k = 0;
    longint t;
    forever begin
      k++;
      t = k * period_ps + phase_ps + (k * drift_ps) / 1000;
      #(t - $time) clk_b = 1'b1;
      #(period_ps / 2) clk_b = 1'b0;
    end
  endtask

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 31)
      $display("further errors not shown");
  endfunction

  function automatic void expect_value(string name, logic [11:0] got, logic [11:0] want);
    if (got !== want)
      fail($sformatf("%s is %0d, expected %0d", name, $signed(got), $signed(want)));
  endfunction

  // converter sources

  // rotated by its own edge this pattern sums past full scale
  function automatic cplx12_t peak(int n, bit upper);
    case (n & 3)
      0: return make_cplx(2047, 2047);
      1: return upper ? make_cplx(-2048, 2047) : make_cplx(2047, -2048);
      2: return make_cplx(-2048, -2048);
      default: return upper ? make_cplx(2047, -2048) : make_cplx(-2048, 2047);
    endcase
  endfunction

  function automatic int noise(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  // -2048 in a third of the samples, and its neighbour -2047 in a tenth
  function automatic int low_part();
    int pick = int'($urandom_range(29));

    if (pick < 10)
      return -2048;
    if (pick < 13)
      return -2047;
    return noise(2047);
  endfunction

  function automatic cplx12_t next_sample();
    real angle;
    int n = int'(source_count) + source_shift;

    case (source)
      SRC_RANDOM: return make_cplx(noise(source_amplitude), noise(source_amplitude));
      SRC_TONE: begin
        angle = 0.0917 * real'(n);
        return make_cplx($rtoi(1400.0 * $cos(angle)) + noise(200), $rtoi(1400.0 * $sin(angle)) + noise(200));
      end
      SRC_LOWER_PEAK: return peak(n, 1'b0);
      SRC_UPPER_PEAK: return peak(n, 1'b1);
      SRC_RAILS: return make_cplx($urandom_range(1) ? 2047 : -2048, $urandom_range(1) ? 2047 : -2048);
      SRC_LOW: return make_cplx(low_part(), low_part());
      SRC_PATTERN: return pattern[n % pattern.size()];
      default: return '0;
    endcase
  endfunction

  // converter port, driven after each clk_b edge

  always @(posedge clk_b)
    model.converter_edge(cv_rst_n, cv_i, cv_q);

  always @(posedge clk_b) begin
    cplx12_t x;

    #(cv_drive_ps);
    cv_rst_n = cv_run_request;
    x = next_sample();
    source_count++;
    cv_i = x.i;
    cv_q = x.q;
  end

  // reference and comparison

  always @(posedge clk_smp) begin
    model.sample_edge(rst_n, band_en, swap, load, load_data, rd_index);
    if (!rst_n)
      checking = 1'b1;
  end

  // scan_out has no functional value to compare, and after stitching it is the output
  // of a data flop
  always @(negedge clk_smp) begin
    if (checking) begin
      compared++;
      expect_value("lane_i", lane_i, model.lane.i);
      expect_value("lane_q", lane_q, model.lane.q);
      expect_value("edge_valid", 12'(edge_valid), 12'(model.edge_valid));
      if (model.edge_lo_known && !model.lower_cut_by(swap && rst_n)) begin
        expect_value("edge_lo_i", edge_lo_i, model.edge_lo.i);
        expect_value("edge_lo_q", edge_lo_q, model.edge_lo.q);
      end
      if (model.edge_hi_known) begin
        expect_value("edge_hi_i", edge_hi_i, model.edge_hi.i);
        expect_value("edge_hi_q", edge_hi_q, model.edge_hi.q);
      end
      expect_value("wr_ptr_sync", 12'(wr_ptr_sync), 12'(model.wr_ptr_sync()));
      expect_value("cv_run", 12'(cv_run), 12'(model.run_stage2));
      if (model.edge_valid && model.edge_lo_known && model.edge_hi_known)
        edges_seen++;
    end
  end

  // cycle stepping, with the top's read index and window schedule

  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk_smp);
      #(drive_ps);
      cycle++;
      swap = 1'b0;
      load = 1'b0;

      rd_index = rd_index + 3'd1;
      if (reload_on_release && model.run_stage2 && !run_seen)
        reload_in = 4;
      run_seen = model.run_stage2;
      if (reload_in > 0) begin
        reload_in--;
        if (reload_in == 0)
          rd_index = 3'(model.wr_ptr_sync() - 1);
      end

      if (schedule_on) begin
        window_cycle = (window_cycle + 1) % WINDOW_CYCLES;
        if (window_cycle == 0)
          swap = 1'b1;
        if (window_cycle == LOAD_CYCLE) begin
          load = 1'b1;
          load_data = next_load;
        end
      end
    end
  endtask

  // the first cycle after reset is window cycle 0
  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
    window_cycle = 0;
    if (schedule_on)
      swap = 1'b1;
    reload_in = 5;
  endtask

  task automatic start(bit with_schedule);
    schedule_on = with_schedule;
    rst_n = 1'b0;
    cv_run_request = 1'b0;
    tick(3);
    cv_run_request = 1'b1;
    reset_for(4);
  endtask

  task automatic load_set(taps_t h, int gi, int gq);
    load = 1'b1;
    load_data = pack_load(h, gi, gq);
  endtask

  function automatic taps_t random_taps(int limit);
    taps_t h;

    foreach (h[k])
      h[k] = 10'(int'($urandom_range(2 * limit)) - limit);
    return h;
  endfunction

  task automatic load_random(int tap_limit, int gain_limit);
    load_set(random_taps(tap_limit), int'($urandom_range(2 * gain_limit)) - gain_limit,
             int'($urandom_range(2 * gain_limit)) - gain_limit);
  endtask

  task automatic wait_term(int target);
    while (model.term != target)
      tick();
  endtask

  // a non-unit active set that uses every tap and both gain parts, swapped in on
  // the running edge phase
  task automatic wide_active_set();
    load_set(taps_of(37, -61, 203, 88, -45, 29), 911, -377);
    tick();
    wait_term(TERM_AT_RESET);
    swap = 1'b1;
    tick();
  endtask

  // tests

  task automatic test_workload();
    taps_t sets [2];
    int    gains [2][2];

    sets[0] = taps_of(-6, 24, 208, 40, -8, -2);
    sets[1] = taps_of(-4, 12, 160, 110, -24, 2);
    gains = '{'{1010, 60}, '{980, -90}};

    source = SRC_TONE;
    start(1'b1);
    for (int w = 0; w < 2; w++) begin
      next_load = pack_load(sets[w], gains[w][0], gains[w][1]);
      tick(WINDOW_CYCLES);
    end
    tick(64);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // no swap after reset, so that the reset values of the sets, the delay line, the
  // pipeline and the edge phase reach the outputs
  task automatic test_reset_hold();
    source = SRC_RANDOM;
    start(1'b0);
    tick(60);

    load_set(taps_of(100, -80, 60, 120, -90, 70), 700, 500);
    tick(40);
    swap = 1'b1;
    tick(40);

    for (int width = 1; width <= 4; width++) begin
      wide_active_set();
      tick(20 + 3 * width);
      reset_for(width);
      tick(45);
    end

    // the shadow set resets too
    load_set(taps_of(-200, 150, 90, -70, 40, 11), -800, 300);
    tick(10);
    reset_for(1);
    tick(10);
    swap = 1'b1;
    tick(40);

    // the earliest new set after reset: load in window cycle 0 and swap in cycle 1,
    // with the band stopped or running around them
    for (int stopped = 0; stopped < 2; stopped++) begin
      wide_active_set();
      tick(12);
      reset_for(1 + stopped);
      band_en = !stopped;
      load_set(taps_of(-150, 170, -190, 210, -230, 250), -1000, 700);
      tick();
      swap = 1'b1;
      tick();
      tick(3);
      band_en = 1'b1;
      tick(30);
    end

    // reset at every edge phase, with a stopped band after some of them
    for (int target = 0; target < 16; target++) begin
      wide_active_set();
      wait_term(target);
      reset_for(1 + target % 3);
      if (target % 4 == 1) begin
        band_en = 1'b0;
        tick(7);
        band_en = 1'b1;
      end
      tick(34);
    end
  endtask

  // random resets in traffic, with loads, swaps and stops around them
  task automatic test_reset_smp();
    source = SRC_RANDOM;
    start(1'b0);
    for (int episode = 0; episode < 40; episode++) begin
      load_random(300, 1500);
      tick(1 + $urandom_range(3));
      if ($urandom_range(1))
        wait_term(TERM_AT_RESET);
      swap = 1'b1;
      tick(5 + $urandom_range(40));
      if ($urandom_range(3) == 0) begin
        band_en = 1'b0;
        tick(1 + $urandom_range(6));
        band_en = 1'b1;
      end
      if ($urandom_range(2) == 0)
        load_random(300, 1500);
      rst_n = 1'b0;
      if ($urandom_range(3) == 0)
        swap = 1'b1;
      if ($urandom_range(3) == 0)
        band_en = 1'b0;
      tick(1 + $urandom_range(4));
      rst_n = 1'b1;
      reload_in = 5;
      if ($urandom_range(2) == 0)
        band_en = 1'b1;
      tick(3 + $urandom_range(30));
      band_en = 1'b1;
    end
    tick(20);
  endtask

  // lone converter resets, released at each write-to-read lag
  task automatic test_reset_cv();
    bit lags_after [8];

    foreach (lags_after[k])
      lags_after[k] = 1'b0;
    source = SRC_RANDOM;
    start(1'b0);
    wide_active_set();
    tick(40);
    for (int release_at = 0; release_at < 16; release_at++) begin
      tick(8 - (cycle % 8) + release_at % 8);
      cv_run_request = 1'b0;
      if (release_at == 11)
        band_en = 1'b0;
      tick(4 + release_at / 8);
      cv_run_request = 1'b1;
      band_en = 1'b1;
      tick(12);
      lags_after[model.lag(rd_index)] = 1'b1;
      tick(20);
      if (release_at == 7) begin
        load_random(200, 1200);
        tick();
        swap = 1'b1;
      end
    end

    // a converter reset across a band reset
    cv_run_request = 1'b0;
    tick(2);
    reset_for(2);
    tick(3);
    cv_run_request = 1'b1;
    tick(40);

    foreach (lags_after[k])
      if (!lags_after[k])
        fail($sformatf("no converter release gave lag %0d", k));
  endtask

  // band gate stops and restarts, with swaps and loads while stopped
  task automatic test_gate();
    source = SRC_RANDOM;
    start(1'b0);
    wide_active_set();
    tick(30);
    for (int stop = 1; stop <= 24; stop++) begin
      // every other stop begins on the running edge phase, so that its swaps keep the
      // edge samples comparable
      if (stop % 2 == 0)
        wait_term(TERM_AT_RESET);
      else
        tick(stop % 5);

      // the gate closes on a swap cycle, with or without a load
      band_en = 1'b0;
      if (stop % 3 == 0)
        swap = 1'b1;
      if (stop % 6 == 3)
        load_random(250, 1300);
      tick(stop);

      // loads and swaps while stopped
      if (stop % 4 == 1)
        load_random(250, 1300);
      if (stop % 4 == 2)
        swap = 1'b1;
      if (stop % 6 == 5) begin
        load_random(250, 1300);
        swap = 1'b1;
      end
      tick(1 + stop % 7);
      band_en = 1'b1;
      tick(3 + stop % 11);
    end

    // single-cycle stops and runs
    for (int k = 0; k < 64; k++) begin
      band_en = $urandom_range(1);
      if ($urandom_range(7) == 0)
        swap = 1'b1;
      if ($urandom_range(7) == 0)
        load_random(250, 1300);
      tick();
    end

    // stops without swaps, so that every edge sample is compared across them
    for (int k = 0; k < 400; k++) begin
      band_en = $urandom_range(2) != 0;
      tick();
    end
    band_en = 1'b1;

    // reset while stopped
    band_en = 1'b0;
    tick(3);
    reset_for(2);
    tick(10);
    band_en = 1'b1;
    tick(40);
  endtask

  // loads and swaps at every phase and in every order
  task automatic test_swaps();
    source = SRC_RANDOM;
    start(1'b0);
    tick(20);
    for (int target = 0; target < 16; target++) begin
      load_random(300, 1600);
      wait_term(target);
      swap = 1'b1;
      tick(17 + target);
    end

    // load and swap in one cycle, then a swap with no load
    load_random(300, 1600);
    swap = 1'b1;
    tick();
    swap = 1'b1;
    tick(30);

    // back-to-back swaps with a new set each cycle
    for (int k = 0; k < 12; k++) begin
      load_random(300, 1600);
      swap = 1'b1;
      tick();
    end
    tick(30);

    // loads every cycle and a swap after
    for (int k = 0; k < 20; k++) begin
      load_random(300, 1600);
      tick();
    end
    swap = 1'b1;
    tick(40);

    // the top's schedule for a while
    schedule_on = 1'b1;
    window_cycle = WINDOW_CYCLES - 40;
    next_load = pack_load(random_taps(200), 1000, 40);
    tick(60);
    schedule_on = 1'b0;
    tick(20);
  endtask

  // full scale through the fir, the gain and each edge sum
  task automatic test_saturate();
    source = SRC_RAILS;
    start(1'b0);
    load_set(taps_of(511, -512, 511, 300, -512, 400), 2047, -2048);
    tick();
    swap = 1'b1;
    tick(200);
    load_set(taps_of(-512, 511, 0, -300, 0, 0), -2048, 1500);
    tick();
    swap = 1'b1;
    tick(200);

    // unit taps and gain pass the peak patterns to the edges
    load_set(unit_taps(), GAIN_UNIT, 0);
    tick();
    swap = 1'b1;
    tick(10);
    for (int upper = 0; upper < 2; upper++)
      for (int shift = 0; shift < 4; shift++) begin
        source = upper ? SRC_UPPER_PEAK : SRC_LOWER_PEAK;
        source_shift = shift;
        tick(48);
      end
    source = SRC_RAILS;
    tick(40);

    for (int part = 0; part < 2; part++) begin
      if (model.fir_saturated[part] == 0)
        fail($sformatf("fir %s never saturated", part ? "Q" : "I"));
      if (model.gain_saturated[part] == 0)
        fail($sformatf("gain %s never saturated", part ? "Q" : "I"));
      for (int upper = 0; upper < 2; upper++)
        if (model.edge_saturated[upper][part] == 0)
          fail($sformatf("%s edge %s never saturated", upper ? "upper" : "lower", part ? "Q" : "I"));
    end
  endtask

  // a converter clock that drifts across the whole cycle, with common releases and
  // index reloads as the top makes them
  task automatic test_phases();
    source = SRC_RANDOM;
    reload_on_release = 1'b1;
    start(1'b1);
    wide_active_set();
    for (int k = 0; k < 6; k++) begin
      tick(400);
      cv_run_request = 1'b0;
      tick(5 + k);
      cv_run_request = 1'b1;
    end
    tick(400);
  endtask

  // results at -2048 read -2047 on the lanes, while the edges sum the -2048
  task automatic test_symmetric_lanes();
    // gain 1900 + j700 gives exactly -2048 in I, Q or both from these samples, unsaturated; the
    // neighbours below them saturate, or give -2047 and -2046
    cplx12_t exact [12] = '{
      '{-1330, -614}, '{-1225, -329}, '{-914, 515}, '{182, -1171}, '{-1183, -668}, '{-1330, -614},
      '{-1329, -614}, '{-1330, -613}, '{-1331, -614}, '{-714, 1058}, '{-808, -806}, '{0, 0}
    };

    source = SRC_LOW;
    start(1'b0);
    tick(400);

    // through a gain that is not unity
    pattern.delete();
    foreach (exact[k])
      pattern.push_back(exact[k]);
    load_set(unit_taps(), 1900, 700);
    tick();
    swap = 1'b1;
    source = SRC_PATTERN;
    tick(150);
    source = SRC_LOW;
    tick(100);

    // through fir taps that give exactly -2048 at unit gain
    pattern = '{'{-1748, -1748}, '{-1748, 300}, '{-1026, -1748}, '{-1747, -1747}, '{-1026, -1026}, '{500, -1026}};
    load_set(taps_of(0, 0, 300, 0, 0, 0), GAIN_UNIT, 0);
    tick();
    swap = 1'b1;
    source = SRC_PATTERN;
    tick(100);
    load_set(taps_of(0, 0, 511, 0, 0, 0), GAIN_UNIT, 0);
    tick();
    swap = 1'b1;
    tick(100);

    // resets of one to four cycles while every result is -2048, also with the band stopped
    pattern = '{'{-2048, -2048}};
    load_set(unit_taps(), GAIN_UNIT, 0);
    tick();
    swap = 1'b1;
    tick(40);
    for (int width = 1; width <= 4; width++) begin
      reset_for(width);
      tick(20 + 3 * width);
    end
    band_en = 1'b0;
    tick(3);
    reset_for(1);
    tick(4);
    band_en = 1'b1;
    tick(30);
    source = SRC_LOW;
    tick(20);
    reset_for(1);
    tick(30);

    // stops, loads and swaps with a saturating set
    for (int k = 0; k < 6; k++) begin
      load_set(random_taps(300), 2047 - 200 * k, 150 * k - 400);
      tick();
      wait_term(TERM_AT_RESET);
      swap = 1'b1;
      tick(20 + k);
      band_en = 1'b0;
      tick(1 + k);
      band_en = 1'b1;
      tick(30);
    end

    $display("results at -2048 on the lanes: I %0d, Q %0d, both %0d", model.minimum_lanes[0],
             model.minimum_lanes[1], model.minimum_both);
    $display("exactly -2048 from the fir: I %0d, Q %0d; from the gain: I %0d, Q %0d; saturated in the gain: I %0d, Q %0d",
             model.minimum_fir[0], model.minimum_fir[1], model.minimum_exact[0], model.minimum_exact[1],
             model.minimum_saturated[0], model.minimum_saturated[1]);
    $display("resets on a -2048 result %0d, first result -2048 after %0d releases, edge samples that take the -2048 %0d",
             model.minimum_at_reset, model.minimum_after_release, model.edges_on_minimum);
    for (int part = 0; part < 2; part++) begin
      if (model.minimum_lanes[part] < 100)
        fail($sformatf("only %0d results at -2048 in %s", model.minimum_lanes[part], part ? "Q" : "I"));
      if (model.minimum_fir[part] == 0 || model.minimum_exact[part] == 0 || model.minimum_saturated[part] == 0)
        fail($sformatf("%s did not reach -2048 exactly in the fir and the gain, and by saturation", part ? "Q" : "I"));
    end
    if (model.minimum_both < 20)
      fail("too few results at -2048 in both parts at once");
    if (model.minimum_at_reset < 5 || model.minimum_after_release < 5)
      fail("the resets did not meet -2048 results on both sides");
    if (model.edges_on_minimum < 10)
      fail("too few edge samples depend on the -2048 results");
  endtask

  // run

  initial begin
    longint watchdog_cycles;

    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      real period_ns = 7.518;
      if ($value$plusargs("period_ns=%f", period_ns))
        period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    end

    // clk_b phase as a share of the cycle, different for every run
    case (test_name)
      "workload": phase_ps = period_ps * 23 / 100;
      "reset_hold": phase_ps = period_ps * 61 / 100;
      "reset_smp": phase_ps = period_ps * 87 / 100;
      "reset_cv": phase_ps = period_ps * 38 / 100;
      "gate": phase_ps = period_ps * 12 / 100;
      "swaps": phase_ps = period_ps * 74 / 100;
      "saturate": phase_ps = period_ps * 49 / 100;
      "symmetric_lanes": phase_ps = period_ps * 66 / 100;
      "phases": begin
        phase_ps = period_ps * 5 / 100;
        drift_ps = period_ps * 850 / 2900;
      end
      default: phase_ps = period_ps / 3;
    endcase
    $display("test %s, clk_smp period %0d ps, clk_b phase %0d ps", test_name, period_ps, phase_ps);

    watchdog_cycles = (test_name == "workload") ? 40000 : 12000;
    fork
      begin
        #(watchdog_cycles * period_ps);
        $display("BENCH FAIL");
        $error("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    join_none

    fork
      sample_clock();
      converter_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_hold": test_reset_hold();
      "reset_smp": test_reset_smp();
      "reset_cv": test_reset_cv();
      "gate": test_gate();
      "swaps": test_swaps();
      "saturate": test_saturate();
      "phases": test_phases();
      "symmetric_lanes": test_symmetric_lanes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(2);

    if (compared == 0)
      fail("no cycle was compared");
    if (edges_seen == 0)
      fail("no edge sample was compared");
    $display("%0d cycles compared, %0d edge samples, %0d edge samples left unchecked after off-phase swaps",
             compared, edges_seen, model.edges_unknown);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
