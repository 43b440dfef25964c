package aligner_tb_pkg;

  import bsa_model_pkg::*;

  // three-valued predictions of the lane mask
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  localparam int WINDOW_CYCLES = 8192;
  localparam int FETCH_CYCLE = 8000;
  localparam int LMS_CYCLE = 7040;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_WINDOW = 16'h000C;
  localparam logic [15:0] REG_ERR_PID = 16'h0010;
  localparam logic [15:0] REG_ERR_LEN = 16'h0014;
  localparam logic [15:0] REG_ERR_CRC = 16'h0018;
  localparam logic [15:0] REG_ERR_OVERRUN = 16'h001C;
  localparam logic [15:0] REG_ERR_TAPHALF = 16'h0020;

  function automatic logic [15:0] reg_delay(int band);
    return 16'h0040 + 16'(8 * band);
  endfunction

  function automatic logic [15:0] reg_gain(int band);
    return 16'h0044 + 16'(8 * band);
  endfunction

  function automatic logic [15:0] reg_tap_lo(int set);
    return 16'h1000 + 16'(8 * set);
  endfunction

  function automatic logic [15:0] reg_tap_hi(int set);
    return 16'h1004 + 16'(8 * set);
  endfunction

  function automatic logic [31:0] ctrl_value(bit adapt, bit fetch, logic [3:0] band_en, int step);
    return {20'h0, 4'(step), band_en, 2'b00, fetch, adapt};
  endfunction

  function automatic logic [31:0] gain_value(int gi, int gq);
    return {4'h0, 12'(gq), 4'h0, 12'(gi)};
  endfunction

  function automatic int lo_and(int a, int b);
    if (a == NO || b == NO)
      return NO;
    if (a == MAYBE || b == MAYBE)
      return MAYBE;
    return YES;
  endfunction

  // stateless hash, so that every band can index the common source at any delay
  function automatic int unsigned mix32(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int noise(int unsigned seed, longint k, int amplitude);
    int unsigned h;
    h = mix32(seed * 32'h9e3779b9 ^ mix32(32'(k)));
    return int'(h % (2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic cplx12_t cplx(int i, int q);
    cplx12_t z;
    z.i = sat12(i);
    z.q = sat12(q);
    return z;
  endfunction

  // linear-interpolation fractional delay, from 1.0 sample at set 0 to 3.0 at set 255
  function automatic taps_t delay_taps(int set);
    taps_t h;
    int span;
    int whole;
    int part;
    int first;

    span = 255 + 2 * set;
    whole = span / 255;
    part = span % 255;
    foreach (h[k])
      h[k] = '0;
    first = (256 * (255 - part) + 127) / 255;
    h[whole] = 10'(first);
    if (whole < 5)
      h[whole + 1] = 10'(256 - first);
    return h;
  endfunction

  function automatic logic [31:0] taps_lo_word(taps_t h);
    return {2'b00, h[2], h[1], h[0]};
  endfunction

  function automatic logic [31:0] taps_hi_word(taps_t h);
    return {2'b00, h[5], h[4], h[3]};
  endfunction

  function automatic bit taps_equal(taps_t a, taps_t b);
    foreach (a[k])
      if (a[k] != b[k])
        return 0;
    return 1;
  endfunction

  function automatic string cplx_text(cplx12_t z);
    return $sformatf("(%0d,%0d)", z.i, z.q);
  endfunction

  // one band's converter samples against its lanes, to measure latency from the data
  class lane_meter;
    cplx12_t sample [64];
    longint  written [64];
    cplx12_t seen [24];
    longint  launch [24];
    longint  newest;
    int      first_latency;

    function new();
      foreach (sample[k]) begin
        sample[k] = '0;
        written[k] = 0;
      end
      foreach (seen[n]) begin
        seen[n] = '0;
        launch[n] = 0;
      end
      newest = 0;
      first_latency = -1;
    endfunction

    function void record(longint k, cplx12_t x, longint at);
      sample[k % 64] = x;
      written[k % 64] = at;
      newest = k;
    endfunction

    function cplx12_t output_for(longint k, taps_t h, int gi, int gq);
      cplx12_t line [6];
      for (int j = 0; j < 6; j++)
        line[j] = sample[(k - longint'(j)) % 64];
      return lane_sample(apply_gain(fir(line, h), 12'(gi), 12'(gq)));
    endfunction

    // runs of converter samples that give the 24 captured lanes under the set
    function int fits(taps_t h, int gi, int gq, output longint first_k);
      int found;
      bit same;

      found = 0;
      first_k = -1;
      for (longint k = newest - 52; k <= newest - 24; k++) begin
        same = 1'b1;
        for (int n = 0; n < 24 && same; n++)
          if (output_for(k + longint'(n), h, gi, gq) != seen[n])
            same = 1'b0;
        if (same) begin
          found++;
          first_k = k;
        end
      end
      return found;
    endfunction

    // whole cycles from the clk_b edge that wrote a sample to the clk_smp edge that launched it
    function int latency(longint first_k, int n, int period_ps);
      longint age;
      age = launch[n] - written[(first_k + longint'(n)) % 64];
      return int'((age + longint'(period_ps) - 1) / longint'(period_ps));
    endfunction

    // returns an empty string when the lanes fit exactly one run under the active set, at one latency
    // equal to the first measured. With changed set, the set from before the stop must fit no run.
    function string judge(taps_t h, int gi, int gq, bit changed, taps_t old_h, int old_gi, int old_gq,
                          int period_ps, output longint first_k, output int cycles);
      longint old_k;
      int found;

      cycles = -1;
      found = fits(h, gi, gq, first_k);
      if (found != 1)
        return $sformatf("lanes fit %0d runs of samples under the active set", found);
      cycles = latency(first_k, 0, period_ps);
      for (int n = 1; n < 24; n++)
        if (latency(first_k, n, period_ps) != cycles)
          return "latency moved within the measurement";
      if (changed && taps_equal(old_h, h) && old_gi == gi && old_gq == gq)
        return "the set is the same as before, so the swap is not seen";
      if (changed && fits(old_h, old_gi, old_gq, old_k) != 0)
        return "lanes also fit the set from before the stop";
      if (first_latency < 0)
        first_latency = cycles;
      if (cycles != first_latency)
        return $sformatf("latency %0d cycles, first measured %0d", cycles, first_latency);
      return "";
    endfunction
  endclass

endpackage
