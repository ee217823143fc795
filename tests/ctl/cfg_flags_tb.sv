// Status flags of the configuration unit against status packets that keep or clear them.

module cfg_flags_tb;
  import fde_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic [4:0]          slot_cycle;
  tok_t [TOK_AGES-1:0] tok;
  logic                adm_req = 1'b0;
  logic                adm_pkt = 1'b0;
  logic [7:0]          adm_header = '0;
  logic                adm_grant;
  logic                room_block = 1'b1;
  logic                room_packet = 1'b1;
  logic [2:0]          reserve;
  logic [4:0]          release_beats;
  logic                in_flush = 1'b0;
  logic                out_flush = 1'b0;
  logic                pkt0_valid = 1'b0;
  logic [3:0]          pkt0_beat = '0;
  logic [39:0]         pkt0_data = '0;
  logic                pkt1_valid = 1'b0;
  logic [3:0]          pkt1_beat = '0;
  logic [23:0]         pkt1_data = '0;
  logic                frame_error = 1'b0;
  logic [63:0]         mask;
  logic                page;
  logic                ph_we;
  logic                ph_half;
  logic                ph_page;
  logic [4:0]          ph_addr;
  logic [27:0]         ph_wdata;
  logic                tp_we;
  logic [5:0]          tp_bin;
  logic [45:0]         tp_wdata;
  logic                sym_valid = 1'b0;
  logic                sym_sob = 1'b0;
  logic [31:0]         sym_data = '0;
  logic [3:0]          sym_slot = '0;
  logic                sat_event = 1'b0;
  logic                upd_done = 1'b0;
  logic [3:0]          upd_slot = '0;
  logic                ob_we;
  logic [33:0]         ob_word;
  logic                err_clk_en;

  fde_cfg dut (.*);

  // FAILURES
  int errors = 0;
  int checked = 0;
  int now = -1;                        // cycle from the start of slot 0

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("cycle %0d ERROR: %s", now, message);
  endfunction

  // PLAN
  // Slots and cycles count from slot 0, the first slot after the reset, so slot n starts in cycle
  // 32 n. A message is expected for every packet that is not dropped, as {bad, sat, fifo, bad flag}.
  localparam int SAT  = 0;
  localparam int FIFO = 1;

  logic [7:0] header [int];
  logic [1:0] event_at [int];
  bit         flush_at [int];
  logic [3:0] expected [int];
  bit         lost [int];             // written by the unit into an output FIFO in reset, not judged
  string      scene_of [int];
  logic [31:0] received [int];
  int         last_slot = 0;
  string      scene = "";

  function automatic void status(input int slot, input bit keep, input logic [2:0] reserved = 3'd0);
    header[slot] = {PKT_STATUS, keep, reserved};
    scene_of[slot] = scene;
    if (slot > last_slot) last_slot = slot;
  endfunction

  function automatic void bad(input int slot, input logic [3:0] ptype);
    header[slot] = {ptype, 4'($urandom_range(0, 15))};
    scene_of[slot] = scene;
    if (slot > last_slot) last_slot = slot;
  endfunction

  function automatic void flag_event(input int slot, input int offset, input int kind);
    logic [1:0] kinds;
    kinds = event_at.exists(32 * slot + offset) ? event_at[32 * slot + offset] : 2'b00;
    kinds[kind] = 1'b1;
    event_at[32 * slot + offset] = kinds;
  endfunction

  function automatic void expect_flags(input int slot, input bit sat, input bit fifo, input bit bad_flag);
    logic [3:0] ptype;
    ptype = header[slot][7:4];
    expected[slot] = {ptype == 4'd0 || ptype > PKT_STATUS, sat, fifo, bad_flag};
  endfunction

  function automatic void output_flush(input int slot, input int offset, input int cycles);
    for (int c = 0; c < cycles; c++) flush_at[32 * slot + offset + c] = 1'b1;
  endfunction

  // keep, clear, then a third packet, with one flag set before
  function automatic void keep_then_clear(input int base, input int kind);
    scene = kind == SAT ? "keep then clear, saturation" : "keep then clear, FIFO-error";
    flag_event(base, 100, kind);
    status(base + 1, 1'b1);
    status(base + 2, 1'b0);
    status(base + 3, 1'b0);
    expect_flags(base + 1, kind == SAT, kind == FIFO, 1'b0);
    expect_flags(base + 2, kind == SAT, kind == FIFO, 1'b0);
    expect_flags(base + 3, 1'b0, 1'b0, 1'b0);
  endfunction

  function automatic void keep_then_clear_bad(input int base);
    scene = "keep then clear, bad-packet";
    bad(base, 4'd6);
    status(base + 1, 1'b1);
    status(base + 2, 1'b0);
    status(base + 3, 1'b0);
    expect_flags(base, 1'b0, 1'b0, 1'b1);
    expect_flags(base + 1, 1'b0, 1'b0, 1'b1);
    expect_flags(base + 2, 1'b0, 1'b0, 1'b1);
    expect_flags(base + 3, 1'b0, 1'b0, 1'b0);
  endfunction

  // one flag in cycle S + 163 and the other in S + 164 of a status packet at base
  function automatic void at_the_cut(input int base, input bit keep, input int early);
    int late;
    late = 1 - early;
    scene = $sformatf("%s packet, %s at S + 163 and %s at S + 164", keep ? "keeping" : "clearing",
                      early == SAT ? "saturation" : "FIFO-error", late == SAT ? "saturation" : "FIFO-error");
    status(base, keep);
    flag_event(base, OFS_STATUS - 1, early);
    flag_event(base, OFS_STATUS, late);
    status(base + 1, 1'b0);
    status(base + 2, 1'b0);
    expect_flags(base, early == SAT, early == FIFO, 1'b0);
    expect_flags(base + 1, (keep && early == SAT) || late == SAT, (keep && early == FIFO) || late == FIFO, 1'b0);
    expect_flags(base + 2, 1'b0, 1'b0, 1'b0);
  endfunction

  // a bad packet lead slots after a keeping packet; its event at S + 8 reaches messages cut up to four slots before
  function automatic void bad_after_keep(input int base, input int lead, input logic [3:0] ptype);
    scene = $sformatf("bad packet %0d slots after a keeping packet", lead);
    status(base, 1'b1);
    bad(base + lead, ptype);
    status(base + lead + 1, 1'b0);
    status(base + lead + 2, 1'b0);
    expect_flags(base, 1'b0, 1'b0, lead <= 4);
    expect_flags(base + lead, 1'b0, 1'b0, 1'b1);
    expect_flags(base + lead + 1, 1'b0, 1'b0, 1'b1);
    expect_flags(base + lead + 2, 1'b0, 1'b0, 1'b0);
  endfunction

  // an output reset drops the message of the packet at base + 1, which then clears nothing
  function automatic void dropped(input int base, input bit keep);
    scene = $sformatf("%s packet whose message an output reset drops", keep ? "keeping" : "clearing");
    flag_event(base, 50, FIFO);
    status(base + 1, keep);
    output_flush(base + 3, 10, 3);
    status(base + 5, 1'b0);
    status(base + 6, 1'b0);
    expect_flags(base + 5, 1'b0, 1'b1, 1'b0);
    expect_flags(base + 6, 1'b0, 1'b0, 1'b0);
  endfunction

  // The output flush first shows in cycle S + offset of the packet at base + 1. From S + 164 on
  // the unit still writes the message, which the FIFO in reset loses, so only the next message is
  // judged. The packet at base + 7 is the first one admitted after the flush.
  function automatic void flush_at_cut(input int base, input bit keep, input int offset);
    scene = $sformatf("%s packet, output flush from S + %0d", keep ? "keeping" : "clearing", offset);
    flag_event(base, 50, FIFO);
    status(base + 1, keep);
    output_flush(base + 1, offset, 3);
    if (offset >= OFS_STATUS) lost[base + 1] = 1'b1;
    status(base + 7, 1'b0);
    status(base + 8, 1'b0);
    expect_flags(base + 7, 1'b0, keep || offset < OFS_STATUS, 1'b0);
    expect_flags(base + 8, 1'b0, 1'b0, 1'b0);
  endfunction

  // bits [74:72] with either value of the keep bit
  function automatic void reserved_bits(input int base);
    scene = "status packets with header bits [74:72] set";
    flag_event(base, 20, SAT);
    flag_event(base, 21, FIFO);
    status(base + 1, 1'b1, 3'd7);
    status(base + 2, 1'b1, 3'd5);
    status(base + 3, 1'b0, 3'd7);
    status(base + 4, 1'b0, 3'd2);
    expect_flags(base + 1, 1'b1, 1'b1, 1'b0);
    expect_flags(base + 2, 1'b1, 1'b1, 1'b0);
    expect_flags(base + 3, 1'b1, 1'b1, 1'b0);
    expect_flags(base + 4, 1'b0, 1'b0, 1'b0);
  endfunction

  // Scenes lie at least six slots apart, so each starts with the flags clear and no message of the
  // one before can report its events.
  logic [3:0] bad_types [5] = '{4'd0, 4'd5, 4'd9, 4'd15, 4'd12};

  initial begin
    int base;
    base = 6;
    keep_then_clear(base, SAT);
    base += 10;
    keep_then_clear(base, FIFO);
    base += 10;
    keep_then_clear_bad(base);
    base += 10;
    for (int keep = 1; keep >= 0; keep--) begin
      at_the_cut(base, keep, SAT);
      base += 9;
      at_the_cut(base, keep, FIFO);
      base += 9;
    end
    for (int lead = 1; lead <= 5; lead++) begin
      bad_after_keep(base, lead, bad_types[lead - 1]);
      base += lead + 9;
    end
    dropped(base, 1'b1);
    base += 13;
    dropped(base, 1'b0);
    base += 13;
    reserved_bits(base);
    base += 10;
    for (int keep = 0; keep <= 1; keep++)
      for (int offset = OFS_STATUS - 1; offset <= OFS_STATUS + 2; offset++) begin
        flush_at_cut(base, keep, offset);
        base += 14;
      end
  end

  // DRIVER AND MONITOR
  // Inputs change at the falling edge, so a value set in cycle c is taken at the edge that ends it.
  int slot = -1;
  int word_slot = -1;
  logic [7:0] packets = '0;
  logic [7:0] count_of [int];

  always @(negedge clk) begin
    if (rst_n && slot_cycle == 5'd0) slot++;
    if (slot >= 0) begin
      now = 32 * slot + int'(slot_cycle);

      // admission
      adm_req    = 1'b0;
      adm_pkt    = 1'b0;
      adm_header = '0;
      if (slot_cycle == 5'd31 && header.exists(slot + 1)) begin
        adm_req    = 1'b1;
        adm_pkt    = 1'b1;
        adm_header = header[slot + 1];
      end
      if (slot_cycle == 5'd0 && header.exists(slot)) begin
        packets++;
        count_of[slot] = packets;
        if (!(tok[0].pkt && tok[0].ptype == header[slot][7:4]))
          fail($sformatf("slot %0d does not hold its packet", slot));
      end

      // events and output flush
      sat_event   = event_at.exists(now) && event_at[now][SAT];
      frame_error = event_at.exists(now) && event_at[now][FIFO];
      out_flush   = flush_at.exists(now);

      // messages: word 0 in cycle S + 165, word 1 in S + 166
      if (ob_we === 1'b1 && ob_word[33] === 1'b1) begin
        if (ob_word[32] === 1'b1) begin
          if ((now - OFS_STATUS - 1) % 32 != 0) begin
            fail($sformatf("status word 0 %h off the slot grid", ob_word[31:0]));
            word_slot = -1;
          end else begin
            word_slot = (now - OFS_STATUS - 1) / 32;
            if (received.exists(word_slot)) fail($sformatf("second message for slot %0d", word_slot));
            received[word_slot] = ob_word[31:0];
          end
        end else if (word_slot >= 0 && ob_word[31:0] !== 32'(word_slot)) begin
          fail($sformatf("status word 1 %0d, expected slot %0d", ob_word[31:0], word_slot));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (adm_req && adm_grant !== 1'b1) fail($sformatf("packet of slot %0d not granted", slot + 1));
  end

  // CHECKS
  task automatic judge();
    foreach (header[s]) begin
      if (lost.exists(s)) continue;
      if (!expected.exists(s)) begin
        if (received.exists(s)) fail($sformatf("slot %0d (%s): message %h from a dropped packet", s, scene_of[s],
                                               received[s]));
        continue;
      end
      if (!received.exists(s)) begin
        fail($sformatf("slot %0d (%s): no message", s, scene_of[s]));
        continue;
      end
      begin
        logic [31:0] want;
        want = {header[s][7:4], expected[s], count_of[s], 16'd0};
        checked++;
        if (received[s] !== want)
          fail($sformatf("slot %0d (%s): word 0 %h, expected %h (bad %b, saturation %b, FIFO-error %b, bad-packet %b)",
                         s, scene_of[s], received[s], want, expected[s][3], expected[s][2], expected[s][1],
                         expected[s][0]));
      end
    end
    foreach (received[s])
      if (!header.exists(s)) fail($sformatf("message %h for slot %0d, which holds no packet", received[s], s));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (slot == last_slot + 7);
    judge();
    $display("cfg_flags_tb: %0d messages checked in %0d slots, %0d errors", checked, slot, errors);
    if (errors == 0 && checked > 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #1000000;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
