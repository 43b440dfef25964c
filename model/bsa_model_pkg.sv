package bsa_model_pkg;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } cplx12_t;

  typedef logic signed [9:0] tap_t;
  typedef tap_t taps_t [6];

  typedef struct {
    longint pa;
    longint pb;
    longint con_re;
    longint con_im;
    longint early_re;
    longint early_im;
    longint late_re;
    longint late_im;
  } seam_sums_t;

  typedef enum int {PKT_WRITE, PKT_READ, PKT_ERR_PID, PKT_ERR_LEN, PKT_ERR_CRC, PKT_EMPTY} pkt_result_e;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_WINDOW = 16'h000C;
  localparam logic [15:0] ADDR_ERR_PID = 16'h0010;
  localparam logic [15:0] ADDR_ERR_LEN = 16'h0014;
  localparam logic [15:0] ADDR_ERR_CRC = 16'h0018;
  localparam logic [15:0] ADDR_ERR_OVERRUN = 16'h001C;
  localparam logic [15:0] ADDR_ERR_TAPHALF = 16'h0020;
  localparam logic [15:0] ADDR_BAND_BASE = 16'h0040;
  localparam logic [15:0] ADDR_TAP_BASE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h42534131;
  localparam logic [31:0] CTRL_RESET = 32'h000004F0;
  localparam int GAIN_UNIT = 1024;
  localparam int COUNTER_MAX = 65535;

  // packet constants
  localparam logic [7:0] PID_WRITE = 8'hC3;
  localparam logic [7:0] PID_READ = 8'h4B;
  localparam logic [7:0] PID_RESPONSE = 8'h87;
  localparam int WRITE_LENGTH = 9;
  localparam int READ_LENGTH = 5;
  localparam int RESPONSE_LENGTH = 9;
  localparam logic [15:0] CRC_POLY = 16'hA001;
  localparam logic [15:0] CRC_RESIDUAL = 16'hB001;

  // arithmetic
  function automatic logic signed [11:0] sat12(longint x);
    if (x > 2047)
      return 12'sh7FF;
    if (x < -2048)
      return 12'sh800;
    return 12'(x);
  endfunction

  function automatic int sgn(longint x);
    if (x > 0)
      return 1;
    if (x < 0)
      return -1;
    return 0;
  endfunction

  function automatic longint magnitude(longint x);
    return (x < 0) ? -x : x;
  endfunction

  // lanes never carry -2048, which reads as -2047; the edges take the value as it is
  function automatic logic signed [11:0] symmetric12(logic signed [11:0] x);
    return (x == 12'sh800) ? 12'sh801 : x;
  endfunction

  function automatic cplx12_t lane_sample(cplx12_t z);
    cplx12_t y;

    y.i = symmetric12(z.i);
    y.q = symmetric12(z.q);
    return y;
  endfunction

  function automatic cplx12_t make_cplx(int i, int q);
    cplx12_t z;
    z.i = sat12(longint'(i));
    z.q = sat12(longint'(q));
    return z;
  endfunction

  // signal path
  function automatic cplx12_t fir(cplx12_t x [6], taps_t h);
    longint sum_i = 0;
    longint sum_q = 0;
    cplx12_t y;

    for (int k = 0; k < 6; k++) begin
      sum_i += longint'(h[k]) * longint'(x[k].i);
      sum_q += longint'(h[k]) * longint'(x[k].q);
    end

    y.i = sat12((sum_i + 128) >>> 8);
    y.q = sat12((sum_q + 128) >>> 8);
    return y;
  endfunction

  function automatic cplx12_t apply_gain(cplx12_t y, logic signed [11:0] gi, logic signed [11:0] gq);
    longint yi = longint'(y.i);
    longint yq = longint'(y.q);
    longint sum_i = yi * longint'(gi) - yq * longint'(gq);
    longint sum_q = yi * longint'(gq) + yq * longint'(gi);
    cplx12_t z;

    z.i = sat12((sum_i + 512) >>> 10);
    z.q = sat12((sum_q + 512) >>> 10);
    return z;
  endfunction

  // upper edge rotation at n is the lower edge rotation at -n
  function automatic void rotate13(cplx12_t z, int n, bit upper, output int ri, output int rq);
    int zi = int'(z.i);
    int zq = int'(z.q);
    int phase = (upper ? -n : n) & 3;

    case (phase)
      0: begin
        ri = zi;
        rq = zq;
      end
      1: begin
        ri = -zq;
        rq = zi;
      end
      2: begin
        ri = -zi;
        rq = -zq;
      end
      default: begin
        ri = zq;
        rq = -zi;
      end
    endcase
  endfunction

  // a rotated -2048 becomes +2048 and saturates here. edge_sum uses the exact 13-bit terms of rotate13.
  function automatic cplx12_t rotate(cplx12_t z, int n, bit upper);
    int ri;
    int rq;

    rotate13(z, n, upper, ri, rq);
    return make_cplx(ri, rq);
  endfunction

  function automatic cplx12_t edge_sum(cplx12_t z [16], bit upper);
    int sum_i = 0;
    int sum_q = 0;
    int ri;
    int rq;
    cplx12_t e;

    for (int k = 0; k < 16; k++) begin
      rotate13(z[k], k, upper, ri, rq);
      sum_i += ri;
      sum_q += rq;
    end

    e.i = sat12((longint'(sum_i) + 8) >>> 4);
    e.q = sat12((longint'(sum_q) + 8) >>> 4);
    return e;
  endfunction

  // correlator
  function automatic longint cross_re(cplx12_t a, cplx12_t b);
    return longint'(a.i) * longint'(b.i) + longint'(a.q) * longint'(b.q);
  endfunction

  function automatic longint cross_im(cplx12_t a, cplx12_t b);
    return longint'(a.q) * longint'(b.i) - longint'(a.i) * longint'(b.q);
  endfunction

  function automatic seam_sums_t correlate(cplx12_t a [512], cplx12_t b [512]);
    seam_sums_t s;

    s.pa = 0;
    s.pb = 0;
    s.con_re = 0;
    s.con_im = 0;
    s.early_re = 0;
    s.early_im = 0;
    s.late_re = 0;
    s.late_im = 0;

    for (int m = 0; m < 512; m++) begin
      s.pa += cross_re(a[m], a[m]);
      s.pb += cross_re(b[m], b[m]);
      s.con_re += cross_re(a[m], b[m]);
      s.con_im += cross_im(a[m], b[m]);
      if (m > 0) begin
        s.early_re += cross_re(a[m], b[m-1]);
        s.early_im += cross_im(a[m], b[m-1]);
      end
      if (m < 511) begin
        s.late_re += cross_re(a[m], b[m+1]);
        s.late_im += cross_im(a[m], b[m+1]);
      end
    end

    return s;
  endfunction

  // lms
  function automatic longint mag(longint re, longint im);
    longint x = magnitude(re);
    longint y = magnitude(im);

    if (x >= y)
      return x + (y >> 1);
    return y + (x >> 1);
  endfunction

  localparam longint GAIN_THRESHOLD_FLOOR = 64;

  // the usable-signal decision passes a seam whose on-time correlation exceeds this
  function automatic longint gain_threshold(seam_sums_t s);
    longint power_part = (s.pa + s.pb) >>> 3;

    return (power_part > GAIN_THRESHOLD_FLOOR) ? power_part : GAIN_THRESHOLD_FLOOR;
  endfunction

  function automatic bit seam_usable(seam_sums_t s);
    return mag(s.con_re, s.con_im) > gain_threshold(s);
  endfunction

  // window cycle whose gain register sets the direction of seam s's gain update
  function automatic int gain_seen_cycle(int seam);
    return 1159 + 2304 * seam;
  endfunction

  // gi_seen and gq_seen are the band's gain register in cycle gain_seen_cycle of the seam
  function automatic void lms_update(input seam_sums_t s, input int step, input int gi_seen, input int gq_seen,
                                     inout int delay, inout int gi, inout int gq);
    longint power = s.pa + s.pb;
    longint delay_threshold = power >>> 6;
    longint skew = mag(s.late_re, s.late_im) - mag(s.early_re, s.early_im);

    if (!seam_usable(s))
      return;

    gi = int'(sat12(longint'(gi) + longint'(step) * sgn(GAIN_UNIT * s.con_re - longint'(gi_seen) * s.pb)));
    gq = int'(sat12(longint'(gq) + longint'(step) * sgn(GAIN_UNIT * s.con_im - longint'(gq_seen) * s.pb)));

    if (magnitude(skew) > delay_threshold) begin
      delay = delay - sgn(skew);
      if (delay < 0)
        delay = 0;
      if (delay > 255)
        delay = 255;
    end
  endfunction

  // crc-16
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] b);
    logic [15:0] r = crc ^ {8'h00, b};

    repeat (8)
      r = r[0] ? ((r >> 1) ^ CRC_POLY) : (r >> 1);
    return r;
  endfunction

  function automatic logic [15:0] crc16_run(logic [7:0] bytes [$], int first);
    logic [15:0] r = 16'hFFFF;

    for (int k = first; k < bytes.size(); k++)
      r = crc16_step(r, bytes[k]);
    return r;
  endfunction

  function automatic logic [15:0] crc16_send(logic [7:0] bytes [$]);
    return ~crc16_run(bytes, 0);
  endfunction

  // packets
  function automatic void build_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] pkt [$]);
    logic [7:0] body [$];
    logic [15:0] crc;

    body.push_back(addr[7:0]);
    body.push_back(addr[15:8]);
    for (int k = 0; k < 4; k++)
      body.push_back(data[8*k +: 8]);
    crc = crc16_send(body);

    pkt.delete();
    pkt.push_back(PID_WRITE);
    foreach (body[k])
      pkt.push_back(body[k]);
    pkt.push_back(crc[7:0]);
    pkt.push_back(crc[15:8]);
  endfunction

  function automatic void build_read(input logic [15:0] addr, output logic [7:0] pkt [$]);
    logic [7:0] body [$];
    logic [15:0] crc;

    body.push_back(addr[7:0]);
    body.push_back(addr[15:8]);
    crc = crc16_send(body);

    pkt.delete();
    pkt.push_back(PID_READ);
    foreach (body[k])
      pkt.push_back(body[k]);
    pkt.push_back(crc[7:0]);
    pkt.push_back(crc[15:8]);
  endfunction

  function automatic void build_response(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] pkt [$]);
    build_write(addr, data, pkt);
    pkt[0] = PID_RESPONSE;
  endfunction

  function automatic bit parse_response(input logic [7:0] rsp [$], output logic [15:0] addr, output logic [31:0] data);
    addr = '0;
    data = '0;
    if (rsp.size() != RESPONSE_LENGTH)
      return 0;

    addr = {rsp[2], rsp[1]};
    data = {rsp[6], rsp[5], rsp[4], rsp[3]};
    return rsp[0] == PID_RESPONSE && crc16_run(rsp, 1) == CRC_RESIDUAL;
  endfunction

  // bus and word packing
  function automatic taps_t unit_taps();
    taps_t h;

    foreach (h[k])
      h[k] = '0;
    h[2] = 10'sd256;
    return h;
  endfunction

  function automatic logic [63:0] taps_to_word(taps_t h);
    logic [63:0] word = '0;

    for (int k = 0; k < 6; k++)
      word[10*k +: 10] = h[k];
    return word;
  endfunction

  function automatic taps_t word_to_taps(logic [63:0] word);
    taps_t h;

    for (int k = 0; k < 6; k++)
      h[k] = word[10*k +: 10];
    return h;
  endfunction

  function automatic logic [83:0] pack_load(taps_t h, int gi, int gq);
    logic [63:0] word = taps_to_word(h);
    logic [83:0] bus;

    bus[59:0] = word[59:0];
    bus[71:60] = gi[11:0];
    bus[83:72] = gq[11:0];
    return bus;
  endfunction

  function automatic cplx12_t lane(logic [95:0] rc_data, int band);
    cplx12_t z;

    z.i = rc_data[24*band+12 +: 12];
    z.q = rc_data[24*band +: 12];
    return z;
  endfunction

  function automatic logic [47:0] history_word(cplx12_t even, cplx12_t odd);
    return {odd.q, odd.i, even.q, even.i};
  endfunction

  // register map with counters, tap staging and the tap table
  class reg_model;
    bit adapt;
    bit fetch;
    logic [3:0] band_en;
    int gain_step;
    logic [3:1] hold;
    logic [3:1] lms_hold;
    int delay [4];
    int gain_i [4];
    int gain_q [4];
    int err_pid;
    int err_len;
    int err_crc;
    int err_overrun;
    int err_taphalf;
    bit seam_lost;

    // set by the testbench from what it observes
    logic [31:0] status;
    logic [31:0] window;

    bit staged_valid;
    int staged_set;
    logic [29:0] staged_low;
    logic [63:0] tap_word [256];
    bit tap_written [256];

    // reset() leaves the tap table alone because the memory has no reset
    function new();
      foreach (tap_word[s]) begin
        tap_word[s] = '0;
        tap_written[s] = 0;
      end
      reset();
    endfunction

    function void reset();
      adapt = CTRL_RESET[0];
      fetch = CTRL_RESET[1];
      band_en = CTRL_RESET[7:4];
      gain_step = int'(CTRL_RESET[11:8]);
      hold = CTRL_RESET[14:12];
      lms_hold = hold;
      for (int n = 0; n < 4; n++) begin
        delay[n] = 0;
        gain_i[n] = GAIN_UNIT;
        gain_q[n] = 0;
      end
      err_pid = 0;
      err_len = 0;
      err_crc = 0;
      err_overrun = 0;
      err_taphalf = 0;
      seam_lost = 0;
      status = '0;
      window = '0;
      staged_valid = 0;
      staged_set = 0;
      staged_low = '0;
    endfunction

    static function int bumped(int count);
      return (count < COUNTER_MAX) ? count + 1 : count;
    endfunction

    function logic [31:0] ctrl_word();
      return {17'h0, hold, 4'(gain_step), band_en, 2'b00, fetch, adapt};
    endfunction

    function logic [31:0] gain_word(int band);
      return {4'h0, 12'(gain_q[band]), 4'h0, 12'(gain_i[band])};
    endfunction

    static function bit is_tap_addr(logic [15:0] addr);
      return addr >= ADDR_TAP_BASE && addr < ADDR_TAP_BASE + 16'h0800 && addr[1:0] == 2'b00;
    endfunction

    static function bit is_band_addr(logic [15:0] addr);
      return addr >= ADDR_BAND_BASE && addr < ADDR_BAND_BASE + 16'h0020 && addr[1:0] == 2'b00;
    endfunction

    function logic [31:0] read(logic [15:0] addr);
      int index;

      if (is_tap_addr(addr)) begin
        index = (int'(addr) - int'(ADDR_TAP_BASE)) >> 3;
        return addr[2] ? {2'b00, tap_word[index][59:30]} : {2'b00, tap_word[index][29:0]};
      end

      if (is_band_addr(addr)) begin
        index = (int'(addr) - int'(ADDR_BAND_BASE)) >> 3;
        return addr[2] ? gain_word(index) : {24'h0, 8'(delay[index])};
      end

      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return ctrl_word();
        ADDR_STATUS: return status;
        ADDR_WINDOW: return window;
        ADDR_ERR_PID: return 32'(err_pid);
        ADDR_ERR_LEN: return 32'(err_len);
        ADDR_ERR_CRC: return 32'(err_crc);
        ADDR_ERR_OVERRUN: return 32'(err_overrun);
        ADDR_ERR_TAPHALF: return 32'(err_taphalf);
        default: return '0;
      endcase
    endfunction

    // a high half that does not match the staged set leaves the staged half in place
    function void write_tap(int set, bit high, logic [29:0] bits);
      if (!high) begin
        staged_valid = 1;
        staged_set = set;
        staged_low = bits;
      end else if (staged_valid && staged_set == set) begin
        tap_word[set] = {4'h0, bits, staged_low};
        tap_written[set] = 1;
        staged_valid = 0;
      end else begin
        err_taphalf = bumped(err_taphalf);
      end
    endfunction

    function void write(logic [15:0] addr, logic [31:0] data);
      int index;

      if (is_tap_addr(addr)) begin
        write_tap((int'(addr) - int'(ADDR_TAP_BASE)) >> 3, addr[2], data[29:0]);
        return;
      end

      if (is_band_addr(addr)) begin
        index = (int'(addr) - int'(ADDR_BAND_BASE)) >> 3;
        if (addr[2]) begin
          gain_i[index] = int'(signed'(data[11:0]));
          gain_q[index] = int'(signed'(data[27:16]));
        end else begin
          delay[index] = int'(data[7:0]);
        end
        return;
      end

      case (addr)
        ADDR_CTRL: begin
          adapt = data[0];
          fetch = data[1];
          band_en = data[7:4];
          gain_step = int'(data[11:8]);
          hold = data[14:12];
        end
        ADDR_STATUS: seam_lost = 0;
        ADDR_ERR_PID: err_pid = 0;
        ADDR_ERR_LEN: err_len = 0;
        ADDR_ERR_CRC: err_crc = 0;
        ADDR_ERR_OVERRUN: err_overrun = 0;
        ADDR_ERR_TAPHALF: err_taphalf = 0;
        default: ;
      endcase
    endfunction

    function pkt_result_e frame(logic [7:0] bytes [$], output logic [31:0] read_data);
      logic [7:0] pid;
      logic [15:0] addr;

      read_data = '0;
      if (bytes.size() == 0)
        return PKT_EMPTY;

      pid = bytes[0];
      if (pid[7:4] != ~pid[3:0] || (pid != PID_WRITE && pid != PID_READ)) begin
        err_pid = bumped(err_pid);
        return PKT_ERR_PID;
      end

      if (bytes.size() != ((pid == PID_WRITE) ? WRITE_LENGTH : READ_LENGTH)) begin
        err_len = bumped(err_len);
        return PKT_ERR_LEN;
      end

      if (crc16_run(bytes, 1) != CRC_RESIDUAL) begin
        err_crc = bumped(err_crc);
        return PKT_ERR_CRC;
      end

      addr = {bytes[2], bytes[1]};
      if (pid == PID_WRITE) begin
        write(addr, {bytes[6], bytes[5], bytes[4], bytes[3]});
        return PKT_WRITE;
      end
      read_data = read(addr);
      return PKT_READ;
    endfunction

    function void count_overrun();
      err_overrun = bumped(err_overrun);
    endfunction

    // an update that skipped a seam with valid history, after any write of the same cycle
    function void lose_seam();
      seam_lost = 1;
    endfunction

    // HOLD as it stands at the start of the LMS update cycle
    function void start_update();
      lms_hold = hold;
    endfunction

    function void lms_write(int band, int delay, int gi, int gq);
      if (lms_hold[band])
        return;
      this.delay[band] = delay;
      gain_i[band] = gi;
      gain_q[band] = gq;
    endfunction

    function taps_t table_taps(int set);
      return word_to_taps(tap_word[set]);
    endfunction

    function bit table_known(int set);
      return tap_written[set];
    endfunction
  endclass

  // one band from the read register to the lanes
  class band_model;
    taps_t active_taps;
    taps_t shadow_taps;
    int active_gi;
    int active_gq;
    int shadow_gi;
    int shadow_gq;
    cplx12_t line [6];
    cplx12_t filtered;

    function new();
      reset();
    endfunction

    function void reset();
      filtered = '0;
      active_taps = unit_taps();
      shadow_taps = unit_taps();
      active_gi = GAIN_UNIT;
      active_gq = 0;
      shadow_gi = GAIN_UNIT;
      shadow_gq = 0;
      clear_line();
    endfunction

    function void clear_line();
      foreach (line[k])
        line[k] = '0;
    endfunction

    // the gain output, as the upper edge takes it; the lanes take lane_sample() of it, and the lower edge
    // takes filtered, the same sample before the gain
    function cplx12_t push(cplx12_t x);
      for (int k = 5; k > 0; k--)
        line[k] = line[k-1];
      line[0] = x;
      filtered = fir(line, active_taps);
      return apply_gain(filtered, 12'(active_gi), 12'(active_gq));
    endfunction

    function void load_shadow(taps_t h, int gi, int gq);
      shadow_taps = h;
      shadow_gi = gi;
      shadow_gq = gq;
    endfunction

    function void swap_gain();
      active_gi = shadow_gi;
      active_gq = shadow_gq;
    endfunction

    function void swap_taps();
      active_taps = shadow_taps;
    endfunction

    function void swap();
      swap_gain();
      swap_taps();
    endfunction
  endclass

  // both edges of one band, restarted by the swap: the lower edge of the fir outputs, the upper edge of the
  // gain outputs of the same samples
  class edge_model;
    cplx12_t span_fir [16];
    cplx12_t span_gain [16];
    int count;

    function new();
      restart();
    endfunction

    function void restart();
      count = 0;
    endfunction

    function bit push(input cplx12_t y, input cplx12_t z, output cplx12_t lower, output cplx12_t upper);
      span_fir[count] = y;
      span_gain[count] = z;
      count++;
      lower = '0;
      upper = '0;
      if (count < 16)
        return 0;

      lower = edge_sum(span_fir, 0);
      upper = edge_sum(span_gain, 1);
      count = 0;
      return 1;
    endfunction
  endclass

endpackage
