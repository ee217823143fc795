`timescale 1ns/1ps

package fde_ref_pkg;

  localparam int NB = 64;

  typedef longint vec_t[NB];

  // SETTINGS SEEN BY ONE BLOCK

  typedef struct {
    vec_t pr, pi;        // active phase entries
    logic [63:0] mask;
    vec_t wr, wi;        // taps seen by the per-bin stage
  } view_t;

  typedef struct {
    logic [31:0] beat[6];
    vec_t ur, ui;        // masked, phased spectrum kept for the update
    vec_t er, ei;        // error spectrum
    bit clip;            // time sample saturated at the IFFT output
  } result_t;

  // one copy of every routine, called as fde_ref::name
  class fde_ref;

    // ROUNDING AND CLAMPING

    static function longint rnd(longint v, int s);
      return (v + (longint'(1) <<< (s - 1))) >>> s;
    endfunction

    static function longint sat(longint v, int w);
      longint hi = (longint'(1) <<< (w - 1)) - 1;
      longint lo = -(longint'(1) <<< (w - 1));
      if (v > hi) return hi;
      if (v < lo) return lo;
      return v;
    endfunction

    static function int rev(int v, int bits);
      int r = 0;
      for (int i = 0; i < bits; i++) r |= ((v >> i) & 1) << (bits - 1 - i);
      return r;
    endfunction

    static function longint sext(logic [63:0] v, int w);
      longint x = longint'(v & ((64'd1 << w) - 1));
      if (v[w-1]) x -= (longint'(1) <<< w);
      return x;
    endfunction

    // TWIDDLES

    static function longint tw_re(int e);
      return longint'($floor($cos(2.0 * 3.14159265358979323846 * e / 64.0) * 16384.0 + 0.5));
    endfunction

    static function longint tw_im(int e);
      return longint'($floor(-$sin(2.0 * 3.14159265358979323846 * e / 64.0) * 16384.0 + 0.5));
    endfunction

    // FORWARD TRANSFORM F

    static function void fwd(input vec_t xr, input vec_t xi, output vec_t yr, output vec_t yi);
      vec_t vr = xr, vi = xi;
      for (int s = 1; s <= 6; s++) begin
        int span = 64 >> s;
        for (int g = 0; g < 64; g += 2 * span)
          for (int j = 0; j < span; j++) begin
            longint ar = vr[g+j], ai = vi[g+j], br = vr[g+j+span], bi = vi[g+j+span];
            if (s <= 5) begin
              int e = j << (s - 1);
              longint dr = ar - br, di = ai - bi;
              longint cr = tw_re(e), ci = tw_im(e);
              vr[g+j] = sat(ar + br, 16);
              vi[g+j] = sat(ai + bi, 16);
              vr[g+j+span] = sat(rnd(dr * cr - di * ci, 14), 16);
              vi[g+j+span] = sat(rnd(dr * ci + di * cr, 14), 16);
            end else begin
              vr[g+j] = sat(rnd(ar + br, 1), 16);
              vi[g+j] = sat(rnd(ai + bi, 1), 16);
              vr[g+j+span] = sat(rnd(ar - br, 1), 16);
              vi[g+j+span] = sat(rnd(ai - bi, 1), 16);
            end
          end
      end
      for (int k = 0; k < 64; k++) begin
        yr[k] = vr[rev(k, 6)];
        yi[k] = vi[rev(k, 6)];
      end
    endfunction

    // INVERSE TRANSFORM G

    static function void inv(input vec_t zr, input vec_t zi, output vec_t yr, output vec_t yi,
                       output bit clip);
      vec_t vr, vi;
      for (int i = 0; i < 64; i++) begin
        vr[i] = zr[rev(i, 6)];
        vi[i] = zi[rev(i, 6)];
      end
      for (int s = 1; s <= 6; s++) begin
        int span = 1 << (s - 1);
        for (int g = 0; g < 64; g += 2 * span)
          for (int j = 0; j < span; j++) begin
            int e = j * 32 / span;
            longint cr = tw_re(e), ci = -tw_im(e);
            longint ar = vr[g+j], ai = vi[g+j], br = vr[g+j+span], bi = vi[g+j+span];
            longint pr = rnd(br * cr - bi * ci, 14), pi = rnd(br * ci + bi * cr, 14);
            if (s <= 4) begin
              vr[g+j] = sat(rnd(ar + pr, 1), 16);
              vi[g+j] = sat(rnd(ai + pi, 1), 16);
              vr[g+j+span] = sat(rnd(ar - pr, 1), 16);
              vi[g+j+span] = sat(rnd(ai - pi, 1), 16);
            end else begin
              vr[g+j] = sat(ar + pr, 16);
              vi[g+j] = sat(ai + pi, 16);
              vr[g+j+span] = sat(ar - pr, 16);
              vi[g+j+span] = sat(ai - pi, 16);
            end
          end
      end
      clip = 0;
      for (int n = 0; n < 64; n++) begin
        yr[n] = sat(vr[n], 14);
        yi[n] = sat(vi[n], 14);
        if (yr[n] != vr[n] || yi[n] != vi[n]) clip = 1;
      end
    endfunction

    // ONE BLOCK THROUGH THE DATAPATH

    static function void run_block(input vec_t xr, input vec_t xi, input view_t v, output result_t r);
      vec_t fr, fi, zr, zi, yr, yi, qr, qi;
      fwd(xr, xi, fr, fi);
      for (int k = 0; k < 64; k++) begin
        if (v.mask[k]) begin
          r.ur[k] = sat(rnd(fr[k] * v.pr[k] - fi[k] * v.pi[k], 12), 16);
          r.ui[k] = sat(rnd(fr[k] * v.pi[k] + fi[k] * v.pr[k], 12), 16);
        end else begin
          r.ur[k] = 0;
          r.ui[k] = 0;
        end
        begin
          longint tr = v.wr[k] >>> 7, ti = v.wi[k] >>> 7;
          zr[k] = sat(rnd(r.ur[k] * tr - r.ui[k] * ti, 13), 16);
          zi[k] = sat(rnd(r.ur[k] * ti + r.ui[k] * tr, 13), 16);
        end
      end
      inv(zr, zi, yr, yi, r.clip);

      for (int n = 0; n < 64; n++) begin
        qr[n] = 0;
        qi[n] = 0;
      end
      for (int b = 0; b < 6; b++) r.beat[b] = '0;
      for (int i = 0; i < 24; i++) begin
        int n = 16 + 2 * i;
        longint re = yr[n];
        int d = (re < -512) ? 0 : (re < 0) ? 1 : (re < 512) ? 2 : 3;
        longint lvl = 512 * d - 768;
        longint sft = sat(rnd(re - lvl, 3), 6);
        logic [7:0] sym = {d[1:0], sft[5:0]};
        r.beat[i / 4][8*(i%4) +: 8] = sym;
        qr[n] = sat(re - lvl, 10);
        qi[n] = sat(yi[n], 10);
      end
      fwd(qr, qi, r.er, r.ei);
    endfunction

    // TAP UPDATE

    // clip has bit m set when a tap of pair m (bins r5(m) and r5(m) + 32) saturates
    static function void update(inout vec_t wr, inout vec_t wi, input result_t r, input int code,
                          output logic [31:0] clip);
      clip = '0;
      for (int k = 0; k < 64; k++) begin
        longint qre = r.ur[k] * r.er[k] + r.ui[k] * r.ei[k];
        longint qim = r.ur[k] * r.ei[k] - r.ui[k] * r.er[k];
        longint nr = wr[k] - rnd(qre, 20 - code);
        longint ni = wi[k] - rnd(qim, 20 - code);
        wr[k] = sat(nr, 23);
        wi[k] = sat(ni, 23);
        if (wr[k] != nr || wi[k] != ni) clip[rev(k % 32, 5)] = 1'b1;
      end
    endfunction

  endclass

endpackage
