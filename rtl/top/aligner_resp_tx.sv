module aligner_resp_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_strobe,
  input  logic        read_pending,
  input  logic [15:0] address,
  input  logic [31:0] read_data,
  output logic        full,
  output logic [1:0]  push_slot,
  output logic        overrun,
  input  logic        fill_valid,
  input  logic [1:0]  fill_slot,
  input  logic [31:0] fill_data,
  output logic [7:0]  rc_side,
  output logic        rc_side_valid
);

  localparam logic [7:0] RESPONSE_PID = 8'h87;

  logic [3:0][15:0] slot_address;
  logic [3:0][31:0] slot_data;
  logic [3:0]  slot_ready;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  occupancy;
  logic        push;
  logic        pop;
  logic        start;
  logic [3:0]  byte_index;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  next_byte;
  logic [15:0] head_address;
  logic [31:0] head_data;

  // queue occupancy counts the response on the wire until its last byte
  assign full = occupancy[2];
  assign push = read_strobe & ~full;
  assign overrun = read_strobe & full;
  assign push_slot = write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 3'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 3'd1;
      end
    end
  end

  // slots, a tap-table read is filled in when its word returns
  for (genvar index = 0; index < 4; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_address[index] <= 16'd0;
        slot_data[index] <= 32'd0;
        slot_ready[index] <= 1'b0;
      end else if (push && write_pointer == 2'(index)) begin
        slot_address[index] <= address;
        slot_data[index] <= read_data;
        slot_ready[index] <= ~read_pending;
      end else if (fill_valid && fill_slot == 2'(index)) begin
        slot_data[index] <= fill_data;
        slot_ready[index] <= 1'b1;
      end
    end
  end

  // sender
  assign head_address = slot_address[read_pointer];
  assign head_data = slot_data[read_pointer];
  assign start = ~rc_side_valid & (occupancy != 3'd0) & slot_ready[read_pointer];
  assign pop = rc_side_valid & (byte_index == 4'd8);

  always_comb begin
    case (byte_index)
      4'd0: next_byte = head_address[7:0];
      4'd1: next_byte = head_address[15:8];
      4'd2: next_byte = head_data[7:0];
      4'd3: next_byte = head_data[15:8];
      4'd4: next_byte = head_data[23:16];
      4'd5: next_byte = head_data[31:24];
      4'd6: next_byte = ~crc[7:0];
      4'd7: next_byte = ~crc[15:8];
      default: next_byte = 8'h00;
    endcase
  end

  aligner_crc16 u_crc16 (
    .crc_in  (crc),
    .data    (next_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_side <= 8'h00;
      rc_side_valid <= 1'b0;
      byte_index <= 4'd0;
      crc <= 16'hFFFF;
    end else if (start) begin
      rc_side <= RESPONSE_PID;
      rc_side_valid <= 1'b1;
      byte_index <= 4'd0;
      crc <= 16'hFFFF;
    end else if (pop) begin
      rc_side <= 8'h00;
      rc_side_valid <= 1'b0;
      byte_index <= 4'd0;
    end else if (rc_side_valid) begin
      rc_side <= next_byte;
      byte_index <= byte_index + 4'd1;
      if (byte_index < 4'd6) begin
        crc <= crc_next;
      end
    end
  end

endmodule
