module aligner_read_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cv_run,
  input  logic [11:0] wr_ptr_sync,
  output logic [2:0]  rd_index,
  output logic [3:0]  lane_ok,
  output logic        index_ok
);

  logic [2:0] startup;
  logic       startup_load_pending;
  logic       flags_valid;
  logic       all_low_seen;
  logic       common_release;
  logic [2:0] release_wait;
  logic       any_run;
  logic       load;
  logic [2:0] reference_ptr;
  logic [2:0] index_next;
  logic [3:0] run_last;
  logic [3:0] lone_wait [4];
  logic [3:0] evaluate;
  logic [2:0] lag [4];

  // cycles since reset ended, saturating at 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 3'd0;
    end else if (startup != 3'd4) begin
      startup <= startup + 3'd1;
    end
  end

  // the partition synchronizers refill for two cycles after reset, so their flags are ignored until then
  assign flags_valid = (startup >= 3'd2);

  // common converter release
  assign common_release = all_low_seen & (&cv_run);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_low_seen <= 1'b0;
    end else if (flags_valid & ~(|cv_run)) begin
      all_low_seen <= 1'b1;
    end else if (common_release) begin
      all_low_seen <= 1'b0;
    end
  end

  // load countdown after a common release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_wait <= 3'd0;
    end else if (common_release) begin
      release_wait <= 3'd4;
    end else if (release_wait != 3'd0) begin
      release_wait <= release_wait - 3'd1;
    end
  end

  // first load after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_load_pending <= 1'b1;
    end else if ((startup == 3'd4) & any_run) begin
      startup_load_pending <= 1'b0;
    end
  end

  assign any_run = |cv_run;

  assign load = any_run & ((startup_load_pending & (startup == 3'd4)) | (release_wait == 3'd1));

  // reference band is the lowest-numbered running band
  always_comb begin
    reference_ptr = wr_ptr_sync[11:9];
    if (cv_run[2]) begin
      reference_ptr = wr_ptr_sync[8:6];
    end
    if (cv_run[1]) begin
      reference_ptr = wr_ptr_sync[5:3];
    end
    if (cv_run[0]) begin
      reference_ptr = wr_ptr_sync[2:0];
    end
  end

  // common read index
  assign index_next = load ? (reference_ptr - 3'd1) : (rd_index + 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_index <= 3'd0;
    end else begin
      rd_index <= index_next;
    end
  end

  // index_ok rises with the first use of the loaded index
  // a load made while a release countdown runs leaves it low, because the countdown's own load follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_ok <= 1'b0;
    end else if (common_release) begin
      index_ok <= 1'b0;
    end else if (load & (release_wait <= 3'd1)) begin
      index_ok <= 1'b1;
    end
  end

  // lone releases, evaluated 4 cycles after each rise of a running flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last <= 4'b0000;
    end else begin
      run_last <= cv_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_wait[0] <= 4'b0000;
      lone_wait[1] <= 4'b0000;
      lone_wait[2] <= 4'b0000;
      lone_wait[3] <= 4'b0000;
    end else begin
      lone_wait[0] <= cv_run & ~run_last & {4{startup >= 3'd3}};
      lone_wait[1] <= lone_wait[0];
      lone_wait[2] <= lone_wait[1];
      lone_wait[3] <= lone_wait[2];
    end
  end

  assign evaluate = lone_wait[3] | {4{load}};

  // measured lags against the index used in the next cycle
  assign lag[0] = wr_ptr_sync[2:0] - index_next;
  assign lag[1] = wr_ptr_sync[5:3] - index_next;
  assign lag[2] = wr_ptr_sync[8:6] - index_next;
  assign lag[3] = wr_ptr_sync[11:9] - index_next;

  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      if (!rst_n) begin
        lane_ok[band] <= 1'b0;
      end else if (!cv_run[band]) begin
        lane_ok[band] <= 1'b0;
      end else if (evaluate[band]) begin
        lane_ok[band] <= (lag[band] <= 3'd3);
      end
    end
  end

endmodule
