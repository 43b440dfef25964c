module band #(
  parameter int FIR_TAPS = 6
) (
  input  logic        clk_smp,
  input  logic        clk_b,
  input  logic        rst_n,
  input  logic        cv_rst_n,
  input  logic [11:0] cv_i,
  input  logic [11:0] cv_q,
  input  logic [2:0]  rd_index,
  input  logic        band_en,
  input  logic        swap,
  input  logic        load,
  input  logic [83:0] load_data,
  output logic [11:0] lane_i,
  output logic [11:0] lane_q,
  output logic [11:0] edge_lo_i,
  output logic [11:0] edge_lo_q,
  output logic [11:0] edge_hi_i,
  output logic [11:0] edge_hi_q,
  output logic        edge_valid,
  output logic [2:0]  wr_ptr_sync,
  output logic        cv_run,
  input  logic        test_mode,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic                   band_enable;
  logic                   clk_band;
  logic signed [11:0]     sample_i;
  logic signed [11:0]     sample_q;
  logic [FIR_TAPS*10-1:0] taps;
  logic signed [11:0]     gain_i;
  logic signed [11:0]     gain_q;
  logic signed [11:0]     filtered_i;
  logic signed [11:0]     filtered_q;
  logic signed [11:0]     result_i;
  logic signed [11:0]     result_q;

  assign scan_out = 2'b00;

  // band gate
  assign band_enable = band_en | swap | load | ~rst_n;

  bsa_clock_gate u_band_gate (
    .clk         (clk_smp),
    .enable      (band_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_band)
  );

  // capture fifo
  band_capture_fifo u_fifo (
    .clk_b       (clk_b),
    .cv_rst_n    (cv_rst_n),
    .cv_i        (cv_i),
    .cv_q        (cv_q),
    .clk_smp     (clk_smp),
    .clk_band    (clk_band),
    .rst_n       (rst_n),
    .rd_index    (rd_index),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .wr_ptr_sync (wr_ptr_sync),
    .cv_run      (cv_run)
  );

  // tap and gain registers
  band_taps #(
    .FIR_TAPS (FIR_TAPS)
  ) u_taps (
    .clk       (clk_band),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .swap      (swap),
    .load      (load),
    .load_data (load_data),
    .taps      (taps),
    .gain_i    (gain_i),
    .gain_q    (gain_q)
  );

  // fractional delay
  band_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_i (
    .clk      (clk_band),
    .rst_n    (rst_n),
    .sample   (sample_i),
    .taps     (taps),
    .filtered (filtered_i)
  );

  band_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_q (
    .clk      (clk_band),
    .rst_n    (rst_n),
    .sample   (sample_q),
    .taps     (taps),
    .filtered (filtered_q)
  );

  // complex gain
  band_gain u_gain (
    .clk      (clk_band),
    .rst_n    (rst_n),
    .sample_i (filtered_i),
    .sample_q (filtered_q),
    .gain_i   (gain_i),
    .gain_q   (gain_q),
    .result_i (result_i),
    .result_q (result_q)
  );

  // output register
  // -2048 has no negative in 12 bits and the recombiner negates a flipped band,
  // so a lane sends -2047 in its place. The edges keep -2048.
  always_ff @(posedge clk_band) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
    end else begin
      lane_i <= {result_i[11:1], result_i[0] | (result_i[11] & ~|result_i[10:1])};
      lane_q <= {result_q[11:1], result_q[0] | (result_q[11] & ~|result_q[10:1])};
    end
  end

  // edge extraction
  band_edges u_edges (
    .clk        (clk_band),
    .rst_n      (rst_n),
    .swap       (swap),
    .filtered_i (filtered_i),
    .filtered_q (filtered_q),
    .sample_i   (result_i),
    .sample_q   (result_q),
    .edge_lo_i  (edge_lo_i),
    .edge_lo_q  (edge_lo_q),
    .edge_hi_i  (edge_hi_i),
    .edge_hi_q  (edge_hi_q),
    .edge_valid (edge_valid)
  );

endmodule
