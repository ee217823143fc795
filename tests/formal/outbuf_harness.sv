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
  // The FIFO reset is the AND of the two raw resets, synchronized into each side as in the engine.
  wire fifo_raw_n = fec_rst_n & core_rst_n;
  wire fifo_core_n;
  wire fifo_fec_n;

  reset_sync u_core_reset (
    .clk       (core_tick),
    .rst_in_n  (fifo_raw_n),
    .rst_out_n (fifo_core_n)
  );

  reset_sync u_fec_reset (
    .clk       (fec_tick),
    .rst_in_n  (fifo_raw_n),
    .rst_out_n (fifo_fec_n)
  );

  // The configuration unit sees the core-side FIFO reset through a plain two-flop synchronizer.
  wire fifo_running;

  sync_cell u_flush_sync (
    .clk   (core_tick),
    .rst_n (1'b1),
    .d     (fifo_core_n),
    .q     (fifo_running)
  );

  wire both_n = fec_rst_n & core_rst_n;

  reg first = 1'b1;
  always @($global_clock) first <= 1'b0;

  // A reset lasts at least four edges of each clock (the interface asks for 16).
  reg [2:0] reset_core_edges = 3'd0;
  reg [2:0] reset_fec_edges  = 3'd0;

  always @($global_clock) begin
    if (fifo_raw_n) begin
      reset_core_edges <= 3'd0;
      reset_fec_edges  <= 3'd0;
    end else begin
      if (core_tick && reset_core_edges != 3'd4) reset_core_edges <= reset_core_edges + 3'd1;
      if (fec_tick && reset_fec_edges != 3'd4) reset_fec_edges <= reset_fec_edges + 3'd1;
    end
  end

  reg raw_last = 1'b0;
  always @($global_clock) raw_last <= fifo_raw_n;

  always @* begin
    if (first) assume (!fec_rst_n && !core_rst_n);
    if (fifo_raw_n && !raw_last && !first) assume (reset_core_edges == 3'd4 && reset_fec_edges == 3'd4);
  end

`ifdef CLOCK_RATIO
  // At most two core edges fall between two fec edges (1.5059 ns against 1.000 ns).
  reg [1:0] core_since_fec = 2'd0;
  always @($global_clock) begin
    if (fec_tick) core_since_fec <= 2'd0;
    else if (core_tick) core_since_fec <= core_since_fec + 2'd1;
  end
  always @* assume (!(core_tick && !fec_tick && core_since_fec == 2'd2));
`endif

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
    .rst_n         (fifo_core_n),
    .reserve       (reserve),
    .release_beats (release_beats),
    .room_block    (room_block),
    .room_packet   (room_packet),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .fec_clk       (fec_tick),
    .fec_rst_n     (fifo_fec_n),
    .out_valid     (out_valid),
    .out_sob       (out_sob),
    .out_status    (out_status),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .out_link_up   (out_link_up)
  );

  // Internal nets, connected to the flattened design by the proof script.
  (* keep *) wire       probe_running;
  (* keep *) wire       probe_full;
  (* keep *) wire [9:0] probe_room;
  (* keep *) wire       probe_read;
  (* keep *) wire       probe_write;

  // CORE: ADMISSION AND RESERVATION
  // Admission follows the configuration unit: the registered room flag is read in the grant
  // cycle and the beats are reserved in the next cycle. SLOT_CORE grants only at the slot
  // boundary; otherwise a grant may come in any cycle at least three cycles after the last.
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
  wire flush_rise  = ~fifo_running & ~flush_seen;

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
      flush_seen  <= ~fifo_running;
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

  reg  [6:0]  fifo_count  = 7'd0;     // beats written and not yet read by the fec side
  reg  [9:0]  credit_left = 10'd0;    // credits counted less beats presented
  reg  [10:0] room_true   = 11'd32;   // 32 plus credits counted less beats reserved

  always @($global_clock) begin
    if (!fifo_raw_n) begin
      fifo_count  <= 7'd0;
      credit_left <= 10'd0;
      room_true   <= 11'd32;
    end else begin
      fifo_count  <= fifo_count + {6'd0, write_now} - {6'd0, read_now};
      credit_left <= credit_left + {9'd0, credit_now} - {9'd0, shown_now};
      if (core_tick && fifo_core_n) begin
        room_true <= room_true + {10'd0, credit_now} - {8'd0, reserve} + {6'd0, release_beats};
      end else begin
        room_true <= room_true + {10'd0, credit_now};
      end
    end
  end

  // PICKED BEAT
  reg  [6:0]  unshown     = 7'd0;     // beats written and not yet presented
  reg         picked      = 1'b0;
  reg  [33:0] picked_word;
  reg  [6:0]  picked_ahead;           // beats to be presented before it

  always @($global_clock) begin
    if (!fifo_raw_n) begin
      unshown <= 7'd0;
      picked  <= 1'b0;
    end else begin
      unshown <= unshown + {6'd0, write_now} - {6'd0, shown_now};
      if (!picked) begin
        if (write_now && pick) begin
          picked       <= 1'b1;
          picked_word  <= write_word;
          picked_ahead <= unshown - {6'd0, shown_now};
        end
      end else if (shown_now) begin
        if (picked_ahead == 7'd0) picked <= 1'b0;
        else picked_ahead <= picked_ahead - 7'd1;
      end
    end
  end

  // PROPERTIES
  always @* begin
    if (!first) begin
`ifdef CHECK_RESET
      // port in reset
      a_valid_reset:  assert (both_n || !out_valid);
      a_link_reset:   assert (both_n || !out_link_up);
`endif
`ifdef CHECK_LINK
      // a beat is presented only with a credit
      a_credit:       assert (!(fifo_raw_n && out_valid) || credit_left != 10'd0);

      // room never reads high and never runs out
      a_room_high:    assert (!(fifo_raw_n && fifo_core_n) || {1'b0, probe_room} <= room_true);
      a_room_low:     assert (!fifo_raw_n || !room_true[10]);

      // beats come out in order and unchanged
      a_shown_whole:  assert (!(fifo_raw_n && shown_now) || unshown != 7'd0);
      a_order:        assert (!(fifo_raw_n && picked && shown_now && picked_ahead == 7'd0)
                              || {out_status, out_sob, out_data} == picked_word);
`endif
`ifdef CHECK_FULL
      // no write meets a full FIFO
      a_no_full:      assert (!(core_tick && write_valid && probe_running && probe_full));
      a_occupancy:    assert (fifo_count <= 7'd32);
`endif
    end
  end

endmodule
