// Smoke testbench of the engine top with a stand-in datapath that emits six beats per block.
`timescale 1ps / 10fs

module engine_smoke_tb;
  import fde_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  logic fec_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n   = 1'b0;
  logic fec_rst_n  = 1'b0;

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

  initial begin
    #(real'($urandom_range(0, 1505)));
    forever #752.95 fec_clk = ~fec_clk;
  end

  initial begin
    forever #5000.0 scan_clk = ~scan_clk;
  end

  // DUT
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_sob = 1'b0;
  logic        in_pkt = 1'b0;
  logic [79:0] in_data = '0;
  logic        out_valid;
  logic        out_sob;
  logic        out_status;
  logic [31:0] out_data;
  logic        out_credit = 1'b0;
  logic        out_link_up;
  logic [15:0] scan_out;

  fde_engine dut (
    .core_clk(core_clk), .fe_clk(fe_clk), .fec_clk(fec_clk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .fe_rst_n(fe_rst_n), .fec_rst_n(fec_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready), .in_sob(in_sob), .in_pkt(in_pkt), .in_data(in_data),
    .out_valid(out_valid), .out_sob(out_sob), .out_status(out_status), .out_data(out_data),
    .out_credit(out_credit), .out_link_up(out_link_up)
  );

  // TEST CONTROL
  string mutation;
  int    errors = 0;
  int    checked_blocks = 0;
  int    checked_messages = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("%t ERROR: %s", $realtime, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("mutate=%s", mutation)) begin
      mutation = "none";
    end
  end

  // EXPECTED STREAM
  // Every unit sent pushes the output it must produce, in stream order, with the settings
  // that apply to it.
  typedef struct {
    bit          status;
    logic [19:0] first;
    logic [31:0] signature;
    logic [63:0] mask;
    bit          page;
    logic [3:0]  step;
    logic [3:0]  ptype;
    bit          bad;
    bit          sat_flag;
    bit          fifo_flag;
    bit          bad_flag;
    logic [7:0]  count;
    int          adapting_ahead;
    int          serial;
  } message_t;

  message_t expected [$];
  logic [63:0] model_mask = '1;
  bit          model_page = 1'b0;
  logic [3:0]  model_step = '0;
  bit          model_sat = 1'b0;
  bit          model_fifo = 1'b0;
  bit          model_bad = 1'b0;
  logic [7:0]  model_count = '0;
  int          adapting_sent = 0;
  int          packet_serial = 0;

  // FE DRIVER
  logic fe_taken = 1'b0;
  bit   gaps = 1'b1;

  always @(posedge fe_clk) begin
    fe_taken <= in_valid & in_ready;
  end

  bit fe_aborted = 1'b0;               // a reset of the input port cut the unit being sent

  always @(negedge fe_rst_n or negedge core_rst_n) begin
    fe_aborted = 1'b1;
  end

  task automatic offer(input logic sob, input logic pkt, input logic [79:0] data);
    while (gaps && $urandom_range(0, 99) < 10) begin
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
      if (fe_taken || fe_aborted) begin
        break;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic send_beats(input logic pkt, input logic [79:0] beats [16]);
    fe_aborted = 1'b0;
    for (int b = 0; b < 16; b++) begin
      offer(b == 0, pkt, beats[b]);
      if (fe_aborted) begin
        while (!in_ready) begin
          @(posedge fe_clk);
          #100;
        end
        return;
      end
    end
  endtask

  function automatic logic [31:0] signature_of(input logic [79:0] beats [16]);
    logic [31:0] sum;
    sum = '0;
    for (int n = 0; n < 32; n++) begin
      logic [19:0] x0;
      logic [19:0] x1;
      x0 = beats[n / 4][20 * (n % 4) +: 20];
      x1 = beats[n / 4 + 8][20 * (n % 4) +: 20];
      sum = sum + 32'(x0) * 32'(n + 1) + 32'(x1) * 32'(n + 33);
    end
    return sum;
  endfunction

  task automatic send_block(input bit saturate);
    logic [79:0] beats [16];
    message_t    m;
    for (int b = 0; b < 16; b++) begin
      beats[b] = {$urandom(), $urandom(), 16'($urandom())};
    end
    beats[0][19:0] = saturate ? 20'h00155 : (beats[0][19:0] == 20'h00155 ? 20'h00156 : beats[0][19:0]);
    m = '{default: '0};
    m.status    = 1'b0;
    m.first     = beats[0][19:0];
    m.signature = signature_of(beats);
    m.mask      = model_mask;
    m.page      = model_page;
    m.step      = model_step;
    expected.push_back(m);
    if (model_step != 4'd0) begin
      adapting_sent++;
    end
    if (saturate) begin
      model_sat = 1'b1;
    end
    send_beats(1'b0, beats);
  endtask

  task automatic push_status(input logic [7:0] header);
    message_t m;
    logic [3:0] ptype;
    ptype = header[7:4];
    packet_serial++;
    model_count++;
    m = '{default: '0};
    m.status    = 1'b1;
    m.ptype     = ptype;
    m.bad       = ptype == 4'd0 || ptype > PKT_STATUS;
    if (m.bad) begin
      model_bad = 1'b1;
    end
    m.sat_flag  = model_sat;
    m.fifo_flag = model_fifo;
    m.bad_flag  = model_bad;
    m.count     = model_count;
    m.adapting_ahead = adapting_sent;
    m.serial    = packet_serial;
    expected.push_back(m);
    // header bit [75] high keeps the flags
    if (ptype == PKT_STATUS && !header[3]) begin
      model_sat  = 1'b0;
      model_fifo = 1'b0;
      model_bad  = 1'b0;
    end
  endtask

  task automatic send_packet(input logic [79:0] beats [16]);
    push_status(beats[0][79:72]);
    send_beats(1'b1, beats);
  endtask

  task automatic send_settings(input logic [63:0] mask, input logic [3:0] step);
    logic [79:0] beats [16];
    foreach (beats[b]) beats[b] = {$urandom(), $urandom(), 16'($urandom())};
    beats[0][79:72] = {PKT_SETTINGS, step};
    beats[1][63:0]  = mask;
    send_packet(beats);
    model_mask = mask;
    model_step = step;
  endtask

  logic [27:0] phase_sent [2][32];    // [half][entry]
  logic [45:0] taps_sent [16];

  task automatic send_phase(input bit half, input bit commit);
    logic [79:0] beats [16];
    foreach (beats[b]) beats[b] = {$urandom(), $urandom(), 16'($urandom())};
    beats[0][79:72] = {PKT_PHASE, half, commit, 2'b00};
    for (int b = 0; b < 16; b++) begin
      phase_sent[half][2 * b]     = beats[b][27:0];
      phase_sent[half][2 * b + 1] = beats[b][55:28];
    end
    send_packet(beats);
    if (commit) begin
      model_page = ~model_page;
    end
  endtask

  task automatic send_taps(input logic [1:0] quarter);
    logic [79:0] beats [16];
    foreach (beats[b]) beats[b] = {$urandom(), $urandom(), 16'($urandom())};
    beats[0][79:72] = {PKT_TAPS, quarter, 2'b00};
    for (int b = 0; b < 16; b++) begin
      taps_sent[b] = beats[b][45:0];
    end
    send_packet(beats);
  endtask

  task automatic send_simple(input logic [3:0] ptype);
    logic [79:0] beats [16];
    foreach (beats[b]) beats[b] = {$urandom(), $urandom(), 16'($urandom())};
    beats[0][79:76] = ptype;
    send_packet(beats);
  endtask

  task automatic send_stray_beat();
    offer(1'b0, 1'b0, '0);
    model_fifo = 1'b1;
  endtask

  // RECEIVER
  int pool = 16;
  int delay = 30;
  int return_time [$];
  int fec_cycle = 0;
  int credits_held = 0;
  logic link_q = 1'b0;

  always @(posedge fec_clk) begin
    fec_cycle++;
    if (out_link_up && !link_q) begin
      credits_held = 0;
      return_time.delete();
      for (int i = 0; i < pool; i++) begin
        return_time.push_back(fec_cycle + i);
      end
    end
    if (out_valid) begin
      credits_held--;
      if (credits_held < 0) begin
        fail("beat presented without a credit");
      end
      return_time.push_back(fec_cycle + delay);
    end
    if (out_credit && out_link_up) begin
      credits_held++;
    end
    if (!out_link_up) begin
      return_time.delete();
    end
    link_q = out_link_up;
    if (return_time.size() > 0 && return_time[0] <= fec_cycle + 1) begin
      void'(return_time.pop_front());
      out_credit <= 1'b1;
    end else begin
      out_credit <= 1'b0;
    end
  end

  // OUTPUT CHECKER
  logic [31:0] words [6];
  int          word_count = 0;
  bit          in_message = 0;
  bit          message_status;
  int          last_slot_word = -1;
  int          packet_slots [$];

  // slot index of every admitted packet, for word 1 of its message
  always @(posedge core_clk) begin
    if (dut.u_cfg.slot_cycle == 5'd0 && dut.u_cfg.tok[0].pkt) begin
      packet_slots.push_back(int'(dut.u_cfg.slot_count));
    end
  end

  bit resync = 1'b0;                   // blocks around a reset may be dropped
  int dropped = 0;

  task automatic check_message();
    message_t m;
    if (resync && !message_status) begin
      while (expected.size() > 1 && !expected[0].status && expected[0].signature !== words[1]) begin
        void'(expected.pop_front());
        dropped++;
      end
    end
    if (expected.size() == 0) begin
      fail("output message with none expected");
      return;
    end
    m = expected.pop_front();
    if (m.status != message_status) begin
      fail($sformatf("message kind %b, expected %b", message_status, m.status));
      return;
    end
    if (!m.status) begin
      logic [31:0] want [6];
      want[0] = {4'hB, words[0][27:24], 4'd0, m.first};
      want[1] = m.signature;
      want[2] = m.mask[31:0];
      want[3] = m.mask[63:32];
      want[4] = {m.step, 11'd0, m.page, 16'd32};
      want[5] = 32'h5A5A0000 | 32'(words[0][27:24]);
      if (mutation == "mask" && checked_blocks == 30) begin
        want[2] = ~want[2];
      end
      for (int i = 0; i < 6; i++) begin
        if (words[i] !== want[i]) begin
          fail($sformatf("block %0d beat %0d: %h, expected %h", checked_blocks, i, words[i], want[i]));
        end
      end
      checked_blocks++;
    end else begin
      logic [31:0] want0;
      int          slot;
      // the last block ahead may not have finished its update when the message is written
      want0 = {m.ptype, m.bad, m.sat_flag, m.fifo_flag, m.bad_flag, m.count, 16'd0};
      if (m.adapting_ahead >= 3) begin
        want0[15:0] = 16'(OFS_LAST_WR);
      end else if (m.adapting_ahead > 0) begin
        want0[15:0] = words[0][15:0];
      end
      if (mutation == "status" && m.serial == 3) begin
        want0[25] = ~want0[25];
      end
      if (words[0] !== want0) begin
        fail($sformatf("status %0d word 0: %h, expected %h", m.serial, words[0], want0));
      end
      slot = packet_slots.size() > 0 ? packet_slots.pop_front() : -1;
      if (words[1] !== 32'(slot)) begin
        fail($sformatf("status %0d word 1: %0d, expected slot %0d", m.serial, words[1], slot));
      end
      checked_messages++;
    end
  endtask

  always @(posedge fec_clk) begin
    if (!out_link_up && in_message) begin
      // a flush of the output may cut the message being presented
      if (!resync) begin
        fail("message cut by the link going down");
      end
      in_message = 0;
    end
    if (out_valid) begin
      if (out_sob) begin
        if (in_message) begin
          fail($sformatf("message cut after %0d beats", word_count));
        end
        in_message = 1;
        message_status = out_status;
        word_count = 0;
      end else if (!in_message) begin
        fail("beat outside a message");
      end else if (out_status != message_status) begin
        fail("beat of the wrong kind inside a message");
      end
      if (in_message) begin
        words[word_count] = out_data;
        word_count++;
        if (word_count == (message_status ? 2 : 6)) begin
          check_message();
          in_message = 0;
        end
      end
    end
  end

  // FULL RATE MONITOR
  bit full_rate_watch = 1'b0;
  int full_rate_blocks = 0;
  int full_rate_bubbles = 0;

  always @(posedge core_clk) begin
    if (dut.u_cfg.slot_cycle == 5'd0 && full_rate_watch) begin
      if (dut.u_cfg.tok[0].blk) begin
        full_rate_blocks++;
      end else if (full_rate_blocks > 0 && full_rate_blocks < 60) begin
        full_rate_bubbles++;
      end
    end
  end

  // CANCEL ACTIVITY
  int cancels = 0;
  int released = 0;

  always @(posedge core_clk) begin
    for (int a = 0; a < TOK_AGES; a++) begin
      if (dut.u_cfg.tok_now[a].cancel && !dut.u_cfg.tok[a].cancel) begin
        cancels++;
      end
    end
    released += int'(dut.u_cfg.release_beats);
  end

  initial begin
    if (mutation == "release") begin
      force dut.u_cfg.release_beats = '0;
    end
    if (mutation == "cancel") begin
      force dut.u_cfg.in_flush_rise = 1'b0;
    end
  end

  // GATE
  initial begin
    if (mutation == "gate") begin
      wait (checked_blocks == 3);
      force dut.u_cfg.err_clk_en = 1'b0;
    end
  end

  // SEQUENCE
  task automatic idle_slots(input int slots);
    repeat (slots * 32) @(posedge core_clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (expected.size() > 0 && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    idle_slots(10);
    if (resync) begin
      dropped += expected.size();
      expected.delete();
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d messages never returned", expected.size()));
    end
  endtask

  task automatic check_defaults();
    int bad_taps;
    int bad_phase;
    bad_taps = 0;
    bad_phase = 0;
    for (int k = 0; k < 64; k++) begin
      if (dut.u_datapath.tap_table[k] !== 46'd1048576) begin
        bad_taps++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        for (int a = 0; a < 32; a++) begin
          if (dut.u_datapath.phase_table[p][h][a] !== 28'd4096) begin
            bad_phase++;
          end
        end
      end
    end
    if (dut.u_datapath.tp_writes != 64 || dut.u_datapath.ph_writes != 128 || bad_taps != 0 || bad_phase != 0) begin
      fail($sformatf("default writes: %0d taps (%0d wrong), %0d phase entries (%0d wrong)",
                     dut.u_datapath.tp_writes, bad_taps, dut.u_datapath.ph_writes, bad_phase));
    end
  endtask

  int first_admission_cycle = -1;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!dut.core_reset_n) begin
      core_cycle = 0;
    end
    if (first_admission_cycle < 0 && (dut.u_cfg.tok[0].blk || dut.u_cfg.tok[0].pkt)) begin
      first_admission_cycle = core_cycle;
    end
  end

  initial begin
    logic [63:0] mask1;
    $display("engine_smoke_tb mutation=%s, core_clk period %0.3f ns", mutation, core_period / 1000.0);
    #(real'($urandom_range(20000, 30000)));
    fe_rst_n  = 1'b1;
    fec_rst_n = 1'b1;
    #(real'($urandom_range(0, 3000)));
    core_rst_n = 1'b1;

    // a unit waits in the FIFO while the default writes run
    send_simple(PKT_STATUS);
    drain();
    check_defaults();
    $display("first admission %0d core cycles after the core reset", first_admission_cycle);
    if (first_admission_cycle < 129) begin
      fail("a unit was admitted before the default writes were done");
    end

    // settings: the mask and step code apply from the next block
    repeat (4) send_block(1'b0);
    mask1 = {$urandom(), $urandom()};
    send_settings(mask1, 4'd5);
    repeat (10) send_block(1'b0);
    send_simple(PKT_STATUS);
    drain();

    // phase: two packets, the second commits, blocks in between keep the old page
    send_phase(1'b0, 1'b0);
    repeat (3) send_block(1'b0);
    send_phase(1'b1, 1'b1);
    repeat (3) send_block(1'b0);
    drain();
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 32; a++) begin
        if (dut.u_datapath.phase_table[1][h][a] !== phase_sent[h][a]
            || dut.u_datapath.phase_table[0][h][a] !== 28'd4096) begin
          fail($sformatf("phase table half %0d entry %0d", h, a));
        end
      end
    end
    if (dut.u_cfg.page !== 1'b1) begin
      fail("commit did not flip the page");
    end

    // taps: waits for the blocks ahead, writes one quarter
    repeat (3) send_block(1'b0);
    send_taps(2'd2);
    repeat (3) send_block(1'b0);
    drain();
    for (int k = 0; k < 64; k++) begin
      logic [45:0] want;
      want = (k >= 32 && k < 48) ? taps_sent[k - 32] : 46'd1048576;
      if (mutation == "taps" && k == 40) begin
        want = ~want;
      end
      if (dut.u_datapath.tap_table[k] !== want) begin
        fail($sformatf("tap of bin %0d %h, expected %h", k, dut.u_datapath.tap_table[k], want));
      end
    end

    // flags: a bad packet, a framing error and a saturating block, reported then cleared
    // the saturating block comes three slots after the bad packet, so it is not in its message
    send_stray_beat();
    send_simple(4'd9);
    repeat (2) send_block(1'b0);
    send_block(1'b1);
    repeat (2) send_block(1'b0);
    send_simple(PKT_STATUS);
    send_block(1'b0);
    send_simple(PKT_STATUS);
    drain();

    // full rate: one block in every slot with 16 credits returned 30 cycles after each beat
    gaps = 1'b0;
    full_rate_watch = 1'b1;
    repeat (60) send_block(1'b0);
    drain();
    full_rate_watch = 1'b0;
    gaps = 1'b1;
    $display("full rate: %0d blocks, %0d bubbles between them", full_rate_blocks, full_rate_bubbles);
    if (full_rate_blocks != 60 || full_rate_bubbles != 0) begin
      fail("full rate not kept");
    end

    // the error path stops once nothing adapts
    send_settings(64'hFFFF_FFFF_FFFF_FFFF, 4'd0);
    repeat (3) send_block(1'b0);
    drain();
    idle_slots(10);
    if (dut.u_cfg.err_clk_en !== 1'b0) begin
      fail("error-path clock still enabled with nothing adapting");
    end
    send_simple(PKT_STATUS);
    drain();

    // each port reset alone in mid-traffic, adapting blocks only; units being read are
    // cancelled, and no reservation may be lost
    send_settings(mask1, 4'd3);
    drain();
    for (int round = 0; round < 8; round++) begin
      int received;
      resync = 1'b1;
      received = checked_blocks;
      fork
        repeat (12) send_block(1'b0);
        begin
          #(real'($urandom_range(20000, 300000)));
          if (round % 2 == 0) begin
            fe_rst_n = 1'b0;
          end else begin
            fec_rst_n = 1'b0;
          end
          repeat (20) @(posedge fec_clk);
          #(real'($urandom_range(0, 999)));
          fe_rst_n  = 1'b1;
          fec_rst_n = 1'b1;
        end
      join
      drain();
      idle_slots(20);
      resync = 1'b0;
      $display("reset round %0d (%s): %0d blocks returned, %0d dropped so far", round,
               round % 2 == 0 ? "fe_rst_n" : "fec_rst_n", checked_blocks - received, dropped);
      if (dut.u_outbuf.room !== 10'(32 + pool) || !dut.u_outbuf.room_block) begin
        fail($sformatf("room %0d after reset round %0d, expected %0d", dut.u_outbuf.room, round, 32 + pool));
      end
    end
    send_simple(PKT_STATUS);
    drain();

    if (dut.u_datapath.errors != 0) begin
      fail($sformatf("%0d contract violations seen by the stand-in", dut.u_datapath.errors));
    end
    if (dut.u_cfg.ob_we && dut.u_cfg.sym_keep && (dut.u_cfg.message_first || dut.u_cfg.message_second)) begin
      fail("status and symbol beat in one cycle");
    end
    $display("engine_smoke_tb: %0d blocks and %0d status messages checked", checked_blocks, checked_messages);
    $display("%0d blocks dropped around resets, %0d units cancelled, %0d beats of room given back",
             dropped, cancels, released);
    if (cancels == 0) begin
      fail("no unit was cancelled by the input resets");
    end
    if (checked_blocks < 90 || checked_messages < 8) begin
      fail("too few messages checked");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("engine_smoke_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

  // a symbol beat must never meet a status beat
  always @(posedge core_clk) begin
    if (dut.u_cfg.sym_keep && (dut.u_cfg.message_first || dut.u_cfg.message_second)) begin
      fail("status and symbol beat in one cycle");
    end
  end

  initial begin
    #2000000000;
    $error("engine_smoke_tb: time-out");
    $finish;
  end

endmodule
