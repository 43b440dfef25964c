module aligner_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_strobe,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        count_pid,
  input  logic        count_length,
  input  logic        count_crc,
  input  logic        count_overrun,
  input  logic        count_taphalf,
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
  input  logic [31:0] window_count
);

  localparam logic [31:0] ID_VALUE = 32'h4253_4131;

  logic [4:0]  counter_increment;
  logic [4:0]  counter_clear;
  logic [4:0][15:0] counter;
  logic [3:0]  delay_select;
  logic [3:0]  gain_select;
  logic [3:0]  lms_load;
  logic [3:1]  hold;
  logic        seam_lost;
  logic        unused_bits;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      fetch <= 1'b0;
      band_en <= 4'hF;
      gain_step <= 4'd4;
      hold <= 3'd0;
    end else if (write_strobe && address == 16'h0004) begin
      adapt <= write_data[0];
      fetch <= write_data[1];
      band_en <= write_data[7:4];
      gain_step <= write_data[11:8];
      hold <= write_data[14:12];
    end
  end

  // error counters, a clear beats a count in the same cycle
  assign counter_increment = {count_taphalf, count_overrun, count_crc, count_length, count_pid};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    assign counter_clear[index] = write_strobe && address == 16'h0010 + 16'(4 * index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 16'h0000;
      end else if (counter_clear[index]) begin
        counter[index] <= 16'h0000;
      end else if (counter_increment[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // seam-lost flag, a set beats a clear by any write to STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_lost <= 1'b0;
    end else if (seam_lost_set) begin
      seam_lost <= 1'b1;
    end else if (write_strobe && address == 16'h0008) begin
      seam_lost <= 1'b0;
    end
  end

  // delay and gain, a configuration write beats the lms update, and a held
  // band takes no update
  assign lms_load = {lms_write & ~hold, 1'b0};

  for (genvar band = 0; band < 4; band++) begin : g_band
    assign delay_select[band] = write_strobe && address == 16'h0040 + 16'(8 * band);
    assign gain_select[band] = write_strobe && address == 16'h0044 + 16'(8 * band);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay[8*band +: 8] <= 8'd0;
      end else if (delay_select[band]) begin
        delay[8*band +: 8] <= write_data[7:0];
      end else if (lms_load[band]) begin
        delay[8*band +: 8] <= lms_delay[8*band +: 8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gain[24*band +: 24] <= {12'd0, 12'h400};
      end else if (gain_select[band]) begin
        gain[24*band +: 24] <= {write_data[27:16], write_data[11:0]};
      end else if (lms_load[band]) begin
        gain[24*band +: 24] <= lms_gain[24*band +: 24];
      end
    end
  end

  // band 0 is set only by configuration
  assign unused_bits = ^{lms_delay[7:0], lms_gain[23:0], write_data[31:28], write_data[15]};

  // read mux
  always_comb begin
    case (address)
      16'h0000: read_data = ID_VALUE;
      16'h0004: read_data = {17'd0, hold, gain_step, band_en, 2'b00, fetch, adapt};
      16'h0008: read_data = {12'd0, seam_lost, seam_valid, 1'b0, rd_index, 3'd0, rc_valid, lane_ok, cv_run};
      16'h000C: read_data = window_count;
      16'h0010: read_data = {16'd0, counter[0]};
      16'h0014: read_data = {16'd0, counter[1]};
      16'h0018: read_data = {16'd0, counter[2]};
      16'h001C: read_data = {16'd0, counter[3]};
      16'h0020: read_data = {16'd0, counter[4]};
      16'h0040: read_data = {24'd0, delay[7:0]};
      16'h0044: read_data = {4'd0, gain[23:12], 4'd0, gain[11:0]};
      16'h0048: read_data = {24'd0, delay[15:8]};
      16'h004C: read_data = {4'd0, gain[47:36], 4'd0, gain[35:24]};
      16'h0050: read_data = {24'd0, delay[23:16]};
      16'h0054: read_data = {4'd0, gain[71:60], 4'd0, gain[59:48]};
      16'h0058: read_data = {24'd0, delay[31:24]};
      16'h005C: read_data = {4'd0, gain[95:84], 4'd0, gain[83:72]};
      default: read_data = 32'h0000_0000;
    endcase
  end

endmodule
