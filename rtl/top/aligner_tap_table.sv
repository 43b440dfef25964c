module aligner_tap_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_strobe,
  input  logic        read_strobe,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_slot,
  output logic        hit,
  output logic        taphalf_error,
  input  logic        fetch_active,
  input  logic [7:0]  fetch_set,
  output logic [59:0] fetch_taps,
  output logic        read_done,
  output logic [1:0]  done_slot,
  output logic [31:0] read_data
);

  logic [7:0]  set;
  logic        high_half;
  logic        staged_valid;
  logic [7:0]  staged_set;
  logic [29:0] staged_taps;
  logic        pair_write;
  logic        request_valid;
  logic [63:0] request_word;
  logic        held_valid;
  logic        held_write;
  logic [7:0]  held_set;
  logic [63:0] held_word;
  logic        held_high;
  logic [1:0]  held_slot;
  logic        issue_held;
  logic        issue_request;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        config_read;
  logic        config_high;
  logic [1:0]  config_slot;
  logic        read_issued;
  logic        issued_high;
  logic [1:0]  issued_slot;
  logic [59:0] captured_word;
  logic        captured_high;
  logic        unused_bits;

  // address decode
  assign hit = address[15:11] == 5'b00010 && address[1:0] == 2'b00;
  assign set = address[10:3];
  assign high_half = address[2];

  // low-half staging
  assign pair_write = write_strobe & hit & high_half & staged_valid & (staged_set == set);
  assign taphalf_error = write_strobe & hit & high_half & ~(staged_valid & (staged_set == set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_set <= 8'd0;
      staged_taps <= 30'd0;
    end else if (write_strobe && hit && !high_half) begin
      staged_valid <= 1'b1;
      staged_set <= set;
      staged_taps <= write_data[29:0];
    end else if (pair_write) begin
      staged_valid <= 1'b0;
    end
  end

  // one-entry buffer
  assign request_valid = pair_write | (read_strobe & hit);
  assign request_word = {4'd0, write_data[29:0], staged_taps};
  assign issue_held = held_valid & ~fetch_active;
  assign issue_request = request_valid & ~fetch_active & ~held_valid;

  // requests come at least six cycles apart and the fetch owns the table for
  // four, so the buffer is always empty again before the next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_set <= 8'd0;
      held_word <= 64'd0;
      held_high <= 1'b0;
      held_slot <= 2'd0;
    end else if (request_valid && (fetch_active || held_valid)) begin
      held_valid <= 1'b1;
      held_write <= pair_write;
      held_set <= set;
      held_word <= request_word;
      held_high <= high_half;
      held_slot <= read_slot;
    end else if (issue_held) begin
      held_valid <= 1'b0;
    end
  end

  // memory port
  assign memory_write = (issue_held & held_write) | (issue_request & pair_write);
  assign config_read = (issue_held & ~held_write) | (issue_request & ~pair_write);
  assign config_high = held_valid ? held_high : high_half;
  assign config_slot = held_valid ? held_slot : read_slot;
  assign memory_read = fetch_active | config_read;
  assign memory_write_data = held_valid ? held_word : request_word;

  always_comb begin
    if (fetch_active) begin
      memory_address = fetch_set;
    end else if (held_valid) begin
      memory_address = held_set;
    end else begin
      memory_address = set;
    end
  end

  bsa_sram_256x64 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (memory_write),
    .read_en    (memory_read),
    .addr       (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  assign fetch_taps = memory_read_data[59:0];

  // configuration read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      issued_high <= 1'b0;
      issued_slot <= 2'd0;
    end else begin
      read_issued <= config_read;
      issued_high <= config_high;
      issued_slot <= config_slot;
    end
  end

  // the macro output arrives late in the cycle, so it goes straight into flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      done_slot <= 2'd0;
      captured_high <= 1'b0;
      captured_word <= 60'd0;
    end else begin
      read_done <= read_issued;
      done_slot <= issued_slot;
      captured_high <= issued_high;
      if (read_issued) begin
        captured_word <= memory_read_data[59:0];
      end
    end
  end

  assign read_data = {2'b00, captured_high ? captured_word[59:30] : captured_word[29:0]};

  assign unused_bits = ^{memory_read_data[63:60], write_data[31:30]};

endmodule
