module aligner_tap_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] cycle,
  input  logic        fetch,
  input  logic [31:0] delay,
  input  logic [95:0] gain,
  input  logic [59:0] fetch_taps,
  output logic        fetch_active,
  output logic [7:0]  fetch_set,
  output logic [3:0]  load,
  output logic [83:0] load_data
);

  logic [11:0] step;
  logic        fetch_window;
  logic        running;
  logic [23:0] delay_snapshot;
  logic [83:0] fetched_set [4];

  // step k is high in cycle 8000 + k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[10:0], cycle == 13'd7999};
    end
  end

  // a fetch starts only with FETCH set at c = 8000 and ends for the window as soon as FETCH clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_window <= 1'b0;
    end else begin
      fetch_window <= fetch & ~step[11] & (step[0] | fetch_window);
    end
  end

  assign running = fetch & (step[0] | fetch_window);

  // table reads in cycles 8000 to 8003
  assign fetch_active = running & (|step[3:0]);

  always_comb begin
    fetch_set = delay[7:0];
    if (step[1]) begin
      fetch_set = delay_snapshot[7:0];
    end
    if (step[2]) begin
      fetch_set = delay_snapshot[15:8];
    end
    if (step[3]) begin
      fetch_set = delay_snapshot[23:16];
    end
  end

  // delay indices and gains as they stand at c = 8000
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_snapshot <= '0;
    end else if (step[0] & fetch) begin
      delay_snapshot <= delay[31:8];
    end
  end

  // table words are captured straight from the macro, one band per cycle from 8001
  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      if (!rst_n) begin
        fetched_set[band] <= '0;
      end else begin
        if (step[0] & fetch) begin
          fetched_set[band][83:60] <= gain[24*band+:24];
        end
        if (step[band+1] & fetch_window) begin
          fetched_set[band][59:0] <= fetch_taps;
        end
      end
    end
  end

  // band N owns the load bus in cycles 8004 + 2N and 8005 + 2N, strobed in the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_data <= '0;
    end else if (running) begin
      if (step[3]) begin
        load_data <= fetched_set[0];
      end
      if (step[5]) begin
        load_data <= fetched_set[1];
      end
      if (step[7]) begin
        load_data <= fetched_set[2];
      end
      if (step[9]) begin
        load_data <= fetched_set[3];
      end
    end
  end

  assign load[0] = running & step[5];
  assign load[1] = running & step[7];
  assign load[2] = running & step[9];
  assign load[3] = running & step[11];

endmodule
