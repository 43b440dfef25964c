module band_edge_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first,
  input  logic               last,
  input  logic signed [12:0] term,
  output logic signed [11:0] edge_sample
);

  localparam logic signed [16:0] RoundHalf = 8;

  logic signed [16:0] sum;
  logic signed [16:0] running_sum;
  logic signed [16:0] rounded;
  logic signed [11:0] saturated;

  assign running_sum = first ? 17'(term) : sum + 17'(term);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= running_sum;
    end
  end

  // round and saturate on the sixteenth term
  assign rounded = (running_sum + RoundHalf) >>> 4;

  band_saturate #(
    .WIDTH (17)
  ) u_saturate (
    .value     (rounded),
    .saturated (saturated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_sample <= '0;
    end else if (last) begin
      edge_sample <= saturated;
    end
  end

endmodule
