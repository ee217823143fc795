// Unit testbench of the output FIFO: room, credits, link and resets, with real clock periods.
`timescale 1ps / 10fs

module outbuf_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fec_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic fec_rst_n  = 1'b0;

  import ctl_clock_pkg::core_period_ps;

  real core_period = core_period_ps();

  initial begin
    #(real'($urandom_range(0, int'(core_period) - 1)));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(real'($urandom_range(0, 1505)));
    forever #752.95 fec_clk = ~fec_clk;
  end

  logic out_fifo_raw_n;
  logic fifo_core_reset_n;
  logic fifo_fec_reset_n;
  logic core_reset_n;

  assign out_fifo_raw_n = fec_rst_n & core_rst_n;

  reset_sync u_core_fifo  (.clk(core_clk), .rst_in_n(out_fifo_raw_n), .rst_out_n(fifo_core_reset_n));
  reset_sync u_fec_fifo   (.clk(fec_clk),  .rst_in_n(out_fifo_raw_n), .rst_out_n(fifo_fec_reset_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n),     .rst_out_n(core_reset_n));

  // DUT
  logic [2:0]  reserve = '0;
  logic [4:0]  release_beats = '0;
  logic        room_block;
  logic        room_packet;
  logic        write_valid = 1'b0;
  logic [33:0] write_word = '0;
  logic        out_valid;
  logic        out_sob;
  logic        out_status;
  logic [31:0] out_data;
  logic        out_credit = 1'b0;
  logic        out_link_up;

  fde_outbuf dut (
    .clk(core_clk), .rst_n(fifo_core_reset_n), .scan_en(1'b0),
    .reserve(reserve), .release_beats(release_beats), .room_block(room_block), .room_packet(room_packet),
    .write_valid(write_valid), .write_word(write_word),
    .fec_clk(fec_clk), .fec_rst_n(fifo_fec_reset_n),
    .out_valid(out_valid), .out_sob(out_sob), .out_status(out_status), .out_data(out_data),
    .out_credit(out_credit), .out_link_up(out_link_up)
  );

  // TEST CONTROL
  string mutation;
  int    errors = 0;
  int    pool = 16;
  int    max_delay = 30;
  bit    fixed_delay = 1'b0;
  bit    full_rate = 1'b0;
  int    packet_share = 0;          // percent of full-rate slots that ask for a status packet
  bit    admit_enable = 1'b1;
  int    refusals = 0;
  int    requests = 0;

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

  // WRITER MODEL
  // Mirrors the configuration unit: admission at the slot boundary when there is room,
  // reservation at S, block beats at S+150+2b, status beats at S+164 and S+165, a few units
  // cancelled at S+10 with their reservation given back, and nothing written by units that
  // were admitted before an output flush.
  typedef struct {
    bit pkt;
    int offset;
    bit out_en;
    bit cancel;
  } unit_t;

  unit_t        pending [$];
  logic [33:0]  expected [$];
  int           slot_cycle = 0;
  int           beat_serial = 0;
  int           beats_written = 0;
  int           beats_taken = 0;
  logic [1:0]   flush_sync = '0;
  logic         flush_seen = 1'b0;
  logic         running_model = 1'b0;

  always @(posedge core_clk or negedge fifo_core_reset_n) begin
    if (!fifo_core_reset_n) begin
      running_model <= 1'b0;
    end else begin
      running_model <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    logic [2:0]  reserve_next;
    logic [4:0]  release_next;
    logic        write_next;
    logic [33:0] word_next;
    bit          flush_rise;

    reserve_next = '0;
    release_next = '0;
    write_next   = 1'b0;
    word_next    = '0;
    flush_sync   = {flush_sync[0], ~fifo_core_reset_n};
    flush_rise   = flush_sync[1] & ~flush_seen;
    flush_seen   = flush_sync[1];

    // the word written in the cycle that ends now
    if (write_valid && running_model) begin
      expected.push_back(write_word);
      beats_written++;
    end

    if (!core_reset_n) begin
      pending.delete();
      slot_cycle = 0;
    end else begin
      for (int i = 0; i < pending.size(); i++) begin
        if (flush_rise) begin
          pending[i].out_en = 1'b0;
        end
        pending[i].offset++;
        if (pending[i].offset == 0 && pending[i].out_en) begin
          reserve_next = pending[i].pkt ? 3'd2 : 3'd6;
        end
        if (pending[i].offset == 10 && pending[i].out_en && $urandom_range(0, 99) < 3) begin
          pending[i].cancel = 1'b1;
          release_next = release_next + (pending[i].pkt ? 5'd2 : 5'd6);
        end
        if (pending[i].out_en && !pending[i].cancel) begin
          int o;
          o = pending[i].offset;
          if (!pending[i].pkt && o >= 150 && o <= 160 && o % 2 == 0) begin
            write_next = 1'b1;
            word_next  = {1'b0, o == 150, 32'(beat_serial)};
            beat_serial++;
          end
          if (pending[i].pkt && (o == 164 || o == 165)) begin
            write_next = 1'b1;
            word_next  = {1'b1, o == 164, 32'(beat_serial)};
            beat_serial++;
          end
        end
      end
      while (pending.size() > 0 && pending[0].offset > 200) begin
        void'(pending.pop_front());
      end

      if (slot_cycle == 31 && admit_enable) begin
        int choice;
        choice = full_rate ? ($urandom_range(0, 99) < packet_share ? 75 : 0) : $urandom_range(0, 99);
        if (choice < 75) begin
          requests++;
          if (room_block) begin
            pending.push_back('{pkt: 1'b0, offset: -1, out_en: 1'b1, cancel: 1'b0});
          end else begin
            refusals++;
          end
        end else if (choice < 92) begin
          requests++;
          if (room_packet) begin
            pending.push_back('{pkt: 1'b1, offset: -1, out_en: 1'b1, cancel: 1'b0});
          end else begin
            refusals++;
          end
        end
      end
      slot_cycle = (slot_cycle + 1) % 32;
    end

    reserve       <= reserve_next;
    release_beats <= release_next;
    write_valid   <= write_next;
    write_word    <= word_next;
  end

  // the flush empties the FIFO
  always @(negedge out_fifo_raw_n) begin
    expected.delete();
  end

  // a write must never meet a full FIFO
  always @(posedge core_clk) begin
    if (fifo_core_reset_n && write_valid && running_model) begin
      logic [5:0] held;
      held = dut.write_pointer - dut.read_pointer;
      if (held >= 6'd32 || dut.full) begin
        fail($sformatf("write while the FIFO holds %0d beats", held));
      end
    end
  end

  initial begin
    if (mutation == "full") begin
      wait (beats_written > 300);
      force dut.reserved_total = '0;
      #3000000;
      release dut.reserved_total;
    end
    if (mutation == "credit") begin
      wait (beats_taken > 300);
      @(posedge fec_clk);
      force dut.credits = 10'd5;
      repeat (3) @(posedge fec_clk);
      release dut.credits;
    end
  end

  // RECEIVER MODEL
  // Grants the pool after each rise of out_link_up, returns each credit at most max_delay
  // cycles after its beat, and lets credits in flight arrive for a few cycles after a fall.
  int   return_time [$];
  int   fec_cycle = 0;
  int   last_return = 0;
  int   credits_held = 0;          // credits returned since the link came up, less beats taken
  logic link_q = 1'b0;
  int   link_low_cycles = 0;

  always @(posedge fec_clk) begin
    bit credit_now;
    fec_cycle++;
    credit_now = out_credit;

    if (out_link_up && !link_q) begin
      credits_held = 0;
      return_time.delete();
      for (int i = 0; i < pool; i++) begin
        return_time.push_back(fec_cycle + i);
      end
      last_return = fec_cycle + pool - 1;
    end
    if (!out_link_up && link_q) begin
      link_low_cycles = 0;
    end

    // what the engine presented in the cycle that ends now
    if (out_valid) begin
      logic [33:0] want;
      beats_taken++;
      if (out_link_up) begin
        credits_held--;
        if (credits_held < 0) begin
          fail("beat presented without a credit");
        end
      end
      if (expected.size() == 0) begin
        fail("beat presented with none written");
      end else begin
        want = expected.pop_front();
        if (mutation == "order" && beats_taken == 500) begin
          want[3] = ~want[3];
        end
        if ({out_status, out_sob, out_data} !== want) begin
          fail($sformatf("beat %h, expected %h", {out_status, out_sob, out_data}, want));
        end
      end
      if (out_link_up || link_q) begin
        int delay;
        int due;
        delay = fixed_delay ? max_delay : $urandom_range(0, max_delay);
        due = fec_cycle + delay;
        if (due <= last_return) begin
          due = last_return + 1;
        end
        last_return = due;
        return_time.push_back(due);
      end
    end

    if (credit_now && out_link_up) begin
      credits_held++;
    end

    if (!out_link_up) begin
      link_low_cycles++;
      if (link_low_cycles > 5) begin
        return_time.delete();
      end
    end
    link_q = out_link_up;

    // the credit for this cycle
    if (return_time.size() > 0 && return_time[0] <= fec_cycle + 1) begin
      void'(return_time.pop_front());
      out_credit <= 1'b1;
    end else begin
      out_credit <= 1'b0;
    end
  end

  // PORT MONITORS
  int link_edges = 0;
  int resets_started = 0;
  int idle_cycles = 0;

  // output stalled with beats waiting
  // The longest gap that a credit can explain is about 35 cycles, with a pool of 2 and every
  // credit back after 30, so 64 idle cycles with the link up mean a lost count.
  always @(posedge fec_clk) begin
    if (out_valid || !out_link_up || expected.size() == 0) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == 64) begin
        fail($sformatf("output idle for 64 cycles with %0d beats waiting", expected.size()));
      end
    end
  end

  always @(posedge fec_clk) begin
    if (!fec_rst_n || !core_rst_n) begin
      if (out_valid || out_link_up) begin
        fail("output active while a reset of the output port is low");
      end
      link_edges = 0;
    end else begin
      if (!out_link_up) begin
        link_edges++;
      end else if (link_edges != 0) begin
        if (link_edges < 64 + (mutation == "link" ? 1000 : 0)) begin
          fail($sformatf("out_link_up high %0d fec edges after the reset", link_edges));
        end
        link_edges = 0;
      end
    end
  end

  always @(negedge fec_rst_n or negedge core_rst_n) begin
    #1;
    if (out_valid !== 1'b0 || out_link_up !== 1'b0) begin
      fail("out_valid or out_link_up still high 1 ps after a reset");
    end
  end

  initial begin
    if (mutation == "reset_present") begin
      wait (resets_started == 2);
      #2;
      force dut.out_valid = 1'b1;
      #30000;
      release dut.out_valid;
    end
  end

  // SEQUENCE

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    full_rate = 1'b0;
    admit_enable = 1'b0;
    while (guard < 20000 && (pending.size() > 0 || expected.size() > 0)) begin
      @(posedge core_clk);
      if (slot_cycle == 0) begin
        guard++;
      end
    end
    if (pending.size() > 0 || expected.size() > 0) begin
      fail($sformatf("%0d units and %0d beats left over", pending.size(), expected.size()));
    end
    admit_enable = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input int cycles);
    resets_started++;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      fec_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge fec_clk);
    repeat (cycles) @(posedge core_clk);
    #(real'($urandom_range(0, int'(core_period) - 1)));
    core_rst_n = 1'b1;
    fec_rst_n  = 1'b1;
  endtask

  // full rate twice with the whole pool held in between, for pools at the width of the counts
  task automatic run_large_pool();
    fixed_delay = 1'b0;
    packet_share = 20;
    full_rate = 1'b1;
    wait (out_link_up);
    repeat (pool + 40) @(posedge fec_clk);

    for (int spell = 1; spell <= 2; spell++) begin
      requests = 0;
      refusals = 0;
      run_core(32 * 600);
      $display("pool %0d, spell %0d: %0d of %0d requests refused at full rate", pool, spell,
               refusals, requests);
      if (refusals != 0) begin
        fail($sformatf("pool %0d refused %0d units at full rate in spell %0d", pool, refusals, spell));
      end

      // idle with every credit back
      admit_enable = 1'b0;
      run_core(32 * 60);
      if (pending.size() > 0 || expected.size() > 0) begin
        fail($sformatf("%0d units and %0d beats left after spell %0d", pending.size(),
                       expected.size(), spell));
      end
      if (!room_block || !room_packet) begin
        fail($sformatf("no room while idle with pool %0d granted", pool));
      end
      admit_enable = 1'b1;
    end

    full_rate = 1'b0;
    admit_enable = 1'b0;
    if (beats_taken != beats_written) begin
      fail($sformatf("%0d beats written and %0d presented", beats_written, beats_taken));
    end
  endtask

  int probe_pool = 0;
  int large_pool = 0;

  initial begin
    int pools [3];
    pools = '{2, 16, 64};
    // +probe_pool=N measures one more pool at full rate, for information only
    if ($value$plusargs("probe_pool=%d", probe_pool)) begin
      pools[0] = probe_pool;
    end
    // +large_pool=N runs that pool alone, granted from the first rise of the link
    if ($value$plusargs("large_pool=%d", large_pool)) begin
      pool = large_pool;
    end
    $display("outbuf_tb mutation=%s, core_clk period %0.3f ns", mutation, core_period / 1000.0);
    #(real'($urandom_range(20000, 30000)));
    fec_rst_n = 1'b1;
    #(real'($urandom_range(0, 3000)));
    core_rst_n = 1'b1;

    if (large_pool != 0) begin
      run_large_pool();
    end else foreach (pools[p]) begin
      int full_refusals;
      pool = pools[p];
      // new pool from the next rise of the link
      pulse_reset(1'b0, 20);
      fixed_delay = 1'b0;
      run_core(32 * 150);

      // full rate: a block asked for in every slot, every credit back after exactly 30 cycles
      fixed_delay = 1'b1;
      full_rate = 1'b1;
      run_core(32 * 20);
      requests = 0;
      refusals = 0;
      run_core(32 * 200);
      full_refusals = refusals;
      full_rate = 1'b0;
      $display("pool %0d: %0d of %0d block requests refused at full rate", pool, full_refusals, requests);
      if (pool >= 16 && full_refusals != 0) begin
        fail($sformatf("pool %0d refused %0d blocks at full rate", pool, full_refusals));
      end
      if (probe_pool == 0 && pool == 2 && full_refusals == 0) begin
        fail("pool 2 kept full rate, which it cannot");
      end

      // each reset alone in mid-traffic
      fixed_delay = 1'b0;
      for (int round = 0; round < 4; round++) begin
        run_core($urandom_range(500, 6000));
        pulse_reset(round % 2 == 1, $urandom_range(16, 40));
        run_core(32 * 40);
      end
      drain();
    end

    $display("outbuf_tb: %0d beats written, %0d presented, %0d resets", beats_written, beats_taken,
             resets_started);
    if (beats_taken < 5000) begin
      fail("too few beats");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("outbuf_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("outbuf_tb: time-out");
    $finish;
  end

endmodule
