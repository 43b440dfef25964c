module band_edges (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               swap,
  input  logic signed [11:0] filtered_i,
  input  logic signed [11:0] filtered_q,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output logic signed [11:0] edge_lo_i,
  output logic signed [11:0] edge_lo_q,
  output logic signed [11:0] edge_hi_i,
  output logic signed [11:0] edge_hi_q,
  output logic               edge_valid
);

  // phase 0 falls on the gain output of window cycle 6. A swap in cycle 0 loads
  // 11 for cycle 1, and reset loads 10, the steady-state phase of cycle 0.
  localparam logic [3:0] PhaseAtSwap = 4'd11;
  localparam logic [3:0] PhaseAtReset = 4'd10;

  logic [3:0]         phase;
  logic [3:0]         phase_lo;
  logic               first;
  logic               last;
  logic               first_lo;
  logic               last_lo;
  logic signed [12:0] plus_i;
  logic signed [12:0] plus_q;
  logic signed [12:0] minus_i;
  logic signed [12:0] minus_q;
  logic signed [12:0] plus_lo_i;
  logic signed [12:0] plus_lo_q;
  logic signed [12:0] minus_lo_i;
  logic signed [12:0] minus_lo_q;
  logic signed [12:0] term_lo_i;
  logic signed [12:0] term_lo_q;
  logic signed [12:0] term_hi_i;
  logic signed [12:0] term_hi_q;

  // phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PhaseAtReset;
    end else if (swap) begin
      phase <= PhaseAtSwap;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign first = phase == 4'd0;
  assign last = phase == 4'd15;

  // the lower edge sums the filter outputs, which reach the gain output two
  // cycles later, so its phase runs two ahead
  assign phase_lo = phase + 4'd2;
  assign first_lo = phase_lo == 4'd0;
  assign last_lo = phase_lo == 4'd15;

  // rotation by j^n of the filter outputs
  assign plus_lo_i = 13'(filtered_i);
  assign plus_lo_q = 13'(filtered_q);
  assign minus_lo_i = -plus_lo_i;
  assign minus_lo_q = -plus_lo_q;

  always_comb begin
    case (phase_lo[1:0])
      2'd0: begin
        term_lo_i = plus_lo_i;
        term_lo_q = plus_lo_q;
      end
      2'd1: begin
        term_lo_i = minus_lo_q;
        term_lo_q = plus_lo_i;
      end
      2'd2: begin
        term_lo_i = minus_lo_i;
        term_lo_q = minus_lo_q;
      end
      default: begin
        term_lo_i = plus_lo_q;
        term_lo_q = minus_lo_i;
      end
    endcase
  end

  // rotation by (-j)^n of the gain outputs
  assign plus_i = 13'(sample_i);
  assign plus_q = 13'(sample_q);
  assign minus_i = -plus_i;
  assign minus_q = -plus_q;

  always_comb begin
    case (phase[1:0])
      2'd0: begin
        term_hi_i = plus_i;
        term_hi_q = plus_q;
      end
      2'd1: begin
        term_hi_i = plus_q;
        term_hi_q = minus_i;
      end
      2'd2: begin
        term_hi_i = minus_i;
        term_hi_q = minus_q;
      end
      default: begin
        term_hi_i = minus_q;
        term_hi_q = plus_i;
      end
    endcase
  end

  // sums over sixteen outputs
  band_edge_sum u_sum_lo_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .first       (first_lo),
    .last        (last_lo),
    .term        (term_lo_i),
    .edge_sample (edge_lo_i)
  );

  band_edge_sum u_sum_lo_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .first       (first_lo),
    .last        (last_lo),
    .term        (term_lo_q),
    .edge_sample (edge_lo_q)
  );

  band_edge_sum u_sum_hi_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .first       (first),
    .last        (last),
    .term        (term_hi_i),
    .edge_sample (edge_hi_i)
  );

  band_edge_sum u_sum_hi_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .first       (first),
    .last        (last),
    .term        (term_hi_q),
    .edge_sample (edge_hi_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= last;
    end
  end

endmodule
