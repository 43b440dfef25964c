module aligner_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  rc_pkt,
  input  logic        rc_pkt_valid,
  input  logic        rc_pkt_frame,
  output logic [7:0]  rc_side,
  output logic        rc_side_valid,
  output logic        adapt,
  output logic        fetch,
  output logic [3:0]  band_en,
  output logic [3:0]  gain_step,
  output logic [31:0] delay,
  output logic [95:0] gain,
  input  logic [3:1]  lms_write,
  input  logic [31:0] lms_delay,
  input  logic [95:0] lms_gain,
  input  logic [3:0]  cv_run,
  input  logic [3:0]  lane_ok,
  input  logic        rc_valid,
  input  logic [2:0]  rd_index,
  input  logic [2:0]  seam_valid,
  input  logic        seam_lost_set,
  input  logic [31:0] window_count,
  input  logic        fetch_active,
  input  logic [7:0]  fetch_set,
  output logic [59:0] fetch_taps
);

  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        error_pid;
  logic        error_length;
  logic        error_crc;
  logic [31:0] register_data;
  logic        queue_full;
  logic [1:0]  push_slot;
  logic        overrun;
  logic        tap_hit;
  logic        taphalf_error;
  logic        tap_read_done;
  logic [1:0]  tap_done_slot;
  logic [31:0] tap_read_data;

  aligner_pkt_rx u_pkt_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .rc_pkt       (rc_pkt),
    .rc_pkt_valid (rc_pkt_valid),
    .rc_pkt_frame (rc_pkt_frame),
    .write_strobe (write_strobe),
    .read_strobe  (read_strobe),
    .address      (address),
    .write_data   (write_data),
    .error_pid    (error_pid),
    .error_length (error_length),
    .error_crc    (error_crc)
  );

  aligner_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_strobe  (write_strobe),
    .address       (address),
    .write_data    (write_data),
    .read_data     (register_data),
    .count_pid     (error_pid),
    .count_length  (error_length),
    .count_crc     (error_crc),
    .count_overrun (overrun),
    .count_taphalf (taphalf_error),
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
    .window_count  (window_count)
  );

  // a read dropped for a full queue never reaches the table
  aligner_tap_table u_tap_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_strobe  (write_strobe),
    .read_strobe   (read_strobe & ~queue_full),
    .address       (address),
    .write_data    (write_data),
    .read_slot     (push_slot),
    .hit           (tap_hit),
    .taphalf_error (taphalf_error),
    .fetch_active  (fetch_active),
    .fetch_set     (fetch_set),
    .fetch_taps    (fetch_taps),
    .read_done     (tap_read_done),
    .done_slot     (tap_done_slot),
    .read_data     (tap_read_data)
  );

  aligner_resp_tx u_resp_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_strobe   (read_strobe),
    .read_pending  (tap_hit),
    .address       (address),
    .read_data     (register_data),
    .full          (queue_full),
    .push_slot     (push_slot),
    .overrun       (overrun),
    .fill_valid    (tap_read_done),
    .fill_slot     (tap_done_slot),
    .fill_data     (tap_read_data),
    .rc_side       (rc_side),
    .rc_side_valid (rc_side_valid)
  );

endmodule
