`timescale 1ns/1ps

package fde_bench_pkg;

  import fde_ref_pkg::*;

  // RANDOM NUMBERS

  // xorshift64, so every simulator draws the same stimulus for a seed
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    repeat (4) void'(rng_next());
  endfunction

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  // uniform in [lo, hi]
  function automatic int urange(int lo, int hi);
    return lo + int'(rng_next() % longint'(hi - lo + 1));
  endfunction

  function automatic real ureal(real lo, real hi);
    return lo + (hi - lo) * real'(rng_next() % 1000000) / 1000000.0;
  endfunction

  function automatic logic [79:0] rbits80();
    return {rng_next(), rng_next()};
  endfunction

  // UNIT RECORD

  class unit_c;
    int id;
    bit pkt;
    logic [3:0] ptype;
    logic [79:0] data[16];
    logic pkt_bit[16];
    vec_t xr, xi;

    // packet fields
    int step;
    logic [63:0] mask;
    int half;
    bit commit;
    int quarter;
    longint ent_re[32], ent_im[32];
    longint tap_re[16], tap_im[16];

    // input port
    bit accepted;
    bit tight;
    real t_first, t_last;
    int epoch;
    bit must_arrive;

    // scoreboard
    bit done, skipped, matched;
    real t_out;
    int slot;
    bit adapt;
    bit clip_ifft, clip_tap;
    logic [31:0] clip_pairs;  // pairs whose taps saturate in the update
    bit diff5, diff7;
    logic [31:0] msg[2];
    real s_lo, s_hi;
    int cnt_lo, cnt_hi;
    bit possible_clip;

    function new(int id_);
      id = id_;
      slot = -1;
      for (int b = 0; b < 16; b++) begin
        data[b] = rbits80();
        pkt_bit[b] = rng_next() & 1;
      end
    endfunction
  endclass

  // PACKET BUILDERS

  function automatic bit known_type(logic [3:0] t);
    return t >= 1 && t <= 4;
  endfunction

  // a status packet with header bit 75 low clears the flags at its message
  function automatic bit clears_flags(unit_c u);
    return u.pkt && u.ptype == 4'd4 && !u.data[0][75];
  endfunction

  function automatic void set_header(unit_c u, logic [3:0] ptype);
    u.pkt = 1;
    u.ptype = ptype;
    u.data[0][79:76] = ptype;
  endfunction

  function automatic void fill_block(unit_c u, vec_t xr, vec_t xi);
    u.pkt = 0;
    u.ptype = 0;
    u.xr = xr;
    u.xi = xi;
    for (int b = 0; b < 16; b++)
      for (int j = 0; j < 4; j++) begin
        logic [63:0] re = xr[4*b+j], im = xi[4*b+j];
        u.data[b][20*j +: 10] = re[9:0];
        u.data[b][20*j+10 +: 10] = im[9:0];
      end
  endfunction

  // fields of a unit taken from its beats, for replayed vectors
  function automatic void decode_unit(unit_c u);
    if (!u.pkt) begin
      for (int b = 0; b < 16; b++)
        for (int j = 0; j < 4; j++) begin
          u.xr[4*b+j] = fde_ref::sext(64'(u.data[b][20*j +: 10]), 10);
          u.xi[4*b+j] = fde_ref::sext(64'(u.data[b][20*j+10 +: 10]), 10);
        end
      return;
    end
    u.ptype = u.data[0][79:76];
    u.step = u.data[0][75:72];
    u.mask = u.data[1][63:0];
    u.half = u.data[0][75];
    u.commit = u.data[0][74];
    u.quarter = u.data[0][75:74];
    for (int b = 0; b < 16; b++) begin
      u.ent_re[2*b] = fde_ref::sext(64'(u.data[b][13:0]), 14);
      u.ent_im[2*b] = fde_ref::sext(64'(u.data[b][27:14]), 14);
      u.ent_re[2*b+1] = fde_ref::sext(64'(u.data[b][41:28]), 14);
      u.ent_im[2*b+1] = fde_ref::sext(64'(u.data[b][55:42]), 14);
      u.tap_re[b] = fde_ref::sext(64'(u.data[b][22:0]), 23);
      u.tap_im[b] = fde_ref::sext(64'(u.data[b][45:23]), 23);
    end
  endfunction

  function automatic void fill_settings(unit_c u, int step, logic [63:0] mask);
    set_header(u, 4'd1);
    u.step = step;
    u.mask = mask;
    u.data[0][75:72] = step[3:0];
    u.data[1][63:0] = mask;
  endfunction

  function automatic void fill_phase(unit_c u, int half, bit commit, longint re[32], longint im[32]);
    set_header(u, 4'd2);
    u.half = half;
    u.commit = commit;
    u.data[0][75] = half[0];
    u.data[0][74] = commit;
    for (int i = 0; i < 32; i++) begin
      u.ent_re[i] = re[i];
      u.ent_im[i] = im[i];
    end
    for (int b = 0; b < 16; b++) begin
      logic [63:0] r0 = re[2*b], i0 = im[2*b], r1 = re[2*b+1], i1 = im[2*b+1];
      u.data[b][13:0] = r0[13:0];
      u.data[b][27:14] = i0[13:0];
      u.data[b][41:28] = r1[13:0];
      u.data[b][55:42] = i1[13:0];
    end
  endfunction

  function automatic void fill_taps(unit_c u, int quarter, longint re[16], longint im[16]);
    set_header(u, 4'd3);
    u.quarter = quarter;
    u.data[0][75:74] = quarter[1:0];
    for (int b = 0; b < 16; b++) begin
      logic [63:0] r = re[b], i = im[b];
      u.tap_re[b] = re[b];
      u.tap_im[b] = im[b];
      u.data[b][22:0] = r[22:0];
      u.data[b][45:23] = i[22:0];
    end
  endfunction

  // STIMULUS BUILDERS

  int next_uid;

  // one copy of every builder, called as stim::name
  class stim;

    static function unit_c new_unit();
      unit_c u = new(next_uid);
      next_uid++;
      return u;
    endfunction

    static function longint clamp10(longint v);
      return v > 511 ? 511 : v < -512 ? -512 : v;
    endfunction

    // PAM4 at the symbol samples, with noise
    static function unit_c mk_block(int amp = 128, int noise = 40);
      unit_c u = new_unit();
      vec_t xr, xi;
      for (int n = 0; n < 64; n++) begin
        int lvl = 2 * urange(0, 3) - 3;
        if (n % 2 == 0) xr[n] = clamp10(lvl * amp + urange(-noise, noise));
        else xr[n] = clamp10(urange(-3 * amp, 3 * amp));
        xi[n] = clamp10(urange(-noise, noise));
      end
      fill_block(u, xr, xi);
      return u;
    endfunction

    static function unit_c mk_tone(int k, real amp, real ph, int noise);
      unit_c u = new_unit();
      vec_t xr, xi;
      for (int n = 0; n < 64; n++) begin
        real a = 2.0 * 3.14159265358979 * k * n / 64.0 + ph;
        xr[n] = clamp10(longint'($floor(amp * $cos(a) + 0.5)) + urange(-noise, noise));
        xi[n] = clamp10(longint'($floor(amp * $sin(a) + 0.5)) + urange(-noise, noise));
      end
      fill_block(u, xr, xi);
      return u;
    endfunction

    static function unit_c copy_block(unit_c s);
      unit_c u = new_unit();
      fill_block(u, s.xr, s.xi);
      return u;
    endfunction

    static function unit_c mk_settings(int step, logic [63:0] mask);
      unit_c u = new_unit();
      fill_settings(u, step, mask);
      return u;
    endfunction

    // keep is header bit 75; bits 74:56 stay random
    static function unit_c mk_status(bit keep = 0);
      unit_c u = new_unit();
      set_header(u, 4'd4);
      u.data[0][75] = keep;
      return u;
    endfunction

    static function unit_c mk_bad(int t);
      unit_c u = new_unit();
      set_header(u, t[3:0]);
      return u;
    endfunction

    // quadratic phase over the bins of one half, scaled to 4096
    static function unit_c mk_phase(int half, bit commit, real alpha, real gain = 1.0);
      unit_c u = new_unit();
      longint re[32], im[32];
      for (int i = 0; i < 32; i++) begin
        int k = 32 * half + i;
        int kk = k < 32 ? k : k - 64;
        real a = alpha * kk * kk;
        re[i] = longint'($floor(4096.0 * gain * $cos(a) + 0.5));
        im[i] = longint'($floor(4096.0 * gain * $sin(a) + 0.5));
        if (re[i] > 8191) re[i] = 8191;
        if (im[i] > 8191) im[i] = 8191;
      end
      fill_phase(u, half, commit, re, im);
      return u;
    endfunction

    static function unit_c mk_phase_const(int half, bit commit, longint re0, longint im0);
      unit_c u = new_unit();
      longint re[32], im[32];
      for (int i = 0; i < 32; i++) begin
        re[i] = re0;
        im[i] = im0;
      end
      fill_phase(u, half, commit, re, im);
      return u;
    endfunction

    static function unit_c mk_taps(int quarter, int spread);
      unit_c u = new_unit();
      longint re[16], im[16];
      for (int b = 0; b < 16; b++) begin
        re[b] = (1 << 20) + urange(-spread, spread);
        im[b] = urange(-spread, spread);
      end
      fill_taps(u, quarter, re, im);
      return u;
    endfunction

    static function unit_c mk_taps_const(int quarter, longint re0, longint im0);
      unit_c u = new_unit();
      longint re[16], im[16];
      for (int b = 0; b < 16; b++) begin
        re[b] = re0;
        im[b] = im0;
      end
      fill_taps(u, quarter, re, im);
      return u;
    endfunction

    static function logic [63:0] rmask(int holes);
      logic [63:0] m = '1;
      for (int i = 0; i < holes; i++) m[urange(0, 63)] = 1'b0;
      return m;
    endfunction

  endclass

endpackage
