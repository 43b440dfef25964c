module band_fir #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [11:0]     sample,
  input  logic [FIR_TAPS*10-1:0] taps,
  output logic signed [11:0]     filtered
);

  localparam int ProductWidth = 22;
  localparam int SumWidth = ProductWidth + $clog2(FIR_TAPS);
  localparam logic signed [SumWidth-1:0] RoundHalf = 128;

  logic signed [11:0]             delay_line [1:FIR_TAPS-1];
  logic signed [11:0]             window [FIR_TAPS];
  logic signed [9:0]              coefficient [FIR_TAPS];
  logic signed [ProductWidth-1:0] product [FIR_TAPS];
  logic signed [SumWidth-1:0]     tree_sum;
  logic signed [SumWidth-1:0]     sum;
  logic signed [SumWidth-1:0]     rounded;
  logic signed [11:0]             saturated;

  // delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < FIR_TAPS; k++) begin
        delay_line[k] <= '0;
      end
    end else begin
      delay_line[1] <= sample;
      for (int k = 2; k < FIR_TAPS; k++) begin
        delay_line[k] <= delay_line[k-1];
      end
    end
  end

  always_comb begin
    window[0] = sample;
    for (int k = 1; k < FIR_TAPS; k++) begin
      window[k] = delay_line[k];
    end
  end

  always_comb begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      coefficient[k] = taps[10*k +: 10];
    end
  end

  // stage 1 products
  always_ff @(posedge clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      if (!rst_n) begin
        product[k] <= '0;
      end else begin
        product[k] <= ProductWidth'(coefficient[k]) * ProductWidth'(window[k]);
      end
    end
  end

  // stage 2 adder tree
  always_comb begin
    tree_sum = '0;
    for (int k = 0; k < FIR_TAPS; k++) begin
      tree_sum = tree_sum + SumWidth'(product[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= tree_sum;
    end
  end

  // stage 3 round and saturate
  assign rounded = (sum + RoundHalf) >>> 8;

  band_saturate #(
    .WIDTH (SumWidth)
  ) u_saturate (
    .value     (rounded),
    .saturated (saturated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered <= '0;
    end else begin
      filtered <= saturated;
    end
  end

endmodule
