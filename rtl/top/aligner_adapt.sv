module aligner_adapt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [12:0] cycle,
  input  logic        window_parity,
  input  logic        adapt,
  input  logic [3:0]  gain_step,
  input  logic [3:0]  lane_open,
  input  logic [95:0] edge_lo,
  input  logic [95:0] edge_hi,
  input  logic [3:0]  edge_valid,
  input  logic [31:0] delay,
  input  logic [95:0] gain,
  output logic [3:1]  lms_write,
  output logic [31:0] lms_delay,
  output logic [95:0] lms_gain,
  output logic [2:0]  seam_valid,
  output logic        seam_lost_set
);

  logic                history_run;
  logic                correlator_run;
  logic                history_enable;
  logic                correlator_enable;
  logic                history_clk;
  logic                correlator_clk;
  logic                read_en;
  logic [1:0]          read_seam;
  logic [7:0]          read_addr;
  logic [47:0]         read_a;
  logic [47:0]         read_b;
  logic [2:0]          seam_ready;
  logic signed [33:0]  sum_re;
  logic signed [33:0]  sum_im;
  logic [3:0]          pass;
  logic [3:0]          result_step;

  // gate enables
  // the enables are flops and follow adapt one cycle late; no window touched by
  // the lag reaches the lms, because the stream valid bits clear whenever adapt is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_run    <= 1'b1;
      correlator_run <= 1'b1;
    end else begin
      history_run    <= adapt;
      correlator_run <= adapt & (cycle >= 13'd63) & (cycle <= 13'd7046);
    end
  end

  // rst_n is itself a flop, so the gates open from the first reset cycle
  assign history_enable    = history_run | ~rst_n;
  assign correlator_enable = correlator_run | ~rst_n;

  bsa_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  bsa_clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      (correlator_enable),
    .test_enable (test_mode),
    .gated_clk   (correlator_clk)
  );

  aligner_history u_history (
    .clk           (clk),
    .history_clk   (history_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cycle         (cycle),
    .window_parity (window_parity),
    .adapt         (adapt),
    .lane_open     (lane_open),
    .edge_lo       (edge_lo),
    .edge_hi       (edge_hi),
    .edge_valid    (edge_valid),
    .read_en       (read_en),
    .read_seam     (read_seam),
    .read_addr     (read_addr),
    .read_a        (read_a),
    .read_b        (read_b),
    .seam_ready    (seam_ready)
  );

  aligner_correlator u_correlator (
    .clk            (clk),
    .correlator_clk (correlator_clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .read_en        (read_en),
    .read_seam      (read_seam),
    .read_addr      (read_addr),
    .read_a         (read_a),
    .read_b         (read_b),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .pass           (pass),
    .result_step    (result_step)
  );

  aligner_lms u_lms (
    .clk            (clk),
    .correlator_clk (correlator_clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .adapt          (adapt),
    .gain_step      (gain_step),
    .seam_ready     (seam_ready),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .pass           (pass),
    .result_step    (result_step),
    .delay          (delay),
    .gain           (gain),
    .lms_write      (lms_write),
    .lms_delay      (lms_delay),
    .lms_gain       (lms_gain),
    .seam_valid     (seam_valid),
    .seam_lost_set  (seam_lost_set)
  );

endmodule
