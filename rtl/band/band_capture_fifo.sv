module band_capture_fifo (
  input  logic               clk_b,
  input  logic               cv_rst_n,
  input  logic [11:0]        cv_i,
  input  logic [11:0]        cv_q,
  input  logic               clk_smp,
  input  logic               clk_band,
  input  logic               rst_n,
  input  logic [2:0]         rd_index,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic [2:0]         wr_ptr_sync,
  output logic               cv_run
);

  logic [23:0] entries [8];
  logic [2:0]  write_index;
  logic [2:0]  next_index;
  logic [2:0]  write_gray;
  logic        running;
  logic [2:0]  gray_sync;

  // write side
  assign next_index = write_index + 3'd1;

  always_ff @(posedge clk_b) begin
    if (!cv_rst_n) begin
      for (int e = 0; e < 8; e++) begin
        entries[e] <= '0;
      end
      write_index <= '0;
      write_gray <= '0;
      running <= 1'b0;
    end else begin
      entries[write_index] <= {cv_q, cv_i};
      write_index <= next_index;
      write_gray <= next_index ^ (next_index >> 1);
      running <= 1'b1;
    end
  end

  // synchronizers on ungated clk_smp
  bsa_sync2 #(
    .WIDTH (3)
  ) u_sync_wr_ptr (
    .clk      (clk_smp),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (gray_sync)
  );

  bsa_sync2 #(
    .WIDTH (1)
  ) u_sync_cv_run (
    .clk      (clk_smp),
    .rst_n    (rst_n),
    .async_in (running),
    .sync_out (cv_run)
  );

  assign wr_ptr_sync[2] = gray_sync[2];
  assign wr_ptr_sync[1] = gray_sync[2] ^ gray_sync[1];
  assign wr_ptr_sync[0] = gray_sync[2] ^ gray_sync[1] ^ gray_sync[0];

  // read register
  // the entries are clk_b registers read here without a synchronizer. The common
  // read index stays 2 to 5 cycles behind the write, and the path is timed with a
  // max delay rather than a clock relation.
  always_ff @(posedge clk_band) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= entries[rd_index][11:0];
      sample_q <= entries[rd_index][23:12];
    end
  end

endmodule
