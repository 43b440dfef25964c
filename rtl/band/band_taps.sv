module band_taps #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   swap,
  input  logic                   load,
  input  logic [83:0]            load_data,
  output logic [FIR_TAPS*10-1:0] taps,
  output logic signed [11:0]     gain_i,
  output logic signed [11:0]     gain_q
);

  localparam int TapBits = FIR_TAPS * 10;
  localparam logic [TapBits-1:0] TapsAtReset = TapBits'(256) << 20;
  localparam logic signed [11:0] GainIAtReset = 12'sd1024;
  localparam logic signed [11:0] GainQAtReset = 12'sd0;

  logic [TapBits-1:0]  shadow_taps;
  logic signed [11:0]  shadow_gain_i;
  logic signed [11:0]  shadow_gain_q;
  logic                active_enable;
  logic                clk_active;

  // shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_taps <= TapsAtReset;
      shadow_gain_i <= GainIAtReset;
      shadow_gain_q <= GainQAtReset;
    end else if (load) begin
      shadow_taps <= load_data[TapBits-1:0];
      shadow_gain_i <= load_data[71:60];
      shadow_gain_q <= load_data[83:72];
    end
  end

  // active set
  assign active_enable = swap | ~rst_n;

  bsa_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (!rst_n) begin
      taps <= TapsAtReset;
      gain_i <= GainIAtReset;
      gain_q <= GainQAtReset;
    end else begin
      taps <= shadow_taps;
      gain_i <= shadow_gain_i;
      gain_q <= shadow_gain_q;
    end
  end

endmodule
