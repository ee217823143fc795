// Datapath testbench: slot counter, tokens and pairs as the control unit drives them, checked against the reference.
module datapath_tb;
  import fde_pkg::*;

  localparam int MAX_SLOTS = 256;
  localparam int MAX_WORDS = 32 * MAX_SLOTS;
  localparam int RESET_CYCLES = 20;
  localparam int TAP_WRITES_AT = 10;     // tap port writes, cycles 10 to 73
  localparam int PHASE_WRITES_AT = 80;   // phase port writes, cycles 80 to 207

  logic clk = 1'b0;
  logic gate_en = 1'b0;
  logic clk_err;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // the gate enable changes while the clock is low, as in a latch-based clock gate
  assign clk_err = clk & gate_en;

  logic [4:0]                slot_cycle;
  tok_t [TOK_AGES-1:0]       tok;
  logic                      fft_in_valid;
  logic                      fft_in_first;
  logic [19:0]               fft_in_x0;
  logic [19:0]               fft_in_x1;
  logic [63:0]               mask;
  logic                      page;
  logic                      ph_we;
  logic                      ph_half;
  logic                      ph_page;
  logic [4:0]                ph_addr;
  logic [27:0]               ph_wdata;
  logic                      tp_we;
  logic [5:0]                tp_bin;
  logic [45:0]               tp_wdata;
  logic                      sym_valid;
  logic                      sym_sob;
  logic [31:0]               sym_data;
  logic [3:0]                sym_slot;
  logic                      sat_event;
  logic                      upd_done;
  logic [3:0]                upd_slot;

  fde_datapath dut (
    .clk          (clk),
    .clk_err      (clk_err),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_cycle   (slot_cycle),
    .tok          (tok),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_x0    (fft_in_x0),
    .fft_in_x1    (fft_in_x1),
    .mask         (mask),
    .page         (page),
    .ph_we        (ph_we),
    .ph_half      (ph_half),
    .ph_page      (ph_page),
    .ph_addr      (ph_addr),
    .ph_wdata     (ph_wdata),
    .tp_we        (tp_we),
    .tp_bin       (tp_bin),
    .tp_wdata     (tp_wdata),
    .sym_valid    (sym_valid),
    .sym_sob      (sym_sob),
    .sym_data     (sym_data),
    .sym_slot     (sym_slot),
    .sat_event    (sat_event),
    .upd_done     (upd_done),
    .upd_slot     (upd_slot)
  );

  // VECTORS
  logic [39:0] tokens [MAX_SLOTS];       // {cancel_at, 3'b0, blk, step}
  logic [19:0] samples_lo [MAX_WORDS];
  logic [19:0] samples_hi [MAX_WORDS];
  logic [39:0] samples [MAX_WORDS];
  logic [45:0] taps [64];
  logic [27:0] phases [128];
  logic [47:0] beats [6 * MAX_SLOTS];
  logic [39:0] updates [MAX_SLOTS];
  logic [31:0] sat_cycles [MAX_WORDS];
  logic [45:0] snapshots [64 * MAX_SLOTS];
  logic [45:0] final_taps [64];
  logic [63:0] cfg_mask;
  int          cfg_page;
  int          cfg_gate;
  int          slots;
  int          n_beats;
  int          n_updates;
  int          n_sat;
  int          block_of_slot [MAX_SLOTS];
  bit          sat_expected [int];

  int checks = 0;
  int failed = 0;

  task automatic fail(input string text);
    failed++;
    if (failed <= 20) begin
      $display("FAIL: %s", text);
    end
  endtask

  initial begin
    int fd;
    int count;
    int next;

    fd = $fopen("config.txt", "r");
    if (fd == 0) begin
      $fatal(1, "config.txt missing");
    end
    count = $fscanf(fd, "%h %d %d %d %d %d %d", cfg_mask, cfg_page, cfg_gate, slots, n_beats, n_updates, n_sat);
    $fclose(fd);
    if (count != 7) begin
      $fatal(1, "config.txt unreadable");
    end
    $readmemh("tok.hex", tokens);
    $readmemh("in.hex", samples);
    $readmemh("taps.hex", taps);
    $readmemh("phase.hex", phases);
    $readmemh("beats.hex", beats);
    if (n_updates > 0) begin
      $readmemh("upd.hex", updates);
      $readmemh("snap.hex", snapshots);
    end
    if (n_sat > 0) begin
      $readmemh("sat.hex", sat_cycles);
    end
    $readmemh("final_taps.hex", final_taps);
    for (int i = 0; i < n_sat; i++) begin
      sat_expected[int'(sat_cycles[i])] = 1'b1;
    end
    next = 0;
    for (int s = 0; s < slots; s++) begin
      block_of_slot[s] = tokens[s][4] ? next : -1;
      if (tokens[s][4]) begin
        next++;
      end
    end
    mask = cfg_mask;
    page = 1'(cfg_page);
  end

  function automatic tok_t token_of(input int s, input int cycle);
    tok_t t;
    t = '0;
    if (s >= 0 && s < slots) begin
      t.blk    = tokens[s][4];
      t.step   = tokens[s][3:0];
      t.slot   = 4'(s);
      t.cancel = (cycle >= int'(tokens[s][39:8])) && (tokens[s][39:8] != 32'hffff_ffff);
      t.out_en = 1'b1;
    end
    return t;
  endfunction

  // The enable is set for whole slots, from the cancel bits at the slot start, while an adapting
  // block that is not cancelled has age 0 to 7. A block cancelled in its own slot stops the clock
  // before its update, and the next adapting block can start it again in the middle of that update.
  function automatic bit gate_open(input int cycle);
    int slot;
    tok_t t;
    slot = cycle / SLOT;
    for (int s = slot - 7; s <= slot; s++) begin
      t = token_of(s, SLOT * slot);
      if (t.blk && t.step != 4'd0 && !t.cancel) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // DRIVE AND CHECK, once per cycle at the falling edge
  int cycle = -RESET_CYCLES;
  int beat_index = 0;
  int update_index = 0;
  int upd_seen = 0;

  always @(negedge clk) begin
    int slot;
    int rel;
    int block;
    logic [47:0] want;
    int want_slot;
    bit want_upd;
    bit want_sat;

    // OUTPUTS OF THIS CYCLE
    if (cycle >= 0) begin
      if (sym_valid) begin
        checks++;
        if (beat_index >= n_beats) begin
          fail($sformatf("cycle %0d: beat beyond the %0d expected", cycle, n_beats));
        end else begin
          want = beats[beat_index];
          want_slot = int'(want[47:40]);
          if (sym_data !== want[31:0] || sym_sob !== want[32] || sym_slot !== 4'(want_slot)) begin
            fail($sformatf("cycle %0d: beat %0d of slot %0d got data %h sob %b slot %0d, expected %h sob %b slot %0d",
                           cycle, want[39:36], want_slot, sym_data, sym_sob, sym_slot, want[31:0], want[32], want_slot % 16));
          end
          if (cycle < 32 * want_slot + OFS_BEAT_LO || cycle > 32 * want_slot + OFS_BEAT_HI) begin
            fail($sformatf("cycle %0d: beat %0d of slot %0d outside its window", cycle, want[39:36], want_slot));
          end
        end
        beat_index++;
      end

      want_upd = update_index < n_updates && int'(updates[update_index][39:8]) == cycle;
      checks++;
      if (upd_done !== want_upd || (want_upd && upd_slot !== updates[update_index][3:0])) begin
        fail($sformatf("cycle %0d: upd_done %b slot %0d, expected %b", cycle, upd_done, upd_slot, want_upd));
      end
      if (upd_done === 1'b1) begin
        upd_seen++;
      end

      // taps one cycle after the last write of an update
      if (update_index < n_updates && int'(updates[update_index][39:8]) + 1 == cycle) begin
        for (int k = 0; k < 64; k++) begin
          checks += 2;
          if (k < 32) begin
            if (dut.u_bin.g_tap[0].u_tap.u_macro.mem[k] !== snapshots[64 * update_index + k]) begin
              fail($sformatf("update %0d: copy A bin %0d is %h, expected %h", update_index, k,
                             dut.u_bin.g_tap[0].u_tap.u_macro.mem[k], snapshots[64 * update_index + k]));
            end
            if (dut.u_lms.g_tap[0].u_tap.u_macro.mem[k] !== snapshots[64 * update_index + k]) begin
              fail($sformatf("update %0d: copy B bin %0d differs", update_index, k));
            end
          end else begin
            if (dut.u_bin.g_tap[1].u_tap.u_macro.mem[k - 32] !== snapshots[64 * update_index + k]) begin
              fail($sformatf("update %0d: copy A bin %0d is %h, expected %h", update_index, k,
                             dut.u_bin.g_tap[1].u_tap.u_macro.mem[k - 32], snapshots[64 * update_index + k]));
            end
            if (dut.u_lms.g_tap[1].u_tap.u_macro.mem[k - 32] !== snapshots[64 * update_index + k]) begin
              fail($sformatf("update %0d: copy B bin %0d differs", update_index, k));
            end
          end
        end
        update_index++;
      end

      want_sat = sat_expected.exists(cycle);
      checks++;
      if (sat_event !== want_sat) begin
        fail($sformatf("cycle %0d: sat_event %b, expected %b", cycle, sat_event, want_sat));
      end
    end

    // INPUTS OF THIS CYCLE
    fft_in_valid = 1'b0;
    fft_in_first = 1'b0;
    fft_in_x0 = 'x;
    fft_in_x1 = 'x;
    ph_we = 1'b0;
    ph_half = 'x;
    ph_page = 'x;
    ph_addr = 'x;
    ph_wdata = 'x;
    tp_we = 1'b0;
    tp_bin = 'x;
    tp_wdata = 'x;
    if (cycle >= 0) begin
      slot = cycle / SLOT;
      slot_cycle = 5'(cycle % SLOT);
      for (int a = 0; a < TOK_AGES; a++) begin
        tok[a] = token_of(slot - a, cycle);
      end
      rel = (cycle - OFS_FFT_IN) % SLOT;
      if (cycle >= OFS_FFT_IN && (cycle - OFS_FFT_IN) / SLOT < slots && block_of_slot[(cycle - OFS_FFT_IN) / SLOT] >= 0) begin
        block = block_of_slot[(cycle - OFS_FFT_IN) / SLOT];
        fft_in_valid = 1'b1;
        fft_in_first = (rel == 0);
        {fft_in_x1, fft_in_x0} = samples[32 * block + rel];
      end
      if (cycle >= TAP_WRITES_AT && cycle < TAP_WRITES_AT + 64) begin
        tp_we = 1'b1;
        tp_bin = 6'(cycle - TAP_WRITES_AT);
        tp_wdata = taps[cycle - TAP_WRITES_AT];
      end
      if (cycle >= PHASE_WRITES_AT && cycle < PHASE_WRITES_AT + 128) begin
        ph_we = 1'b1;
        ph_page = 1'((cycle - PHASE_WRITES_AT) / 64);
        ph_half = 1'((cycle - PHASE_WRITES_AT) / 32 % 2);
        ph_addr = 5'(cycle - PHASE_WRITES_AT);
        ph_wdata = phases[cycle - PHASE_WRITES_AT];
      end
      gate_en = (cfg_gate == 0) ? 1'b1 : gate_open(cycle);
    end else begin
      slot_cycle = 5'd0;
      tok = '0;
      gate_en = (cfg_gate == 0);
    end
    if (cycle == -1) begin
      rst_n = 1'b1;
    end

    // END OF RUN
    if (cycle == SLOT * slots) begin
      for (int k = 0; k < 64; k++) begin
        checks++;
        if ((k < 32 ? dut.u_bin.g_tap[0].u_tap.u_macro.mem[k] : dut.u_bin.g_tap[1].u_tap.u_macro.mem[k - 32]) !== final_taps[k]) begin
          fail($sformatf("final tap %0d differs", k));
        end
      end
      checks += 3;
      if (beat_index != n_beats) begin
        fail($sformatf("saw %0d beats, expected %0d", beat_index, n_beats));
      end
      if (upd_seen != n_updates || update_index != n_updates) begin
        fail($sformatf("saw %0d updates, expected %0d", upd_seen, n_updates));
      end
      $display("datapath_tb: %0d beats, %0d updates, %0d saturation cycles expected", n_beats, n_updates, n_sat);
      $display("%0d passed, %0d failed", checks - failed, failed);
      if (failed != 0) begin
        $fatal(1, "datapath_tb FAILED");
      end
      $finish;
    end
    cycle++;
  end

  // TAP WRITES
  // The write enable is checked just before the edge that takes it, once the inputs of the cycle
  // have settled, because it combines the tokens of this cycle with the update pipeline. Every
  // update writes one pair a cycle up to its upd_done.
  always @(negedge clk) begin
    int driven;
    bit want_we;

    #4;
    driven = cycle - 1;
    if (driven >= 0) begin
      want_we = update_index < n_updates && driven >= int'(updates[update_index][39:8]) - (SLOT - 1)
                && driven <= int'(updates[update_index][39:8]);
      checks++;
      if (dut.upd_we !== want_we) begin
        fail($sformatf("cycle %0d: tap write %b, expected %b", driven, dut.upd_we, want_we));
      end
    end
  end

endmodule
