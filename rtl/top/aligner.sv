module aligner (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        clk_b0,
  input  logic        clk_b1,
  input  logic        clk_b2,
  input  logic        clk_b3,
  input  logic        cv0_rst_n,
  input  logic        cv1_rst_n,
  input  logic        cv2_rst_n,
  input  logic        cv3_rst_n,
  input  logic [11:0] cv0_i,
  input  logic [11:0] cv0_q,
  input  logic [11:0] cv1_i,
  input  logic [11:0] cv1_q,
  input  logic [11:0] cv2_i,
  input  logic [11:0] cv2_q,
  input  logic [11:0] cv3_i,
  input  logic [11:0] cv3_q,
  output logic [95:0] rc_data,
  output logic        rc_valid,
  output logic [7:0]  rc_side,
  output logic        rc_side_valid,
  input  logic [7:0]  rc_pkt,
  input  logic        rc_pkt_valid,
  input  logic        rc_pkt_frame,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains 8 to 15 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic        clk;
  logic [3:0]  clk_b;
  logic        top_rst_n;
  logic [3:0]  band_rst_n;
  logic [12:0] cycle;
  logic [31:0] window_count;
  logic        window_parity;
  logic        swap;
  logic        adapt;
  logic        fetch;
  logic [3:0]  band_en;
  logic [3:0]  gain_step;
  logic [31:0] delay;
  logic [95:0] gain;
  logic [3:1]  lms_write;
  logic [31:0] lms_delay;
  logic [95:0] lms_gain;
  logic [2:0]  seam_valid;
  logic        seam_lost_set;
  logic        fetch_active;
  logic [7:0]  fetch_set;
  logic [59:0] fetch_taps;
  logic [3:0]  load;
  logic [83:0] load_data;
  logic [2:0]  rd_index;
  logic [3:0]  lane_ok;
  logic        index_ok;
  logic [3:0]  lane_open;
  logic [3:0]  cv_run;
  logic [11:0] wr_ptr_sync;
  logic [95:0] lanes;
  logic [95:0] edge_lo;
  logic [95:0] edge_hi;
  logic [3:0]  edge_valid;
  logic [7:0]  pkt;
  logic        pkt_valid;
  logic        pkt_frame;
  logic [7:0]  side;
  logic        side_valid;

  assign scan_out[15:8] = 8'h00;

  // clocks and region resets
  aligner_clocking u_clocking (
    .clk_smp    (clk_smp),
    .clk_b0     (clk_b0),
    .clk_b1     (clk_b1),
    .clk_b2     (clk_b2),
    .clk_b3     (clk_b3),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .clk        (clk),
    .clk_b      (clk_b),
    .top_rst_n  (top_rst_n),
    .band_rst_n (band_rst_n)
  );

  // window schedule
  aligner_window u_window (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .cycle         (cycle),
    .window_count  (window_count),
    .window_parity (window_parity),
    .swap          (swap)
  );

  // common read index
  aligner_read_index u_read_index (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .cv_run      (cv_run),
    .wr_ptr_sync (wr_ptr_sync),
    .rd_index    (rd_index),
    .lane_ok     (lane_ok),
    .index_ok    (index_ok)
  );

  // tap fetch and shadow loads
  aligner_tap_fetch u_tap_fetch (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .cycle        (cycle),
    .fetch        (fetch),
    .delay        (delay),
    .gain         (gain),
    .fetch_taps   (fetch_taps),
    .fetch_active (fetch_active),
    .fetch_set    (fetch_set),
    .load         (load),
    .load_data    (load_data)
  );

  // recombiner port registers of the packet lane and the sideband
  aligner_rc_port u_rc_port (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .rc_pkt        (rc_pkt),
    .rc_pkt_valid  (rc_pkt_valid),
    .rc_pkt_frame  (rc_pkt_frame),
    .pkt           (pkt),
    .pkt_valid     (pkt_valid),
    .pkt_frame     (pkt_frame),
    .side          (side),
    .side_valid    (side_valid),
    .rc_side       (rc_side),
    .rc_side_valid (rc_side_valid)
  );

  // configuration port and tap table
  aligner_config u_config (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .test_mode     (test_mode),
    .rc_pkt        (pkt),
    .rc_pkt_valid  (pkt_valid),
    .rc_pkt_frame  (pkt_frame),
    .rc_side       (side),
    .rc_side_valid (side_valid),
    .adapt         (adapt),
    .fetch         (fetch),
    .band_en       (band_en),
    .gain_step     (gain_step),
    .delay         (delay),
    .gain          (gain),
    .lms_write     (lms_write),
    .lms_delay     (lms_delay),
    .lms_gain      (lms_gain),
    .cv_run        (cv_run),
    .lane_ok       (lane_ok),
    .rc_valid      (rc_valid),
    .rd_index      (rd_index),
    .seam_valid    (seam_valid),
    .seam_lost_set (seam_lost_set),
    .window_count  (window_count),
    .fetch_active  (fetch_active),
    .fetch_set     (fetch_set),
    .fetch_taps    (fetch_taps)
  );

  // history, correlator and lms
  aligner_adapt u_adapt (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .test_mode     (test_mode),
    .cycle         (cycle),
    .window_parity (window_parity),
    .adapt         (adapt),
    .gain_step     (gain_step),
    .lane_open     (lane_open),
    .edge_lo       (edge_lo),
    .edge_hi       (edge_hi),
    .edge_valid    (edge_valid),
    .delay         (delay),
    .gain          (gain),
    .lms_write     (lms_write),
    .lms_delay     (lms_delay),
    .lms_gain      (lms_gain),
    .seam_valid    (seam_valid),
    .seam_lost_set (seam_lost_set)
  );

  // recombiner port
  aligner_rc_out u_rc_out (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .band_en   (band_en),
    .cv_run    (cv_run),
    .lane_ok   (lane_ok),
    .index_ok  (index_ok),
    .lanes     (lanes),
    .lane_open (lane_open),
    .rc_data   (rc_data),
    .rc_valid  (rc_valid)
  );

  // partitions
  band u_band0 (
    .clk_smp     (clk),
    .clk_b       (clk_b[0]),
    .rst_n       (band_rst_n[0]),
    .cv_rst_n    (cv0_rst_n),
    .cv_i        (cv0_i),
    .cv_q        (cv0_q),
    .rd_index    (rd_index),
    .band_en     (band_en[0]),
    .swap        (swap),
    .load        (load[0]),
    .load_data   (load_data),
    .lane_i      (lanes[23:12]),
    .lane_q      (lanes[11:0]),
    .edge_lo_i   (edge_lo[11:0]),
    .edge_lo_q   (edge_lo[23:12]),
    .edge_hi_i   (edge_hi[11:0]),
    .edge_hi_q   (edge_hi[23:12]),
    .edge_valid  (edge_valid[0]),
    .wr_ptr_sync (wr_ptr_sync[2:0]),
    .cv_run      (cv_run[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  band u_band1 (
    .clk_smp     (clk),
    .clk_b       (clk_b[1]),
    .rst_n       (band_rst_n[1]),
    .cv_rst_n    (cv1_rst_n),
    .cv_i        (cv1_i),
    .cv_q        (cv1_q),
    .rd_index    (rd_index),
    .band_en     (band_en[1]),
    .swap        (swap),
    .load        (load[1]),
    .load_data   (load_data),
    .lane_i      (lanes[47:36]),
    .lane_q      (lanes[35:24]),
    .edge_lo_i   (edge_lo[35:24]),
    .edge_lo_q   (edge_lo[47:36]),
    .edge_hi_i   (edge_hi[35:24]),
    .edge_hi_q   (edge_hi[47:36]),
    .edge_valid  (edge_valid[1]),
    .wr_ptr_sync (wr_ptr_sync[5:3]),
    .cv_run      (cv_run[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  band u_band2 (
    .clk_smp     (clk),
    .clk_b       (clk_b[2]),
    .rst_n       (band_rst_n[2]),
    .cv_rst_n    (cv2_rst_n),
    .cv_i        (cv2_i),
    .cv_q        (cv2_q),
    .rd_index    (rd_index),
    .band_en     (band_en[2]),
    .swap        (swap),
    .load        (load[2]),
    .load_data   (load_data),
    .lane_i      (lanes[71:60]),
    .lane_q      (lanes[59:48]),
    .edge_lo_i   (edge_lo[59:48]),
    .edge_lo_q   (edge_lo[71:60]),
    .edge_hi_i   (edge_hi[59:48]),
    .edge_hi_q   (edge_hi[71:60]),
    .edge_valid  (edge_valid[2]),
    .wr_ptr_sync (wr_ptr_sync[8:6]),
    .cv_run      (cv_run[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  band u_band3 (
    .clk_smp     (clk),
    .clk_b       (clk_b[3]),
    .rst_n       (band_rst_n[3]),
    .cv_rst_n    (cv3_rst_n),
    .cv_i        (cv3_i),
    .cv_q        (cv3_q),
    .rd_index    (rd_index),
    .band_en     (band_en[3]),
    .swap        (swap),
    .load        (load[3]),
    .load_data   (load_data),
    .lane_i      (lanes[95:84]),
    .lane_q      (lanes[83:72]),
    .edge_lo_i   (edge_lo[83:72]),
    .edge_lo_q   (edge_lo[95:84]),
    .edge_hi_i   (edge_hi[83:72]),
    .edge_hi_q   (edge_hi[95:84]),
    .edge_valid  (edge_valid[3]),
    .wr_ptr_sync (wr_ptr_sync[11:9]),
    .cv_run      (cv_run[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

endmodule
