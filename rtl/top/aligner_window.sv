module aligner_window (
  input  logic        clk,
  input  logic        rst_n,
  output logic [12:0] cycle,
  output logic [31:0] window_count,
  output logic        window_parity,
  output logic        swap
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle        <= '0;
      window_count <= '0;
    end else begin
      cycle <= cycle + 13'd1;
      if (cycle == 13'd8191) begin
        window_count <= window_count + 32'd1;
      end
    end
  end

  assign window_parity = window_count[0];

  // swap resets high so that window 0 also starts with a swap cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b1;
    end else begin
      swap <= (cycle == 13'd8191);
    end
  end

endmodule
