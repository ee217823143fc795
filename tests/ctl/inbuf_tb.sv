// Unit testbench of the input FIFO with real clock periods and a model of the admission side.
`timescale 1ps / 10fs

module inbuf_tb;
  import fde_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n   = 1'b0;

  import ctl_clock_pkg::core_period_ps;

  real core_period = core_period_ps();

  initial begin
    #(real'($urandom_range(0, int'(core_period) - 1)));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(real'($urandom_range(0, 1204)));
    forever #602.35 fe_clk = ~fe_clk;
  end

  logic in_fifo_raw_n;
  logic fifo_fe_reset_n;
  logic fifo_core_reset_n;
  logic core_reset_n;

  assign in_fifo_raw_n = fe_rst_n & core_rst_n;

  reset_sync u_fe_reset   (.clk(fe_clk),   .rst_in_n(in_fifo_raw_n), .rst_out_n(fifo_fe_reset_n));
  reset_sync u_core_fifo  (.clk(core_clk), .rst_in_n(in_fifo_raw_n), .rst_out_n(fifo_core_reset_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n),    .rst_out_n(core_reset_n));

  // DUT
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_sob = 1'b0;
  logic        in_pkt = 1'b0;
  logic [79:0] in_data = '0;
  logic [4:0]  slot_cycle;
  logic        adm_req;
  logic        adm_pkt;
  logic [7:0]  adm_header;
  logic        adm_grant;
  logic        fft_in_valid;
  logic        fft_in_first;
  logic [19:0] fft_in_x0;
  logic [19:0] fft_in_x1;
  logic        pkt0_valid;
  logic [3:0]  pkt0_beat;
  logic [39:0] pkt0_data;
  logic        pkt1_valid;
  logic [3:0]  pkt1_beat;
  logic [23:0] pkt1_data;
  logic        frame_error;

  fde_inbuf dut (
    .fe_clk(fe_clk), .fe_rst_n(fifo_fe_reset_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_sob(in_sob), .in_pkt(in_pkt), .in_data(in_data),
    .clk(core_clk), .rst_n(fifo_core_reset_n), .slot_cycle(slot_cycle),
    .adm_req(adm_req), .adm_pkt(adm_pkt), .adm_header(adm_header), .adm_grant(adm_grant),
    .fft_in_valid(fft_in_valid), .fft_in_first(fft_in_first), .fft_in_x0(fft_in_x0), .fft_in_x1(fft_in_x1),
    .pkt0_valid(pkt0_valid), .pkt0_beat(pkt0_beat), .pkt0_data(pkt0_data),
    .pkt1_valid(pkt1_valid), .pkt1_beat(pkt1_beat), .pkt1_data(pkt1_data),
    .frame_error(frame_error)
  );

  // TEST CONTROL
  string mutation;
  int    errors = 0;
  int    checks = 0;
  int    deny_percent = 0;
  int    error_percent = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR: %s", $realtime, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("mutate=%s", mutation)) begin
      mutation = "none";
    end
  end

  // ADMISSION MODEL
  // Grants at the slot boundary, holds a packet for two slots after a phase packet, and
  // refuses a random share of slots to fill the FIFO.
  logic [1:0] phase_history;
  logic       deny;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_cycle    <= '0;
      phase_history <= '0;
      deny          <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
      if (slot_cycle == 5'd30) begin
        deny <= $urandom_range(0, 99) < deny_percent;
      end
      if (slot_cycle == 5'd31) begin
        phase_history <= {phase_history[0], adm_grant & adm_pkt & (adm_header[7:4] == PKT_PHASE)};
      end
    end
  end

  assign adm_grant = core_reset_n & (slot_cycle == 5'd31) & adm_req & ~deny
                   & ~(adm_pkt & (|phase_history));

  // UNITS
  typedef struct packed {
    logic          pkt;
    logic [1279:0] beats;
  } unit_t;

  unit_t expected [$];
  int    units_sent = 0;
  int    units_checked = 0;
  int    framing_expected = 0;
  int    framing_seen = 0;
  logic  sending = 1'b0;

  function automatic logic [79:0] beat_of(input unit_t unit, input int b);
    return unit.beats[80*b +: 80];
  endfunction

  function automatic unit_t random_unit();
    unit_t unit;
    int    kind;
    for (int b = 0; b < 16; b++) begin
      unit.beats[80*b +: 80] = {$urandom(), $urandom(), 16'($urandom())};
    end
    kind = $urandom_range(0, 99);
    unit.pkt = kind >= 60;
    if (unit.pkt) begin
      logic [3:0] ptype;
      case ($urandom_range(0, 5))
        0: ptype = PKT_SETTINGS;
        1: ptype = PKT_PHASE;
        2: ptype = PKT_PHASE;
        3: ptype = PKT_TAPS;
        4: ptype = PKT_STATUS;
        default: ptype = 4'($urandom_range(5, 15));
      endcase
      unit.beats[79:76] = ptype;
    end
    return unit;
  endfunction

  // FE DRIVER
  // One beat is offered per call and held until it is taken; a reset of the input FIFO
  // abandons the unit being sent.
  logic fe_taken = 1'b0;

  always @(posedge fe_clk) begin
    fe_taken <= in_valid & in_ready;
  end

  task automatic offer(input logic sob, input logic pkt, input logic [79:0] data, output bit taken);
    taken = 1'b0;
    while ($urandom_range(0, 99) < 15) begin
      in_valid = 1'b0;
      @(posedge fe_clk);
      #100;
    end
    in_valid = 1'b1;
    in_sob   = sob;
    in_pkt   = pkt;
    in_data  = data;
    forever begin
      @(posedge fe_clk);
      #100;
      if (fe_taken) begin
        taken = 1'b1;
        break;
      end
      if (!in_fifo_raw_n) begin
        break;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic send_unit(input unit_t unit, input int length);
    bit taken;
    for (int b = 0; b < length; b++) begin
      offer(b == 0, unit.pkt, beat_of(unit, b), taken);
      if (!taken) begin
        return;
      end
    end
    if (length == 16) begin
      expected.push_back(unit);
      units_sent++;
    end
  endtask

  bit broken = 1'b0;                  // a truncated unit is still open at the DUT

  task automatic send_traffic(input int count);
    unit_t unit;
    bit    taken;
    sending = 1'b1;
    @(posedge fe_clk);
    #100;
    for (int i = 0; i < count; i++) begin
      while (!in_fifo_raw_n) begin
        @(posedge fe_clk);
        broken = 1'b0;
      end
      if ($urandom_range(0, 99) < error_percent) begin
        if ($urandom_range(0, 1) == 0 && !broken) begin
          // stray beat with no unit in progress
          offer(1'b0, 1'b0, '0, taken);
          if (taken) begin
            framing_expected++;
          end
        end else begin
          // truncated unit, ended by the next first beat
          if (broken) begin
            framing_expected++;
          end
          unit = random_unit();
          send_unit(unit, $urandom_range(1, 15));
          broken = in_fifo_raw_n;
          continue;
        end
      end
      unit = random_unit();
      if (broken && in_fifo_raw_n) begin
        framing_expected++;
      end
      broken = 1'b0;
      send_unit(unit, 16);
    end
    sending = 1'b0;
  endtask

  // the reset flushes every unit that was not admitted
  always @(negedge in_fifo_raw_n) begin
    expected.delete();
  end

  // CORE-SIDE CHECKER
  typedef struct {
    unit_t unit;
    int    offset;
  } check_t;

  check_t active [$];
  int     phase_entries = 0;
  logic [11:0] phase_hold0;
  logic [15:0] phase_hold1 [2];

  always @(negedge fifo_core_reset_n) begin
    active.delete();
  end

  always @(posedge core_clk) begin
    bit          want_pair;
    bit          want_first;
    logic [19:0] want_x0;
    logic [19:0] want_x1;
    bit          want_pkt0;
    bit          want_pkt1;
    logic [3:0]  want_beat0;
    logic [3:0]  want_beat1;
    unit_t       phase_unit;
    int          phase_offset;

    want_pair = 0;
    want_first = 0;
    want_pkt0 = 0;
    want_pkt1 = 0;
    want_x0 = '0;
    want_x1 = '0;
    want_beat0 = '0;
    want_beat1 = '0;
    phase_offset = -1;

    if (fifo_core_reset_n) begin
      for (int i = 0; i < active.size(); i++) begin
        unit_t u;
        int    o;
        active[i].offset++;
        o = active[i].offset;
        u = active[i].unit;
        if (!u.pkt) begin
          if (o >= 4 && o <= 35) begin
            int n;
            logic [79:0] low;
            logic [79:0] high;
            n = o - 4;
            low  = beat_of(u, n / 4);
            high = beat_of(u, n / 4 + 8);
            want_pair  = 1;
            want_first = n == 0;
            want_x0    = low[20 * (n % 4) +: 20];
            want_x1    = high[20 * (n % 4) +: 20];
          end
        end else begin
          case (u.beats[79:76])
            PKT_SETTINGS: begin
              if (o == 2) begin
                want_pkt0 = 1;
                want_pkt1 = 1;
                want_beat0 = 4'd1;
                want_beat1 = 4'd1;
              end
            end
            PKT_TAPS: begin
              if (o >= 2 && o <= 17) begin
                want_pkt0 = 1;
                want_pkt1 = 1;
                want_beat0 = 4'(o - 2);
                want_beat1 = 4'(o - 2);
              end
            end
            PKT_PHASE: begin
              int step;
              // regfile 1 beats arrive from S+50, regfile 0 beats from S+52, two in every four cycles
              step = o - 52;
              if (step >= 0 && step < 30 && step % 4 < 2) begin
                want_pkt0 = 1;
                want_beat0 = 4'(2 * (step / 4) + step % 4);
              end
              step = o - 50;
              if (step >= 0 && step < 30 && step % 4 < 2) begin
                want_pkt1 = 1;
                want_beat1 = 4'(2 * (step / 4) + step % 4);
              end
              if (o >= 52 && o <= 83) begin
                phase_unit   = u;
                phase_offset = o;
              end
            end
            default: begin
            end
          endcase
        end
      end
      while (active.size() > 0 && active[0].offset >= 90) begin
        void'(active.pop_front());
        units_checked++;
      end

      // pairs into the forward FFT
      if (mutation == "pair" && units_checked == 10 && want_pair) begin
        want_x1 = ~want_x1;
      end
      checks++;
      if (fft_in_valid !== want_pair) begin
        fail($sformatf("fft_in_valid %b, expected %b", fft_in_valid, want_pair));
      end else if (want_pair && (fft_in_first !== want_first || fft_in_x0 !== want_x0 || fft_in_x1 !== want_x1)) begin
        fail($sformatf("pair %h %h first %b, expected %h %h %b", fft_in_x0, fft_in_x1, fft_in_first,
                       want_x0, want_x1, want_first));
      end

      // packet beats for the configuration unit
      if (pkt0_valid !== want_pkt0 || pkt1_valid !== want_pkt1) begin
        fail($sformatf("packet reads %b %b, expected %b %b", pkt0_valid, pkt1_valid, want_pkt0, want_pkt1));
      end else begin
        if (want_pkt0 && pkt0_beat !== want_beat0) begin
          fail($sformatf("packet beat %0d on regfile 0, expected %0d", pkt0_beat, want_beat0));
        end
        if (want_pkt1 && pkt1_beat !== want_beat1) begin
          fail($sformatf("packet beat %0d on regfile 1, expected %0d", pkt1_beat, want_beat1));
        end
      end
      for (int i = 0; i < active.size(); i++) begin
        unit_t u;
        u = active[i].unit;
        if (u.pkt && want_pkt0 && active[i].offset >= 2 && active[i].offset <= 90
            && u.beats[79:76] != PKT_PHASE && active[i].offset <= 17) begin
          logic [79:0] beat;
          beat = beat_of(u, int'(pkt0_beat));
          if (pkt0_data !== beat[39:0] || pkt1_data !== beat[63:40]) begin
            fail($sformatf("packet beat %0d data %h %h, expected %h %h", pkt0_beat, pkt1_data, pkt0_data,
                           beat[63:40], beat[39:0]));
          end
        end
      end

      // phase entries as the configuration unit assembles them
      if (phase_offset >= 0) begin
        int          entry;
        logic [27:0] got;
        logic [79:0] beat;
        entry = phase_offset - 52;
        beat  = beat_of(phase_unit, entry / 2);
        got   = entry % 2 == 0 ? pkt0_data[27:0] : {phase_hold1[entry / 2 % 2], phase_hold0};
        phase_entries++;
        if (mutation == "phase" && phase_entries == 100) begin
          beat = ~beat;
        end
        if (got !== beat[28 * (entry % 2) +: 28]) begin
          fail($sformatf("phase entry %0d %h, expected %h", entry, got, beat[28 * (entry % 2) +: 28]));
        end
        if (entry % 2 == 0) begin
          phase_hold0 = pkt0_data[39:28];
        end
      end
      if (pkt1_valid) begin
        phase_hold1[pkt1_beat[0]] = pkt1_data[15:0];
      end

      // admission: the unit offered must be the next one in stream order
      if (adm_grant) begin
        unit_t next;
        if (expected.size() == 0) begin
          fail("grant with no unit expected");
        end else begin
          next = expected.pop_front();
          if (mutation == "order" && units_sent == 40) begin
            next.beats[3] = ~next.beats[3];
          end
          if (adm_pkt !== next.pkt || (next.pkt && adm_header !== next.beats[79:72])) begin
            fail($sformatf("unit kind %b header %h, expected %b %h", adm_pkt, adm_header, next.pkt,
                           next.beats[79:72]));
          end
          active.push_back('{unit: next, offset: -1});
        end
      end
    end else begin
      if (adm_req || fft_in_valid || pkt0_valid || pkt1_valid) begin
        fail("core side active while the input FIFO is in reset");
      end
    end

    if (frame_error === 1'b1) begin
      framing_seen++;
    end
  end

  // PORT MONITORS
  int  unit_beats = 0;
  bit  in_unit = 0;
  logic ready_q;

  always @(posedge fe_clk) begin
    logic ready_now;
    ready_now = in_ready;
    if (mutation == "ready" && units_sent == 30 && in_unit && unit_beats == 7) begin
      ready_now = 1'b0;
    end
    if (!fe_rst_n || !core_rst_n) begin
      if (in_valid && in_ready) begin
        fail("transfer while a reset of the input port is low");
      end
      in_unit = 0;
    end else begin
      if (in_unit && ready_now !== 1'b1) begin
        fail($sformatf("in_ready low inside a unit after beat %0d", unit_beats));
      end
      if (in_valid && ready_now) begin
        if (in_sob) begin
          in_unit = 1;
          unit_beats = 1;
        end else if (in_unit) begin
          unit_beats++;
          if (unit_beats == 16) begin
            in_unit = 0;
          end
        end
      end
    end
  end

  // in_ready falls with the reset, without an edge
  always @(negedge fe_rst_n or negedge core_rst_n) begin
    #1;
    if (mutation == "async" && units_sent > 0) begin
      force dut.in_ready = 1'b1;
      #1;
      if (in_ready !== 1'b0) begin
        fail("in_ready still high 2 ps after a reset");
      end
      release dut.in_ready;
    end else if (in_ready !== 1'b0) begin
      fail("in_ready still high 1 ps after a reset");
    end
  end

  // a write must never land on a unit that the core still holds
  always @(posedge fe_clk) begin
    if (fifo_fe_reset_n && dut.write_enable) begin
      logic [2:0] held;
      logic [2:0] unit;
      // the unit count has already moved on when the 16th beat is written
      unit = dut.write_address[3:0] == 4'd15 ? dut.write_unit - 3'd1 : dut.write_unit;
      held = unit - dut.head_unit;
      if (held >= 3'd4) begin
        fail($sformatf("write into unit %0d while the core holds %0d units", dut.write_unit, held));
      end
    end
  end

  initial begin
    if (mutation == "reset_transfer") begin
      wait (resets_started == 1);
      force dut.in_ready = 1'b1;
      #20000;
      release dut.in_ready;
    end
  end

  initial begin
    if (mutation == "full") begin
      wait (units_sent == 50);
      force dut.read_unit_fe = dut.write_unit + 3'd4 - 3'd3;
      #200000;
      release dut.read_unit_fe;
    end
  end

  // SEQUENCE
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || active.size() > 0) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    wait_core(100);
    if (expected.size() > 0 || active.size() > 0) begin
      fail($sformatf("%0d units never admitted, %0d still being checked", expected.size(), active.size()));
    end
  endtask

  task automatic check_framing(input string phase);
    int expect_count;
    expect_count = framing_expected;
    if (mutation == "framing" && phase == "errors") begin
      expect_count++;
    end
    if (framing_seen != expect_count) begin
      fail($sformatf("%s: %0d framing errors seen, %0d made", phase, framing_seen, expect_count));
    end
    framing_seen = 0;
    framing_expected = 0;
  endtask

  int resets_started = 0;

  task automatic pulse_reset(input bit core, input int cycles);
    resets_started++;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      fe_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge fe_clk);
    repeat (cycles) @(posedge core_clk);
    #(real'($urandom_range(0, int'(core_period) - 1)));
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
  endtask

  initial begin
    int resets;
    $display("inbuf_tb mutation=%s, core_clk period %0.3f ns", mutation, core_period / 1000.0);
    #(real'($urandom_range(20000, 30000)));
    fe_rst_n = 1'b1;
    #(real'($urandom_range(0, 3000)));
    core_rst_n = 1'b1;

    // free flow with framing errors
    error_percent = 8;
    deny_percent  = 0;
    send_traffic(300);
    drain();
    check_framing("errors");

    // a slow core, so that the FIFO fills and in_ready waits
    error_percent = 3;
    deny_percent  = 60;
    send_traffic(200);
    drain();
    check_framing("full");

    // each reset alone, in mid-traffic
    error_percent = 0;
    deny_percent  = 20;
    resets = 0;
    for (int round = 0; round < 6; round++) begin
      fork
        send_traffic(40);
        begin
          #(real'($urandom_range(50000, 400000)));
          pulse_reset(round % 2 == 1, $urandom_range(16, 40));
          resets++;
        end
      join
      while (!in_fifo_raw_n) @(posedge fe_clk);
      send_traffic(10);
      drain();
    end
    framing_seen = 0;
    framing_expected = 0;

    $display("inbuf_tb: %0d units sent, %0d units checked, %0d phase entries, %0d cycle checks, %0d resets",
             units_sent, units_checked, phase_entries, checks, resets);
    if (units_checked < 500) begin
      fail("too few units checked");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("inbuf_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("inbuf_tb: time-out");
    $finish;
  end

endmodule
