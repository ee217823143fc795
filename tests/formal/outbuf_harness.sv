// Formal harness of the output FIFO, its room and credit counts and the fec-side link.
module outbuf_harness (
  input wire        core_tick,        // core_clk edge in this step
  input wire        fec_tick,         // fec_clk edge in this step
  input wire        fec_rst_n,
  input wire        core_rst_n,
  input wire        grant_try,        // the core admits a unit if the rules allow
  input wire        grant_block,      // the unit is a block (6 beats), else a packet (2)
  input wire        write_try,
  input wire [33:0] write_word,
  input wire [4:0]  release_try,      // beats given back by a cancel
  input wire        pick,             // follow this written beat to the port
  input wire        out_credit
);

  // RESETS
  // Each half clears at once on the reset of its own domain and takes the other reset through a
  // synchronizer on its own clock, as in the engine. The fec half follows the core half.
  wire core_half_n;
  wire fec_half_n;

  sync_cell u_core_half_reset (
    .clk   (core_tick),
    .rst_n (core_rst_n),
    .d     (fec_rst_n),
    .q     (core_half_n)
  );

  sync_cell u_fec_half_reset (
    .clk   (fec_tick),
    .rst_n (fec_rst_n),
    .d     (core_half_n),
    .q     (fec_half_n)
  );

  reg first = 1'b1;
  always @($global_clock) first <= 1'b0;

  // Each reset lasts at least three edges of every clock that samples it through a synchronizer,
  // the minimum of the interface: core_rst_n three core and fec edges, fec_rst_n three core edges.
  reg [2:0] core_reset_core = 3'd0;   // core and fec edges while core_rst_n is low
  reg [2:0] core_reset_fec  = 3'd0;
  reg [2:0] fec_reset_core  = 3'd0;   // core edges while fec_rst_n is low
  reg       core_rst_last   = 1'b0;
  reg       fec_rst_last    = 1'b0;

  always @($global_clock) begin
    core_rst_last <= core_rst_n;
    fec_rst_last  <= fec_rst_n;
    if (core_rst_n) begin
      core_reset_core <= 3'd0;
      core_reset_fec  <= 3'd0;
    end else begin
      if (core_tick && core_reset_core != 3'd3) core_reset_core <= core_reset_core + 3'd1;
      if (fec_tick && core_reset_fec != 3'd3) core_reset_fec <= core_reset_fec + 3'd1;
    end
    if (fec_rst_n) fec_reset_core <= 3'd0;
    else if (core_tick && fec_reset_core != 3'd3) fec_reset_core <= fec_reset_core + 3'd1;
  end

  // edges of each half's reset synchronizer since its input went high
  reg [1:0] core_half_edges = 2'd0;
  reg [1:0] fec_half_edges  = 2'd0;

  always @($global_clock) begin
    if (!core_rst_n || !fec_rst_n) core_half_edges <= 2'd0;
    else if (core_tick && core_half_edges != 2'd3) core_half_edges <= core_half_edges + 2'd1;
    if (!fec_rst_n || !core_half_n) fec_half_edges <= 2'd0;
    else if (fec_tick && fec_half_edges != 2'd3) fec_half_edges <= fec_half_edges + 2'd1;
  end

  always @* begin
    if (first) assume (!fec_rst_n && !core_rst_n);
    if (!first && core_rst_n && !core_rst_last) assume (core_reset_core == 3'd3 && core_reset_fec == 3'd3);
    if (!first && fec_rst_n && !fec_rst_last) assume (fec_reset_core == 3'd3);
  end

`ifdef CLOCK_RATIO
  // At most two core edges fall between two fec edges, which holds while the fec period is at most
  // two core periods (1.5059 / 1.000 and 1.5059 / 0.909 in the two grades).
  reg [1:0] core_since_fec = 2'd0;
  always @($global_clock) begin
    if (fec_tick) core_since_fec <= 2'd0;
    else if (core_tick) core_since_fec <= core_since_fec + 2'd1;
  end
  always @* assume (!(core_tick && !fec_tick && core_since_fec == 2'd2));

  // At most one fec edge falls between two core edges, which holds while the fec period is at least
  // one core period.
  reg fec_since_core = 1'b0;
  always @($global_clock) begin
    if (core_tick) fec_since_core <= 1'b0;
    else if (fec_tick) fec_since_core <= 1'b1;
  end
  always @* assume (!(fec_tick && fec_since_core));

`ifdef FEC_GAP
  // One or two core edges fall after a fec edge up to and including the next one, which holds for
  // a fec period of one to two core periods (1.506 at 1.000 ns, 1.657 at 0.909 ns). A core edge in
  // the same step as a fec edge is counted for the gap that this fec edge closes.
  reg gap_open = 1'b0;                // a fec edge has been seen
  always @($global_clock) begin
    if (fec_tick) gap_open <= 1'b1;
  end
  always @* begin
    if (gap_open) begin
      assume (!(fec_tick && !core_tick && core_since_fec == 2'd0));
      assume (!(core_tick && core_since_fec == 2'd2));
    end
  end

  wire fec_waiting = core_since_fec == 2'd0;
`endif
`endif

  // HALVES
  // A flush starts when either half enters reset. The counts of the harness start again once the
  // core half is in reset and the fec half holds no old state. Until then the half that still
  // runs keeps its old state: the fec half may present beats that it had read, and the core half
  // may reserve on a room count that no longer holds. A fec half that leaves reset just as the
  // core half enters it runs from a clear state for a cycle or two.
  reg       fec_old       = 1'b0;     // the fec half has run beside the core half
  reg       fec_started   = 1'b0;     // the fec half has run since the flush
  reg [1:0] core_down_fec = 2'd3;     // fec edges since the core half entered reset

  always @($global_clock) begin
    if (!fec_half_n) fec_old <= 1'b0;
    else if (core_half_n) fec_old <= 1'b1;
    if (!fec_rst_n) core_down_fec <= 2'd3;
    else if (core_half_n) core_down_fec <= 2'd0;
    else if (fec_tick && core_down_fec != 2'd3) core_down_fec <= core_down_fec + 2'd1;
  end

  wire fec_alone  = !core_half_n && fec_half_n && fec_old;
  wire flushing   = !core_half_n && !fec_alone;
  wire core_alone = core_half_n && !fec_half_n && fec_started;
  wire paired     = core_half_n && (fec_half_n || !fec_started);

  always @($global_clock) begin
    if (flushing) fec_started <= 1'b0;
    else if (fec_half_n) fec_started <= 1'b1;
  end

  // DESIGN UNDER PROOF
  reg  [2:0]  reserve;
  reg  [4:0]  release_beats;
  wire        room_block;
  wire        room_packet;
  wire        write_valid;
  wire        out_valid;
  wire        out_sob;
  wire        out_status;
  wire [31:0] out_data;
  wire        out_link_up;

  fde_outbuf u_outbuf (
    .clk           (core_tick),
    .rst_n         (core_half_n),
    .scan_en       (1'b0),
    .reserve       (reserve),
    .release_beats (release_beats),
    .room_block    (room_block),
    .room_packet   (room_packet),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .fec_clk       (fec_tick),
    .fec_rst_n     (fec_half_n),
    .out_valid     (out_valid),
    .out_sob       (out_sob),
    .out_status    (out_status),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .out_link_up   (out_link_up)
  );

  // Internal nets, connected to the flattened design by the proof script.
  (* keep *) wire        probe_running;
  (* keep *) wire        probe_full;
  (* keep *) wire [9:0]  probe_room;
  (* keep *) wire        probe_read;
  (* keep *) wire        probe_write;
  (* keep *) wire [5:0]  probe_write_pointer;
  (* keep *) wire [5:0]  probe_write_gray;
  (* keep *) wire [5:0]  probe_write_stage1;
  (* keep *) wire [5:0]  probe_write_stage2;
  (* keep *) wire [5:0]  probe_write_stage3;
  (* keep *) wire        probe_write_late;
  (* keep *) wire [5:0]  probe_read_pointer;
  (* keep *) wire [5:0]  probe_read_gray;
  (* keep *) wire [5:0]  probe_read_stage1;
  (* keep *) wire [5:0]  probe_read_stage2;
  (* keep *) wire [5:0]  probe_read_stage3;
  (* keep *) wire        probe_read_late;
  (* keep *) wire        probe_credit_in;
  (* keep *) wire [9:0]  probe_credit_total;
  (* keep *) wire [9:0]  probe_credit_gray;
  (* keep *) wire [9:0]  probe_credit_stage1;
  (* keep *) wire [9:0]  probe_credit_stage2;
  (* keep *) wire [9:0]  probe_credit_stage3;
  (* keep *) wire        probe_credit_late;
  (* keep *) wire [9:0]  probe_credits;
  (* keep *) wire [9:0]  probe_reserved;
  (* keep *) wire [6:0]  probe_link_count;
  (* keep *) wire        probe_read_tag;
  (* keep *) wire [45:0] probe_read_data;
  (* keep *) wire [4:0]  probe_kept_address;
  (* keep *) wire [45:0] probe_kept_word;
  (* keep *) wire        probe_core_half1;
  (* keep *) wire        probe_core_half2;
  (* keep *) wire        probe_core_half3;
  (* keep *) wire        probe_core_half_late;
  (* keep *) wire        probe_fec_half1;
  (* keep *) wire        probe_fec_half2;
  (* keep *) wire        probe_fec_half3;
  (* keep *) wire        probe_fec_half_late;

  // CORE: ADMISSION AND RESERVATION
  // Admission follows the configuration unit: the registered room flag is read in the grant
  // cycle and the beats are reserved in the next cycle. SLOT_CORE grants only at the slot
  // boundary; otherwise a grant may come in any cycle at least three cycles after the last.
  // The configuration unit sees the core half's reset directly and drops every pending unit in
  // the first cycle of it.
  reg  [4:0] slot_cycle;
  always @($global_clock) begin
    if (core_tick) slot_cycle <= slot_cycle + 5'd1;
  end

  reg  [1:0] since_grant = 2'd2;      // core cycles since the last grant, saturating
  reg        reserve_due = 1'b0;      // a grant of the last cycle reserves in this one
  reg        reserve_six;
  reg  [8:0] pending     = 9'd0;      // reserved beats not yet written, of units not flushed
  reg        flush_seen  = 1'b0;

`ifdef SLOT_CORE
  wire grant_slot = slot_cycle == 5'd31;
`else
  wire grant_slot = since_grant == 2'd2;
`endif
  wire grant       = grant_try & grant_slot & (grant_block ? room_block : room_packet);
  wire flush_rise  = ~core_half_n & ~flush_seen;

  always @* begin
    reserve       = (reserve_due && !flush_rise) ? (reserve_six ? 3'd6 : 3'd2) : 3'd0;
    release_beats = release_try;
  end

  wire [8:0] pending_next = pending + {6'd0, reserve} - {4'd0, release_beats};

  always @* begin
    assume (release_try <= pending + {6'd0, reserve});
  end

`ifdef WRITE_RATE
  // At most two beats back to back and eight in 32 cycles, which covers six beats in the
  // window of a block slot and two for a packet slot.
  reg [2:0] write_tokens = 3'd2;
  reg [1:0] refill       = 2'd0;
  wire      write_allowed = write_tokens != 3'd0;
  always @($global_clock) begin
    if (core_tick) begin
      refill <= refill + 2'd1;
      write_tokens <= write_tokens - {2'd0, write_valid}
                    + {2'd0, refill == 2'd3 && write_tokens != 3'd2};
    end
  end
`else
  wire      write_allowed = 1'b1;
`endif

  assign write_valid = write_try & write_allowed & (pending_next != 9'd0);

  always @($global_clock) begin
    if (core_tick) begin
      flush_seen  <= ~core_half_n;
      reserve_due <= grant;
      reserve_six <= grant_block;
      since_grant <= grant ? 2'd0 : (since_grant == 2'd2 ? 2'd2 : since_grant + 2'd1);
      if (flush_rise) pending <= 9'd0;
      else pending <= pending_next - {8'd0, write_valid};
    end
  end

  // RECEIVER
  // It grants its pool after the link comes up, returns one credit per beat taken, returns
  // nothing while the link is low and forgets what it owed when the link falls.
  (* anyconst *) wire [7:0] pool;

  reg [8:0] owed = 9'd0;

  always @($global_clock) begin
    if (!out_link_up) owed <= {1'b0, pool};
    else if (fec_tick) owed <= owed + {8'd0, out_valid} - {8'd0, out_credit};
  end

  always @* begin
    assume (!out_credit || (out_link_up && owed != 9'd0));
  end

  // TRUE COUNTS
  wire        credit_now = fec_tick & out_credit & out_link_up;
  wire        write_now  = core_tick & probe_write;
  wire        read_now   = fec_tick & probe_read;
  wire        shown_now  = fec_tick & out_valid;

  reg  [6:0]  fifo_count   = 7'd0;    // beats written and not yet read by the fec side
  reg  [9:0]  credit_left  = 10'd0;   // credits counted less beats presented
  reg  [10:0] room_true    = 11'd32;  // 32 plus credits counted less beats reserved
  reg  [9:0]  credit_count = 10'd0;   // credits taken at the port
  reg  [9:0]  write_count  = 10'd0;   // beats written

  always @($global_clock) begin
    if (flushing) begin
      fifo_count   <= 7'd0;
      credit_left  <= 10'd0;
      room_true    <= 11'd32;
      credit_count <= 10'd0;
      write_count  <= 10'd0;
    end else begin
      fifo_count   <= fifo_count + {6'd0, write_now} - {6'd0, read_now};
      credit_left  <= credit_left + {9'd0, credit_now} - {9'd0, shown_now};
      credit_count <= credit_count + {9'd0, credit_now};
      write_count  <= write_count + {9'd0, write_now};
      if (core_tick && core_half_n) begin
        room_true <= room_true + {10'd0, credit_now} - {8'd0, reserve} + {6'd0, release_beats};
      end else begin
        room_true <= room_true + {10'd0, credit_now};
      end
    end
  end

  // PICKED BEAT
  // Only the word at the kept address of the regfile model is stored, so only a beat written
  // there can be picked. The address is free, so every beat is covered.
  reg  [6:0]  unshown     = 7'd0;     // beats written and not yet presented
  reg         picked      = 1'b0;
  reg  [33:0] picked_word;
  reg  [6:0]  picked_ahead;           // beats to be presented before it
  reg  [5:0]  picked_pointer;

  always @* begin
    if (pick) assume (probe_write_pointer[4:0] == probe_kept_address);
  end

  always @($global_clock) begin
    if (flushing) begin
      unshown <= 7'd0;
      picked  <= 1'b0;
    end else begin
      unshown <= unshown + {6'd0, write_now} - {6'd0, shown_now};
      if (!picked) begin
        if (write_now && pick) begin
          picked         <= 1'b1;
          picked_word    <= write_word;
          picked_ahead   <= unshown - {6'd0, shown_now};
          picked_pointer <= probe_write_pointer;
        end
      end else if (shown_now) begin
        if (picked_ahead == 7'd0) picked <= 1'b0;
        else picked_ahead <= picked_ahead - 7'd1;
      end
    end
  end

  // PORT LEVELS
  // A flop loads in the step of its edge and shows the new value in the next step.
  reg valid_last    = 1'b0;
  reg link_last     = 1'b0;
  reg fec_tick_last = 1'b0;
  always @($global_clock) begin
    valid_last    <= out_valid;
    link_last     <= out_link_up;
    fec_tick_last <= fec_tick;
  end

  // PROPERTIES
  always @* begin
    begin
`ifdef CHECK_RESET
      // the port closes at once on fec_rst_n and within three fec edges of core_rst_n
      a_valid_reset:  assert (fec_rst_n || !out_valid);
      a_link_reset:   assert (fec_rst_n || !out_link_up);
      a_valid_core:   assert (core_rst_n || core_reset_fec < 3'd3 || !out_valid);
      a_link_core:    assert (core_rst_n || core_reset_fec < 3'd3 || !out_link_up);

      // the port moves only on a fec edge, except when fec_rst_n clears it
      a_valid_edge:   assert (out_valid == valid_last || fec_tick_last || !fec_rst_n);
      a_link_edge:    assert (out_link_up == link_last || fec_tick_last || !fec_rst_n);
`endif
`ifdef CHECK_LINK
      // a beat is presented only with a credit
      a_credit:       assert (flushing || !out_valid || credit_left != 10'd0);

      // room never reads high and never runs out while the halves are paired
      a_room_high:    assert (!paired || room_high_ok);
      a_room_low:     assert (!paired || room_low_ok);

      // beats come out in order and unchanged
      a_shown_whole:  assert (flushing || !shown_now || unshown != 7'd0);
      a_order:        assert (flushing || !(picked && shown_now && picked_ahead == 7'd0)
                              || {out_status, out_sob, out_data} == picked_word);
`endif
`ifdef CHECK_FULL
      // no write meets a full FIFO
      a_no_full:      assert (!paired || !(core_tick && write_valid && probe_running && probe_full));
      a_occupancy:    assert (flushing || core_alone || fifo_count <= 7'd32);
`endif
    end
  end

`ifdef STEADY
  // Both clocks run on every step and at most one reset follows the first, which keeps the
  // traces of the reach runs and of the runs that must fail short.
  reg [1:0] releases = 2'd0;
  always @($global_clock) begin
    if ((core_rst_n && !core_rst_last) || (fec_rst_n && !fec_rst_last)) releases <= releases + 2'd1;
  end

  // Once the link is up the fec clock may stop, so a run without the ratio rule can starve it.
  always @* begin
    assume (core_tick && (fec_tick || out_link_up));
    if (releases == 2'd3) assume (core_rst_n && fec_rst_n);
  end
`endif

`ifdef STEER
  // The core asks for a block in every cycle and writes whenever it may, and a reset that has
  // risen stays high, so the search chooses only the fec edges and the credits.
  always @* begin
    assume (grant_try && grant_block && write_try && release_try == 5'd0 && !pick);
    if (core_rst_last) assume (core_rst_n);
    if (fec_rst_last) assume (fec_rst_n);
  end
`endif

  // INVARIANTS
  // These relate every Gray pointer and count to its synchronized copies and to the counts of
  // the harness. They are proved with the properties and let the induction step close.
  function [5:0] gray6_value(input [5:0] gray);
    integer i;
    begin
      gray6_value[5] = gray[5];
      for (i = 4; i >= 0; i = i - 1) gray6_value[i] = gray6_value[i+1] ^ gray[i];
    end
  endfunction

  function [9:0] gray10_value(input [9:0] gray);
    integer i;
    begin
      gray10_value[9] = gray[9];
      for (i = 8; i >= 0; i = i - 1) gray10_value[i] = gray10_value[i+1] ^ gray[i];
    end
  endfunction

  // The write count stands for the write pointer while the core half is in reset.
  wire [5:0] write_pointer = write_count[5:0];
  wire [5:0] read_pointer  = probe_read_pointer;
  wire [5:0] fill          = write_pointer - read_pointer;

  // distance of each copy of a pointer behind the write pointer
  wire [5:0] behind_write_gray  = write_pointer - gray6_value(probe_write_gray);
  wire [5:0] behind_write1      = write_pointer - gray6_value(probe_write_stage1);
  wire [5:0] behind_write2      = write_pointer - gray6_value(probe_write_stage2);
  wire [5:0] behind_write3      = write_pointer - gray6_value(probe_write_stage3);
  wire [5:0] behind_read_gray   = write_pointer - gray6_value(probe_read_gray);
  wire [5:0] behind_read1       = write_pointer - gray6_value(probe_read_stage1);
  wire [5:0] behind_read2       = write_pointer - gray6_value(probe_read_stage2);
  wire [5:0] behind_read3       = write_pointer - gray6_value(probe_read_stage3);

  wire [9:0] credit_total       = probe_credit_total;
  wire [9:0] behind_credit_gray = credit_total - gray10_value(probe_credit_gray);
  wire [9:0] behind_credit1     = credit_total - gray10_value(probe_credit_stage1);
  wire [9:0] behind_credit2     = credit_total - gray10_value(probe_credit_stage2);
  wire [9:0] behind_credit3     = credit_total - gray10_value(probe_credit_stage3);
  wire [9:0] credit_core        = probe_credit_late ? gray10_value(probe_credit_stage3)
                                                    : gray10_value(probe_credit_stage2);
  wire [9:0] credit_lag         = credit_count - credit_core;

  wire [2:0] reserve_due_size   = reserve_due ? (reserve_six ? 3'd6 : 3'd2) : 3'd0;
  wire [9:0] reserved_left      = probe_reserved - write_count;
  wire [1:0] in_flight          = {1'b0, probe_read_tag} + {1'b0, out_valid};

  wire core_clear = probe_write_pointer == 6'd0 && probe_write_gray == 6'd0 && probe_reserved == 10'd0
                    && probe_read_stage1 == 6'd0 && probe_read_stage2 == 6'd0
                    && probe_read_stage3 == 6'd0 && probe_credit_stage1 == 10'd0
                    && probe_credit_stage2 == 10'd0 && probe_credit_stage3 == 10'd0
                    && !probe_running && !room_block && !room_packet;
  wire fec_clear  = read_pointer == 6'd0 && probe_read_gray == 6'd0 && probe_credits == 10'd0
                    && credit_total == 10'd0 && probe_credit_gray == 10'd0 && !probe_credit_in
                    && in_flight == 2'd0 && !out_link_up && probe_link_count <= (fec_half_n ? {5'd0, core_down_fec} : 7'd0)
                    && probe_write_stage1 == 6'd0 && probe_write_stage2 == 6'd0
                    && probe_write_stage3 == 6'd0;

  // The room group is proved one invariant at a time: each run takes the whole group as holding
  // in the step before and the invariants ahead of its own in the list as holding now.
  wire room_chain_ok    = behind_credit_gray <= behind_credit1 && behind_credit1 <= behind_credit2
                          && behind_credit2 <= behind_credit3
                          && {1'b0, behind_credit3} + {10'd0, probe_credit_in} <= room_true;
  wire room_bound_ok    = room_true <= 11'd32 + {3'd0, pool};
  wire room_floor_ok    = {1'b0, credit_lag} + {8'd0, reserve_due_size} <= room_true;
  wire room_flags_ok    = since_grant != 2'd2
                          || ((!room_block || {1'b0, credit_lag} + 11'd6 <= room_true)
                              && (!room_packet || {1'b0, credit_lag} + 11'd2 <= room_true));
  wire room_reserved_ok = {1'b0, pending} <= reserved_left && reserved_left <= 10'd32 + {2'd0, pool};
  wire room_high_ok     = {1'b0, probe_room} <= room_true;
  wire room_low_ok      = !room_true[10];

  reg room_held = 1'b1;
  always @($global_clock) begin
    room_held <= !paired || (room_chain_ok && room_bound_ok && room_floor_ok && room_flags_ok
                             && room_reserved_ok && room_high_ok && room_low_ok);
  end

`ifdef ROOM_BEFORE
  always @* assume (room_held);
`endif

  // Each group is proved by its own run, with the groups before it taken as proved.
  always @* begin
    // reset synchronizers and the halves in reset
    h_reset_core_half:    assert (core_half_n == (probe_core_half_late ? probe_core_half3 : probe_core_half2));
    h_reset_fec_half:     assert (fec_half_n == (probe_fec_half_late ? probe_fec_half3 : probe_fec_half2));
    h_reset_core_release: assert (!(core_rst_n && fec_rst_n)
                                  || {probe_core_half1, probe_core_half2, probe_core_half3}
                                     == (core_half_edges == 2'd0 ? 3'b000 : core_half_edges == 2'd1 ? 3'b100
                                         : core_half_edges == 2'd2 ? 3'b110 : 3'b111));
    h_reset_fec_release:  assert (!(fec_rst_n && core_half_n)
                                  || {probe_fec_half1, probe_fec_half2, probe_fec_half3}
                                     == (fec_half_edges == 2'd0 ? 3'b000 : fec_half_edges == 2'd1 ? 3'b100
                                         : fec_half_edges == 2'd2 ? 3'b110 : 3'b111));
    h_reset_core_reach:   assert ((core_rst_n && core_rst_last)
                                  || ((core_reset_fec < 3'd1 || !probe_fec_half1)
                                      && (core_reset_fec < 3'd2 || !probe_fec_half2)
                                      && (core_reset_fec < 3'd3 || !probe_fec_half3)));
    h_reset_fec_reach:    assert ((fec_rst_n && fec_rst_last)
                                  || ((fec_reset_core < 3'd1 || !probe_core_half1)
                                      && (fec_reset_core < 3'd2 || !probe_core_half2)
                                      && (fec_reset_core < 3'd3 || !probe_core_half3)));
    h_reset_core_sync:    assert (!core_half_n || (fec_rst_n ? (probe_core_half1 && probe_core_half2)
                                  : ((fec_reset_core < 3'd1 || !probe_core_half1)
                                     && (fec_reset_core < 3'd2 || !probe_core_half2)
                                     && fec_reset_core < 3'd3)));
    h_reset_core_down:    assert (core_half_n || !fec_rst_n
                                  || ((core_down_fec < 2'd1 || !probe_fec_half1)
                                      && (core_down_fec < 2'd2 || !probe_fec_half2)
                                      && (core_down_fec < 2'd3 || !probe_fec_half3)));
    h_reset_core_wait:    assert (core_half_n || !core_rst_n || !fec_rst_n || core_down_fec == 2'd3);
    h_reset_core_length:  assert (core_rst_n || {1'b0, core_down_fec} >= core_reset_fec);
    h_reset_fec_alone:    assert (!fec_alone || (!core_rst_n && core_reset_fec == {1'b0, core_down_fec}));
    h_reset_fec_follows:  assert (fec_half_n || !core_half_n || !fec_started || !fec_rst_n);
    h_reset_core_clear:   assert (core_half_n || core_clear);
    h_reset_fec_clear:    assert (fec_half_n || fec_clear);
    h_reset_fec_fresh:    assert (fec_old || fec_clear);
    h_reset_counts:       assert ((!core_rst_n || !core_rst_last || (core_reset_core == 3'd0 && core_reset_fec == 3'd0))
                                  && (!fec_rst_n || !fec_rst_last || fec_reset_core == 3'd0));
    h_reset_flushed:      assert (!flush_seen || (pending == 9'd0 && !reserve_due));
    h_reset_grant_due:    assert (since_grant != 2'd3 && reserve_due == (since_grant == 2'd0));

    if (!flushing && !core_alone) begin
      // credits of the fec half
      h_credit_port:      assert (credit_count == credit_total + {9'd0, probe_credit_in});
      h_credit_reads:     assert (credit_total[5:0] - probe_credits[5:0] == read_pointer);
      h_credit_left:      assert ({1'b0, credit_left} == {1'b0, probe_credits} + {10'd0, probe_credit_in}
                                                         + {9'd0, in_flight});
      h_credit_owed:      assert (!out_link_up || {2'd0, owed} + {1'b0, credit_left} == {3'd0, pool});
      h_credit_link:      assert (out_link_up ? probe_link_count == 7'd64 : probe_link_count <= 7'd63);
      h_credit_link_down: assert (out_link_up || (probe_credits == 10'd0 && credit_total == 10'd0
                                  && !probe_credit_in && in_flight == 2'd0 && read_pointer == 6'd0
                                  && probe_read_gray == 6'd0 && probe_credit_gray == 10'd0));
      h_credit_gray:      assert (behind_credit_gray <= 10'd1);

      // fill and the read pointer copy
      h_pointer_fill:     assert (fill <= 6'd32);
      h_pointer_read_gray: assert (fill <= behind_read_gray && behind_read_gray <= fill + 6'd1);

      // beats written, read and presented
      h_count_unshown:    assert (unshown == {1'b0, fill} + {5'd0, in_flight});
      h_count_fifo:       assert (fifo_count == {1'b0, fill});
      h_count_shown:      assert (write_count - credit_count + credit_left == {3'd0, unshown});

      // picked beat on its way to the port
      h_pick_ahead:       assert (!picked || picked_ahead < unshown);
      h_pick_pointer:     assert (!picked || (picked_pointer == read_pointer - {4'd0, in_flight}
                                                                + picked_ahead[5:0]
                                  && picked_pointer[4:0] == probe_kept_address));
      h_pick_stored:      assert (!(picked && picked_ahead >= {5'd0, in_flight})
                                  || probe_kept_word[33:0] == picked_word);
      h_pick_read:        assert (!(picked && probe_read_tag && picked_ahead == {6'd0, out_valid})
                                  || probe_read_data[33:0] == picked_word);
      h_pick_shown:       assert (!(picked && out_valid && picked_ahead == 7'd0)
                                  || {out_status, out_sob, out_data} == picked_word);
    end

    if (paired) begin
      // write pointer and its copies on the fec side
      h_pointer_write:    assert (probe_write_pointer == write_pointer);
      h_pointer_write_gray: assert (behind_write_gray <= 6'd1);
      h_pointer_write_chain: assert (behind_write_gray <= behind_write1 && behind_write1 <= behind_write2
                                  && behind_write2 <= behind_write3);
      h_pointer_write_seen: assert (behind_write2 <= fill && behind_write3 <= fill + 6'd1
                                  && (!probe_write_late || behind_write3 <= fill));

      // read pointer copies on the core side
      h_pointer_read_chain: assert (behind_read_gray <= behind_read1 && behind_read1 <= behind_read2
                                  && behind_read2 <= behind_read3);
      h_pointer_read_seen: assert (behind_read2 <= 6'd32 && behind_read3 <= 6'd33
                                  && (!probe_read_late || behind_read3 <= 6'd32));

      // true room against the counts of the core half
      h_account_true:     assert (room_true[9:0] == 10'd32 + credit_count - probe_reserved);

      // room against the true room and the credit total copies on the core side
      h_room_credit_chain: assert (room_chain_ok);
      h_room_bound:       assert (room_bound_ok);
      h_room_floor:       assert (room_floor_ok);
      h_room_flags:       assert (room_flags_ok);
      h_room_reserved:    assert (room_reserved_ok);
    end

    if (fec_alone) begin
      // The core half is in reset and its write pointer copy on the fec side drains to zero.
      // A stage still holds an old pointer until the reset has passed it.
      h_pointer_alone1:   assert (core_down_fec != 2'd0 || (behind_write1 <= behind_write2
                                  && behind_write1 <= fill));
      h_pointer_alone2:   assert (core_down_fec == 2'd0 || probe_write_stage1 == 6'd0);
      h_pointer_alone3:   assert (core_down_fec == 2'd2 ? probe_write_stage2 == 6'd0
                                  : (behind_write2 <= behind_write3 && behind_write2 <= fill));
      h_pointer_alone4:   assert (behind_write3 <= fill + 6'd1 && (!probe_write_late || behind_write3 <= fill));
    end
  end

`ifdef CLOCK_RATIO
  // Under the ratio rule the core half sees every read within a few of its own cycles.
  wire [5:0] unseen1 = behind_read1 - fill;
  wire [5:0] unseen2 = behind_read2 - fill;
  wire [5:0] unseen3 = behind_read3 - fill;

  always @* begin
`ifdef WRITE_RATE
    h_flow_tokens:        assert (write_tokens <= 3'd2);
`endif
    if (paired) begin
      h_flow_unseen:      assert (unseen1 <= 6'd2 + {5'd0, fec_since_core} && unseen2 <= 6'd4 + {5'd0, fec_since_core}
                                  && unseen3 <= 6'd6 + {5'd0, fec_since_core});
    end
  end

`ifdef FEC_GAP
  // RATE
  // The fec half reads on every edge at which it holds a credit and sees a beat, and the core
  // writes at most eight beats in 32 cycles. So a credit that waits past a fec edge means that
  // the fec half saw no beat, and the FIFO stays nearly empty while credits wait.
  reg       credit_added = 1'b0;      // the credit count took a credit at the last fec edge
  reg [5:0] missed1      = 6'd0;      // core edges whose writes each stage may not show yet
  reg [5:0] missed2      = 6'd0;
  reg [5:0] missed3      = 6'd0;

  always @($global_clock) begin
    if (fec_tick) credit_added <= probe_credit_in;
    if (flushing) begin
      missed1 <= 6'd0;
      missed2 <= 6'd0;
      missed3 <= 6'd0;
    end else if (fec_tick && fec_half_n) begin
      missed1 <= 6'd1 + {5'd0, core_tick};
      missed2 <= (missed1 == 6'd63) ? 6'd63 : missed1 + {5'd0, core_tick};
      missed3 <= (missed2 == 6'd63) ? 6'd63 : missed2 + {5'd0, core_tick};
    end else if (core_tick) begin
      if (missed1 != 6'd63) missed1 <= missed1 + 6'd1;
      if (missed2 != 6'd63) missed2 <= missed2 + 6'd1;
      if (missed3 != 6'd63) missed3 <= missed3 + 6'd1;
    end
  end

  wire       credit_held = probe_credits > {9'd0, credit_added};
  wire       refill_gone = {1'b0, refill} < {1'b0, core_since_fec};   // a token came since the fec edge
  wire [6:0] rate_load   = {1'b0, fill} + {4'd0, write_tokens};

  // credit and read copies
  wire [9:0] credit_gray_value   = gray10_value(probe_credit_gray);
  wire [9:0] credit_stage1_value = gray10_value(probe_credit_stage1);
  wire [9:0] credit_stage2_value = gray10_value(probe_credit_stage2);
  wire [9:0] credit_stage3_value = gray10_value(probe_credit_stage3);
  wire [5:0] read_gray_value     = gray6_value(probe_read_gray);
  wire [5:0] read1_value         = gray6_value(probe_read_stage1);
  wire [5:0] read2_value         = gray6_value(probe_read_stage2);
  wire [5:0] read3_value         = gray6_value(probe_read_stage3);

  wire [5:0] ahead_gray = credit_gray_value[5:0] - read_gray_value;
  wire [5:0] ahead1     = credit_stage1_value[5:0] - read1_value;
  wire [5:0] ahead2     = credit_stage2_value[5:0] - read2_value;
  wire [5:0] ahead3     = credit_stage3_value[5:0] - read3_value;

  // Copies taken while the fec half held two or more credits. Such a copy may run far ahead of
  // the read copy beside it, and the FIFO is then nearly empty.
  reg many_gray = 1'b0;
  reg many1     = 1'b0;
  reg many2     = 1'b0;
  reg many3     = 1'b0;

  always @($global_clock) begin
    if (!fec_half_n) many_gray <= 1'b0;
    else if (fec_tick) many_gray <= probe_credits > 10'd1;
    if (!core_half_n) begin
      many1 <= 1'b0;
      many2 <= 1'b0;
      many3 <= 1'b0;
    end else if (core_tick) begin
      many1 <= many_gray;
      many2 <= many1;
      many3 <= many2;
    end
  end

  reg credit_moved = 1'b0;            // the credit total copy moved at the last fec edge
  always @($global_clock) begin
    if (!fec_half_n) credit_moved <= 1'b0;
    else if (fec_tick) credit_moved <= credit_total != credit_gray_value;
  end

  // GRANT TIMING
  // The room flags are computed from the credit copy of the cycle before, and a grant reads the
  // flags, so the core writes against a credit copy that is two or more cycles old. The reads
  // that these credits allowed have reached the read copy by then.
  reg [9:0] credit_flag  = 10'd0;     // credit copy behind the room flags
  reg [9:0] credit_grant = 10'd0;     // credit copy behind the last grant
  reg [9:0] credit_old1  = 10'd0;     // stage 3 copy one and two core edges ago
  reg [9:0] credit_old2  = 10'd0;

  always @($global_clock) begin
    if (!core_half_n) begin
      credit_flag  <= 10'd0;
      credit_grant <= 10'd0;
      credit_old1  <= 10'd0;
      credit_old2  <= 10'd0;
    end else if (core_tick) begin
      credit_flag <= credit_core;
      if (grant) credit_grant <= credit_flag;
      credit_old1 <= credit_stage3_value;
      credit_old2 <= credit_old1;
    end
  end

  wire [9:0] lag3      = credit_count - credit_stage3_value;
  wire [9:0] lag_flag  = credit_count - credit_flag;
  wire [9:0] lag_grant = credit_count - credit_grant;
  wire [9:0] lag_old1  = credit_count - credit_old1;
  wire [9:0] lag_old2  = credit_count - credit_old2;

  wire [5:0] past_gray = read_gray_value - credit_stage2_value[5:0];
  wire [5:0] past1     = read1_value - credit_stage3_value[5:0];
  wire [5:0] past2     = read2_value - credit_old1[5:0];
  wire [5:0] past3     = read3_value - credit_old2[5:0];

  always @* begin
    h_rate_ratio:         assert (core_since_fec != 2'd3 && (gap_open || probe_link_count == 7'd0));
    h_rate_slot:          assert ((!reserve_due || slot_cycle == 5'd0) && (since_grant != 2'd1 || slot_cycle == 5'd1));

    if (paired) begin
      // write pointer copies against the core edges since each was taken
      h_rate_missed:      assert (behind_write1 <= missed1 && behind_write2 <= missed2 && behind_write3 <= missed3);

      // credit and read copies, one step per edge
      h_rate_down:        assert (out_link_up || (probe_read_stage1 == 6'd0 && probe_read_stage2 == 6'd0
                                  && probe_read_stage3 == 6'd0 && probe_credit_stage1 == 10'd0
                                  && probe_credit_stage2 == 10'd0 && probe_credit_stage3 == 10'd0));
      h_rate_step:        assert (behind_read1 - behind_read_gray <= {5'd0, fec_waiting} && behind_read2 - behind_read1 <= 6'd1
                                  && behind_read3 - behind_read2 <= 6'd1);
      h_rate_credit_step: assert (behind_credit1 - behind_credit_gray <= {9'd0, fec_waiting}
                                  && behind_credit2 - behind_credit1 <= 10'd1 && behind_credit3 - behind_credit2 <= 10'd1);
      h_rate_same:        assert (core_since_fec != 2'd2 || (probe_credit_stage2 == probe_credit_stage1
                                                              && probe_read_stage2 == probe_read_stage1));
      h_rate_moved:       assert (!credit_moved || (behind_credit3 != behind_credit_gray
                                  && (core_since_fec == 2'd2 || behind_credit2 != behind_credit_gray)
                                  && (core_since_fec != 2'd0 || behind_credit1 != behind_credit_gray)));

      // credits ahead of the reads in each copy
      h_rate_copy:        assert ((many_gray || ahead_gray <= 6'd1) && (many1 || ahead1 <= 6'd1)
                                  && (many2 || ahead2 <= 6'd1) && (many3 || ahead3 <= 6'd1));
      h_rate_copy_fill:   assert ((!many_gray || credit_held) && (!many1 || rate_load <= 7'd14)
                                  && (!many2 || rate_load <= 7'd15) && (!many3 || rate_load <= 7'd16));

      // grant timing
      h_rate_flags:       assert (since_grant != 2'd2 || ((!room_packet || {1'b0, lag_flag} + 11'd2 <= room_true)
                                                          && (!room_block || {1'b0, lag_flag} + 11'd6 <= room_true)));
      h_rate_grant:       assert ({1'b0, lag_grant} + {8'd0, reserve_due_size} <= room_true);
      h_rate_order:       assert (lag3 <= lag_flag && lag_flag <= lag_grant && lag3 <= lag_old1 && lag_old1 <= lag3 + 10'd2
                                  && lag_old1 <= lag_old2 && lag_old2 <= lag_old1 + 10'd2
                                  && (since_grant == 2'd0 ? lag_old1 <= lag_grant : lag_old2 <= lag_grant));
    end

    if (paired && fec_half_n) begin
      h_rate_window:      assert ((probe_link_count < 7'd1 || missed1 <= 6'd2 + {4'd0, core_since_fec})
                                  && (probe_link_count < 7'd2 || missed2 <= 6'd5 + {4'd0, core_since_fec})
                                  && (probe_link_count < 7'd3 || missed3 <= 6'd8 + {4'd0, core_since_fec}));
    end

    if (paired && out_link_up) begin
      // writes in the window against waiting credits and the fill
      h_rate_held:        assert (!credit_held || rate_load <= 7'd12 + {6'd0, refill_gone});

      // with a full FIFO every credit is read at the fec edge after it arrives
      h_rate_keep:        assert (many_gray || rate_load < 7'd14 + {6'd0, refill_gone}
                                  || read_pointer == credit_gray_value[5:0]);
      h_rate_keep_gray:   assert (many_gray || rate_load < 7'd15 + {6'd0, refill_gone} || ahead_gray <= {5'd0, credit_moved});
      h_rate_past:        assert ((rate_load < 7'd17 || past_gray <= 6'd16 || (core_since_fec == 2'd2 && past_gray == 6'd63))
                                  && (rate_load < 7'd18 || past1 <= 6'd16)
                                  && (rate_load < 7'd19 || past2 <= 6'd16)
                                  && (rate_load < 7'd20 || past3 <= 6'd16));
    end
  end
`endif
`endif

`ifdef REACH
  // REACHED STATES
  // Each run keeps one of these and expects a trace that breaks it.
  always @* begin
    r_port_close:   assert (!(!core_rst_n && core_reset_fec == 3'd2 && out_link_up));
    r_credit:       assert (!(paired && credit_now && probe_credits != 10'd0));
    r_fill:         assert (!(paired && fill == 6'd32));
    r_alone:        assert (!(fec_alone && shown_now));
    r_shown:        assert (!(paired && shown_now && unshown == 7'd2));
    r_release:      assert (!(paired && core_tick && release_beats != 5'd0 && credit_count != 10'd0));
    r_room_low:     assert (!(paired && grant && grant_block && room_true < 11'd12));
    r_picked:       assert (!(shown_now && picked && picked_ahead == 7'd0));
    r_flow:         assert (!(paired && core_tick && write_valid && probe_running && fill >= 6'd16));
  end
`ifdef CLOCK_RATIO
  always @* r_unseen: assert (!(paired && unseen3 >= 6'd3));
`ifdef FEC_GAP
  always @* r_held: assert (!(paired && out_link_up && credit_held && fill >= 6'd4));
`endif
`endif
`endif

endmodule
