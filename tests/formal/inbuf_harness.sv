// Formal harness of the input FIFO across fe_clk and core_clk.
module inbuf_harness (
  input wire        fe_tick,          // fe_clk edge in this step
  input wire        core_tick,        // core_clk edge in this step
  input wire        fe_rst_n,
  input wire        core_rst_n,
  input wire        in_valid,
  input wire        in_sob,
  input wire        in_pkt,
  input wire [79:0] in_data,
  input wire        adm_grant,
  input wire        pick              // follow the unit that starts in this step
);

  localparam [2:0] KIND_BLOCK    = 3'd0;
  localparam [2:0] KIND_SETTINGS = 3'd1;
  localparam [2:0] KIND_TAPS     = 3'd2;
  localparam [2:0] KIND_OTHER    = 3'd3;
  localparam [2:0] KIND_PHASE    = 3'd4;

  function [2:0] kind_of(input pkt, input [3:0] ptype);
    if (!pkt)
      kind_of = KIND_BLOCK;
    else if (ptype == 4'd1)
      kind_of = KIND_SETTINGS;
    else if (ptype == 4'd2)
      kind_of = KIND_PHASE;
    else if (ptype == 4'd3)
      kind_of = KIND_TAPS;
    else
      kind_of = KIND_OTHER;
  endfunction

  // RESETS
  // Each half clears at once on the reset of its own domain and takes the other reset through a
  // synchronizer on its own clock, as in the engine. The fe half follows the core half.
  wire core_half_n;
  wire fe_half_n;

  sync_cell u_core_half_reset (
    .clk   (core_tick),
    .rst_n (core_rst_n),
    .d     (fe_rst_n),
    .q     (core_half_n)
  );

`ifdef BAD_RESET_ASYNC
  wire fe_half_clear_n = fe_rst_n & core_rst_n;
`else
  wire fe_half_clear_n = fe_rst_n;
`endif

  sync_cell u_fe_half_reset (
    .clk   (fe_tick),
    .rst_n (fe_half_clear_n),
    .d     (core_half_n),
    .q     (fe_half_n)
  );

  // The counts of the harness start again when both halves have been in reset. After fe_rst_n
  // the core half runs on for two or three cycles with a write pointer copy that drains to zero.
  wire flushing = !core_half_n && !fe_half_n;
  reg  fe_started = 1'b0;             // the fe half has run since the flush
  wire core_alone = core_half_n && !fe_half_n && fe_started;

  always @($global_clock) begin
    if (flushing) fe_started <= 1'b0;
    else if (fe_half_n) fe_started <= 1'b1;
  end

  reg first = 1'b1;
  always @($global_clock) first <= 1'b0;

  // Each reset lasts at least three edges of every clock that samples it through a synchronizer,
  // the minimum of the interface: core_rst_n three core and fe edges, fe_rst_n three core edges.
  reg [2:0] core_reset_core = 3'd0;   // core and fe edges while core_rst_n is low
  reg [2:0] core_reset_fe   = 3'd0;
  reg [2:0] fe_reset_core   = 3'd0;   // core edges while fe_rst_n is low
  reg       core_rst_last   = 1'b0;
  reg       fe_rst_last     = 1'b0;

  always @($global_clock) begin
    core_rst_last <= core_rst_n;
    fe_rst_last   <= fe_rst_n;
    if (core_rst_n) begin
      core_reset_core <= 3'd0;
      core_reset_fe   <= 3'd0;
    end else begin
      if (core_tick && core_reset_core != 3'd3) core_reset_core <= core_reset_core + 3'd1;
      if (fe_tick && core_reset_fe != 3'd3) core_reset_fe <= core_reset_fe + 3'd1;
    end
    if (fe_rst_n) fe_reset_core <= 3'd0;
    else if (core_tick && fe_reset_core != 3'd3) fe_reset_core <= fe_reset_core + 3'd1;
  end

  always @* begin
    if (first) assume (!fe_rst_n && !core_rst_n);
    if (!first && core_rst_n && !core_rst_last) assume (core_reset_core == 3'd3 && core_reset_fe == 3'd3);
    if (!first && fe_rst_n && !fe_rst_last) assume (fe_reset_core == 3'd3);
  end

  // SLOT COUNTER
  // The slot counter runs on its own reset, so its phase against the FIFO reset is free.
  reg [4:0] slot_cycle;
  always @($global_clock) begin
    if (core_tick) slot_cycle <= slot_cycle + 5'd1;
  end

  wire last_cycle = slot_cycle == 5'd31;

  // DESIGN UNDER PROOF
  wire        in_ready;
  wire        adm_req;
  wire        adm_pkt;
  wire [7:0]  adm_header;
  wire        fft_in_valid;
  wire        fft_in_first;
  wire [19:0] fft_in_x0;
  wire [19:0] fft_in_x1;
  wire        pkt0_valid;
  wire [3:0]  pkt0_beat;
  wire [39:0] pkt0_data;
  wire        pkt1_valid;
  wire [3:0]  pkt1_beat;
  wire [23:0] pkt1_data;
  wire        frame_error;

  fde_inbuf u_inbuf (
    .fe_clk       (fe_tick),
    .fe_rst_n     (fe_half_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sob       (in_sob),
    .in_pkt       (in_pkt),
    .in_data      (in_data),
    .clk          (core_tick),
    .rst_n        (core_half_n),
    .slot_cycle   (slot_cycle),
    .adm_req      (adm_req),
    .adm_pkt      (adm_pkt),
    .adm_header   (adm_header),
    .adm_grant    (adm_grant),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_x0    (fft_in_x0),
    .fft_in_x1    (fft_in_x1),
    .pkt0_valid   (pkt0_valid),
    .pkt0_beat    (pkt0_beat),
    .pkt0_data    (pkt0_data),
    .pkt1_valid   (pkt1_valid),
    .pkt1_beat    (pkt1_beat),
    .pkt1_data    (pkt1_data),
    .frame_error  (frame_error)
  );

  // Regfile ports, connected to the flattened design by the proof script.
  (* keep *) wire       probe_we;
  (* keep *) wire [5:0] probe_waddr;
  (* keep *) wire       probe_re0;
  (* keep *) wire [5:0] probe_raddr0;
  (* keep *) wire       probe_re1;
  (* keep *) wire [5:0] probe_raddr1;

  // ADMISSION RULES OF THE CONFIGURATION UNIT
  // Grants come only at the slot boundary, and no packet follows a phase packet within two slots.
  wire phase_granted = core_tick & last_cycle & adm_grant & adm_req & adm_pkt
                     & (adm_header[7:4] == 4'd2);

  reg phase_age1 = 1'b0;
  reg phase_age2 = 1'b0;

  always @($global_clock) begin
    if (!core_rst_n) begin
      phase_age1 <= 1'b0;
      phase_age2 <= 1'b0;
    end else if (core_tick && last_cycle) begin
      phase_age1 <= phase_granted;
      phase_age2 <= phase_age1;
    end
  end

  always @* begin
    assume (!adm_grant || last_cycle);
    assume (!(adm_grant && adm_pkt && (phase_age1 || phase_age2)));
  end

  // REFERENCE FRAMING ON THE FE SIDE
  wire       transfer = fe_tick & in_valid & in_ready;
  reg        ref_receiving = 1'b0;
  reg  [3:0] ref_beat      = 4'd0;
  reg  [2:0] ref_queue     = 3'd0;    // units whole and not yet admitted
  reg  [1:0] write_slot    = 2'd0;    // slot of the unit being received
  reg  [1:0] admit_slot    = 2'd0;    // slot of the next unit to admit
  wire       take          = transfer & (in_sob | ref_receiving);
  wire [3:0] position      = in_sob ? 4'd0 : ref_beat;
  wire       commit        = take & (position == 4'd15);
  wire       granted       = core_tick & last_cycle & adm_grant & adm_req;

  always @($global_clock) begin
    if (!fe_half_n) begin
      ref_receiving <= 1'b0;
      ref_beat      <= 4'd0;
    end else if (take) begin
      ref_receiving <= position != 4'd15;
      ref_beat      <= position + 4'd1;
    end
    if (flushing) begin
      ref_queue  <= 3'd0;
      write_slot <= 2'd0;
      admit_slot <= 2'd0;
    end else begin
      if (commit) write_slot <= write_slot + 2'd1;
      if (granted) admit_slot <= admit_slot + 2'd1;
      ref_queue <= ref_queue + {2'd0, commit} - {2'd0, granted};
    end
  end

  // SLOT OCCUPANCY
  // A slot is busy from the write of the last beat of its unit (one fe edge after the transfer)
  // until the core has issued the last read that the unit's kind makes.
  reg  [3:0] landing = 4'd0;
  reg  [3:0] busy    = 4'd0;
  reg  [3:0] reading = 4'd0;
  (* mem2reg *) reg [2:0] slot_kind [0:3];
  (* mem2reg *) reg [6:0] slot_time [0:3];   // core cycles since the grant
  reg  [3:0] read_last;

  function last_read(input [2:0] kind, input [6:0] time_now);
    case (kind)
      KIND_BLOCK:    last_read = time_now == 7'd31;
      KIND_SETTINGS: last_read = time_now == 7'd0;
      KIND_TAPS:     last_read = time_now == 7'd15;
      KIND_PHASE:    last_read = time_now == 7'd79;
      default:       last_read = 1'b1;
    endcase
  endfunction

  integer s;

  always @* begin
    for (s = 0; s < 4; s = s + 1) read_last[s] = last_read(slot_kind[s], slot_time[s]);
  end

  always @($global_clock) begin
    if (flushing) begin
      landing <= 4'd0;
      busy    <= 4'd0;
      reading <= 4'd0;
    end else begin
      if (take && position == 4'd0) slot_kind[write_slot] <= kind_of(in_pkt, in_data[79:76]);
      if (fe_tick) begin
        busy    <= busy | landing;
        landing <= 4'd0;
      end
      if (commit) landing[write_slot] <= 1'b1;

      for (s = 0; s < 4; s = s + 1) begin
        if (core_tick && reading[s]) begin
          if (read_last[s]) begin
            reading[s] <= 1'b0;
            busy[s]    <= 1'b0;
          end
          slot_time[s] <= slot_time[s] + 7'd1;
        end
      end

      if (granted) begin
        if (slot_kind[admit_slot] == KIND_OTHER) begin
          busy[admit_slot] <= 1'b0;
        end else begin
          reading[admit_slot]   <= 1'b1;
          slot_time[admit_slot] <= 7'd0;
        end
      end
    end
  end

  // PICKED UNIT
  // A unit picked at its first beat is followed to the core: the units ahead of it are counted
  // down at each grant, and its beat chosen_beat is compared where the core receives it.
  localparam [1:0] PICK_IDLE    = 2'd0;
  localparam [1:0] PICK_RECEIVE = 2'd1;
  localparam [1:0] PICK_WAIT    = 2'd2;
  localparam [1:0] PICK_CHECK   = 2'd3;

  (* anyconst *) wire [3:0] chosen_beat;

  reg  [1:0]  pick_state = PICK_IDLE;
  reg  [2:0]  pick_ahead;
  reg         chosen_pkt;
  reg  [7:0]  chosen_header;
  reg  [79:0] chosen_data;
  reg  [6:0]  check_time;
  reg         got0;
  reg         got1;

  wire        pick_start   = take & in_sob & pick & (pick_state == PICK_IDLE);
  wire        pick_abort   = take & in_sob & (pick_state == PICK_RECEIVE);
  wire        pick_granted = granted & (pick_state == PICK_RECEIVE || pick_state == PICK_WAIT)
                           & (pick_ahead == 3'd0);
  wire        grant_chosen = pick_granted & (pick_state == PICK_WAIT);
  wire [2:0]  check_kind   = kind_of(chosen_pkt, chosen_header[7:4]);

  always @($global_clock) begin
    if (!core_half_n) begin
      pick_state <= PICK_IDLE;
    end else begin
      case (pick_state)
        PICK_IDLE: begin
          if (pick_start) begin
            pick_state    <= PICK_RECEIVE;
            pick_ahead    <= ref_queue - {2'd0, granted};
            chosen_pkt    <= in_pkt;
            chosen_header <= in_data[79:72];
          end
        end
        PICK_RECEIVE: begin
          if (pick_abort) pick_state <= PICK_IDLE;
          else if (commit) pick_state <= PICK_WAIT;
        end
        PICK_WAIT: begin
          if (grant_chosen) begin
            pick_state <= PICK_CHECK;
            check_time <= 7'd0;
          end
        end
        default: begin
          if (core_tick) begin
            check_time <= check_time + 7'd1;
            if (check_time == 7'd82) pick_state <= PICK_IDLE;
          end
        end
      endcase
      if ((pick_state == PICK_RECEIVE || pick_state == PICK_WAIT) && granted && pick_ahead != 3'd0) begin
        pick_ahead <= pick_ahead - 3'd1;
      end
      if ((pick_start || pick_state == PICK_RECEIVE) && take && position == chosen_beat) begin
        chosen_data <= in_data;
      end
    end
  end

  // Only the words at the kept address of each regfile model are stored, so the chosen beat of
  // the picked unit must land there. Both addresses are free, so every beat is covered.
  (* keep *) wire [5:0] probe_kept_address0;
  (* keep *) wire [5:0] probe_kept_address1;

  always @* begin
    assume (probe_kept_address0 == probe_kept_address1 && probe_kept_address0[3:0] == chosen_beat);
    if (pick_start) assume (write_slot == probe_kept_address0[5:4]);
  end

  // CHOSEN UNIT AT THE CORE
  wire        check_active = pick_state == PICK_CHECK;

  wire [4:0]  pair        = check_time[4:0] - 5'd4;
  wire        pair_time   = core_half_n & check_active & (check_kind == KIND_BLOCK)
                          & (check_time >= 7'd4) & (check_time <= 7'd35);
  wire        pair_low    = ~chosen_beat[3] & (pair[4:2] == chosen_beat[2:0]);
  wire        pair_high   = chosen_beat[3] & (pair[4:2] == chosen_beat[2:0]);
  reg  [19:0] pair_sample;

  always @* begin
    case (pair[1:0])
      2'd0:    pair_sample = chosen_data[19:0];
      2'd1:    pair_sample = chosen_data[39:20];
      2'd2:    pair_sample = chosen_data[59:40];
      default: pair_sample = chosen_data[79:60];
    endcase
  end

  wire        packet_kind = check_kind == KIND_SETTINGS || check_kind == KIND_TAPS
                         || check_kind == KIND_PHASE;
  wire [6:0]  window_end  = check_kind == KIND_PHASE ? 7'd82 : 7'd34;
  wire        window      = core_half_n & check_active & packet_kind
                          & (check_kind == KIND_PHASE ? check_time >= 7'd50 : check_time >= 7'd2)
                          & (check_time < window_end);
  wire        beat_read   = check_kind == KIND_TAPS || check_kind == KIND_PHASE
                         || (check_kind == KIND_SETTINGS && chosen_beat == 4'd1);

  always @($global_clock) begin
    if (grant_chosen) begin
      got0 <= 1'b0;
      got1 <= 1'b0;
    end else begin
      if (window && pkt0_valid && pkt0_beat == chosen_beat) got0 <= 1'b1;
      if (window && pkt1_valid && pkt1_beat == chosen_beat) got1 <= 1'b1;
    end
  end

  // PORT LEVEL
  // A flop loads in the step of its edge and shows the new value in the next step.
  reg ready_last   = 1'b0;
  reg fe_tick_last = 1'b0;
  always @($global_clock) begin
    ready_last   <= in_ready;
    fe_tick_last <= fe_tick;
  end

  // PROPERTIES
  always @* begin
    if (!first) begin
`ifdef CHECK_RESET
      // the port closes at once on fe_rst_n and within three fe edges of core_rst_n
      a_ready_reset:   assert (fe_rst_n || !in_ready);
      a_ready_core:    assert (core_rst_n || core_reset_fe < 3'd3 || !in_ready);
      a_write_reset:   assert (fe_half_n || !(fe_tick && probe_we));

      // ready moves only on an fe edge, except when fe_rst_n clears it
      a_ready_edge:    assert (in_ready == ready_last || fe_tick_last || !fe_rst_n);

      // ready holds inside a unit
      a_ready_unit:    assert (!(fe_half_n && ref_receiving) || in_ready);
`endif
`ifdef CHECK_CONTROL
      // visibility: a unit is offered and read only once its 16 beats are written
      a_queue:         assert (ref_queue <= 3'd4);
      a_visible:       assert (!adm_req || ref_queue != 3'd0);
      a_read0_whole:   assert (core_alone || !(core_tick && probe_re0) || busy[probe_raddr0[5:4]]);
      a_read1_whole:   assert (core_alone || !(core_tick && probe_re1) || busy[probe_raddr1[5:4]]);

      // no write into a slot whose unit is still to be read
      a_no_overwrite:  assert (!(core_half_n && fe_tick && probe_we) || !busy[probe_waddr[5:4]]);
`endif
`ifdef CHECK_DATA
      // order and contents of the picked unit
      a_grant_whole:   assert (!(pick_granted && pick_state == PICK_RECEIVE));
      a_grant_pkt:     assert (!grant_chosen || adm_pkt == chosen_pkt);
      a_grant_header:  assert (!grant_chosen || adm_header == chosen_header);
      a_pair_valid:    assert (!pair_time || (fft_in_valid && fft_in_first == (pair == 5'd0)));
      a_pair_low:      assert (!(pair_time && pair_low) || fft_in_x0 == pair_sample);
      a_pair_high:     assert (!(pair_time && pair_high) || fft_in_x1 == pair_sample);
      a_packet_low:    assert (!(window && pkt0_valid && pkt0_beat == chosen_beat)
                               || pkt0_data == chosen_data[39:0]);
      a_packet_high:   assert (!(window && pkt1_valid && pkt1_beat == chosen_beat)
                               || pkt1_data == chosen_data[63:40]);
      a_packet_read:   assert (!(core_half_n && check_active && packet_kind && beat_read
                                 && check_time == window_end) || (got0 && got1));
`endif
    end
  end

`ifdef REACH
  // REACHED STATES
  // Each run keeps one of these and expects a trace that breaks it.
  always @* begin
    r_port_close:    assert (!(!core_rst_n && core_reset_fe == 3'd2 && in_ready));
    r_block_read:    assert (!(core_half_n && core_tick && probe_re0 && reading[probe_raddr0[5:4]]
                               && slot_kind[probe_raddr0[5:4]] == KIND_BLOCK));
    r_second_unit:   assert (!(core_half_n && fe_tick && probe_we && landing == 4'd0 && busy != 4'd0
                               && write_slot != 2'd0));
    r_pair_high:     assert (!(pair_time && pair_high));
    r_packet_beat:   assert (!(window && pkt1_valid && pkt1_beat == chosen_beat));
  end
`endif

endmodule
