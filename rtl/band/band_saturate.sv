module band_saturate #(
  parameter int WIDTH = 17
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [11:0]      saturated
);

  logic overflow;

  assign overflow = value[WIDTH-1:11] != {(WIDTH-11){value[WIDTH-1]}};
  assign saturated = overflow ? {value[WIDTH-1], {11{~value[WIDTH-1]}}} : value[11:0];

endmodule
