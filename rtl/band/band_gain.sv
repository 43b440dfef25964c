module band_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [11:0] gain_i,
  input  logic signed [11:0] gain_q,
  output logic signed [11:0] result_i,
  output logic signed [11:0] result_q
);

  localparam logic signed [24:0] RoundHalf = 512;

  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;

  // stage 1 products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= 24'(sample_i) * 24'(gain_i);
      product_qq <= 24'(sample_q) * 24'(gain_q);
      product_iq <= 24'(sample_i) * 24'(gain_q);
      product_qi <= 24'(sample_q) * 24'(gain_i);
    end
  end

  // stage 2 sums, round and saturate
  assign rounded_i = (25'(product_ii) - 25'(product_qq) + RoundHalf) >>> 10;
  assign rounded_q = (25'(product_iq) + 25'(product_qi) + RoundHalf) >>> 10;

  band_saturate #(
    .WIDTH (25)
  ) u_saturate_i (
    .value     (rounded_i),
    .saturated (saturated_i)
  );

  band_saturate #(
    .WIDTH (25)
  ) u_saturate_q (
    .value     (rounded_q),
    .saturated (saturated_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_i <= saturated_i;
      result_q <= saturated_q;
    end
  end

endmodule
