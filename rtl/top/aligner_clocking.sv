module aligner_clocking (
  input  logic       clk_smp,
  input  logic       clk_b0,
  input  logic       clk_b1,
  input  logic       clk_b2,
  input  logic       clk_b3,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       rst_n,
  output logic       clk,
  output logic [3:0] clk_b,
  output logic       top_rst_n,
  output logic [3:0] band_rst_n
);

  logic reset_sync;

  // scan muxes at the clock entries
  bsa_clock_mux u_smp_mux (
    .func_clk  (clk_smp),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  bsa_clock_mux u_b0_mux (
    .func_clk  (clk_b0),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_b[0])
  );

  bsa_clock_mux u_b1_mux (
    .func_clk  (clk_b1),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_b[1])
  );

  bsa_clock_mux u_b2_mux (
    .func_clk  (clk_b2),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_b[2])
  );

  bsa_clock_mux u_b3_mux (
    .func_clk  (clk_b3),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_b[3])
  );

  // the raw reset is the data of its own synchronizer, which therefore has no reset
  bsa_sync2 #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reset_sync)
  );

  // region resets, all released on one edge
  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      top_rst_n  <= 1'b0;
      band_rst_n <= 4'b0000;
    end else begin
      top_rst_n  <= 1'b1;
      band_rst_n <= 4'b1111;
    end
  end

endmodule
