module aligner_pkt_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rc_pkt,
  input  logic        rc_pkt_valid,
  input  logic        rc_pkt_frame,
  output logic        write_strobe,
  output logic        read_strobe,
  output logic [15:0] address,
  output logic [31:0] write_data,
  output logic        error_pid,
  output logic        error_length,
  output logic        error_crc
);

  logic        armed;
  logic        frame_previous;
  logic [3:0]  byte_count;
  logic [7:0]  pid;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        byte_taken;
  logic        frame_end;
  logic        pid_ok;
  logic        is_write;
  logic        length_ok;
  logic        crc_ok;

  // framing
  assign byte_taken = armed & rc_pkt_valid & rc_pkt_frame;
  assign frame_end = armed & frame_previous & ~rc_pkt_frame & (byte_count != 4'd0);

  // a frame already high out of reset is skipped until the frame first drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      frame_previous <= 1'b0;
    end else begin
      armed <= armed | ~rc_pkt_frame;
      frame_previous <= rc_pkt_frame;
    end
  end

  aligner_crc16 u_crc16 (
    .crc_in  (crc),
    .data    (rc_pkt),
    .crc_out (crc_next)
  );

  // byte capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
      crc <= 16'hFFFF;
      pid <= 8'h00;
      address <= 16'h0000;
      write_data <= 32'h0000_0000;
    end else if (!rc_pkt_frame) begin
      byte_count <= 4'd0;
      crc <= 16'hFFFF;
    end else if (byte_taken) begin
      if (byte_count != 4'hF) begin
        byte_count <= byte_count + 4'd1;
      end
      if (byte_count != 4'd0) begin
        crc <= crc_next;
      end
      case (byte_count)
        4'd0: pid <= rc_pkt;
        4'd1: address[7:0] <= rc_pkt;
        4'd2: address[15:8] <= rc_pkt;
        4'd3: write_data[7:0] <= rc_pkt;
        4'd4: write_data[15:8] <= rc_pkt;
        4'd5: write_data[23:16] <= rc_pkt;
        4'd6: write_data[31:24] <= rc_pkt;
        default: ;
      endcase
    end
  end

  // checks at frame end
  assign pid_ok = (pid[7:4] == ~pid[3:0]) & (pid[2:0] == 3'b011);
  assign is_write = ~pid[3];
  assign length_ok = is_write ? (byte_count == 4'd9) : (byte_count == 4'd5);
  assign crc_ok = crc == 16'hB001;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      error_pid <= 1'b0;
      error_length <= 1'b0;
      error_crc <= 1'b0;
    end else begin
      write_strobe <= frame_end & pid_ok & length_ok & crc_ok & is_write;
      read_strobe <= frame_end & pid_ok & length_ok & crc_ok & ~is_write;
      error_pid <= frame_end & ~pid_ok;
      error_length <= frame_end & pid_ok & ~length_ok;
      error_crc <= frame_end & pid_ok & length_ok & ~crc_ok;
    end
  end

endmodule
