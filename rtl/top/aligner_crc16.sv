module aligner_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  // reflected form, least significant bit first
  always_comb begin
    crc_out = crc_in ^ {8'h00, data};
    for (int step = 0; step < 8; step++) begin
      crc_out = {1'b0, crc_out[15:1]} ^ (crc_out[0] ? 16'hA001 : 16'h0000);
    end
  end

endmodule
