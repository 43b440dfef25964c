module aligner_correlator (
  input  logic               clk,
  input  logic               correlator_clk,
  input  logic               rst_n,
  input  logic [12:0]        cycle,
  output logic               read_en,
  output logic [1:0]         read_seam,
  output logic [7:0]         read_addr,
  input  logic [47:0]        read_a,
  input  logic [47:0]        read_b,
  output logic signed [33:0] sum_re,
  output logic signed [33:0] sum_im,
  output logic [3:0]         pass,
  output logic [3:0]         result_step
);

  localparam logic [1:0] POWER = 2'd0;
  localparam logic [1:0] EARLY = 2'd2;
  localparam logic [1:0] LATE  = 2'd3;

  logic        active;
  logic [9:0]  tick;
  logic        sample_load;
  logic        sum_clear;
  logic        power_pass;

  logic [23:0] a_now;
  logic [23:0] a_last;
  logic [23:0] b_now;
  logic [23:0] b_last;
  logic [23:0] operand_a;
  logic [23:0] operand_b;

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [11:0] factor_x [4];
  logic signed [11:0] factor_y [4];
  logic signed [23:0] product  [4];
  logic signed [24:0] pair_re;
  logic signed [24:0] pair_im;

  // pass sequencer
  // it runs on the ungated clock to start every pass on its own cycle whatever
  // the gate did before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tick   <= '0;
      pass   <= '0;
    end else if (cycle == 13'd63) begin
      active <= 1'b1;
      tick   <= '0;
      pass   <= '0;
    end else if (active && tick == 10'd575) begin
      active <= pass != 4'd11;
      tick   <= '0;
      pass   <= pass + 4'd1;
    end else if (active) begin
      tick   <= tick + 10'd1;
    end
  end

  // word k is read at tick 2k + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en   <= active & (tick < 10'd512) & ~tick[0];
      read_addr <= tick[8:1];
    end
  end

  assign read_seam = pass[3:2];

  // word k sits in the capture register at ticks 2k + 3 and 2k + 4
  assign sample_load = active & (tick >= 10'd3) & (tick <= 10'd514);
  assign sum_clear   = tick == 10'd5;
  assign power_pass  = pass[1:0] == POWER;

  for (genvar k = 0; k < 4; k++) begin : g_step
    assign result_step[k] = active & (tick == 10'(518 + k));
  end

  // sample m of each stream; zero outside the pass gives the missing end terms
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      a_now  <= '0;
      b_now  <= '0;
      a_last <= '0;
      b_last <= '0;
    end else begin
      if (sample_load && tick[0]) begin
        a_now <= read_a[23:0];
        b_now <= read_b[23:0];
      end else if (sample_load) begin
        a_now <= read_a[47:24];
        b_now <= read_b[47:24];
      end else begin
        a_now <= '0;
        b_now <= '0;
      end
      a_last <= a_now;
      b_last <= b_now;
    end
  end

  // early pairs a[m] with b[m-1], late pairs a[m-1] with b[m]
  always_ff @(posedge correlator_clk) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= (pass[1:0] == LATE) ? a_last : a_now;
      operand_b <= (pass[1:0] == EARLY) ? b_last : b_now;
    end
  end

  assign a_i = operand_a[11:0];
  assign a_q = operand_a[23:12];
  assign b_i = operand_b[11:0];
  assign b_q = operand_b[23:12];

  // products
  // power pass: aI aI, aQ aQ, bI bI, bQ bQ
  // other passes: aI bI, aQ bQ, aQ bI, aI bQ
  assign factor_x[0] = a_i;
  assign factor_y[0] = power_pass ? a_i : b_i;
  assign factor_x[1] = a_q;
  assign factor_y[1] = power_pass ? a_q : b_q;
  assign factor_x[2] = power_pass ? b_i : a_q;
  assign factor_y[2] = b_i;
  assign factor_x[3] = power_pass ? b_q : a_i;
  assign factor_y[3] = b_q;

  for (genvar k = 0; k < 4; k++) begin : g_product
    always_ff @(posedge correlator_clk) begin
      if (!rst_n) begin
        product[k] <= '0;
      end else begin
        product[k] <= factor_x[k] * factor_y[k];
      end
    end
  end

  // accumulate
  assign pair_re = 25'(product[0]) + 25'(product[1]);
  assign pair_im = power_pass ? 25'(product[2]) + 25'(product[3]) : 25'(product[2]) - 25'(product[3]);

  always_ff @(posedge correlator_clk) begin
    if (!rst_n || sum_clear) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= sum_re + 34'(pair_re);
      sum_im <= sum_im + 34'(pair_im);
    end
  end

endmodule
