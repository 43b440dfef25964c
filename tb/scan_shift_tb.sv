module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = TOP_LEVEL ? 16 : 2;
  localparam int EXTRA_BITS = 32;

  logic              clk_scan;
  logic              clk_func;
  logic              test_mode;
  logic              scan_en;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                scan_half;
  int                func_half;
  int                chains;
  int                drop_scan_en;
  int                max_length;
  int                pattern_bits;
  int                cycles;
  int                expected [CHAINS];
  bit                invert [CHAINS];
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // level under test
  // the partition takes the scan clock on both of its clock pins, as the
  // scan muxes of the top give it in shift
  if (TOP_LEVEL) begin : g_top
    aligner dut (
      .clk_smp       (clk_func),
      .rst_n         (rst_n),
      .clk_b0        (clk_func),
      .clk_b1        (clk_func),
      .clk_b2        (clk_func),
      .clk_b3        (clk_func),
      .cv0_rst_n     (1'b1),
      .cv1_rst_n     (1'b1),
      .cv2_rst_n     (1'b1),
      .cv3_rst_n     (1'b1),
      .cv0_i         (12'd0),
      .cv0_q         (12'd0),
      .cv1_i         (12'd0),
      .cv1_q         (12'd0),
      .cv2_i         (12'd0),
      .cv2_q         (12'd0),
      .cv3_i         (12'd0),
      .cv3_q         (12'd0),
      .rc_data       (),
      .rc_valid      (),
      .rc_side       (),
      .rc_side_valid (),
      .rc_pkt        (8'd0),
      .rc_pkt_valid  (1'b0),
      .rc_pkt_frame  (1'b0),
      .clk_scan      (clk_scan),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_band
    band dut (
      .clk_smp     (clk_scan),
      .clk_b       (clk_scan),
      .rst_n       (rst_n),
      .cv_rst_n    (1'b1),
      .cv_i        (12'd0),
      .cv_q        (12'd0),
      .rd_index    (3'd0),
      .band_en     (1'b0),
      .swap        (1'b0),
      .load        (1'b0),
      .load_data   (84'd0),
      .lane_i      (),
      .lane_q      (),
      .edge_lo_i   (),
      .edge_lo_q   (),
      .edge_hi_i   (),
      .edge_hi_q   (),
      .edge_valid  (),
      .wr_ptr_sync (),
      .cv_run      (),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // settings
  initial begin
    if (!$value$plusargs("scan_period_ps=%d", scan_half)) scan_half = 40000;
    if (!$value$plusargs("func_period_ps=%d", func_half)) func_half = 7518;
    scan_half = scan_half / 2;
    func_half = func_half / 2;
    if (!$value$plusargs("chains=%d", chains)) chains = -1;
    // a bad input for the scan_en assertion
    if (!$value$plusargs("drop_scan_en=%d", drop_scan_en)) drop_scan_en = -1;
    max_length = 600;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) value = -1;
      expected[chain] = value;
      if (value > max_length) max_length = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) value = 0;
      invert[chain] = value != 0;
    end
  end

  // functional clocks
  // they run in shift too, so a scan mux that passes the wrong clock shows
  initial begin
    clk_func = 1'b0;
    #1;
    forever #(func_half) clk_func = ~clk_func;
  end

  function automatic logic pattern_bit(int chain, int cycle);
    logic [3:0] lead;
    lead = 4'b1100;
    if (cycle < 8) return lead[cycle % 4];
    pattern_bit = state[chain][0];
    state[chain] = {1'b0, state[chain][31:1]} ^ (state[chain][0] ? 32'h80200003 : 32'h0);
  endfunction

  function automatic bit pattern_seen(int chain, int delay);
    for (int cycle = 0; cycle < pattern_bits; cycle++) begin
      if (seen[cycle + delay][chain] !== (sent[cycle][chain] ^ invert[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // shift-mode timing leaves out the hold checks on the functional D pins
  // of the capture fifo crossing, which hold only while scan_en is high
  always @(posedge clk_scan) begin
    assert (scan_en === 1'b1)
      else $error("SCAN SHIFT ERROR: scan_en low at a clk_scan edge");
  end

  // shift
  // the bench makes the scan clock itself, so each bit is driven and each
  // output sampled in the low phase, half a phase away from either edge
  initial begin
    int failures;
    clk_scan  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    scan_in   = '0;
    #2;

    if (chains != CHAINS) begin
      $display("SCAN SHIFT ERROR: the trace gives %0d chains, the level has %0d scan inputs", chains, CHAINS);
      $fatal(1);
    end
    pattern_bits = max_length + EXTRA_BITS;
    cycles = pattern_bits + max_length + 1;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(scan_half / 2);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = pattern_bit(chain, cycle);
      scan_in = sent[cycle];
      scan_en = cycle != drop_scan_en;
      #(scan_half - scan_half / 2);
      clk_scan = 1'b1;
      #(scan_half);
      clk_scan = 1'b0;
    end

    // delay at which the whole pattern comes out
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int unknown;
      measured = -1;
      for (int delay = 0; delay <= max_length && measured < 0; delay++) begin
        if (pattern_seen(chain, delay)) measured = delay;
      end
      if (measured >= 0) begin
        $display("SCAN SHIFT chain %0d measured %0d", chain, measured);
      end else begin
        unknown = 0;
        for (int cycle = max_length; cycle < cycles; cycle++) begin
          if ($isunknown(seen[cycle][chain])) unknown++;
        end
        $display("SCAN SHIFT chain %0d measured none (%0d unknown bits in the last %0d)",
                 chain, unknown, cycles - max_length);
      end
      if (measured != expected[chain]) failures++;
    end
    $display("SCAN SHIFT END %0d cycles, %0d chains differ from the trace", cycles, failures);
    $finish;
  end

endmodule
