package band_tb_pkg;

  import bsa_model_pkg::*;

  localparam int WINDOW_CYCLES = 8192;
  localparam int LOAD_CYCLE = 8004;

  // edge term index of the gain output in window cycle c is (c - 6) mod 16,
  // because edge sample m closes on the lanes at c = 16m + 22. The fir output
  // takes the term of the gain output that it becomes two cycles later.
  localparam int TERM_AT_RESET = 10;
  localparam int TERM_AFTER_SWAP = 11;
  localparam int TERM_FIR_AHEAD = 2;

  function automatic logic [2:0] gray_of(int value);
    logic [2:0] b = 3'(value);

    return b ^ (b >> 1);
  endfunction

  function automatic int binary_of(logic [2:0] gray);
    logic [2:0] b;

    b[2] = gray[2];
    b[1] = gray[2] ^ gray[1];
    b[0] = gray[2] ^ gray[1] ^ gray[0];
    return int'(b);
  endfunction

  function automatic taps_t taps_of(int h0, int h1, int h2, int h3, int h4, int h5);
    taps_t h;

    h[0] = 10'(h0);
    h[1] = 10'(h1);
    h[2] = 10'(h2);
    h[3] = 10'(h3);
    h[4] = 10'(h4);
    h[5] = 10'(h5);
    return h;
  endfunction

  // unsaturated results, for counting saturation
  function automatic longint fir_raw(cplx12_t x [6], taps_t h, bit quadrature);
    longint sum = 0;

    for (int k = 0; k < 6; k++)
      sum += longint'(h[k]) * longint'(quadrature ? x[k].q : x[k].i);
    return (sum + 128) >>> 8;
  endfunction

  function automatic longint gain_raw(cplx12_t y, int gi, int gq, bit quadrature);
    longint yi = longint'(y.i);
    longint yq = longint'(y.q);

    if (quadrature)
      return (yi * gq + yq * gi + 512) >>> 10;
    return (yi * gi - yq * gq + 512) >>> 10;
  endfunction

  function automatic longint edge_raw(cplx12_t z [16], bit upper, bit quadrature);
    longint sum = 0;
    int ri;
    int rq;

    for (int k = 0; k < 16; k++) begin
      rotate13(z[k], k, upper, ri, rq);
      sum += quadrature ? rq : ri;
    end
    return (sum + 8) >>> 4;
  endfunction

  function automatic bit beyond12(longint x);
    return x > 2047 || x < -2048;
  endfunction

  // one partition, cycle by cycle, from the specification
  class band_reference;

    // converter side, clk_b
    cplx12_t    entries [8];
    int         write_index;
    logic [2:0] write_gray;
    bit         running;

    // ungated clk_smp synchronizers
    logic [2:0] gray_stage1;
    logic [2:0] gray_stage2;
    bit         run_stage1;
    bit         run_stage2;

    // read register and delay line
    cplx12_t sample;
    cplx12_t earlier [5];

    // fir stages: products, adder tree, round and saturate
    cplx12_t product_window [6];
    taps_t   product_taps;
    cplx12_t sum_window [6];
    taps_t   sum_taps;
    cplx12_t filtered;

    // gain stages and output register
    cplx12_t gain_input;
    int      gain_input_gi;
    int      gain_input_gq;
    cplx12_t gain_output;
    cplx12_t lane;

    // edge extraction, the upper edge on the gain outputs and the lower edge on
    // the fir outputs, with term the upper edge's index
    int      term;
    cplx12_t span [16];
    bit      span_mixed;
    cplx12_t span_fir [16];
    bit      span_fir_mixed;
    cplx12_t edge_lo;
    cplx12_t edge_hi;
    bit      edge_lo_known;
    bit      edge_hi_known;
    bit      edge_valid;

    // tap and gain registers
    taps_t shadow_taps;
    int    shadow_gi;
    int    shadow_gq;
    taps_t active_taps;
    int    active_gi;
    int    active_gq;

    // saturation seen
    int fir_saturated [2];
    int gain_saturated [2];
    int edge_saturated [2][2];
    int edges_unknown;
    int clock_edges;

    // results at -2048, and edge samples that would differ if their -2048 terms read -2047 as on the lanes
    int  minimum_lanes [2];
    int  minimum_both;
    int  minimum_fir [2];
    int  minimum_exact [2];
    int  minimum_saturated [2];
    int  minimum_at_reset;
    int  minimum_after_release;
    int  edges_on_minimum;
    bit  released;

    function new();
      foreach (entries[e])
        entries[e] = '0;
      write_index = 0;
      write_gray = '0;
      running = 1'b0;
      gray_stage1 = '0;
      gray_stage2 = '0;
      run_stage1 = 1'b0;
      run_stage2 = 1'b0;
      fir_saturated = '{0, 0};
      gain_saturated = '{0, 0};
      edge_saturated = '{'{0, 0}, '{0, 0}};
      edges_unknown = 0;
      clock_edges = 0;
      minimum_lanes = '{0, 0};
      minimum_both = 0;
      minimum_fir = '{0, 0};
      minimum_exact = '{0, 0};
      minimum_saturated = '{0, 0};
      minimum_at_reset = 0;
      minimum_after_release = 0;
      edges_on_minimum = 0;
      released = 1'b0;
      reset_band();
    endfunction

    function void reset_band();
      sample = '0;
      foreach (earlier[k])
        earlier[k] = '0;
      foreach (product_window[k]) begin
        product_window[k] = '0;
        sum_window[k] = '0;
      end
      product_taps = unit_taps();
      sum_taps = unit_taps();
      filtered = '0;
      gain_input = '0;
      gain_input_gi = GAIN_UNIT;
      gain_input_gq = 0;
      gain_output = '0;
      lane = '0;
      term = TERM_AT_RESET;
      foreach (span[k]) begin
        span[k] = '0;
        span_fir[k] = '0;
      end
      span_mixed = 1'b0;
      span_fir_mixed = 1'b0;
      edge_lo = '0;
      edge_hi = '0;
      edge_lo_known = 1'b1;
      edge_hi_known = 1'b1;
      edge_valid = 1'b0;
      shadow_taps = unit_taps();
      shadow_gi = GAIN_UNIT;
      shadow_gq = 0;
      active_taps = unit_taps();
      active_gi = GAIN_UNIT;
      active_gq = 0;
    endfunction

    // rising edge of clk_b, with the converter inputs of the cycle before
    function void converter_edge(bit cv_rst_n, logic [11:0] cv_i, logic [11:0] cv_q);
      if (!cv_rst_n) begin
        foreach (entries[e])
          entries[e] = '0;
        write_index = 0;
        write_gray = '0;
        running = 1'b0;
        return;
      end

      entries[write_index].i = cv_i;
      entries[write_index].q = cv_q;
      write_index = (write_index + 1) % 8;
      write_gray = gray_of(write_index);
      running = 1'b1;
    endfunction

    // rising edge of clk_smp, with the partition inputs of the cycle before
    function void sample_edge(bit rst_n, bit band_en, bit swap, bit load, logic [83:0] load_data,
                              logic [2:0] rd_index);
      if (!rst_n) begin
        if (gain_output.i == 12'sh800 || gain_output.q == 12'sh800)
          minimum_at_reset++;
        released = 1'b1;
        gray_stage1 = '0;
        gray_stage2 = '0;
        run_stage1 = 1'b0;
        run_stage2 = 1'b0;
        reset_band();
        return;
      end

      gray_stage2 = gray_stage1;
      gray_stage1 = write_gray;
      run_stage2 = run_stage1;
      run_stage1 = running;

      if (!(band_en || swap || load))
        return;
      clock_edges++;

      // edges take the gain output and the fir output of this cycle
      span[term] = gain_output;
      span_fir[fir_term()] = filtered;
      edge_valid = term == 15;
      if (fir_term() == 15) begin
        edge_lo = edge_sum(span_fir, 1'b0);
        edge_lo_known = !span_fir_mixed;
        span_fir_mixed = 1'b0;
        if (!edge_lo_known)
          edges_unknown++;
        if (edge_lo_known && differs_at_minimum(span_fir, 1'b0))
          edges_on_minimum++;
        for (int part = 0; part < 2; part++)
          if (beyond12(edge_raw(span_fir, 1'b0, part)))
            edge_saturated[0][part]++;
      end
      if (term == 15) begin
        edge_hi = edge_sum(span, 1'b1);
        edge_hi_known = !span_mixed;
        span_mixed = 1'b0;
        if (!edge_hi_known)
          edges_unknown++;
        if (edge_hi_known && differs_at_minimum(span, 1'b1))
          edges_on_minimum++;
        for (int part = 0; part < 2; part++)
          if (beyond12(edge_raw(span, 1'b1, part)))
            edge_saturated[1][part]++;
      end
      if (swap) begin
        // A swap off the running phase leaves both spans open across the jump. The fir outputs
        // of this cycle and the one before take terms of the new phase, so a lower edge sample
        // that closed in either cycle is cut too.
        if (term != TERM_AT_RESET) begin
          span_mixed = 1'b1;
          span_fir_mixed = 1'b1;
          if (edge_lo_known && (lower_cut_by(1'b1) || fir_term() == 15)) begin
            edge_lo_known = 1'b0;
            edges_unknown++;
          end
        end
        term = TERM_AFTER_SWAP;
      end else begin
        term = (term + 1) % 16;
      end

      // output register and gain
      lane = lane_sample(gain_output);
      count_minimum();
      for (int part = 0; part < 2; part++) begin
        if (beyond12(gain_raw(gain_input, gain_input_gi, gain_input_gq, part)))
          gain_saturated[part]++;
        if (gain_raw(gain_input, gain_input_gi, gain_input_gq, part) == -2048 &&
            !(gain_input_gi == GAIN_UNIT && gain_input_gq == 0))
          minimum_exact[part]++;
        else if (gain_raw(gain_input, gain_input_gi, gain_input_gq, part) < -2048)
          minimum_saturated[part]++;
      end
      gain_output = apply_gain(gain_input, 12'(gain_input_gi), 12'(gain_input_gq));
      gain_input = filtered;
      gain_input_gi = active_gi;
      gain_input_gq = active_gq;

      // fir
      for (int part = 0; part < 2; part++) begin
        if (beyond12(fir_raw(sum_window, sum_taps, part)))
          fir_saturated[part]++;
        if (fir_raw(sum_window, sum_taps, part) == -2048 && taps_to_word(sum_taps) != taps_to_word(unit_taps()))
          minimum_fir[part]++;
      end
      filtered = fir(sum_window, sum_taps);
      sum_window = product_window;
      sum_taps = product_taps;
      product_window[0] = sample;
      for (int k = 1; k < 6; k++)
        product_window[k] = earlier[k-1];
      product_taps = active_taps;
      for (int k = 4; k > 0; k--)
        earlier[k] = earlier[k-1];
      earlier[0] = sample;

      // read register
      sample = entries[rd_index];

      // active set copies the shadow set as it stood in the swap cycle
      if (swap) begin
        active_taps = shadow_taps;
        active_gi = shadow_gi;
        active_gq = shadow_gq;
      end
      if (load) begin
        shadow_taps = word_to_taps({4'h0, load_data[59:0]});
        shadow_gi = int'(signed'(load_data[71:60]));
        shadow_gq = int'(signed'(load_data[83:72]));
      end
    endfunction

    function void count_minimum();
      if (gain_output.i == 12'sh800)
        minimum_lanes[0]++;
      if (gain_output.q == 12'sh800)
        minimum_lanes[1]++;
      if (gain_output.i == 12'sh800 && gain_output.q == 12'sh800)
        minimum_both++;
      if (released && gain_output != '0) begin
        released = 1'b0;
        if (gain_output.i == 12'sh800 || gain_output.q == 12'sh800)
          minimum_after_release++;
      end
    endfunction

    function int fir_term();
      return (term + TERM_FIR_AHEAD) % 16;
    endfunction

    // a swap in this cycle, off the running phase, cuts the lower edge sample that closed in the cycle before
    function bit lower_cut_by(bit swap_now);
      return swap_now && term != TERM_AT_RESET && fir_term() == 0;
    endfunction

    // the edge sample would differ if its -2048 terms were taken as -2047, as the lanes carry them
    function bit differs_at_minimum(cplx12_t terms [16], bit upper);
      cplx12_t lanes [16];

      foreach (terms[k])
        lanes[k] = lane_sample(terms[k]);
      return edge_sum(lanes, upper) != edge_sum(terms, upper);
    endfunction

    function int wr_ptr_sync();
      return binary_of(gray_stage2);
    endfunction

    function int lag(logic [2:0] rd_index);
      return (wr_ptr_sync() - int'(rd_index) + 8) % 8;
    endfunction
  endclass

endpackage
