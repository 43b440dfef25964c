module reset_check_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bsa_model_pkg::*;

  localparam int SMP_HALF = 3759;
  localparam int SCAN_HALF = 20000;
  localparam int INPUT_DELAY = 2000;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int GATED_CYCLES = 60;
  localparam int RESPONSE_TIMEOUT = 40;
  localparam int MESSAGE_LIMIT = 20;

  logic        clk_smp;
  logic [3:0]  clk_b;
  logic        clk_scan;
  logic        rst_n;
  logic        cv_rst_n [4];
  logic [7:0]  rc_pkt;
  logic        rc_pkt_valid;
  logic        rc_pkt_frame;
  logic [95:0] rc_data;
  logic        rc_valid;
  logic [7:0]  rc_side;
  logic        rc_side_valid;
  logic [15:0] scan_out;

  logic        checking;
  logic [3:0]  lanes_off;
  string       phase;
  int          cycle;
  int          first_valid;
  int          checked;
  int          unknown_bits;
  int          mismatches;
  int          errors;
  bit          reported [string];

  aligner dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .clk_b0        (clk_b[0]),
    .clk_b1        (clk_b[1]),
    .clk_b2        (clk_b[2]),
    .clk_b3        (clk_b[3]),
    .cv0_rst_n     (cv_rst_n[0]),
    .cv1_rst_n     (cv_rst_n[1]),
    .cv2_rst_n     (cv_rst_n[2]),
    .cv3_rst_n     (cv_rst_n[3]),
    .cv0_i         (12'd0),
    .cv0_q         (12'd0),
    .cv1_i         (12'd0),
    .cv1_q         (12'd0),
    .cv2_i         (12'd0),
    .cv2_q         (12'd0),
    .cv3_i         (12'd0),
    .cv3_q         (12'd0),
    .rc_data       (rc_data),
    .rc_valid      (rc_valid),
    .rc_side       (rc_side),
    .rc_side_valid (rc_side_valid),
    .rc_pkt        (rc_pkt),
    .rc_pkt_valid  (rc_pkt_valid),
    .rc_pkt_frame  (rc_pkt_frame),
    .clk_scan      (clk_scan),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    clk_smp = 1'b0;
    forever #(SMP_HALF) clk_smp = ~clk_smp;
  end

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_HALF) clk_scan = ~clk_scan;
  end

  // every converter clock has its own phase against clk_smp
  for (genvar band = 0; band < 4; band++) begin : g_converter
    initial begin
      clk_b[band] = 1'b0;
      #(1100 + 1600 * band);
      forever #(SMP_HALF) clk_b[band] = ~clk_b[band];
    end

    // released on the same sample index in every band
    initial begin
      cv_rst_n[band] = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_b[band]);
      #(INPUT_DELAY);
      cv_rst_n[band] = 1'b1;
    end
  end

  // output checks
  function automatic void check_known(string name, logic [95:0] value, int width);
    string bit_name;

    for (int k = 0; k < width; k++) begin
      if ($isunknown(value[k])) begin
        bit_name = (width == 1) ? name : $sformatf("%s[%0d]", name, k);
        if (!reported.exists(bit_name)) begin
          reported[bit_name] = 1'b1;
          unknown_bits++;
          $display("unknown output %s = %b at cycle %0d (%s)", bit_name, value[k], cycle, phase);
        end
      end
    end
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= MESSAGE_LIMIT)
      $display("%s at cycle %0d (%s)", text, cycle, phase);
  endfunction

  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_smp) begin
    if (checking) begin
      checked <= checked + 1;
      check_known("rc_valid", 96'(rc_valid), 1);
      check_known("rc_side_valid", 96'(rc_side_valid), 1);
      check_known("rc_side", 96'(rc_side), 8);
      check_known("rc_data", rc_data, 96);
      check_known("scan_out", 96'(scan_out), 16);

      // unknown values count in check_known alone
      if (rc_valid === 1'b0 && !$isunknown(rc_data) && rc_data != 96'd0)
        mismatch($sformatf("rc_data %h not zero while rc_valid is low", rc_data));
      if (rc_side_valid === 1'b0 && !$isunknown(rc_side) && rc_side != 8'h00)
        mismatch($sformatf("rc_side %h not zero while rc_side_valid is low", rc_side));
      for (int band = 0; band < 4; band++) begin
        if (lanes_off[band] && !$isunknown(rc_data[24*band+:24]) && rc_data[24*band+:24] != 24'd0)
          mismatch($sformatf("band %0d lanes %h not zero while gated", band, rc_data[24*band+:24]));
      end

      if (rc_valid === 1'b1 && first_valid == 0)
        first_valid <= cycle;
    end
  end

  // configuration port
  task automatic send_packet(logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      @(posedge clk_smp);
      #(INPUT_DELAY);
      rc_pkt = bytes[k];
      rc_pkt_valid = 1'b1;
      rc_pkt_frame = 1'b1;
    end

    @(posedge clk_smp);
    #(INPUT_DELAY);
    rc_pkt = 8'h00;
    rc_pkt_valid = 1'b0;
    rc_pkt_frame = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [7:0] bytes [$];

    build_write(address, data, bytes);
    send_packet(bytes);
  endtask

  // reads the register and compares the bits under mask
  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [7:0] bytes [$];
    logic [7:0] response [$];
    logic [15:0] response_address;
    logic [31:0] response_data;
    int wait_cycles;

    build_read(address, bytes);
    send_packet(bytes);

    wait_cycles = 0;
    while (rc_side_valid !== 1'b1 && wait_cycles < RESPONSE_TIMEOUT) begin
      @(negedge clk_smp);
      wait_cycles++;
    end
    if (rc_side_valid !== 1'b1) begin
      errors++;
      $display("no response to the read of %h (%s)", address, phase);
      return;
    end

    while (rc_side_valid === 1'b1 && response.size() < RESPONSE_LENGTH) begin
      response.push_back(rc_side);
      @(negedge clk_smp);
    end

    if (!parse_response(response, response_address, response_data)) begin
      errors++;
      $display("bad response %p to the read of %h (%s)", response, address, phase);
    end else if (response_address !== address || (response_data & mask) !== (expected & mask)) begin
      errors++;
      $display("read of %h returned %h from %h, expected %h under mask %h (%s)",
               address, response_data, response_address, expected, mask, phase);
    end
  endtask

  // sequence
  initial begin
    checking = 1'b0;
    lanes_off = 4'b0000;
    phase = "reset";
    rc_pkt = 8'h00;
    rc_pkt_valid = 1'b0;
    rc_pkt_frame = 1'b0;

    // rst_n is asynchronous, so it is released half a cycle away from any clk_smp edge
    rst_n = 1'b0;
    #(2 * SMP_HALF * RESET_CYCLES);
    rst_n = 1'b1;
    @(posedge clk_smp);
    checking = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_smp);
    #(INPUT_DELAY);
    if (first_valid == 0) begin
      errors++;
      $display("rc_valid never rose in %0d idle cycles, so the lanes were never open", IDLE_CYCLES);
    end
    expect_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_01FF, 32'hFFFF_8FFF);

    // adaptation stays frozen at its reset value throughout
    for (int band = 0; band < 4; band++) begin
      phase = $sformatf("band %0d gated", band);
      write_register(ADDR_CTRL, CTRL_RESET & ~(32'h10 << band));
      repeat (4) @(posedge clk_smp);
      lanes_off[band] = 1'b1;
      expect_register(ADDR_CTRL, CTRL_RESET & ~(32'h10 << band), 32'hFFFF_FFFF);
      repeat (GATED_CYCLES) @(posedge clk_smp);

      phase = $sformatf("band %0d enabled again", band);
      write_register(ADDR_CTRL, CTRL_RESET);
      repeat (16) @(posedge clk_smp);
      lanes_off[band] = 1'b0;
      expect_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
      expect_register(ADDR_STATUS, 32'h0000_01FF, 32'hFFFF_8FFF);
      repeat (GATED_CYCLES) @(posedge clk_smp);
    end

    // summary
    if (mismatches > MESSAGE_LIMIT)
      $display("%0d more non-zero outputs not shown", mismatches - MESSAGE_LIMIT);
    $display("%0d cycles checked after reset, rc_valid first high at cycle %0d", checked, first_valid);
    if (unknown_bits == 0 && mismatches == 0 && errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      foreach (reported[name])
        $display("unknown after reset: %s", name);
      $error("RESET CHECK FAIL: %0d unknown output bits, %0d non-zero outputs, %0d other errors",
             unknown_bits, mismatches, errors);
    end
    $finish;
  end

endmodule
