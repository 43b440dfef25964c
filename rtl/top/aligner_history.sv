module aligner_history (
  input  logic        clk,
  input  logic        history_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [12:0] cycle,
  input  logic        window_parity,
  input  logic        adapt,
  input  logic [3:0]  lane_open,
  input  logic [95:0] edge_lo,
  input  logic [95:0] edge_hi,
  input  logic [3:0]  edge_valid,
  input  logic        read_en,
  input  logic [1:0]  read_seam,
  input  logic [7:0]  read_addr,
  output logic [47:0] read_a,
  output logic [47:0] read_b,
  output logic [2:0]  seam_ready
);

  // stream 2s is band s upper edge, stream 2s+1 is band s+1 lower edge
  localparam int STREAMS = 6;

  logic [23:0] stream_edge [STREAMS];
  logic [23:0] even_sample [STREAMS];
  logic [23:0] odd_sample  [STREAMS];
  logic [47:0] capture     [STREAMS][2];

  logic        slot;
  logic        write_pending;
  logic [7:0]  write_word;
  logic        write_bank;
  logic        read_bank;

  logic        window_run;
  logic        window_run_last;
  logic        window_good;
  logic [3:0]  band_run;
  logic [3:0]  band_good;
  logic [1:0]  stream_valid [STREAMS];

  for (genvar s = 0; s < 3; s++) begin : g_stream_map
    assign stream_edge[2*s]   = edge_hi[24*s +: 24];
    assign stream_edge[2*s+1] = edge_lo[24*(s+1) +: 24];
  end

  // edge sample m arrives at c = 16m + 22, so c[4] is high for even m
  assign slot      = cycle[3:0] == 4'd6;
  assign read_bank = ~window_parity;

  // sample pairs
  for (genvar j = 0; j < STREAMS; j++) begin : g_pair
    always_ff @(posedge history_clk) begin
      if (!rst_n) begin
        even_sample[j] <= '0;
        odd_sample[j]  <= '0;
      end else if (slot && cycle[4]) begin
        even_sample[j] <= stream_edge[j];
      end else if (slot) begin
        odd_sample[j]  <= stream_edge[j];
      end
    end
  end

  // write schedule
  // the pair 510/511 completes at c = 6 of the next window and still goes to
  // the bank of the window that has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word    <= '0;
      write_bank    <= 1'b0;
    end else begin
      write_pending <= slot & ~cycle[4];
      write_word    <= cycle[12:5] - 8'd1;
      write_bank    <= window_parity ^ (cycle[12:5] == 8'd0);
    end
  end

  // history memories and read capture
  for (genvar j = 0; j < STREAMS; j++) begin : g_memory
    for (genvar p = 0; p < 2; p++) begin : g_bank
      logic        write_here;
      logic        read_here;
      logic [7:0]  addr;
      logic [47:0] read_data;

      assign write_here = write_pending & (write_bank == p[0]);
      assign read_here  = read_en & (read_seam == 2'(j / 2)) & (read_bank == p[0]);
      assign addr       = write_here ? write_word : read_addr;

      bsa_sram_256x48 u_sram (
        .clk        (history_clk),
        .test_mode  (test_mode),
        .write_en   (write_here),
        .read_en    (read_here),
        .addr       (addr),
        .write_data ({odd_sample[j], even_sample[j]}),
        .read_data  (read_data)
      );

      // the macro output is too late for logic, so it only feeds this register
      always_ff @(posedge history_clk) begin
        if (!rst_n) begin
          capture[j][p] <= '0;
        end else begin
          capture[j][p] <= read_data;
        end
      end
    end
  end

  // seam select
  always_comb begin
    case (read_seam)
      2'd0: begin
        read_a = capture[0][read_bank];
        read_b = capture[1][read_bank];
      end
      2'd1: begin
        read_a = capture[2][read_bank];
        read_b = capture[3][read_bank];
      end
      2'd2: begin
        read_a = capture[4][read_bank];
        read_b = capture[5][read_bank];
      end
      default: begin
        read_a = '0;
        read_b = '0;
      end
    endcase
  end

  // adapt since c = 0, for this window and the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_run      <= 1'b0;
      window_run_last <= 1'b0;
    end else begin
      if (cycle == 13'd0) begin
        window_run <= adapt;
      end else begin
        window_run <= window_run & adapt;
      end
      if (cycle == 13'd8191) begin
        window_run_last <= window_run & adapt;
      end
    end
  end

  // lane open over the edge span, and every edge sample on time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_run <= '0;
    end else if (cycle == 13'd8) begin
      band_run <= lane_open;
    end else if (slot) begin
      band_run <= band_run & lane_open & edge_valid;
    end else begin
      band_run <= band_run & lane_open;
    end
  end

  assign window_good = window_run_last & window_run & adapt;
  assign band_good   = band_run & lane_open;

  // stream valid bits
  // they also clear in any cycle with adapt low, because the regions stop then
  // and a bank or a correlation that missed cycles must never be used
  for (genvar j = 0; j < STREAMS; j++) begin : g_valid
    for (genvar p = 0; p < 2; p++) begin : g_bank
      always_ff @(posedge clk) begin
        if (!rst_n || !adapt) begin
          stream_valid[j][p] <= 1'b0;
        end else if (write_pending && write_bank == p[0] && write_word == 8'd0) begin
          stream_valid[j][p] <= 1'b0;
        end else if (write_pending && write_bank == p[0] && write_word == 8'd255) begin
          stream_valid[j][p] <= window_good & band_good[(j + 1) / 2];
        end
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_seam
    assign seam_ready[s] = stream_valid[2*s][read_bank] & stream_valid[2*s+1][read_bank];
  end

endmodule
