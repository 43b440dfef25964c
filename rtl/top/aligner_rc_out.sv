module aligner_rc_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  band_en,
  input  logic [3:0]  cv_run,
  input  logic [3:0]  lane_ok,
  input  logic        index_ok,
  input  logic [95:0] lanes,
  output logic [3:0]  lane_open,
  output logic [95:0] rc_data,
  output logic        rc_valid
);

  logic [3:0] good;
  logic [3:0] good_run [4];
  logic [3:0] open_next;
  logic [3:0] index_run;
  logic       valid_next;

  assign good = band_en & cv_run & lane_ok & {4{index_ok}};

  // good cycles in a row, saturating at 15
  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      if (!rst_n) begin
        good_run[band] <= 4'd0;
      end else if (!good[band]) begin
        good_run[band] <= 4'd0;
      end else if (good_run[band] != 4'd15) begin
        good_run[band] <= good_run[band] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_run <= 4'd0;
    end else if (!index_ok) begin
      index_run <= 4'd0;
    end else if (index_run != 4'd15) begin
      index_run <= index_run + 4'd1;
    end
  end

  // the next rc_data cycle is open after 16 good cycles, counting this one
  always_comb begin
    for (int band = 0; band < 4; band++) begin
      open_next[band] = good[band] & (good_run[band] == 4'd15);
    end
  end

  assign valid_next = index_ok & (index_run == 4'd15);

  // recombiner port registers
  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      if (!rst_n) begin
        rc_data[24*band+:24] <= '0;
      end else if (open_next[band]) begin
        rc_data[24*band+:24] <= lanes[24*band+:24];
      end else begin
        rc_data[24*band+:24] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= 4'b0000;
      rc_valid  <= 1'b0;
    end else begin
      lane_open <= open_next;
      rc_valid  <= valid_next;
    end
  end

endmodule
