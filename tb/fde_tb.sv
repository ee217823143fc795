`timescale 1ns/1ps

module fde_tb;

  import fde_ref_pkg::*;
  import fde_bench_pkg::*;

  // RUN SETTINGS

  string test_name;
  int unsigned seed;
  real core_period = 1.0;
  real fe_period = 1.2047;
  real fec_period = 1.5059;
  real watchdog_ns = 40000.0;
  localparam int LOOP_PLAN = 252;   // first read to last tap write, Pipeline section of the plan

  function automatic real cyc(real n);
    return n * core_period;
  endfunction

  // CLOCKS

  logic core_clk = 0, fe_clk = 0, fec_clk = 0, scan_clk = 0;
  bit clocks_on;
  real fe_phase, fec_phase;
  longint core_edges, fe_edges, fec_edges;

  initial begin : gen_core
    real t;
    wait (clocks_on);
    t = $realtime + 0.05;
    forever begin
      #(t - $realtime) core_clk = 1;
      t += core_period / 2.0;
      #(t - $realtime) core_clk = 0;
      t += core_period / 2.0;
    end
  end

  initial begin : gen_fe
    real t;
    wait (clocks_on);
    t = $realtime + 0.05 + fe_phase;
    forever begin
      #(t - $realtime) fe_clk = 1;
      t += fe_period / 2.0;
      #(t - $realtime) fe_clk = 0;
      t += fe_period / 2.0;
    end
  end

  initial begin : gen_fec
    real t;
    wait (clocks_on);
    t = $realtime + 0.05 + fec_phase;
    forever begin
      #(t - $realtime) fec_clk = 1;
      t += fec_period / 2.0;
      #(t - $realtime) fec_clk = 0;
      t += fec_period / 2.0;
    end
  end

  // in test mode every tree runs on scan_clk, so the three bench clocks share its edges
  always @(core_clk) if (test_mode) scan_clk = core_clk;

  always @(posedge core_clk) core_edges++;
  always @(posedge fe_clk) fe_edges++;
  always @(posedge fec_clk) fec_edges++;

  // DEVICE UNDER TEST

  logic core_rst_n = 0, fe_rst_n = 0, fec_rst_n = 0;
  logic test_mode = 0, scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic in_valid = 0, in_sob = 0, in_pkt = 0;
  logic [79:0] in_data = '0;
  wire  in_ready;
  wire  out_valid, out_sob, out_status, out_link_up;
  wire  [31:0] out_data;
  logic out_credit = 0;

  // functional clocks stop in test mode
  fde_engine dut (
    .core_clk   (core_clk && !test_mode),
    .fe_clk     (fe_clk && !test_mode),
    .fec_clk    (fec_clk && !test_mode),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .fe_rst_n   (fe_rst_n),
    .fec_rst_n  (fec_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sob     (in_sob),
    .in_pkt     (in_pkt),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_sob    (out_sob),
    .out_status (out_status),
    .out_data   (out_data),
    .out_credit (out_credit),
    .out_link_up(out_link_up)
  );

  // FAILURES

  int n_err;
  int n_checks;

  function automatic void fail(string s);
    n_err++;
    if (n_err <= 40) $display("[%0.3f] ERROR %s", $realtime, s);
  endfunction

  function automatic void note(string s);
    $display("[%0.3f] %s", $realtime, s);
  endfunction

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    $display("[%0.3f] ERROR watchdog expired in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // RESET LOG

  typedef struct {
    real t_assert;
    real t_release;
    bit  c, f, o;
  } rst_rec_t;

  rst_rec_t rst_log[$];
  int epoch_now;
  real epoch_assert[$];
  real epoch_release[$];
  localparam real NEVER = 1.0e15;

  task automatic pulse_reset(bit c, bit f, bit o, real extra = 0.0);
    rst_rec_t r;
    int idx;
    longint c0 = core_edges, f0 = fe_edges, o0 = fec_edges;
    bit need_fe = c || f, need_fec = c || o;
    r.t_assert = $realtime;
    r.t_release = NEVER;
    r.c = c;
    r.f = f;
    r.o = o;
    idx = rst_log.size();
    rst_log.push_back(r);
    if (c) begin
      epoch_now++;
      epoch_assert.push_back($realtime);
      epoch_release.push_back(NEVER);
      core_rst_n = 0;
    end
    if (f) fe_rst_n = 0;
    if (o) fec_rst_n = 0;
    while (core_edges - c0 < 16 || (need_fe && fe_edges - f0 < 16) ||
           (need_fec && fec_edges - o0 < 16))
      @(posedge core_clk or posedge fe_clk or posedge fec_clk);
    #(0.3 + extra);
    if (c) core_rst_n = 1;
    if (f) fe_rst_n = 1;
    if (o) fec_rst_n = 1;
    rst_log[idx].t_release = $realtime;
    if (c) epoch_release[epoch_now] = $realtime;
  endtask

  // all three resets from one random instant, released in random order
  task automatic pulse_all();
    rst_rec_t r;
    int idx;
    real d1 = ureal(0.0, 2.5), d2 = ureal(0.0, 2.5);
    longint c0, f0, o0;
    int order;
    r.t_assert = $realtime;
    r.t_release = NEVER;
    r.c = 1;
    r.f = 1;
    r.o = 1;
    idx = rst_log.size();
    rst_log.push_back(r);
    epoch_now++;
    epoch_assert.push_back($realtime);
    epoch_release.push_back(NEVER);
    core_rst_n = 0;
    #(d1) fe_rst_n = 0;
    #(d2) fec_rst_n = 0;
    c0 = core_edges;
    f0 = fe_edges;
    o0 = fec_edges;
    while (core_edges - c0 < 16 || fe_edges - f0 < 16 || fec_edges - o0 < 16)
      @(posedge core_clk or posedge fe_clk or posedge fec_clk);
    order = urange(0, 5);
    for (int i = 0; i < 3; i++) begin
      int which = (order + i * (1 + order % 2)) % 3;
      #(ureal(0.1, 4.0));
      case (which)
        0: core_rst_n = 1;
        1: fe_rst_n = 1;
        default: fec_rst_n = 1;
      endcase
    end
    rst_log[idx].t_release = $realtime;
    epoch_release[epoch_now] = $realtime;
  endtask

  // minimum length: low across three edges of core_clk, and of fe_clk and fec_clk for core_rst_n,
  // released a little after the last edge that it needs
  localparam int MIN_EDGES = 3;

  function automatic bit min_met(bit c, longint c0, longint f0, longint o0);
    if (core_edges - c0 < MIN_EDGES) return 0;
    if (c && (fe_edges - f0 < MIN_EDGES || fec_edges - o0 < MIN_EDGES)) return 0;
    return 1;
  endfunction

  task automatic pulse_min(bit c, bit f, bit o);
    rst_rec_t r;
    int idx;
    longint c0 = core_edges, f0 = fe_edges, o0 = fec_edges;
    r.t_assert = $realtime;
    r.t_release = NEVER;
    r.c = c;
    r.f = f;
    r.o = o;
    idx = rst_log.size();
    rst_log.push_back(r);
    if (c) begin
      epoch_now++;
      epoch_assert.push_back($realtime);
      epoch_release.push_back(NEVER);
      core_rst_n = 0;
    end
    if (f) fe_rst_n = 0;
    if (o) fec_rst_n = 0;
    while (!min_met(c, c0, f0, o0))
      @(posedge core_clk or posedge fe_clk or posedge fec_clk);
    #(ureal(0.02, 0.2));
    if (c) core_rst_n = 1;
    if (f) fe_rst_n = 1;
    if (o) fec_rst_n = 1;
    rst_log[idx].t_release = $realtime;
    if (c) epoch_release[epoch_now] = $realtime;
  endtask

  // all three at their minimum lengths from nearly one instant, each released when it has its edges
  task automatic pulse_all_min();
    rst_rec_t r;
    int idx;
    longint c0, f0, o0;
    r.t_assert = $realtime;
    r.t_release = NEVER;
    r.c = 1;
    r.f = 1;
    r.o = 1;
    idx = rst_log.size();
    rst_log.push_back(r);
    epoch_now++;
    epoch_assert.push_back($realtime);
    epoch_release.push_back(NEVER);
    // the three fall in a random order within 2 ns
    for (int i = 0, first = urange(0, 2); i < 3; i++) begin
      if (i > 0) #(ureal(0.0, 1.0));
      case ((first + i) % 3)
        0: begin
          core_rst_n = 0;
          epoch_assert[epoch_now] = $realtime;
        end
        1: fe_rst_n = 0;
        default: fec_rst_n = 0;
      endcase
    end
    c0 = core_edges;
    f0 = fe_edges;
    o0 = fec_edges;
    while (!(core_rst_n && fe_rst_n && fec_rst_n)) begin
      @(posedge core_clk or posedge fe_clk or posedge fec_clk);
      #(ureal(0.02, 0.2));
      if (!core_rst_n && min_met(1, c0, f0, o0)) core_rst_n = 1;
      if (!fe_rst_n && core_edges - c0 >= MIN_EDGES && urange(0, 1)) fe_rst_n = 1;
      if (!fec_rst_n && core_edges - c0 >= MIN_EDGES && urange(0, 1)) fec_rst_n = 1;
    end
    rst_log[idx].t_release = $realtime;
    epoch_release[epoch_now] = $realtime;
  endtask

  // RESET MONITORS

  // A port closes at once on its own domain's reset, and by the third edge of its clock after
  // core_rst_n falls. It opens no sooner than two core_clk edges and then two edges of its own
  // clock after the last reset rises, and out_link_up then waits 64 fec_clk cycles.
  bit in_shut = 1, out_shut = 1;
  int fe_core_edges, fec_core_edges;
  int fec_open_edges;
  real t_fe_edge = -1.0, t_fec_edge = -1.0, t_core_edge = -1.0;

  always @(posedge core_clk) t_core_edge = $realtime;
  real t_fe_rst_fall = -1.0, t_fec_rst_fall = -1.0;

  always @(negedge fe_rst_n) begin
    t_fe_rst_fall = $realtime;
    in_shut = 1;
    #0.5;
    if (in_ready === 1'b1 && !fe_rst_n) fail("in_ready still high 0.5 ns after fe_rst_n fell");
  end

  always @(negedge fec_rst_n) begin
    t_fec_rst_fall = $realtime;
    out_shut = 1;
    #0.5;
    if ((out_valid === 1'b1 || out_link_up === 1'b1) && !fec_rst_n)
      fail("out_valid or out_link_up still high 0.5 ns after fec_rst_n fell");
  end

  // a random start state holds until the first edge of each clock, which applies the held resets
  always @(posedge fe_clk) begin
    if (t_fe_edge >= 0.0 && in_shut && in_ready === 1'b1) fail("in_ready high while the input FIFO is in reset");
    t_fe_edge = $realtime;
    if (!core_rst_n) begin
      fe_core_edges++;
      if (fe_core_edges >= 3) in_shut = 1;
    end else begin
      fe_core_edges = 0;
    end
    if (clocks_on && core_rst_n && fe_rst_n && in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready is unknown out of reset");
  end

  always @(posedge fec_clk) begin
    if (t_fec_edge >= 0.0 && out_shut && (out_valid === 1'b1 || out_link_up === 1'b1))
      fail("out_valid or out_link_up high while the output FIFO is in reset");
    if (t_fec_edge >= 0.0 && out_link_up !== 1'b1 && (out_sob !== 1'b0 || out_status !== 1'b0))
      fail("out_sob or out_status not low while out_link_up is low");
    t_fec_edge = $realtime;
    if (!out_shut && fec_open_edges < 65 && out_link_up === 1'b1)
      fail($sformatf("out_link_up high %0d fec_clk edges after the output left reset", fec_open_edges));
    fec_open_edges++;
    if (!core_rst_n) begin
      fec_core_edges++;
      if (fec_core_edges >= 3) out_shut = 1;
    end else begin
      fec_core_edges = 0;
    end
    if (clocks_on && core_rst_n && fec_rst_n &&
        ((out_valid !== 1'b0 && out_valid !== 1'b1) || (out_link_up !== 1'b0 && out_link_up !== 1'b1)))
      fail("out_valid or out_link_up is unknown out of reset");
    if (out_valid === 1'b1 && ($isunknown(out_data) || $isunknown(out_sob) || $isunknown(out_status)))
      fail("unknown bits on an output beat");
  end

  initial begin : in_reopen
    forever begin
      wait (in_shut && fe_rst_n && core_rst_n);
      // a release on a core_clk edge may already be taken at that edge
      #0.001;
      if ($realtime - t_core_edge > 0.0015) @(posedge core_clk);
      @(posedge core_clk);
      repeat (2) @(posedge fe_clk);
      #0.1;
      if (fe_rst_n && core_rst_n && fe_core_edges == 0) in_shut = 0;
    end
  end

  initial begin : out_reopen
    forever begin
      wait (out_shut && fec_rst_n && core_rst_n);
      // a release on a core_clk edge may already be taken at that edge
      #0.001;
      if ($realtime - t_core_edge > 0.0015) @(posedge core_clk);
      @(posedge core_clk);
      repeat (2) @(posedge fec_clk);
      #0.1;
      if (fec_rst_n && core_rst_n && fec_core_edges == 0) begin
        out_shut = 0;
        fec_open_edges = 1;
      end
    end
  end

  // the port outputs change only on an edge of their own clock, or when their own reset falls
  always @(in_ready)
    if (t_fe_edge >= 0.0 && $realtime != t_fe_edge && $realtime != t_fe_rst_fall)
      fail("in_ready changed away from an fe_clk edge");

  always @(out_valid or out_link_up)
    if (t_fec_edge >= 0.0 && $realtime != t_fec_edge && $realtime != t_fec_rst_fall)
      fail("out_valid or out_link_up changed away from an fec_clk edge");

  always @(posedge core_clk)
    if (!test_mode && scan_out !== 16'h0000) fail("scan_out is not low while test_mode is 0");

  // INPUT DRIVER

  typedef struct {
    bit valid;
    bit sob;
    bit pkt;
    logic [79:0] data;
    int uid;
    int idx;
    int idle;
    real not_before;
  } item_t;

  item_t feed[$];
  unit_c units[int];
  unit_c stream[$];
    bit tight = 1;            // output timing follows the slot (generous credits)

  item_t cur;
  bit offering;
  int idle_left;
  real t_last_input;

  int rx_uid = -1;
  int rx_count;
  real rx_t_first;
  logic [79:0] rx_data[16];
  real fifo_err_t[$];
  bit first_pending;
  int n_first_in;           // units whose first beat was taken in the first cycle of in_ready
  int last_xfer_idx = -1;
  int beats_in;
  event xfer_ev;

  task automatic take_beat(item_t it);
    beats_in++;
    t_last_input = $realtime;
    last_xfer_idx = it.idx;
    if (it.sob) begin
      if (rx_count > 0) fifo_err_t.push_back($realtime);
      rx_uid = it.uid;
      rx_count = 0;
      rx_t_first = $realtime;
    end else if (rx_count == 0) begin
      fifo_err_t.push_back($realtime);
      return;
    end
    rx_data[rx_count] = it.data;
    rx_count++;
    if (rx_count == 16) begin
      unit_c u = units[rx_uid];
      for (int b = 0; b < 16; b++)
        if (rx_data[b] !== u.data[b]) fail("bench: driver sent other data than the unit holds");
      u.accepted = 1;
      u.t_first = rx_t_first;
      u.t_last = $realtime;
      u.epoch = core_rst_n ? epoch_now : epoch_now - 1;
      u.tight = tight;
      stream.push_back(u);
      rx_count = 0;
      rx_uid = -1;
    end
  endtask

  // drop the rest of a unit that a reset cut short
  task automatic abort_partial();
    int uid = rx_uid;
    if (rx_count == 0 || uid < 0) return;
    rx_count = 0;
    rx_uid = -1;
    if (offering && cur.uid == uid && cur.idx > 0) offering = 0;
    for (int i = feed.size() - 1; i >= 0; i--)
      if (feed[i].uid == uid) feed.delete(i);
  endtask

  initial begin : driver
    wait (clocks_on);
    forever begin
      @(posedge fe_clk);
      begin
        bit rst;
        bit took;
        rst = !fe_rst_n || !core_rst_n;
        took = 0;
        if (in_valid && in_ready === 1'b1) begin
          if (in_shut) fail("input transfer while the input FIFO is in reset");
          else begin
            take_beat(cur);
            took = 1;
          end
          offering = 0;
        end
        if (rst) begin
          abort_partial();
          first_pending = 1;
        end else if (first_pending && in_ready === 1'b1) begin
          first_pending = 0;
          if (took && cur.sob && units.exists(cur.uid)) begin
            units[cur.uid].must_arrive = 1;
            n_first_in++;
          end
        end
        if (took) ->xfer_ev;
      end
      #(0.3);
      if (rx_count > 0 && fe_rst_n && core_rst_n && in_ready !== 1'b1)
        fail($sformatf("in_ready fell after beat %0d of a unit", rx_count));
      if (!offering) begin
        if (idle_left > 0) idle_left--;
        while (idle_left == 0 && feed.size() > 0 && !feed[0].valid) begin
          idle_left = feed[0].idle;
          void'(feed.pop_front());
        end
        if (idle_left == 0 && feed.size() > 0 && feed[0].valid && $realtime >= feed[0].not_before) begin
          cur = feed.pop_front();
          offering = 1;
        end
      end
      in_valid = offering;
      if (offering) begin
        in_sob = cur.sob;
        in_pkt = cur.pkt;
        in_data = cur.data;
      end else begin
        // idle cycles carry junk, which must be ignored
        in_sob = rng_next() & 1;
        in_pkt = rng_next() & 1;
        in_data = rbits80();
      end
    end
  end

  // RECEIVER

  int pool = 16;
  int ret_delay = 30;
  bit withhold;
  bit eager;
  bit inflight;
  bit flood;                // a credit in every cycle while out_link_up is low
  int grant_left;
  longint ret_q[$];
  longint fec_cyc;
  int eng_credits;
  bit lu_prev;
  bit rise_seen_early;
  int n_first_credit;       // link rises answered with a credit in their first cycle
  int link_rises;
  longint beats_taken;
  longint block_beats_taken;
  real t_last_output;
  int truncated;

  int asm_n;
  bit asm_st;
  logic [31:0] asm_b[6];
  real asm_t;
  event sob_ev;

  bit golden_mode;
  logic [33:0] golden_out[$];
  int golden_idx;

  initial begin : receiver
    wait (clocks_on);
    forever begin
      @(posedge fec_clk);
      fec_cyc++;
      begin
        bit v;
        bit lu;
        bit cr;
        bit sb;
        bit st;
        logic [31:0] d;
        // the first edge applies the held resets to a random start state
        v = out_valid === 1'b1 && fec_cyc > 1;
        lu = out_link_up === 1'b1 && fec_cyc > 1;
        cr = out_credit;
        sb = out_sob;
        st = out_status;
        d = out_data;

        if (v) begin
          if (eng_credits <= 0) fail("a beat was presented without a credit");
          eng_credits--;
        end
        if (lu && cr) eng_credits++;
        if (!lu) eng_credits = 0;

        if (lu && !lu_prev) begin
          link_rises++;
          if (!rise_seen_early) grant_left = withhold ? 0 : pool;
        end
        rise_seen_early = 0;
        if (!lu && lu_prev) begin
          grant_left = 0;
          if (!inflight) ret_q.delete();
        end
        if (!lu && asm_n > 0) begin
          truncated++;
          asm_n = 0;
        end

        if (v) begin
          beats_taken++;
          t_last_output = $realtime;
          ret_q.push_back(fec_cyc + ret_delay);
          if (golden_mode) golden_beat({st, sb, d});
          if (sb) begin
            if (asm_n > 0) fail("out_sob inside a block or status message");
            asm_n = 0;
            asm_st = st;
            asm_t = $realtime;
          end
          if (!sb && asm_n == 0) fail("output beat without out_sob outside a unit");
          else begin
            if (st != asm_st) fail("out_status changes inside a unit");
            asm_b[asm_n] = d;
            asm_n++;
            if (!asm_st) block_beats_taken++;
            if ((asm_st && asm_n == 2) || (!asm_st && asm_n == 6)) begin
              asm_n = 0;
              if (!asm_st) ->sob_ev;
              sb_receive(asm_st, asm_b, asm_t);
            end
          end
        end
        lu_prev = lu;
      end

      #(0.5);
      begin
        bit lu_now;
        bit send;
        lu_now = out_link_up === 1'b1;
        send = 0;
        // eager receivers answer a rise of out_link_up inside the same cycle
        if (eager && lu_now && !lu_prev) begin
          rise_seen_early = 1;
          grant_left = withhold ? 0 : pool;
          if (grant_left > 0) n_first_credit++;
        end
        if (flood && !lu_now) begin
          send = 1;
        end else if (lu_now && (lu_prev || rise_seen_early) && grant_left > 0) begin
          send = 1;
          grant_left--;
        end else if (ret_q.size() > 0 && ret_q[0] <= fec_cyc + 1 && (lu_prev || inflight)) begin
          send = 1;
          void'(ret_q.pop_front());
        end
        out_credit = send;
      end
    end
  end

  // REFERENCE STATE

  longint page_re[2][64], page_im[2][64];
  int active_page;
  logic [63:0] cur_mask;
  int cur_step;
  vec_t base_re, base_im;

  typedef struct {
    int slot;
    vec_t wr, wi;
  } snap_t;

  snap_t pend[$];
  int sb_epoch = -1;
  int pkt_cnt, pkt_unc;
  real slot_t0;
  bit slot_t0_set;
  bit taps_unknown;
  int sb_ptr;
  int n_blocks_ok, n_msgs_ok, n_skipped, n_disc5, n_disc7;

  function automatic void ref_defaults();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 64; k++) begin
        page_re[p][k] = 4096;
        page_im[p][k] = 0;
      end
    active_page = 0;
    cur_mask = '1;
    cur_step = 0;
    for (int k = 0; k < 64; k++) begin
      base_re[k] = 1 << 20;
      base_im[k] = 0;
    end
    pend.delete();
    pkt_cnt = 0;
    pkt_unc = 0;
    slot_t0_set = 0;
    taps_unknown = 0;
  endfunction

  function automatic void taps_seen(int s, int lag, output vec_t wr, output vec_t wi);
    wr = base_re;
    wi = base_im;
    foreach (pend[i])
      if (pend[i].slot <= s - lag) begin
        wr = pend[i].wr;
        wi = pend[i].wi;
      end
  endfunction

  function automatic void taps_chain(output vec_t wr, output vec_t wi);
    if (pend.size() > 0) begin
      wr = pend[pend.size()-1].wr;
      wi = pend[pend.size()-1].wi;
    end else begin
      wr = base_re;
      wi = base_im;
    end
  endfunction

  function automatic void make_view(int s, int lag, output view_t v);
    for (int k = 0; k < 64; k++) begin
      v.pr[k] = page_re[active_page][k];
      v.pi[k] = page_im[active_page][k];
    end
    v.mask = cur_mask;
    taps_seen(s, lag, v.wr, v.wi);
  endfunction

  function automatic bit same_beats(logic [31:0] a[6], logic [31:0] b[6]);
    for (int i = 0; i < 6; i++) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  // RISK OF LOSS

  // a unit may be missing only when some reset was low between its first beat and time t
  function automatic bit at_risk(unit_c c, real t);
    foreach (rst_log[i])
      if (rst_log[i].t_assert <= t && rst_log[i].t_release + 150.0 >= c.t_first) return 1;
    return 0;
  endfunction

  // SCOREBOARD

  function automatic int recover_slot(real t, output bit ok);
    real x;
    int s;
    ok = 1;
    if (!slot_t0_set) begin
      slot_t0 = t;
      slot_t0_set = 1;
      return 0;
    end
    x = (t - slot_t0) / cyc(32);
    s = int'($floor(x + 0.5));
    if ((x - s) * 32.0 > 6.0 || (x - s) * 32.0 < -6.0) ok = 0;
    return s;
  endfunction

  task automatic consume_block(unit_c c, logic [31:0] b[6], real t, bit must, output bit matched);
    view_t v;
    result_t r, r5, r7;
    bit ok;
    bit adapt = cur_step != 0;
    bit need_slot = adapt || pend.size() > 0;
    int s = recover_slot(t, ok);
    matched = 0;
    if (need_slot && (!ok || !c.tight)) begin
      fail($sformatf("bench: slot of block %0d cannot be told from its output time (offset %0.2f ns)",
                     c.id, (t - slot_t0) - cyc(32) * s));
    end
    if (taps_unknown) fail($sformatf("bench: taps unknown at block %0d after a lost adapting block", c.id));
    make_view(s, 6, v);
    fde_ref::run_block(c.xr, c.xi, v, r);
    if (!same_beats(r.beat, b)) begin
      if (!must) return;
      fail($sformatf("block %0d (slot %0d, step %0d) symbols differ: got %h %h %h %h %h %h exp %h %h %h %h %h %h",
                     c.id, s, cur_step, b[0], b[1], b[2], b[3], b[4], b[5],
                     r.beat[0], r.beat[1], r.beat[2], r.beat[3], r.beat[4], r.beat[5]));
    end else begin
      n_blocks_ok++;
      c.matched = 1;
    end
    matched = 1;
    n_checks++;
    c.slot = s;
    c.t_out = t;
    c.adapt = adapt;
    c.step = cur_step;
    c.clip_ifft = r.clip;
    if (pend.size() > 0) begin
      view_t v5, v7;
      make_view(s, 5, v5);
      make_view(s, 7, v7);
      fde_ref::run_block(c.xr, c.xi, v5, r5);
      fde_ref::run_block(c.xr, c.xi, v7, r7);
      c.diff5 = !same_beats(r5.beat, r.beat);
      c.diff7 = !same_beats(r7.beat, r.beat);
      n_disc5 += c.diff5;
      n_disc7 += c.diff7;
    end
    if (adapt) begin
      snap_t n;
      logic [31:0] clip;
      taps_chain(n.wr, n.wi);
      fde_ref::update(n.wr, n.wi, r, cur_step, clip);
      n.slot = s;
      c.clip_tap = |clip;
      c.clip_pairs = clip;
      pend.push_back(n);
    end
    while (pend.size() >= 2 && pend[1].slot <= s - 6) begin
      base_re = pend[0].wr;
      base_im = pend[0].wi;
      void'(pend.pop_front());
    end
  endtask

  function automatic void apply_packet(unit_c c);
    case (c.ptype)
      4'd1: begin
        cur_mask = c.mask;
        cur_step = c.step;
      end
      4'd2: begin
        for (int i = 0; i < 32; i++) begin
          page_re[1-active_page][32*c.half+i] = c.ent_re[i];
          page_im[1-active_page][32*c.half+i] = c.ent_im[i];
        end
        if (c.commit) active_page = 1 - active_page;
      end
      4'd3: begin
        vec_t wr, wi;
        taps_chain(wr, wi);
        for (int b = 0; b < 16; b++) begin
          wr[16*c.quarter+b] = c.tap_re[b];
          wi[16*c.quarter+b] = c.tap_im[b];
        end
        base_re = wr;
        base_im = wi;
        pend.delete();
      end
      default: ;
    endcase
  endfunction

  function automatic bit count_fits(int cnt, int lo, int hi);
    return ((cnt - lo) & 255) <= hi - lo;
  endfunction

  function automatic void consume_packet(unit_c c, logic [31:0] b[6], real t);
    int cnt;
    pkt_cnt++;
    c.msg[0] = b[0];
    c.msg[1] = b[1];
    c.t_out = t;
    c.cnt_lo = pkt_cnt;
    c.cnt_hi = pkt_cnt + pkt_unc;
    c.matched = 1;
    n_checks++;
    if (b[0][27] !== !known_type(c.ptype))
      fail($sformatf("packet %0d type %0d: bad-packet bit is %b", c.id, c.ptype, b[0][27]));
    cnt = b[0][23:16];
    if (((cnt - c.cnt_lo) & 255) > c.cnt_hi - c.cnt_lo)
      fail($sformatf("packet %0d: packet count %0d, expected %0d..%0d (mod 256)", c.id, cnt, c.cnt_lo, c.cnt_hi));
    else n_msgs_ok++;
    apply_packet(c);
  endfunction

  task automatic skip_unit(unit_c c, bit dead);
    c.skipped = 1;
    c.done = 1;
    n_skipped++;
    if (dead) return;
    if (!c.pkt) begin
      view_t v;
      result_t r;
      make_view(0, 6, v);
      fde_ref::run_block(c.xr, c.xi, v, r);
      c.possible_clip = r.clip;
      if (cur_step != 0) taps_unknown = 1;
    end else begin
      if (c.ptype >= 1 && c.ptype <= 3)
        fail($sformatf("bench: configuration packet %0d lost in a reset window", c.id));
      pkt_unc++;
    end
  endtask

  function automatic int output_epoch(real t);
    int ep = 0;
    for (int i = 1; i < epoch_assert.size(); i++)
      if (epoch_assert[i] + 3.0 * fec_period + 0.1 < t) ep = i;
    return ep;
  endfunction

  task automatic sb_receive(bit is_st, logic [31:0] b[6], real t);
    int ep = output_epoch(t);
    forever begin
      unit_c c;
      bit must;
      if (sb_ptr >= stream.size()) begin
        fail($sformatf("%s output with no input unit left to match: %h %h", is_st ? "status" : "block", b[0], b[1]));
        return;
      end
      c = stream[sb_ptr];
      if (c.epoch < ep) begin
        skip_unit(c, 1);
        sb_ptr++;
        continue;
      end
      if (c.epoch != sb_epoch) begin
        ref_defaults();
        sb_epoch = c.epoch;
      end
      must = !at_risk(c, t);
      if (c.pkt != is_st) begin
        if (must) begin
          fail($sformatf("expected the %s of unit %0d, got a %s (%h)", c.pkt ? "status" : "block", c.id,
                         is_st ? "status message" : "block", b[0]));
          c.done = 1;
          sb_ptr++;
          return;
        end
        skip_unit(c, 0);
        sb_ptr++;
        continue;
      end
      if (!is_st) begin
        bit m;
        consume_block(c, b, t, must, m);
        if (m) begin
          c.done = 1;
          sb_ptr++;
          return;
        end
        skip_unit(c, 0);
        sb_ptr++;
        continue;
      end
      // with messages lost around a reset, the count tells equal packets apart
      if (b[0][31:28] === c.ptype && (must || count_fits(b[0][23:16], pkt_cnt + 1, pkt_cnt + 1 + pkt_unc))) begin
        consume_packet(c, b, t);
        c.done = 1;
        sb_ptr++;
        return;
      end
      if (must) begin
        fail($sformatf("status of packet %0d: type %0d, expected %0d", c.id, b[0][31:28], c.ptype));
        consume_packet(c, b, t);
        c.done = 1;
        sb_ptr++;
        return;
      end
      skip_unit(c, 0);
      sb_ptr++;
    end
  endtask

  // GOLDEN COMPARISON

  task automatic golden_beat(logic [33:0] got);
    if (golden_idx >= golden_out.size()) begin
      fail($sformatf("golden: extra output beat %h", got));
      return;
    end
    n_checks++;
    if (got !== golden_out[golden_idx])
      fail($sformatf("golden: output beat %0d is %h, model gives %h", golden_idx, got, golden_out[golden_idx]));
    golden_idx++;
  endtask

  // DEFERRED STATUS CHECKS

  // three-valued results: 0, 1, 2 for undecided
  function automatic int and3(int a, int b);
    if (a == 0 || b == 0) return 0;
    if (a == 1 && b == 1) return 1;
    return 2;
  endfunction

  function automatic int before3(real elo, real ehi, real clo, real chi);
    if (ehi < clo) return 1;
    if (elo >= chi) return 0;
    return 2;
  endfunction

  int n_flag_checked, n_flag_open;
  int n_flag_one[3];
  bit require_decided;

  task automatic status_final();
    for (int ep = 0; ep <= epoch_now; ep++) begin
      unit_c seq[$];
      real ev_lo[$], ev_hi[$];
      int ev_kind[$], ev_sure[$], ev_owner[$];
      real clr_lo, clr_hi;
      int last_status;
      bit status_lost;
      unit_c prev_msg;

      foreach (stream[i])
        if (stream[i].epoch == ep && stream[i].done) seq.push_back(stream[i]);
      if (seq.size() == 0) continue;

      // slot start bounds of every unit
      foreach (seq[i]) begin
        unit_c u = seq[i];
        u.s_lo = u.t_last + cyc(1);
        u.s_hi = NEVER;
        // beat 0 of a block is written from S + 146 on, a message at S + 164, and both reach
        // the fec side within about 4.5 ns when no credit is missing
        if (u.matched && !u.pkt) begin
          u.s_hi = u.t_out - cyc(146);
          if (u.tight) u.s_lo = (u.t_out - cyc(162) - 8.0 > u.s_lo) ? u.t_out - cyc(162) - 8.0 : u.s_lo;
        end
        if (u.matched && u.pkt) begin
          u.s_hi = u.t_out - cyc(164);
          if (u.tight) u.s_lo = (u.t_out - cyc(164) - 8.0 > u.s_lo) ? u.t_out - cyc(164) - 8.0 : u.s_lo;
        end
        if (u.matched && u.s_lo > u.s_hi + 4.0)
          fail($sformatf("unit %0d came out %0.1f ns after its last input beat, sooner than the pipeline allows",
                         u.id, u.t_out - u.t_last));
      end
      begin
        real lo = -NEVER;
        foreach (seq[i])
          if (seq[i].matched) begin
            if (seq[i].s_lo < lo + cyc(32)) seq[i].s_lo = lo + cyc(32);
            lo = seq[i].s_lo;
          end
      end
      begin
        real hi = NEVER;
        for (int i = seq.size() - 1; i >= 0; i--)
          if (seq[i].matched) begin
            if (seq[i].s_hi > hi - cyc(32)) seq[i].s_hi = hi - cyc(32);
            hi = seq[i].s_hi;
          end
      end

      // events that set the flags
      foreach (seq[i]) begin
        unit_c u = seq[i];
        if (u.matched && !u.pkt && u.clip_ifft) begin
          ev_lo.push_back(u.s_lo + cyc(108)); ev_hi.push_back(u.s_hi + cyc(146));
          ev_kind.push_back(0); ev_sure.push_back(1); ev_owner.push_back(-1);
        end
        if (u.matched && !u.pkt && u.clip_tap) begin
          ev_lo.push_back(u.s_lo + cyc(219)); ev_hi.push_back(u.s_hi + cyc(257));
          ev_kind.push_back(0); ev_sure.push_back(1); ev_owner.push_back(-1);
        end
        if (u.skipped && !u.pkt && u.possible_clip) begin
          ev_lo.push_back(u.t_last); ev_hi.push_back(NEVER);
          ev_kind.push_back(0); ev_sure.push_back(0); ev_owner.push_back(-1);
        end
        if (u.pkt && !known_type(u.ptype)) begin
          ev_lo.push_back(u.matched ? u.s_lo : u.t_last);
          ev_hi.push_back(u.matched ? u.s_hi + cyc(163) : NEVER);
          ev_kind.push_back(2); ev_sure.push_back(u.matched); ev_owner.push_back(u.id);
        end
      end
      foreach (fifo_err_t[i]) begin
        ev_lo.push_back(fifo_err_t[i]); ev_hi.push_back(fifo_err_t[i] + 12.0);
        ev_kind.push_back(1); ev_sure.push_back(1); ev_owner.push_back(-1);
      end

      clr_lo = epoch_assert[ep];
      clr_hi = epoch_release[ep] + 20.0;
      status_lost = 0;
      prev_msg = null;
      foreach (seq[i]) begin
        unit_c m = seq[i];
        real cut_lo, cut_hi;
        if (!m.pkt) continue;
        if (m.skipped) begin
          if (clears_flags(m)) status_lost = 1;
          continue;
        end
        cut_lo = m.s_lo + cyc(164);
        cut_hi = m.s_hi + cyc(164);

        // flags
        for (int kind = 0; kind < 3; kind++) begin
          int val = 0;
          int got = m.msg[0][26 - kind];
          foreach (ev_kind[e])
            if (ev_kind[e] == kind) begin
              int c1 = (ev_owner[e] == m.id) ? 1 : before3(ev_lo[e], ev_hi[e], cut_lo, cut_hi);
              int cb = before3(ev_lo[e], ev_hi[e], clr_lo, clr_hi);
              int c2 = cb == 2 ? 2 : 1 - cb;
              int a;
              a = and3(c1, c2);
              if (a == 1 && !ev_sure[e]) a = 2;
              if (a == 2 && require_decided)
                note($sformatf("open: event %0.1f..%0.1f against packet %0d", ev_lo[e], ev_hi[e], m.id));
              if (a == 1) val = 1;
              else if (a == 2 && val == 0) val = 2;
            end
          if (status_lost) val = 2;
          if (val == 2) begin
            n_flag_open++;
            if (require_decided)
              fail($sformatf("bench: %s flag of packet %0d cannot be predicted (cut %0.1f..%0.1f, clear %0.1f..%0.1f)",
                             kind == 0 ? "saturation" : kind == 1 ? "FIFO-error" : "bad-packet", m.id,
                             cut_lo, cut_hi, clr_lo, clr_hi));
          end
          else begin
            n_flag_checked++;
            n_flag_one[kind] += val;
            if (got != val)
              fail($sformatf("status of packet %0d (type %0d): %s flag is %0d, expected %0d", m.id, m.ptype,
                             kind == 0 ? "saturation" : kind == 1 ? "FIFO-error" : "bad-packet", got, val));
          end
        end

        // loop latency
        begin
          int want = 0;
          int got = m.msg[0][15:0];
          foreach (seq[j])
            if (seq[j].matched && !seq[j].pkt && seq[j].adapt) begin
              int b = before3(seq[j].s_lo + cyc(221), seq[j].s_hi + cyc(257), cut_lo, cut_hi);
              if (b == 1) want = 1;
              else if (b == 2 && want == 0) want = 2;
            end
          if (got > 257) fail($sformatf("status of packet %0d: loop latency %0d exceeds 257", m.id, got));
          if (want == 1 && got != LOOP_PLAN)
            fail($sformatf("status of packet %0d: loop latency %0d, expected %0d", m.id, got, LOOP_PLAN));
          if (want == 0 && got != 0)
            fail($sformatf("status of packet %0d: loop latency %0d before any block adapted", m.id, got));
          if (want == 2 && got != 0 && got != LOOP_PLAN)
            fail($sformatf("status of packet %0d: loop latency %0d, expected 0 or %0d", m.id, got, LOOP_PLAN));
        end

        // slot count
        begin
          longint sc = m.msg[1];
          real rel = epoch_release[ep];
          longint lo = longint'($floor((m.s_lo - rel - cyc(100)) / cyc(32))) - 1;
          longint hi = longint'($ceil((m.s_hi - rel) / cyc(32))) + 1;
          if (m.s_hi < NEVER / 2 && (sc < lo || sc > hi))
            fail($sformatf("status of packet %0d: slot count %0d outside %0d..%0d", m.id, sc, lo, hi));
          if (prev_msg != null) begin
            longint d = m.msg[1] - prev_msg.msg[1];
            real x = (m.t_out - prev_msg.t_out) / cyc(32);
            longint n = longint'($floor(x + 0.5));
            if (d < 1) fail($sformatf("status of packet %0d: slot count %0d does not grow", m.id, sc));
            if (m.tight && prev_msg.tight && (x - n) < 0.2 && (x - n) > -0.2 && d != n)
              fail($sformatf("status of packet %0d: slot count grew by %0d over %0.2f slots", m.id, d, x));
          end
          prev_msg = m;
        end

        if (clears_flags(m)) begin
          clr_lo = cut_lo;
          clr_hi = cut_hi;
          status_lost = 0;
        end
      end
    end
  endtask

  // STIMULUS

  function automatic void push_idle(int n);
    item_t it;
    it.valid = 0;
    it.idle = n;
    it.uid = -1;
    it.idx = -1;
    feed.push_back(it);
  endfunction

  function automatic void send(unit_c u, int gap_before = 0, real not_before = 0.0, int intra_gap = 0,
                               int nbeats = 16);
    units[u.id] = u;
    if (gap_before > 0) push_idle(gap_before);
    for (int b = 0; b < nbeats; b++) begin
      item_t it;
      if (intra_gap > 0 && b > 0 && urange(0, 2) == 0) push_idle(urange(1, intra_gap));
      it.valid = 1;
      it.sob = b == 0;
      it.pkt = b == 0 ? u.pkt : u.pkt_bit[b];
      it.data = u.data[b];
      it.uid = u.id;
      it.idx = b;
      it.idle = 0;
      it.not_before = b == 0 ? not_before : 0.0;
      feed.push_back(it);
    end
  endfunction

  function automatic void send_stray(int n);
    for (int b = 0; b < n; b++) begin
      item_t it;
      it.valid = 1;
      it.sob = 0;
      it.pkt = rng_next() & 1;
      it.data = rbits80();
      it.uid = -1;
      it.idx = 99;
      it.not_before = 0.0;
      feed.push_back(it);
    end
  endfunction

  // RUN CONTROL

  task automatic start_run();
    rng_seed(seed);
    fe_phase = ureal(0.0, fe_period);
    fec_phase = ureal(0.0, fec_period);
    if (test_mode) begin
      fe_phase = 0.0;
      fec_phase = 0.0;
    end
    epoch_assert.push_back(0.0);
    epoch_release.push_back(NEVER);
    clocks_on = 1;
    // +start_min=1 holds the resets only for their minimum length, which matters from a random
    // start state
    if ($test$plusargs("start_min=1")) begin
      while (core_edges < MIN_EDGES || fe_edges < MIN_EDGES || fec_edges < MIN_EDGES)
        @(posedge core_clk or posedge fe_clk or posedge fec_clk);
      #(ureal(0.02, 0.2));
    end else begin
      #(30.0 + ureal(0.0, 5.0));
      if (test_mode) repeat (8) @(posedge core_clk);
    end
    core_rst_n = 1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        slot0_t = $realtime;
      end
    join_none
    #(ureal(0.0, 2.0)) fe_rst_n = 1;
    #(ureal(0.0, 2.0)) fec_rst_n = 1;
    epoch_release[0] = $realtime;
    note($sformatf("%s seed %0d: resets released, fe phase %0.3f ns, fec phase %0.3f ns",
                   test_name, seed, fe_phase, fec_phase));
  endtask

  // SLOT GRID
  // Slot 0 starts one cycle after the core reset's release, at the third core_clk edge after
  // core_rst_n rises. In simulation no synchronizer goes metastable, so the core sees a unit whole
  // on the second core_clk edge after the fe_clk edge that follows its last beat, and a port reset
  // flushes the core half of its FIFO on the second core_clk edge after it falls.
  real slot0_t;

  // index of the core cycle that starts at the first core_clk edge after t, counted from slot 0
  function automatic longint cycle_after(real t, output bit close);
    real x = (t - slot0_t) / core_period;
    longint j = longint'($floor(x)) + 1;
    close = (x - $floor(x)) < 0.02 || (x - $floor(x)) > 0.98;
    return j;
  endfunction

  // send u into an idle input port so that the core sees it whole in a core cycle j_lo..j_hi
  task automatic send_timed(unit_c u, longint j_lo, longint j_hi, output longint j);
    if (epoch_now != 0) fail("bench: the slot grid is known only up to the first core reset");
    forever begin
      @(posedge fe_clk);
      #0.1;
      if (feed.size() == 0 && !offering && idle_left == 0 && in_ready === 1'b1) begin
        bit close;
        j = cycle_after(t_fe_edge + 17.0 * fe_period, close) + 1;
        if (j > j_hi) begin
          j_lo += 32;
          j_hi += 32;
        end
        if (!close && j >= j_lo && j <= j_hi) begin
          send(u);
          return;
        end
      end
    end
  endtask

  // the window of cycles lo..hi in the first slot that the input can still reach
  function automatic longint next_window(int lo, int hi, output longint j_hi);
    bit close;
    longint now = cycle_after($realtime + 30.0, close);
    longint j = (now / 32) * 32 + lo;
    if (j < now) j += 32;
    j_hi = j + hi - lo;
    return j;
  endfunction

  task automatic wait_link();
    while (out_link_up !== 1'b1) @(posedge fec_clk);
  endtask

  function automatic bit all_done();
    return feed.size() == 0 && !offering && sb_ptr == stream.size() && asm_n == 0;
  endfunction

  // wait until every unit sent has come out, or output has stopped for quiet_ns
  task automatic wait_done(real quiet_ns = 1500.0);
    forever begin
      #50.0;
      if (all_done()) begin
        #100.0;
        if (all_done()) return;
      end
      if (feed.size() == 0 && !offering && $realtime - t_last_output > quiet_ns &&
          $realtime - t_last_input > quiet_ns) return;
    end
  endtask

  task automatic wait_unit(unit_c u, real limit_ns);
    real t0 = $realtime;
    while (!u.done && $realtime - t0 < limit_ns) #20.0;
    if (!u.done) fail($sformatf("unit %0d did not come out within %0.0f ns", u.id, limit_ns));
  endtask

  task automatic final_checks();
    real now = $realtime;
    if (feed.size() != 0 || offering) fail($sformatf("input not drained: %0d items left", feed.size()));
    for (int i = sb_ptr; i < stream.size(); i++) begin
      unit_c c = stream[i];
      if (c.epoch < epoch_now) continue;
      if (!at_risk(c, now))
        fail($sformatf("unit %0d (%s) was accepted at %0.1f ns and never came out", c.id,
                       c.pkt ? "packet" : "block", c.t_first));
    end
    begin
      int firsts = 0, firsts_ok = 0;
      foreach (stream[i]) begin
        firsts += stream[i].must_arrive;
        firsts_ok += stream[i].must_arrive && stream[i].matched;
      end
      if (rst_log.size() > 0)
        note($sformatf("%0d resets, %0d units taken in the first cycle after one, %0d of them came out",
                       rst_log.size(), firsts, firsts_ok));
    end
    foreach (stream[i]) begin
      unit_c c = stream[i];
      if (c.must_arrive && !c.matched) begin
        bit later = 0;
        foreach (rst_log[r])
          if (rst_log[r].t_assert > c.t_first && rst_log[r].t_assert <= now) later = 1;
        if (!later)
          fail($sformatf("unit %0d, taken in the first cycle after a reset, never came out", c.id));
      end
    end
    foreach (rst_log[r]) begin
      bit resumed = 0;
      if (rst_log[r].t_release == NEVER) continue;
      foreach (stream[i])
        if (stream[i].matched && stream[i].t_first > rst_log[r].t_release) resumed = 1;
      if (!resumed && r > 0)
        fail($sformatf("no unit accepted after the reset released at %0.1f ns came out", rst_log[r].t_release));
    end
    if (asm_n != 0) fail("an output unit is incomplete at the end");
    status_final();
  endtask

  // figures from the out_sob times of a run of blocks, least squares in core cycles
  function automatic real block_period(int first_idx, int last_idx, output int n);
    real sx = 0, sy = 0, sxx = 0, sxy = 0;
    int k = 0;
    n = 0;
    for (int i = first_idx; i <= last_idx; i++) begin
      unit_c u = stream[i];
      if (u.pkt || !u.done || u.skipped) continue;
      begin
        real x = k, y = u.t_out / core_period;
        sx += x;
        sy += y;
        sxx += x * x;
        sxy += x * y;
      end
      k++;
    end
    n = k;
    if (k < 3) return 0.0;
    return (k * sxy - sx * sy) / (k * sxx - sx * sx);
  endfunction

  // admission waits, from the slot numbers in word 1 of two messages
  function automatic void check_gap(unit_c a, unit_c b, int gap, string rule);
    int got;
    if (!a.matched || !b.matched) begin
      fail($sformatf("%s: no message from packet %0d or %0d", rule, a.id, b.id));
      return;
    end
    n_checks++;
    got = int'(b.msg[1] - a.msg[1]);
    if (got != gap)
      fail($sformatf("%s: packet %0d is %0d slots after packet %0d, expected %0d", rule, b.id, got, a.id, gap));
  endfunction

  function automatic int stream_index(unit_c u);
    foreach (stream[i]) if (stream[i] == u) return i;
    return -1;
  endfunction

  // TESTS

  // phase table and step code of the workload
  task automatic send_workload_setup();
    send(stim::mk_phase(0, 0, 0.0021));
    send(stim::mk_phase(1, 1, 0.0021));
    send(stim::mk_settings(13, '1));
  endtask

  // blocks back to back with adaptation, the two figures
  task automatic test_workload();
    unit_c first, last, st;
    int n;
    real per, samples, rounded;
    int gaps = 0;
    watchdog_ns = 30000.0;
    tight = 1;
    start_run();
    send_workload_setup();
    for (int i = 0; i < 200; i++) begin
      unit_c u = stim::mk_block();
      if (i == 0) first = u;
      last = u;
      send(u);
    end
    st = stim::mk_status();
    send(st);
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    wait_done();
    final_checks();

    begin
      int i0 = stream_index(first) + 8, i1 = stream_index(last);
      if (i0 < 8 || i1 < 0) fail("workload: blocks missing from the stream");
      else begin
        per = block_period(i0, i1, n);
        for (int i = i0 + 1; i <= i1; i++)
          if (stream[i].matched && stream[i-1].matched &&
              stream[i].t_out - stream[i-1].t_out > cyc(40)) gaps++;
        if (n < 150 || per <= 0.0) fail($sformatf("workload: only %0d blocks for the rate fit", n));
        else begin
          samples = 48.0 * 32.0 / per;
          rounded = $floor(samples * 100.0 + 0.5) / 100.0;
          note($sformatf("workload: block period %0.4f core cycles over %0d blocks, %0d slots lost", per, n, gaps));
          $display("FIGURE samples_per_32_cycles %0.2f", rounded);
          if (rounded < 48.0) fail($sformatf("workload: %0.2f samples per 32 cycles is below 48", rounded));
        end
      end
    end
    if (!st.matched) fail("workload: no status message for the loop figure");
    else begin
      int loop = st.msg[0][15:0];
      $display("FIGURE loop_cycles %0d", loop);
      if (loop == 0 || loop > 257) fail($sformatf("workload: loop latency %0d outside 1..257", loop));
    end
    note($sformatf("workload: %0d blocks would differ with D=5, %0d with D=7", n_disc5, n_disc7));
  endtask

  // replay of the model's vectors
  task automatic read_hex(string path, output logic [81:0] v[$]);
    int fd;
    string line;
    v.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("golden: %s cannot be read", path));
      return;
    end
    while (!$feof(fd)) begin
      logic [81:0] x;
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//" || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h", x) != 1) begin
        fail($sformatf("golden: unparsed line '%s' in %s", line, path));
        continue;
      end
      v.push_back(x);
    end
    $fclose(fd);
  endtask

  // push the input of one case and append its expected beats
  task automatic load_case(string name, output int n_out);
    logic [81:0] inb[$], outb[$];
    unit_c u = null;
    int pos;
    read_hex({"tests/cases/", name, "_in.hex"}, inb);
    read_hex({"tests/cases/", name, "_out.hex"}, outb);
    n_out = outb.size();
    if (inb.size() == 0 || outb.size() == 0) begin
      fail($sformatf("golden %s: empty vector files", name));
      return;
    end
    note($sformatf("golden %s: %0d input beats, %0d output beats", name, inb.size(), outb.size()));
    foreach (outb[i]) golden_out.push_back(outb[i][33:0]);
    foreach (inb[i]) begin
      item_t it;
      if (inb[i][80]) begin
        u = stim::new_unit();
        units[u.id] = u;
        u.pkt = inb[i][81];
        pos = 0;
      end
      it.valid = 1;
      it.sob = inb[i][80];
      it.pkt = inb[i][81];
      it.data = inb[i][79:0];
      it.uid = -1;
      it.idx = 99;
      if (u != null && pos < 16) begin
        u.data[pos] = inb[i][79:0];
        it.uid = u.id;
        it.idx = pos;
        pos++;
        if (pos == 16) decode_unit(u);
      end
      it.idle = 0;
      it.not_before = 0.0;
      feed.push_back(it);
    end
  endtask

  // +case takes a comma-separated list. Every case after the first starts from all three resets,
  // because the model's slot and packet counts start at a core reset.
  task automatic test_golden();
    string list, names[$];
    int start = 0;
    watchdog_ns = 30000.0;
    tight = 1;
    golden_mode = 1;
    if (!$value$plusargs("case=%s", list)) list = "golden";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    start_run();
    foreach (names[n]) begin
      int n_out;
      int first = golden_out.size();
      if (n > 0) pulse_all();
      load_case(names[n], n_out);
      wait_done();
      if (golden_idx != first + n_out)
        fail($sformatf("golden %s: %0d of %0d output beats arrived", names[n], golden_idx - first, n_out));
      golden_idx = first + n_out;
    end
    final_checks();
  endtask

  // every packet type, step change and page swap at 98.4% load (DR-02), bad types, status words
  task automatic test_packets();
    unit_c seq[$];
    unit_c settings_a, settings_b, settings_c, settings_d, taps_a, taps_b;
    unit_c status_a, status_b, status_c, phase_a, phase_b;
    unit_c status_d, status_e, status_f, bad_a, bad_b;
    real sched[$];
    real t0, spacing;
    int worst_i = -1;
    real worst = 0.0;
    watchdog_ns = 30000.0;
    tight = 1;
    start_run();

    // paced part
    seq.push_back(stim::mk_settings(12, '1));
    for (int i = 0; i < 24; i++) seq.push_back(stim::mk_block());
    seq.push_back(stim::mk_settings(14, stim::rmask(6)));
    for (int i = 0; i < 24; i++) seq.push_back(stim::mk_block());
    seq.push_back(stim::mk_phase(0, 0, 0.0031));
    for (int i = 0; i < 12; i++) seq.push_back(stim::mk_block());
    seq.push_back(stim::mk_phase(1, 1, 0.0031));
    for (int i = 0; i < 30; i++) seq.push_back(stim::mk_block());
    seq.push_back(stim::mk_settings(0, '1));
    for (int i = 0; i < 8; i++) seq.push_back(stim::mk_block());
    #(150.0);
    t0 = $realtime;
    spacing = cyc(32) / 0.984;
    foreach (seq[i]) begin
      sched.push_back(t0 + i * spacing);
      send(seq[i], 0, t0 + i * spacing);
    end
    wait_done();
    foreach (seq[i])
      if (seq[i].accepted && seq[i].t_first - sched[i] > worst) begin
        worst = seq[i].t_first - sched[i];
        worst_i = i;
      end
    note($sformatf("packets: worst input delay at 98.4%% load %0.1f ns (unit %0d of %0d)", worst, worst_i, seq.size()));
    if (worst > cyc(4 * 32))
      fail($sformatf("DR-02: input held back %0.1f ns at 98.4%% load, more than the four-unit buffer", worst));
    foreach (seq[i])
      if (seq[i].matched && !seq[i].pkt && seq[i].t_out - sched[i] > cyc(400))
        fail($sformatf("DR-02: block %0d came out %0.1f ns after its schedule", seq[i].id, seq[i].t_out - sched[i]));

    // unpaced part: the input is queued, so every wait shows in the slot numbers of the messages
    settings_a = stim::mk_settings(11, stim::rmask(3));
    taps_a = stim::mk_taps(3, 60000);
    status_a = stim::mk_status();
    send(stim::mk_taps(0, 60000));
    send(settings_a);
    for (int i = 0; i < 3; i++) send(stim::mk_block());
    send(taps_a);
    send(status_a);
    send(stim::mk_bad(0));
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_bad(7));
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_status());
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    status_b = stim::mk_status();
    settings_b = stim::mk_settings(15, stim::rmask(2));
    settings_c = stim::mk_settings(9, '1);
    send(status_b);
    send(settings_b);
    send(settings_c);
    for (int i = 0; i < 4; i++) send(stim::mk_block());
    send(stim::mk_phase(0, 1, 0.004));
    send(stim::mk_status());
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_bad(15));
    send(stim::mk_taps(2, 30000));
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_taps(1, 30000));
    phase_a = stim::mk_phase(1, 0, 0.001);
    phase_b = stim::mk_phase(0, 1, 0.001);
    status_c = stim::mk_status();
    send(phase_a);
    send(phase_b);
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(status_c);
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_bad(5));
    send(stim::mk_status());
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    send(stim::mk_status());
    settings_d = stim::mk_settings(0, '1);
    taps_b = stim::mk_taps(2, 30000);
    send(settings_d);
    send(stim::mk_block());
    send(taps_b);
    for (int i = 0; i < 4; i++) send(stim::mk_block());

    // bad-packet event at S + 8: after the cut of a message five slots earlier (S + 4), before
    // that of one four slots earlier (S + 36)
    status_d = stim::mk_status();
    bad_a = stim::mk_bad(6);
    status_e = stim::mk_status();
    status_f = stim::mk_status();
    bad_b = stim::mk_bad(12);
    send(status_d);
    for (int i = 0; i < 4; i++) send(stim::mk_block());
    send(bad_a);
    send(status_e);
    send(status_f);
    for (int i = 0; i < 3; i++) send(stim::mk_block());
    send(bad_b);
    for (int i = 0; i < 2; i++) send(stim::mk_block());
    wait_done();

    // With a phase packet in slot p and a block in p + 1, regfile 0 is busy from cycle 16 of slot
    // p + 1, so a block seen whole there goes to p + 3. The status packet after it shows where.
    for (int late = 0; late < 2; late++) begin
      unit_c ph = stim::mk_phase(0, 0, 0.002);
      unit_c late_blk = stim::mk_block();
      unit_c st = stim::mk_status();
      longint j, j_lo, j_hi, p;
      j_lo = next_window(4, 8, j_hi);
      send_timed(ph, j_lo, j_hi, j);
      p = j / 32 + 1;
      send(stim::mk_block());
      j_lo = 32 * (p + 1) + (late ? 18 : 4);
      send_timed(late_blk, j_lo, j_lo + 6, j);
      send(st);
      wait_unit(st, 3000.0);
      n_checks++;
      if (j / 32 != p + 1) fail($sformatf("bench: block %0d was not seen whole in the slot after the phase packet", late_blk.id));
      if (!ph.matched || ph.msg[1] != p)
        fail($sformatf("phase packet %0d: expected in slot %0d from its input time", ph.id, p));
      else if (st.matched && st.msg[1] != p + 3 + late)
        fail($sformatf("block seen whole in cycle %0d of the slot after a phase packet went to slot p + %0d, expected p + %0d",
                       j % 32, st.msg[1] - p - 1, 2 + late));
    end

    // tap-clip event of pair m at S + 221 + m: in no message one slot later (cut S + 196), pairs 0
    // to 6 in the one two slots later (cut S + 228) and the others in the one after that
    begin
      unit_c st0 = stim::mk_status();
      unit_c clip_blk;
      unit_c st[3];
      view_t v;
      result_t r;
      logic [31:0] pairs;

      // a small block whose update clips pairs on both sides of pair 6, with these taps
      for (int k = 0; k < 64; k++) begin
        v.pr[k] = 4096;
        v.pi[k] = 0;
        v.wr[k] = k / 16 == 2 ? 4194303 : 1 << 20;
        v.wi[k] = 0;
      end
      v.mask = '1;
      for (int tries = 0; tries < 64; tries++) begin
        vec_t wr = v.wr, wi = v.wi;
        clip_blk = stim::mk_block(30, 20);
        fde_ref::run_block(clip_blk.xr, clip_blk.xi, v, r);
        fde_ref::update(wr, wi, r, 15, pairs);
        if (!r.clip && pairs[6:0] != 0 && pairs[31:7] != 0) break;
      end
      send(stim::mk_phase_const(0, 0, 4096, 0));
      send(stim::mk_phase_const(1, 1, 4096, 0));
      for (int q = 0; q < 4; q++) send(stim::mk_taps_const(q, q == 2 ? 4194303 : 1 << 20, 0));
      send(stim::mk_settings(15, '1));
      send(st0);
      send(clip_blk);
      foreach (st[i]) begin
        st[i] = stim::mk_status();
        send(st[i]);
      end
      send(stim::mk_settings(0, '1));
      for (int i = 0; i < 2; i++) send(stim::mk_block());
      wait_done();
      check_gap(st0, st[0], 2, "status packet behind a block");
      check_gap(st[0], st[2], 2, "packets back to back");
      if (!clip_blk.matched || clip_blk.clip_pairs == 0 || clip_blk.clip_ifft)
        fail("bench: the block meant to clip taps in the update did not, or clipped at the IFFT");
      else begin
        bit want[3];
        want[0] = 0;
        want[1] = |clip_blk.clip_pairs[6:0];
        want[2] = |clip_blk.clip_pairs[31:7];
        note($sformatf("packets: taps of pairs %b clipped in the update", clip_blk.clip_pairs));
        foreach (st[i]) begin
          n_checks++;
          if (st[i].matched && st[i].msg[0][26] != want[i])
            fail($sformatf("saturation flag %0d in the message %0d slots after a block whose update clips pairs %b",
                           st[i].msg[0][26], i + 1, clip_blk.clip_pairs));
        end
      end
    end
    final_checks();

    check_gap(settings_a, taps_a, 11, "taps packet behind an adapting block");
    check_gap(settings_d, taps_b, 9, "taps packet behind a block with step code 0");
    check_gap(taps_a, status_a, 1, "packets back to back");
    check_gap(status_b, settings_b, 1, "packets back to back");
    check_gap(settings_b, settings_c, 2, "settings packet behind a settings packet");
    check_gap(phase_a, phase_b, 3, "packet behind a phase packet");
    check_gap(phase_b, status_c, 9, "blocks behind a phase packet");
    check_gap(status_d, bad_a, 5, "bad packet five slots after a status packet");
    check_gap(status_f, bad_b, 4, "bad packet four slots after a status packet");
    if (status_d.matched && status_d.msg[0][24])
      fail("bad-packet flag reported by the message of a packet five slots before the bad packet");
    if (status_f.matched && !status_f.msg[0][24])
      fail("bad-packet flag missing from the message of a packet four slots before the bad packet");
  endtask

  // first block to see an update is exactly slot s+6 (DR-03); taps packet against a pending update
  task automatic test_tapstep();
    view_t v0;
    result_t ra, rb0, rb1;
    vec_t w0r, w0i, w1r, w1i;
    unit_c a, bblk, tp, a2, tp2;
    bit found = 0;
    int k0;
    unit_c bs[$], bs2[$];
    watchdog_ns = 20000.0;
    tight = 1;
    start_run();

    tp = stim::mk_taps(1, 80000);
    for (int k = 0; k < 64; k++) begin
      v0.pr[k] = 4096;
      v0.pi[k] = 0;
      w0r[k] = 1 << 20;
      w0i[k] = 0;
    end
    for (int b = 0; b < 16; b++) begin
      w0r[16+b] = tp.tap_re[b];
      w0i[16+b] = tp.tap_im[b];
    end
    v0.mask = '1;

    // search for a pair where one update visibly changes the symbols
    for (int tries = 0; tries < 64 && !found; tries++) begin
      logic [31:0] clip;
      k0 = urange(1, 31);
      a = stim::mk_tone(k0, ureal(300.0, 500.0), ureal(0.0, 6.28), 60);
      bblk = stim::mk_tone(k0, ureal(150.0, 450.0), ureal(0.0, 6.28), 200);
      v0.wr = w0r;
      v0.wi = w0i;
      fde_ref::run_block(a.xr, a.xi, v0, ra);
      w1r = w0r;
      w1i = w0i;
      fde_ref::update(w1r, w1i, ra, 15, clip);
      fde_ref::run_block(bblk.xr, bblk.xi, v0, rb0);
      v0.wr = w1r;
      v0.wi = w1i;
      fde_ref::run_block(bblk.xr, bblk.xi, v0, rb1);
      if (!same_beats(rb0.beat, rb1.beat) && clip == 0) found = 1;
    end
    if (!found) begin
      fail("tapstep: no block pair found whose symbols show one update");
      return;
    end
    note($sformatf("tapstep: update probe on bin %0d", k0));

    for (int i = 0; i < 6; i++) send(stim::copy_block(bblk));
    send(tp);
    for (int i = 0; i < 4; i++) send(stim::copy_block(bblk));
    send(stim::mk_settings(15, '1));
    send(a);
    send(stim::mk_settings(0, '1));
    for (int i = 0; i < 10; i++) begin
      unit_c u = stim::copy_block(bblk);
      bs.push_back(u);
      send(u);
    end

    // the taps packet must wait for the pending update and then overwrite its quarter
    send(stim::mk_settings(15, '1));
    a2 = stim::copy_block(a);
    send(a2);
    tp2 = stim::mk_taps(k0 / 16, 50000);
    send(tp2);
    send(stim::mk_settings(0, '1));
    for (int i = 0; i < 8; i++) begin
      unit_c u = stim::copy_block(bblk);
      bs2.push_back(u);
      send(u);
    end
    send(stim::mk_status());
    for (int i = 0; i < 4; i++) send(stim::mk_block());
    wait_done();
    final_checks();

    if (!a.matched) fail("tapstep: the adapting block did not come out");
    else begin
      unit_c b5 = null, b6 = null;
      foreach (bs[i]) begin
        if (bs[i].slot == a.slot + 5) b5 = bs[i];
        if (bs[i].slot == a.slot + 6) b6 = bs[i];
      end
      note($sformatf("tapstep: adapting block in slot %0d, probes in slots %0d..%0d", a.slot,
                     bs[0].slot, bs[bs.size()-1].slot));
      if (b5 == null || b6 == null) fail("tapstep: no probe blocks in slots s+5 and s+6");
      else begin
        if (!b5.matched || !b6.matched) fail("DR-03: probe blocks at s+5 or s+6 differ from the model with D = 6");
        if (!b5.diff5) fail("tapstep: probe at s+5 does not tell D = 5 from D = 6");
        if (!b6.diff7) fail("tapstep: probe at s+6 does not tell D = 7 from D = 6");
        if (b5.matched && b6.matched && b5.diff5 && b6.diff7)
          note("tapstep: s+5 saw the old taps and s+6 the updated taps");
      end
    end
    foreach (bs2[i]) if (!bs2[i].matched) fail("tapstep: block after the taps packet differs from the model");
  endtask

  // full rate at 16 credits, nothing lost at 2 (DR-04), withheld credits with 5 blocks and 3 packets (DR-06)
  task automatic test_credits();
    unit_c first, last, held[$];
    int n;
    real per;
    longint taken0;
    watchdog_ns = 30000.0;
    tight = 1;
    pool = 16;
    ret_delay = 30;
    start_run();
    for (int i = 0; i < 48; i++) begin
      unit_c u = stim::mk_block();
      if (i == 0) first = u;
      last = u;
      send(u);
    end
    wait_done();
    begin
      int i0 = stream_index(first) + 6, i1 = stream_index(last);
      int gaps = 0;
      per = block_period(i0, i1, n);
      for (int i = i0 + 1; i <= i1; i++)
        if (stream[i].matched && stream[i-1].matched && stream[i].t_out - stream[i-1].t_out > cyc(40)) gaps++;
      note($sformatf("credits: 16 credits, 30-cycle return: period %0.3f cycles over %0d blocks, %0d slots lost",
                     per, n, gaps));
      if (n < 30 || gaps > 0 || $floor(48.0 * 32.0 / per * 100.0 + 0.5) < 4800.0)
        fail("DR-04: 16 credits with a 30-cycle return do not keep full rate");
    end

    // two credits
    tight = 0;
    pool = 2;
    #(50.0);
    @(posedge fec_clk);
    #0.3;
    pulse_reset(0, 0, 1);
    wait_link();
    #(300.0);
    for (int i = 0; i < 24; i++) begin
      unit_c u = stim::mk_block();
      if (i == 0) first = u;
      last = u;
      send(u);
      if (i == 12) send(stim::mk_status());
    end
    wait_done();
    per = block_period(stream_index(first), stream_index(last), n);
    note($sformatf("credits: 2 credits: period %0.1f cycles over %0d blocks", per, n));
    if (n != 24) fail($sformatf("DR-04: %0d of 24 blocks came out with 2 credits", n));

    // credits withheld
    withhold = 1;
    pool = 16;
    #(50.0);
    @(posedge fec_clk);
    #0.3;
    pulse_reset(0, 0, 1);
    wait_link();
    #(300.0);
    taken0 = beats_taken;
    for (int i = 0; i < 5; i++) begin
      unit_c u = stim::mk_block();
      held.push_back(u);
      send(u);
    end
    for (int i = 0; i < 3; i++) begin
      unit_c u = stim::mk_status();
      held.push_back(u);
      send(u);
    end
    for (int i = 0; i < 4; i++) send(stim::mk_block());
    #(1500.0);
    if (beats_taken != taken0) fail("DR-06: beats came out while every credit was withheld");
    withhold = 0;
    grant_left = pool;
    wait_done();
    foreach (held[i]) if (!held[i].matched) fail($sformatf("DR-06: unit %0d queued behind withheld credits is wrong or lost", held[i].id));
    for (int i = 5; i < 8; i++)
      if (held[i].matched && held[i].msg[0][25]) fail("DR-06: FIFO-error flag set after the withheld credits");
    for (int i = 0; i < 8; i++) send(stim::mk_block());
    wait_done();
    final_checks();
  endtask

  // background traffic for the reset runs: blocks, and single status packets between them
  bit traffic_on;
  int traffic_packets = 1;
  bit random_keep;                     // random bit 75 in the status packets of the traffic

  function automatic unit_c traffic_status();
    bit keep = 0;
    if (random_keep) keep = urange(0, 1);
    return stim::mk_status(keep);
  endfunction

  // keeping status packets that a reset took before their message
  function automatic void count_lost_keeping();
    int sent = 0, lost = 0;
    foreach (stream[i])
      if (stream[i].pkt && stream[i].ptype == 4'd4 && stream[i].data[0][75]) begin
        sent++;
        lost += !stream[i].matched;
      end
    note($sformatf("%s: %0d keeping status packets accepted, %0d of them lost to a reset", test_name, sent, lost));
  endfunction

  initial begin : traffic
    forever begin
      wait (traffic_on);
      while (traffic_on) begin
        if (feed.size() < 48) begin
          if (traffic_packets && urange(0, 5) == 0) send(traffic_status());
          send(stim::mk_block());
        end
        #(10.0);
      end
    end
  end

  task automatic pause_traffic();
    traffic_on = 0;
    wait_done();
  endtask

  task automatic load_config(bit adapt);
    unit_c st;
    send(stim::mk_phase(0, 0, ureal(0.0005, 0.004)));
    send(stim::mk_phase(1, 1, ureal(0.0005, 0.004)));
    send(stim::mk_taps(urange(0, 3), 90000));
    send(stim::mk_taps(urange(0, 3), 90000));
    send(stim::mk_settings(adapt ? urange(10, 15) : 0, stim::rmask(5)));
    st = traffic_status();
    send(st);
    wait_unit(st, 3000.0);
  endtask

  // wait for beat idx of a unit to be taken (idx 16 and up count fe cycles after the last beat)
  task automatic wait_input_phase(int k);
    int b = k < 16 ? k : 15;
    int guard = 0;
    do begin
      @(xfer_ev);
      guard++;
    end while (last_xfer_idx != b && guard < 4000);
    for (int i = 15; i < k; i++) @(posedge fe_clk);
  endtask

  task automatic test_resets_fe();
    watchdog_ns = 50000.0;
    tight = 1;
    random_keep = 1;
    start_run();
    load_config(0);
    traffic_on = 1;
    #(300.0);
    for (int k = 0; k < 22; k++) begin
      wait_input_phase(k);
      #(0.3);
      pulse_reset(0, 1, 0);
      #(ureal(250.0, 320.0));
    end
    // assertion just ahead of an edge with a beat offered
    for (int i = 0; i < 4; i++) begin
      wait_input_phase(urange(1, 14));
      #(fe_period - 0.35);
      pulse_reset(0, 1, 0);
      #(300.0);
    end

    // minimum length, swept over the slot from the end of an output block (the read of the
    // block in the core, 32 cycles), and over the commit of a unit (the write pointer crossing)
    begin
      int firsts = n_first_in;
      for (int j = 0; j < 40; j++) begin
        @(sob_ev);
        #(cyc(j) + ureal(0.0, 1.0));
        pulse_min(0, 1, 0);
        #(ureal(200.0, 260.0));
      end
      for (int j = 0; j < 12; j++) begin
        wait_input_phase(15);
        #(0.35 * j + 0.05);
        pulse_min(0, 1, 0);
        #(ureal(200.0, 260.0));
      end
      note($sformatf("resets_fe: %0d of 52 minimum-length resets had a unit taken in the first cycle of in_ready",
                     n_first_in - firsts));
      if (n_first_in - firsts < 26) fail("resets_fe: too few first-cycle transfers after a minimum-length reset");
    end
    pause_traffic();

    // cancel boundary: a block is cancelled when the flush starts at S + 34 or earlier, a packet
    // other than taps or phase at S + 2 or earlier; the unit is seen whole in a chosen cycle, so S
    // is known. A packet that comes out is never next to one of its own type that is cancelled,
    // so that the scoreboard cannot take one for another. Units 5 and 9 are keeping status packets.
    begin
      int flush_at[11] = '{-2, 33, 34, 35, 36, 2, 1, 2, 3, 3, 8};
      int seen_lo[11] = '{4, 20, 20, 20, 20, 26, 26, 26, 28, 28, 30};
      int seen_hi[11] = '{29, 29, 29, 29, 29, 29, 29, 29, 29, 29, 31};
      int n_cancelled = 0, n_expected = 0;
      foreach (flush_at[i]) begin
        bit is_block = i < 5;
        unit_c u;
        longint j, j_lo, j_hi, slot;
        bit must_out;
        if (is_block) u = stim::mk_block();
        else if (i == 5 || i == 9) u = stim::mk_status(1);
        else if (i < 9) u = stim::mk_bad(i - 1);
        else u = traffic_status();
        j_lo = next_window(seen_lo[i], seen_hi[i], j_hi);
        send_timed(u, j_lo, j_hi, j);
        slot = j / 32 + (j % 32 <= 29 ? 1 : 2);
        #(slot0_t + cyc(32.0 * slot + flush_at[i] - 1.5) - $realtime);
        pulse_min(0, 1, 0);
        #(400.0);
        must_out = flush_at[i] > (is_block ? 34 : 2);
        n_cancelled += !u.matched;
        n_expected += !must_out;
        n_checks++;
        if (u.matched != must_out)
          fail($sformatf("%s seen whole in slot cycle %0d, input flush from S + %0d: %s", is_block ? "block" : "packet",
                         j % 32, flush_at[i], must_out ? "cancelled" : "came out"));
        else if (!is_block && must_out && u.msg[1] != slot)
          fail($sformatf("packet seen whole in slot cycle %0d went to slot %0d, expected %0d", j % 32, u.msg[1], slot));
      end
      note($sformatf("resets_fe: %0d of %0d units placed against an input flush were cancelled, %0d expected",
                     n_cancelled, $size(flush_at), n_expected));
      for (int i = 0; i < 2; i++) send(stim::mk_block());
      wait_done();
    end
    final_checks();
    count_lost_keeping();
  endtask

  task automatic test_resets_core();
    watchdog_ns = 70000.0;
    tight = 1;
    random_keep = 1;
    start_run();

    // a keeping status packet between its admission at S and its message at S + 164 when
    // core_rst_n falls at S + 80; the slot grid is known only before the first core reset
    #(200.0);
    begin
      unit_c u = stim::mk_status(1);
      longint j, j_lo, j_hi, slot;
      j_lo = next_window(4, 29, j_hi);
      send_timed(u, j_lo, j_hi, j);
      slot = j / 32 + 1;
      #(slot0_t + cyc(32.0 * slot + 80) - $realtime);
      pulse_reset(1, 0, 0);
      #(400.0);
      n_checks++;
      if (u.matched) fail("a keeping status packet admitted before core_rst_n fell returned its message");
    end
    for (int k = 0; k < 22; k++) begin
      if (k % 6 == 0) begin
        pause_traffic();
        load_config(0);
      end
      traffic_on = 1;
      #(250.0);
      wait_input_phase(k);
      #(0.3);
      pulse_reset(1, 0, 0);
      #(ureal(150.0, 220.0));
    end
    // all resets together from a random adapting state
    for (int i = 0; i < 2; i++) begin
      pause_traffic();
      load_config(1);
      traffic_packets = 0;
      traffic_on = 1;
      #(ureal(300.0, 700.0));
      pulse_all();
      #(100.0);
      traffic_on = 0;
      wait_done();
      traffic_packets = 1;
      traffic_on = 1;
      #(400.0);
    end

    // minimum length, swept over an fe_clk cycle with a beat in transfer and over an fec_clk
    // cycle with a beat presented
    eager = 1;
    begin
      int firsts = n_first_in;
      int credits0 = n_first_credit;
      for (int j = 0; j < 24; j++) begin
        #(ureal(250.0, 300.0));
        if (j < 12) begin
          wait_input_phase(urange(0, 15));
          #(fe_period * j / 12.0);
        end else begin
          do @(posedge fec_clk); while (out_valid !== 1'b1);
          #(fec_period * (j - 12) / 12.0);
        end
        pulse_min(1, 0, 0);
        #(ureal(150.0, 220.0));
      end
      // all three at their minimum lengths from an adapting state
      for (int i = 0; i < 4; i++) begin
        pause_traffic();
        load_config(i % 2);
        traffic_packets = 0;
        traffic_on = 1;
        #(ureal(200.0, 500.0));
        pulse_all_min();
        #(100.0);
        traffic_on = 0;
        wait_done();
        traffic_packets = 1;
        traffic_on = 1;
        #(300.0);
      end
      note($sformatf("resets_core: minimum-length resets: %0d units taken and %0d credits returned in the first cycle",
                     n_first_in - firsts, n_first_credit - credits0));
      if (n_first_in - firsts < 14) fail("resets_core: too few first-cycle transfers after a minimum-length reset");
      if (n_first_credit - credits0 < 24) fail("resets_core: a link rise got no credit in its first cycle");
    end
    pause_traffic();
    final_checks();
    count_lost_keeping();
  endtask

  task automatic test_resets_fec();
    watchdog_ns = 60000.0;
    tight = 1;
    pool = 16;
    eager = 1;
    start_run();
    load_config(0);
    traffic_on = 1;
    #(300.0);
    for (int k = 0; k < 16; k++) begin
      tight = k % 4 != 2;
      pool = (k % 4 == 2) ? 1 : 16;
      inflight = k % 4 == 1;
      @(sob_ev);
      for (int i = 0; i < k; i++) @(posedge fec_clk);
      #(0.3);
      pulse_reset(0, 0, 1);
      wait_link();
      begin
        longint b0 = beats_taken;
        real t0 = $realtime;
        while (beats_taken == b0 && $realtime - t0 < 1500.0) @(posedge fec_clk);
        if (beats_taken == b0)
          fail($sformatf("no beat within 1.5 us of out_link_up rising (pool %0d, eager first credit)", pool));
      end
      #(ureal(200.0, 260.0));
    end
    // minimum length, swept over the fec_clk cycles between two output blocks
    for (int j = 0; j < 24; j++) begin
      // units taken around the shrunken pool may come out through it, so they are loose too
      pool = (j % 6 == 2) ? 1 : 16;
      tight = j % 6 == 0 || j % 6 > 3;
      inflight = j % 2;
      @(sob_ev);
      for (int i = 0; i < j; i++) @(posedge fec_clk);
      #(fec_period * ureal(0.05, 0.95));
      pulse_min(0, 0, 1);
      wait_link();
      begin
        longint b0 = beats_taken;
        real t0 = $realtime;
        while (beats_taken == b0 && $realtime - t0 < 1500.0) @(posedge fec_clk);
        if (beats_taken == b0)
          fail($sformatf("no beat within 1.5 us of out_link_up rising after a minimum-length fec_rst_n (pool %0d)", pool));
      end
      #(ureal(150.0, 220.0));
    end
    note($sformatf("resets_fec: %0d link rises answered with a credit in their first cycle", n_first_credit));
    if (n_first_credit < 40) fail("resets_fec: a link rise got no credit in its first cycle");
    tight = 1;
    pool = 16;
    pause_traffic();
    final_checks();
  endtask

  // fec reset alone while idle, then 10 blocks through a small pool (DR-07)
  task automatic test_linkup();
    unit_c blocks[$];
    longint b0;
    real t0;
    watchdog_ns = 20000.0;
    tight = 0;
    pool = 4;
    ret_delay = 30;
    start_run();
    for (int i = 0; i < 3; i++) send(stim::mk_block());
    wait_done();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int i = 0; i < 4; i++) send(stim::mk_block());
        while (block_beats_taken % 6 != 0 || beats_taken == 0) @(posedge fec_clk);
        #(100.0);
      end else #(200.0);
      @(posedge fec_clk);
      #0.3;
      pulse_reset(0, 0, 1);
      wait_link();
      #(20.0);
      wait_done();
      b0 = block_beats_taken;
      t0 = $realtime;
      for (int i = 0; i < 10; i++) send(stim::mk_block());
      while (block_beats_taken - b0 < 60 && $realtime - t0 < 6000.0) #(20.0);
      if (block_beats_taken - b0 < 60)
        fail($sformatf("DR-07: %0d of 60 beats arrived after an fec reset", block_beats_taken - b0));
      else note($sformatf("linkup: 60 beats in %0.0f ns after the fec reset", $realtime - t0));
      wait_done();
    end

    // credits returned while out_link_up is low, up to the cycle before it rises, count for nothing
    withhold = 1;
    flood = 1;
    @(posedge fec_clk);
    #0.3;
    pulse_reset(0, 0, 1);
    wait_link();
    flood = 0;
    b0 = beats_taken;
    for (int i = 0; i < 2; i++) send(stim::mk_block());
    #(1500.0);
    if (beats_taken != b0)
      fail($sformatf("%0d beats came out on credits returned while out_link_up was low", beats_taken - b0));
    withhold = 0;
    grant_left = pool;
    wait_done();

    // units that become whole while the output is in reset wait for it and come out; the reset
    // outlasts the 156 cycles from admission to the first output write
    begin
      unit_c held[$];
      fork
        pulse_reset(0, 0, 1, 250.0);
        begin
          #(1.0);
          for (int i = 0; i < 2; i++) begin
            held.push_back(stim::mk_block());
            send(held[i]);
          end
        end
      join
      wait_done();
      foreach (held[i]) begin
        n_checks++;
        if (held[i].t_last > rst_log[rst_log.size()-1].t_release)
          fail($sformatf("linkup: block %0d was not whole before fec_rst_n rose", held[i].id));
        if (!held[i].matched) fail($sformatf("block %0d sent during an fec reset did not come out", held[i].id));
      end
    end

    // a status packet whose message an output reset drops still counts and clears no flag
    begin
      unit_c dropped, next;
      logic [31:0] word;
      int count0 = pkt_cnt + pkt_unc;
      send_stray(1);
      dropped = stim::mk_status();
      send(dropped);
      while (!dropped.accepted) @(posedge fe_clk);
      #(50.0);
      pulse_reset(0, 0, 1);
      wait_link();
      next = stim::mk_status();
      send(next);
      wait_done();
      // the scoreboard may give the one message to either packet
      word = next.matched ? next.msg[0] : dropped.msg[0];
      n_checks++;
      if (dropped.matched + next.matched != 1)
        fail($sformatf("%0d messages from two status packets around an fec reset, expected 1", dropped.matched + next.matched));
      else begin
        if (!word[25]) fail("FIFO-error flag cleared by a status packet whose message was dropped");
        if (word[23:16] != 8'(count0 + 2))
          fail($sformatf("packet count %0d after a dropped message, expected %0d", word[23:16], count0 + 2));
      end
    end

    // the same with keep high on the packet whose message is dropped
    begin
      unit_c dropped, next;
      logic [31:0] word;
      int count0 = pkt_cnt + pkt_unc;
      send_stray(1);
      dropped = stim::mk_status(1);
      send(dropped);
      while (!dropped.accepted) @(posedge fe_clk);
      #(50.0);
      pulse_reset(0, 0, 1);
      wait_link();
      next = stim::mk_status();
      send(next);
      wait_done();
      word = next.matched ? next.msg[0] : dropped.msg[0];
      n_checks++;
      if (dropped.matched + next.matched != 1)
        fail($sformatf("%0d messages from a keeping and a clearing status packet around an fec reset, expected 1",
                       dropped.matched + next.matched));
      else begin
        if (!word[25]) fail("FIFO-error flag cleared by a keeping status packet whose message was dropped");
        if (word[23:16] != 8'(count0 + 2))
          fail($sformatf("packet count %0d after a dropped keeping message, expected %0d", word[23:16], count0 + 2));
      end
    end
    final_checks();
  endtask

  // framing errors, starvation, saturation, flags
  // each message comes out before anything else is sent, so the events after it fall after its cut
  task automatic status_wait(bit keep = 0);
    unit_c st = stim::mk_status(keep);
    send(st);
    wait_unit(st, 4000.0);
    #(20.0);
  endtask

  task automatic test_malformed();
    unit_c last;
    watchdog_ns = 40000.0;
    tight = 1;
    require_decided = 1;
    start_run();
    send(stim::mk_status());
    send(stim::mk_settings(12, '1));
    for (int i = 0; i < 6; i++) send(stim::mk_block(), urange(0, 40), 0.0, 6);
    status_wait();

    // in_sob inside a unit, by a block and by a settings packet that must apply
    send(stim::mk_block(), 0, 0.0, 3, 7);
    for (int i = 0; i < 3; i++) send(stim::mk_block(), urange(0, 20), 0.0, 3);
    send(stim::mk_block(), 0, 0.0, 0, 9);
    send(stim::mk_settings(12, stim::rmask(4)));
    for (int i = 0; i < 3; i++) send(stim::mk_block(), urange(0, 20), 0.0, 3);
    status_wait();
    status_wait();

    // beats without in_sob, and a packet cut short whose settings must not apply
    send_stray(3);
    send(stim::mk_block());
    send(stim::mk_settings(0, 64'h0), 0, 0.0, 0, 5);
    for (int i = 0; i < 3; i++) send(stim::mk_block(), urange(0, 60), 0.0, 4);
    status_wait(1);
    status_wait();
    status_wait();

    // bad packet
    send(stim::mk_bad(9));
    for (int i = 0; i < 3; i++) send(stim::mk_block());
    status_wait(1);
    status_wait();
    status_wait();

    // clip at the IFFT output: large phase entries and taps on a strong block
    send(stim::mk_settings(0, '1));
    send(stim::mk_phase_const(0, 0, 8191, 8191));
    send(stim::mk_phase_const(1, 1, 8191, 8191));
    for (int q = 0; q < 4; q++) send(stim::mk_taps_const(q, 4194303, 4194303));
    // a weak block first, so the clip falls clearly after the last packet's message
    send(stim::mk_block(3, 2));
    send(stim::mk_tone(0, 500.0, 0.0, 10));
    last = stim::mk_block(380, 100);
    send(last);
    wait_unit(last, 4000.0);
    #(300.0);
    status_wait(1);
    status_wait();
    status_wait();

    // clip in the tap update: one quarter at the top of the range, small inputs
    send(stim::mk_phase_const(0, 0, 4096, 0));
    send(stim::mk_phase_const(1, 1, 4096, 0));
    for (int q = 0; q < 4; q++) send(stim::mk_taps_const(q, q == 2 ? 4194303 : 1 << 20, 0));
    send(stim::mk_settings(15, '1));
    last = stim::mk_block(30, 20);
    send(last);
    send(stim::mk_settings(0, '1));
    wait_unit(last, 4000.0);
    #(300.0);
    status_wait();
    status_wait();
    for (int i = 0; i < 4; i++) send(stim::mk_block(), urange(0, 30), 0.0, 5);
    wait_done();
    final_checks();
    note($sformatf("malformed: messages expected with saturation %0d, FIFO-error %0d, bad-packet %0d",
                   n_flag_one[0], n_flag_one[1], n_flag_one[2]));
    if (n_flag_one[0] < 3 || n_flag_one[1] < 3 || n_flag_one[2] < 3)
      fail("malformed: the stimulus did not set every flag where intended");
  endtask

  // six blocks adapt with each small step code, and later probe blocks must show the six updates
  task automatic test_smallstep();
    int codes[8] = '{2, 1, 3, 4, 5, 6, 7, 8};
    unit_c probes[8][$];
    unit_c last[8];
    watchdog_ns = 40000.0;
    tight = 1;
    start_run();

    foreach (codes[c]) begin
      view_t v0;
      result_t ra, rb0, rb1;
      vec_t w1r, w1i;
      unit_c tp[4], a, bblk;
      bit found = 0;
      int k0;

      for (int q = 0; q < 4; q++) begin
        tp[q] = stim::mk_taps(q, 200000);
        for (int b = 0; b < 16; b++) begin
          v0.wr[16*q+b] = tp[q].tap_re[b];
          v0.wi[16*q+b] = tp[q].tap_im[b];
        end
      end
      for (int k = 0; k < 64; k++) begin
        v0.pr[k] = 4096;
        v0.pi[k] = 0;
      end
      v0.mask = '1;

      // search for a pair where six updates visibly change the symbols
      for (int tries = 0; tries < 512 && !found; tries++) begin
        logic [31:0] clip, clips;
        view_t v1 = v0;
        k0 = urange(1, 31);
        a = stim::mk_tone(k0, ureal(350.0, 511.0), ureal(0.0, 6.28), 60);
        bblk = stim::mk_tone(k0, ureal(150.0, 450.0), ureal(0.0, 6.28), 200);
        fde_ref::run_block(a.xr, a.xi, v0, ra);
        w1r = v0.wr;
        w1i = v0.wi;
        clips = '0;
        for (int i = 0; i < 6; i++) begin
          fde_ref::update(w1r, w1i, ra, codes[c], clip);
          clips |= clip;
        end
        fde_ref::run_block(bblk.xr, bblk.xi, v0, rb0);
        v1.wr = w1r;
        v1.wi = w1i;
        fde_ref::run_block(bblk.xr, bblk.xi, v1, rb1);
        if (!same_beats(rb0.beat, rb1.beat) && clips == 0 && ra.clip == 0 && rb0.clip == 0 && rb1.clip == 0)
          found = 1;
      end
      if (!found) begin
        fail($sformatf("smallstep: no block pair found whose symbols show six updates with step code %0d", codes[c]));
        continue;
      end
      note($sformatf("smallstep: step code %0d probed on bin %0d", codes[c], k0));

      for (int q = 0; q < 4; q++) send(tp[q]);
      send(stim::mk_settings(codes[c], '1));
      for (int i = 0; i < 6; i++) begin
        unit_c u = stim::copy_block(a);
        last[c] = u;
        send(u);
      end
      send(stim::mk_settings(0, '1));
      for (int i = 0; i < 8; i++) begin
        unit_c u = stim::copy_block(bblk);
        probes[c].push_back(u);
        send(u);
      end
    end
    send(stim::mk_status());
    wait_done();
    final_checks();

    // the search made the probe symbols differ before and after the six updates
    foreach (codes[c]) begin
      unit_c seen = null;
      if (last[c] == null) continue;
      if (!last[c].matched) begin
        fail($sformatf("smallstep: adapting block with step code %0d differs from the model", codes[c]));
        continue;
      end
      foreach (probes[c][i]) begin
        if (!probes[c][i].matched)
          fail($sformatf("smallstep: probe block %0d after step code %0d differs from the model", i, codes[c]));
        else if (seen == null && probes[c][i].slot >= last[c].slot + 6) seen = probes[c][i];
      end
      if (seen == null) fail($sformatf("smallstep: no matching probe block saw the updates of step code %0d", codes[c]));
    end
  endtask

  // capture in test mode, with scan_clk on all three trees and the functional clocks stopped
  task automatic test_testmode();
    localparam real SCAN_PERIOD = 10.0;   // test clock of the interface
    unit_c st;
    test_mode = 1;
    scan_en = 0;
    core_period = SCAN_PERIOD;
    fe_period = SCAN_PERIOD;
    fec_period = SCAN_PERIOD;
    watchdog_ns = 150000.0;
    tight = 1;
    start_run();
    send_workload_setup();
    for (int i = 0; i < 24; i++) send(stim::mk_block());
    st = stim::mk_status();
    send(st);
    for (int i = 0; i < 4; i++) send(stim::mk_block());
    wait_done(5000.0);
    final_checks();
    if (n_blocks_ok != 28) fail($sformatf("testmode: %0d of 28 blocks matched the model", n_blocks_ok));
    if (!st.matched) fail("testmode: no status message");
  endtask

  // MAIN

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    case (test_name)
      "workload":    test_workload();
      "golden":      test_golden();
      "packets":     test_packets();
      "tapstep":     test_tapstep();
      "credits":     test_credits();
      "resets_fe":   test_resets_fe();
      "resets_core": test_resets_core();
      "resets_fec":  test_resets_fec();
      "linkup":      test_linkup();
      "malformed":   test_malformed();
      "smallstep":   test_smallstep();
      "testmode":    test_testmode();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase
    note($sformatf("%s: %0d units sent, %0d accepted, %0d blocks and %0d messages checked, %0d skipped in reset windows, flags %0d checked %0d open",
                   test_name, next_uid, stream.size(), n_blocks_ok, n_msgs_ok, n_skipped, n_flag_checked, n_flag_open));
    if (n_checks == 0) fail("no output was checked");
    if (n_err != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, n_err);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
