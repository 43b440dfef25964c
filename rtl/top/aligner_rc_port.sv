module aligner_rc_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] rc_pkt,
  input  logic       rc_pkt_valid,
  input  logic       rc_pkt_frame,
  output logic [7:0] pkt,
  output logic       pkt_valid,
  output logic       pkt_frame,
  input  logic [7:0] side,
  input  logic       side_valid,
  output logic [7:0] rc_side,
  output logic       rc_side_valid
);

  // packet lane in
  // the frame register resets high, so that a frame already in progress at
  // the end of reset looks high to the receiver and is discarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt       <= 8'h00;
      pkt_valid <= 1'b0;
      pkt_frame <= 1'b1;
    end else begin
      pkt       <= rc_pkt;
      pkt_valid <= rc_pkt_valid;
      pkt_frame <= rc_pkt_frame;
    end
  end

  // sideband out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_side       <= 8'h00;
      rc_side_valid <= 1'b0;
    end else begin
      rc_side       <= side;
      rc_side_valid <= side_valid;
    end
  end

endmodule
