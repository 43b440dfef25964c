module aligner_lms (
  input  logic               clk,
  input  logic               correlator_clk,
  input  logic               rst_n,
  input  logic [12:0]        cycle,
  input  logic               adapt,
  input  logic [3:0]         gain_step,
  input  logic [2:0]         seam_ready,
  input  logic signed [33:0] sum_re,
  input  logic signed [33:0] sum_im,
  input  logic [3:0]         pass,
  input  logic [3:0]         result_step,
  input  logic [31:0]        delay,
  input  logic [95:0]        gain,
  output logic [3:1]         lms_write,
  output logic [31:0]        lms_delay,
  output logic [95:0]        lms_gain,
  output logic [2:0]         seam_valid,
  output logic               seam_lost_set
);

  localparam logic [1:0] POWER  = 2'd0;
  localparam logic [1:0] ONTIME = 2'd1;
  localparam logic [1:0] EARLY  = 2'd2;
  localparam logic [1:0] LATE   = 2'd3;

  logic [33:0]        power_sum;
  logic [32:0]        power_b;
  logic [33:0]        abs_re;
  logic [33:0]        abs_im;
  logic [34:0]        magnitude;
  logic [34:0]        magnitude_early;
  logic signed [35:0] spread;
  logic [35:0]        spread_abs;
  logic signed [11:0] seam_gain_i;
  logic signed [11:0] seam_gain_q;
  logic signed [11:0] gain_q_held;
  logic [4:0]         bit_count;
  logic signed [11:0] multiplier;
  logic signed [33:0] power_factor;
  logic signed [34:0] addend;
  logic signed [34:0] partial;
  logic signed [46:0] product;
  logic signed [47:0] error_i;
  logic signed [47:0] error_q;
  logic [34:0]        gain_threshold;
  logic [35:0]        delay_threshold;
  logic               gain_ok;
  logic [1:0]         sign_i;
  logic [1:0]         sign_q;
  logic               lms_cycle;

  // decisions per seam, applied at c = 7040
  logic [2:0]         seam_gain;
  logic [1:0]         seam_sign_i [3];
  logic [1:0]         seam_sign_q [3];
  logic [2:0]         seam_delay;
  logic [2:0]         seam_delay_down;

  // sgn values are kept as 2-bit two's complement: 01, 00 or 11
  // the floor keeps a seam of a few quiet noise samples from updating
  assign gain_threshold  = (power_sum[33:9] == '0) ? 35'd64 : 35'(power_sum[33:3]);
  assign delay_threshold = 36'(power_sum[33:6]);
  assign spread_abs      = spread[35] ? 36'(-spread) : 36'(spread);

  // step 0: powers, or the magnitudes of both parts
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      power_sum <= '0;
      power_b   <= '0;
      abs_re    <= '0;
      abs_im    <= '0;
    end else if (result_step[0]) begin
      if (pass[1:0] == POWER) begin
        power_sum <= 34'(sum_re[32:0]) + 34'(sum_im[32:0]);
        power_b   <= sum_im[32:0];
      end
      abs_re <= sum_re[33] ? 34'(-sum_re) : 34'(sum_re);
      abs_im <= sum_im[33] ? 34'(-sum_im) : 34'(sum_im);
    end
  end

  // step 1: mag()
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (result_step[1]) begin
      if (abs_re >= abs_im) begin
        magnitude <= 35'(abs_re) + 35'(abs_im >> 1);
      end else begin
        magnitude <= 35'(abs_im) + 35'(abs_re >> 1);
      end
    end
  end

  // gain of the seam's adapting band
  always_comb begin
    case (pass[3:2])
      2'd0: begin
        seam_gain_i = gain[35:24];
        seam_gain_q = gain[47:36];
      end
      2'd1: begin
        seam_gain_i = gain[59:48];
        seam_gain_q = gain[71:60];
      end
      default: begin
        seam_gain_i = gain[83:72];
        seam_gain_q = gain[95:84];
      end
    endcase
  end

  // gI Pb and then gQ Pb, one multiplier bit a cycle from the on-time pass's
  // second result step, with the sign bit's weight negative
  // count 1 to 12 and 14 to 25 add, 13 and 26 take the signs
  assign power_factor = {1'b0, power_b};
  assign addend       = multiplier[0] ? ((bit_count == 5'd12 || bit_count == 5'd25) ? -35'(power_factor)
                                                                                     : 35'(power_factor))
                                      : 35'sd0;
  assign partial      = product[46:12] + addend;
  assign error_i      = (48'(sum_re) <<< 10) - 48'(product);
  assign error_q      = (48'(sum_im) <<< 10) - 48'(product);

  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      bit_count   <= '0;
      multiplier  <= '0;
      gain_q_held <= '0;
      product     <= '0;
      sign_i      <= '0;
      sign_q      <= '0;
    end else if (result_step[1] && pass[1:0] == ONTIME) begin
      bit_count   <= 5'd1;
      multiplier  <= seam_gain_i;
      gain_q_held <= seam_gain_q;
      product     <= '0;
    end else if (bit_count == 5'd13) begin
      bit_count  <= bit_count + 5'd1;
      sign_i     <= error_i[47] ? 2'b11 : {1'b0, error_i != 48'sd0};
      multiplier <= gain_q_held;
      product    <= '0;
    end else if (bit_count == 5'd26) begin
      bit_count <= '0;
      sign_q    <= error_q[47] ? 2'b11 : {1'b0, error_q != 48'sd0};
    end else if (bit_count != 5'd0) begin
      bit_count  <= bit_count + 5'd1;
      multiplier <= multiplier >>> 1;
      product    <= {partial[34], partial, product[11:1]};
    end
  end

  // step 2: gain decision, keep mag(Cearly), compare with mag(Clate)
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      gain_ok         <= 1'b0;
      magnitude_early <= '0;
      spread          <= '0;
    end else if (result_step[2]) begin
      case (pass[1:0])
        ONTIME: begin
          gain_ok <= magnitude > gain_threshold;
        end
        EARLY: begin
          magnitude_early <= magnitude;
        end
        LATE: begin
          spread <= 36'(magnitude) - 36'(magnitude_early);
        end
        default: begin
        end
      endcase
    end
  end

  // step 3: seam decision
  // a later peak means that the band lags its neighbour, and its delay index falls
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      seam_gain       <= '0;
      seam_delay      <= '0;
      seam_delay_down <= '0;
      for (int s = 0; s < 3; s++) begin
        seam_sign_i[s] <= '0;
        seam_sign_q[s] <= '0;
      end
    end else if (result_step[3] && pass[1:0] == LATE) begin
      for (int s = 0; s < 3; s++) begin
        if (pass[3:2] == 2'(s)) begin
          seam_gain[s]       <= gain_ok;
          seam_sign_i[s]     <= sign_i;
          seam_sign_q[s]     <= sign_q;
          seam_delay[s]      <= gain_ok & (spread_abs > delay_threshold);
          seam_delay_down[s] <= ~spread[35];
        end
      end
    end
  end

  // update cycle
  assign lms_cycle = cycle == 13'd7040;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_valid <= '0;
    end else if (lms_cycle && adapt) begin
      seam_valid <= seam_ready;
    end
  end

  assign lms_write = {3{lms_cycle & adapt}} & seam_ready;

  // a seam skipped with valid history, for too little signal
  assign seam_lost_set = lms_cycle & adapt & |(seam_ready & ~seam_gain);

  // band 0 is set by configuration only, so its fields just pass through
  assign lms_delay[7:0] = delay[7:0];
  assign lms_gain[23:0] = gain[23:0];

  for (genvar k = 1; k < 4; k++) begin : g_band
    logic [7:0]         delay_now;
    logic signed [11:0] gain_i_now;
    logic signed [11:0] gain_q_now;
    logic signed [13:0] step_i;
    logic signed [13:0] step_q;
    logic signed [13:0] gain_i_sum;
    logic signed [13:0] gain_q_sum;
    logic [11:0]        gain_i_next;
    logic [11:0]        gain_q_next;
    logic [7:0]         delay_next;

    assign delay_now  = delay[8*k +: 8];
    assign gain_i_now = gain[24*k +: 12];
    assign gain_q_now = gain[24*k+12 +: 12];

    // STEP sgn()
    always_comb begin
      case (seam_sign_i[k-1])
        2'b01:   step_i = 14'(gain_step);
        2'b11:   step_i = -14'(gain_step);
        default: step_i = '0;
      endcase
      case (seam_sign_q[k-1])
        2'b01:   step_q = 14'(gain_step);
        2'b11:   step_q = -14'(gain_step);
        default: step_q = '0;
      endcase
    end

    assign gain_i_sum = 14'(gain_i_now) + step_i;
    assign gain_q_sum = 14'(gain_q_now) + step_q;

    // sat12
    always_comb begin
      if (gain_i_sum > 14'sd2047) begin
        gain_i_next = 12'h7ff;
      end else if (gain_i_sum < -14'sd2048) begin
        gain_i_next = 12'h800;
      end else begin
        gain_i_next = gain_i_sum[11:0];
      end
      if (gain_q_sum > 14'sd2047) begin
        gain_q_next = 12'h7ff;
      end else if (gain_q_sum < -14'sd2048) begin
        gain_q_next = 12'h800;
      end else begin
        gain_q_next = gain_q_sum[11:0];
      end
    end

    // one step toward the earlier or later peak, within 0 to 255
    always_comb begin
      if (!seam_delay[k-1]) begin
        delay_next = delay_now;
      end else if (seam_delay_down[k-1]) begin
        delay_next = (delay_now == 8'd0) ? 8'd0 : delay_now - 8'd1;
      end else begin
        delay_next = (delay_now == 8'd255) ? 8'd255 : delay_now + 8'd1;
      end
    end

    assign lms_delay[8*k +: 8]     = delay_next;
    assign lms_gain[24*k +: 12]    = seam_gain[k-1] ? gain_i_next : gain_i_now;
    assign lms_gain[24*k+12 +: 12] = seam_gain[k-1] ? gain_q_next : gain_q_now;
  end

endmodule
