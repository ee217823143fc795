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

  // CLOCKS
  // fe_tick and core_tick are free, with no rule between them, so every ratio of the two periods is
  // covered (1.2047 / 1.000 and 1.2047 / 0.909 in the two grades).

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
    .scan_en      (1'b0),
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
  reg  [2:0] ref_units     = 3'd0;    // units committed since the flush
  reg  [2:0] ref_admits    = 3'd0;    // units granted since the flush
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
      ref_units  <= 3'd0;
      ref_admits <= 3'd0;
    end else begin
      if (commit) write_slot <= write_slot + 2'd1;
      if (granted) admit_slot <= admit_slot + 2'd1;
      if (commit) ref_units <= ref_units + 3'd1;
      if (granted) ref_admits <= ref_admits + 3'd1;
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
  wire [6:0]  window_start = check_kind == KIND_PHASE ? 7'd50 : 7'd2;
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

  // INVARIANTS
  // The control proof by induction states how each half stands in its reset, and each Gray
  // pointer and every synchronizer stage against its binary pointer. Each group is proved by
  // its own run with the groups before it taken as proved.
  (* keep *) wire       probe_core_half1;
  (* keep *) wire       probe_core_half2;
  (* keep *) wire       probe_core_half3;
  (* keep *) wire       probe_core_half_late;
  (* keep *) wire       probe_fe_half1;
  (* keep *) wire       probe_fe_half2;
  (* keep *) wire       probe_fe_half3;
  (* keep *) wire       probe_fe_half_late;
  (* keep *) wire [2:0] probe_write_unit;
  (* keep *) wire [2:0] probe_write_gray;
  (* keep *) wire [2:0] probe_write_stage1;
  (* keep *) wire [2:0] probe_write_stage2;
  (* keep *) wire [2:0] probe_write_stage3;
  (* keep *) wire       probe_write_late;
  (* keep *) wire [2:0] probe_read_gray;
  (* keep *) wire [2:0] probe_read_stage1;
  (* keep *) wire [2:0] probe_read_stage2;
  (* keep *) wire [2:0] probe_read_stage3;
  (* keep *) wire       probe_read_late;
  (* keep *) wire [2:0] probe_admit_unit;
  (* keep *) wire [2:0] probe_head_unit;
  (* keep *) wire       probe_receiving;
  (* keep *) wire [3:0] probe_unit_done;
  (* keep *) wire       probe_peeked;
  (* keep *) wire       probe_peek_pending;
  (* keep *) wire       probe_current_valid;
  (* keep *) wire [1:0] probe_current_kind;
  (* keep *) wire [1:0] probe_current_unit;
  (* keep *) wire       probe_phase_active;
  (* keep *) wire [1:0] probe_phase_unit;
  (* keep *) wire       probe_tag_valid0;
  (* keep *) wire [1:0] probe_tag_dest0;
  (* keep *) wire [35:0] probe_first_heads;
  (* keep *) wire [63:0] probe_kept_word0;
  (* keep *) wire [63:0] probe_read_data0;
  (* keep *) wire [63:0] probe_write_data0;
  (* keep *) wire [3:0]  probe_beat_count;
  (* keep *) wire [1:0]  probe_phase_age;

  // edges of each half's reset synchronizer since its input went high
  reg [1:0] core_half_edges = 2'd0;
  reg [1:0] fe_half_edges   = 2'd0;
  reg [1:0] core_down_fe    = 2'd3;   // fe edges since the core half entered reset
  reg       fe_old          = 1'b0;   // the fe half has run beside the core half

  always @($global_clock) begin
    if (!core_rst_n || !fe_rst_n) core_half_edges <= 2'd0;
    else if (core_tick && core_half_edges != 2'd3) core_half_edges <= core_half_edges + 2'd1;
    if (!fe_rst_n || !core_half_n) fe_half_edges <= 2'd0;
    else if (fe_tick && fe_half_edges != 2'd3) fe_half_edges <= fe_half_edges + 2'd1;
    if (!fe_rst_n) core_down_fe <= 2'd3;
    else if (core_half_n) core_down_fe <= 2'd0;
    else if (fe_tick && core_down_fe != 2'd3) core_down_fe <= core_down_fe + 2'd1;
    if (!fe_half_n) fe_old <= 1'b0;
    else if (core_half_n) fe_old <= 1'b1;
  end

  wire fe_alone = !core_half_n && fe_half_n && fe_old;
  wire paired   = core_half_n && fe_half_n;

  function [2:0] gray_value(input [2:0] gray);
    gray_value = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  wire [2:0] write_unit      = probe_write_unit;
  wire [2:0] head_unit       = probe_head_unit;
  wire [2:0] write_core      = gray_value(probe_write_late ? probe_write_stage3 : probe_write_stage2);
  wire [2:0] behind_write_gray = write_unit - gray_value(probe_write_gray);
  wire [2:0] behind_write1   = write_unit - gray_value(probe_write_stage1);
  wire [2:0] behind_write2   = write_unit - gray_value(probe_write_stage2);
  wire [2:0] behind_write3   = write_unit - gray_value(probe_write_stage3);
  wire [2:0] behind_read_gray = head_unit - gray_value(probe_read_gray);
  wire [2:0] behind_read1    = head_unit - gray_value(probe_read_stage1);
  wire [2:0] behind_read2    = head_unit - gray_value(probe_read_stage2);
  wire [2:0] behind_read3    = head_unit - gray_value(probe_read_stage3);
  wire [2:0] held            = write_unit - head_unit;
  wire [2:0] admitted        = probe_admit_unit - head_unit;
  wire [2:0] seen            = write_core - head_unit;
  wire [3:0] fe_space        = {1'b0, held} + {1'b0, probe_read_late ? behind_read3 : behind_read2};
  wire [2:0] held_kept       = ref_units - head_unit;
  wire [2:0] kept1           = ref_units - gray_value(probe_write_stage1);
  wire [2:0] kept2           = ref_units - gray_value(probe_write_stage2);
  wire [2:0] kept3           = ref_units - gray_value(probe_write_stage3);

  // units admitted and not yet through their last read, by their place behind the head
  wire [1:0] current_place   = probe_current_unit - head_unit[1:0];
  wire [1:0] phase_place     = probe_phase_unit - head_unit[1:0];
  wire       current_due     = probe_current_valid
                               && (probe_current_kind == 2'd0 || (probe_current_kind == 2'd2 && slot_cycle <= 5'd15)
                                   || slot_cycle == 5'd0);
  reg        done_admitted;

  always @* begin
    done_admitted = 1'b1;
    for (s = 0; s < 4; s = s + 1) begin
      if (probe_unit_done[s] && {1'b0, s[1:0] - head_unit[1:0]} >= admitted) done_admitted = 1'b0;
    end
  end

  always @* begin
    // reset synchronizers and the halves in reset
    h_reset_core_half:    assert (core_half_n == (probe_core_half_late ? probe_core_half3 : probe_core_half2));
    h_reset_fe_half:      assert (fe_half_n == (probe_fe_half_late ? probe_fe_half3 : probe_fe_half2));
    h_reset_core_release: assert (!(core_rst_n && fe_rst_n)
                                  || {probe_core_half1, probe_core_half2, probe_core_half3}
                                     == (core_half_edges == 2'd0 ? 3'b000 : core_half_edges == 2'd1 ? 3'b100
                                         : core_half_edges == 2'd2 ? 3'b110 : 3'b111));
    h_reset_fe_release:   assert (!(fe_rst_n && core_half_n)
                                  || {probe_fe_half1, probe_fe_half2, probe_fe_half3}
                                     == (fe_half_edges == 2'd0 ? 3'b000 : fe_half_edges == 2'd1 ? 3'b100
                                         : fe_half_edges == 2'd2 ? 3'b110 : 3'b111));
    h_reset_core_reach:   assert ((core_rst_n && core_rst_last)
                                  || ((core_reset_fe < 3'd1 || !probe_fe_half1)
                                      && (core_reset_fe < 3'd2 || !probe_fe_half2)
                                      && (core_reset_fe < 3'd3 || !probe_fe_half3)));
    h_reset_fe_reach:     assert ((fe_rst_n && fe_rst_last)
                                  || ((fe_reset_core < 3'd1 || !probe_core_half1)
                                      && (fe_reset_core < 3'd2 || !probe_core_half2)
                                      && (fe_reset_core < 3'd3 || !probe_core_half3)));
    h_reset_core_sync:    assert (!core_half_n || (fe_rst_n ? (probe_core_half1 && probe_core_half2)
                                  : ((fe_reset_core < 3'd1 || !probe_core_half1)
                                     && (fe_reset_core < 3'd2 || !probe_core_half2)
                                     && fe_reset_core < 3'd3)));
    h_reset_core_down:    assert (core_half_n || !fe_rst_n
                                  || ((core_down_fe < 2'd1 || !probe_fe_half1)
                                      && (core_down_fe < 2'd2 || !probe_fe_half2)
                                      && (core_down_fe < 2'd3 || !probe_fe_half3)));
    h_reset_core_wait:    assert (core_half_n || !core_rst_n || !fe_rst_n || core_down_fe == 2'd3);
    h_reset_core_length:  assert (core_rst_n || {1'b0, core_down_fe} >= core_reset_fe);
    h_reset_fe_alone:     assert (!fe_alone || (!core_rst_n && core_reset_fe == {1'b0, core_down_fe}));
    h_reset_fe_follows:   assert (fe_half_n || !core_half_n || !fe_started || !fe_rst_n);
    h_reset_counts:       assert ((!core_rst_n || !core_rst_last || (core_reset_core == 3'd0 && core_reset_fe == 3'd0))
                                  && (!fe_rst_n || !fe_rst_last || fe_reset_core == 3'd0));

    // harness counts
    h_pointer_counts:      assert (write_slot == ref_units[1:0] && admit_slot == ref_admits[1:0]
                                   && ref_queue == ref_units - ref_admits
                                   && (!(fe_half_n || !fe_started) || write_unit == ref_units)
                                   && (!core_half_n || probe_admit_unit == ref_admits));

    h_pointer_frame:       assert (!fe_half_n || (ref_receiving == probe_receiving
                                                      && (!ref_receiving || ref_beat == probe_beat_count)));

    // A fe half that leaves reset just as the core half enters it runs for a few edges only.
    if (!core_half_n && fe_half_n && !fe_old) begin
      h_pointer_fe_fresh:    assert (write_unit == 3'd0 && ref_units == 3'd0 && ref_admits == 3'd0
                                     && (!probe_receiving || probe_beat_count <= {2'd0, core_down_fe}));
    end

    // Gray pointers and synchronizer stages while the halves run together
    if (paired) begin
      h_pointer_write_gray:  assert (behind_write_gray <= 3'd1);
      h_pointer_write_chain: assert (behind_write_gray <= behind_write1 && behind_write1 <= behind_write2
                                     && behind_write2 <= behind_write3 && behind_write3 <= held);
      h_pointer_read_gray:   assert (behind_read_gray <= 3'd1);
      h_pointer_read_chain:  assert (behind_read_gray <= behind_read1 && behind_read1 <= behind_read2
                                     && behind_read2 <= behind_read3
                                     && {1'b0, held} + {1'b0, behind_read3} <= 4'd5);
      h_pointer_held:        assert (fe_space + {3'd0, probe_receiving} <= 4'd4
                                     && (!in_ready || probe_receiving || fe_space <= 4'd3));
      h_pointer_order:       assert (admitted <= seen && seen <= held);
      h_pointer_peek:        assert (!(probe_peeked || probe_peek_pending) || admitted < seen);
    end

    // The fe half may start a unit on a read copy that drains to zero after core_rst_n, but it
    // cannot finish it before its own reset.
    if (fe_alone) begin
      h_pointer_fe_alone:    assert ({1'b0, ref_queue}
                                     + {3'd0, probe_receiving && probe_beat_count > {2'd0, core_down_fe}} <= 4'd4);
    end

    // After fe_rst_n the write copy of the core half drains to zero, one stage per core edge.
    if (core_alone) begin
      h_pointer_core_alone:  assert (probe_write_gray == 3'd0 && held_kept <= 3'd4 && admitted <= held_kept
                                     && (fe_reset_core < 3'd1 ? kept1 <= kept2 : probe_write_stage1 == 3'd0)
                                     && (fe_reset_core < 3'd2 ? (kept2 <= held_kept && kept2 <= kept3) : probe_write_stage2 == 3'd0)
                                     && (fe_reset_core < 3'd3 ? kept3 <= held_kept : probe_write_stage3 == 3'd0)
                                     && (!(fe_reset_core < 3'd2) || (admitted <= seen && seen <= held_kept
                                         && (!(probe_peeked || probe_peek_pending) || admitted < seen)))
                                     && (!(probe_peeked || probe_peek_pending) || admitted < held_kept));
    end

    if (paired || core_alone) begin
      h_pointer_done:        assert (done_admitted);
      h_pointer_current:     assert (!current_due || ({1'b0, current_place} < admitted
                                                          && !probe_unit_done[probe_current_unit]));
      h_pointer_phase:       assert (!probe_phase_active || ({1'b0, phase_place} < admitted
                                                              && !probe_unit_done[probe_phase_unit]
                                                              && !(current_due && probe_current_unit == probe_phase_unit)));
    end
    if (core_half_n) begin
      h_pointer_peek_tag:    assert (probe_peek_pending == (probe_tag_valid0 && probe_tag_dest0 == 2'd3)
                                     && !(probe_peeked && probe_peek_pending));
    end
    if (core_half_n && !fe_half_n && !fe_started) begin
      h_pointer_fresh:       assert (head_unit == 3'd0 && probe_admit_unit == 3'd0 && probe_read_gray == 3'd0
                                     && probe_write_stage1 == 3'd0 && probe_write_stage2 == 3'd0
                                     && probe_write_stage3 == 3'd0 && probe_unit_done == 4'd0
                                     && !probe_peeked && !probe_peek_pending && !current_due
                                     && !probe_phase_active);
    end
  end

  // SLOTS AGAINST THE READ SEQUENCE
  // The last write of a unit that lands as the fe half enters reset is lost.
  reg lost = 1'b0;
  always @($global_clock) begin
    if (flushing) lost <= 1'b0;
    else if (!fe_half_n && landing != 4'd0) lost <= 1'b1;
  end

  function [2:0] head_kind(input [8:0] head);
    head_kind = kind_of(head[0], head[8:5]);
  endfunction

  wire [1:0] write_at  = write_unit[1:0];
  wire [8:0] read_head = probe_read_data0[48:40];
  reg        slots_ok;
  reg        kinds_ok;
  reg  [1:0] place;

  always @* begin
    slots_ok = 1'b1;
    kinds_ok = 1'b1;
    for (s = 0; s < 4; s = s + 1) begin
      place = s[1:0] - head_unit[1:0];
      if ({1'b0, place} >= held_kept) begin
        if (busy[s] || landing[s] || reading[s]) slots_ok = 1'b0;
      end else begin
        if (head_kind(probe_first_heads[9 * s +: 9]) != slot_kind[s]) kinds_ok = 1'b0;
        if (probe_kept_address0[5:4] == s[1:0] && probe_kept_address0[3:0] == 4'd0
            && probe_kept_word0[48:40] != probe_first_heads[9 * s +: 9]) kinds_ok = 1'b0;
        if ({1'b0, place} >= admitted) begin
          if (!(busy[s] ^ landing[s]) || reading[s] || probe_unit_done[s]) slots_ok = 1'b0;
        end else begin
          if (landing[s] || reading[s] != busy[s]) slots_ok = 1'b0;
          if (reading[s] && !((current_due && probe_current_unit == s[1:0])
                              || (probe_phase_active && probe_phase_unit == s[1:0]))) slots_ok = 1'b0;
        end
      end
      if (landing[s] && !({1'b0, place} == held_kept - 3'd1
                          && (core_alone || (behind_write_gray == 3'd1 && probe_we
                                             && probe_waddr == {s[1:0], 4'd15})))) slots_ok = 1'b0;
    end
  end

  always @* begin
    if (paired || core_alone) begin
      h_slot_state:   assert (slots_ok);
      h_slot_kinds:   assert (kinds_ok);
      h_slot_current: assert (!current_due || (slot_kind[probe_current_unit] == {1'b0, probe_current_kind}
                              && (probe_current_kind == 2'd3 ? !reading[probe_current_unit]
                                  : (reading[probe_current_unit] && slot_time[probe_current_unit] == {2'd0, slot_cycle}))));
      h_slot_phase:   assert (!probe_phase_active || (slot_kind[probe_phase_unit] == KIND_PHASE
                              && reading[probe_phase_unit] && probe_phase_age <= 2'd2
                              && (probe_phase_age != 2'd2 || slot_cycle <= 5'd15)
                              && (probe_phase_age != 2'd0 || phase_age1) && (probe_phase_age != 2'd1 || phase_age2)
                              && slot_time[probe_phase_unit] == {probe_phase_age, slot_cycle}));
      h_slot_peek:    assert (!probe_peek_pending || read_head == probe_first_heads[9 * probe_admit_unit[1:0] +: 9]);
      h_slot_peeked:  assert (!probe_peeked || {adm_header, adm_pkt} == probe_first_heads[9 * probe_admit_unit[1:0] +: 9]);
    end
    // A unit that lands as fe_rst_n falls is never seen by the core half.
    if (core_alone) begin
      h_slot_landing: assert ((landing == 4'd0 && !lost)
                              || (admitted + {2'd0, probe_peeked || probe_peek_pending} < held_kept
                                  && (fe_reset_core >= 3'd1 || kept1 != 3'd0)
                                  && (fe_reset_core >= 3'd2 || kept2 != 3'd0)
                                  && (fe_reset_core >= 3'd3 || kept3 != 3'd0)));
    end
    if (paired) begin
      h_slot_lost:    assert (!lost);
      h_slot_write:   assert ((!probe_receiving || probe_beat_count != 4'd0)
                              && (!probe_we || (probe_receiving && probe_waddr == {write_at, probe_beat_count - 4'd1})
                                  || landing[probe_waddr[5:4]]));
      h_slot_first:   assert (!probe_receiving
                              || (probe_we && probe_waddr[3:0] == 4'd0
                                  ? head_kind(probe_write_data0[48:40]) == slot_kind[write_at]
                                  : (head_kind(probe_first_heads[9 * write_at +: 9]) == slot_kind[write_at]
                                     && (probe_kept_address0 != {write_at, 4'd0}
                                         || probe_kept_word0[48:40] == probe_first_heads[9 * write_at +: 9]))));
    end
    if (core_half_n && !fe_half_n && !fe_started) begin
      h_slot_fresh:   assert (ref_queue == 3'd0 && write_slot == 2'd0 && admit_slot == 2'd0 && busy == 4'd0
                              && landing == 4'd0 && reading == 4'd0 && !lost);
    end
  end

  // PICKED UNIT ON ITS WAY
  (* keep *) wire [63:0] probe_kept_word1;
  (* keep *) wire [63:0] probe_read_data1;
  (* keep *) wire        probe_tag_valid1;
  (* keep *) wire [1:0]  probe_tag_dest1;
  (* keep *) wire [3:0]  probe_tag_beat0;
  (* keep *) wire [3:0]  probe_tag_beat1;
  (* keep *) wire [1:0]  probe_read_dest0;
  (* keep *) wire [1:0]  probe_read_dest1;
  (* keep *) wire [39:0] probe_block_low0;
  (* keep *) wire [39:0] probe_block_high0;
  (* keep *) wire [39:0] probe_block_low1;
  (* keep *) wire [39:0] probe_block_high1;
  (* keep *) wire        probe_pair_valid1;
  (* keep *) wire        probe_pair_valid2;
  (* keep *) wire        probe_pair_valid3;
  (* keep *) wire [4:0]  probe_pair_index1;
  (* keep *) wire [4:0]  probe_pair_index2;
  (* keep *) wire [4:0]  probe_pair_index3;
  (* keep *) wire [63:0] probe_write_data1;

  wire [1:0] picked_slot = probe_kept_address0[5:4];
  reg  [6:0] read_time0;
  reg  [6:0] read_time1;
  reg  [6:0] last_time;
  wire       reads_on    = check_active && check_kind != KIND_OTHER && check_time <= last_time;
  wire       word_live   = pick_state == PICK_WAIT || reads_on;

  // Each register of the read path is marked when it holds a word of the picked slot that was
  // read while that slot still held the picked unit, and its beat number is kept with it.
  reg        read0_live;
  reg        read1_live;
  reg  [3:0] read0_beat;
  reg  [3:0] read1_beat;
  reg        low0_live;
  reg        high0_live;
  reg        low1_live;
  reg        high1_live;
  reg        packet0_live;
  reg        packet1_live;
  reg  [3:0] low0_beat;
  reg  [3:0] high0_beat;
  reg  [3:0] low1_beat;
  reg  [3:0] high1_beat;

  always @($global_clock) begin
    if (core_tick && probe_re0) begin
      read0_live <= probe_raddr0[5:4] == picked_slot && word_live;
      read0_beat <= probe_raddr0[3:0];
    end
    if (core_tick && probe_re1) begin
      read1_live <= probe_raddr1[5:4] == picked_slot && word_live;
      read1_beat <= probe_raddr1[3:0];
    end
    if (core_tick && probe_tag_valid0) begin
      case (probe_tag_dest0)
        2'd0: begin low0_live <= read0_live; low0_beat <= read0_beat; end
        2'd1: begin high0_live <= read0_live; high0_beat <= read0_beat; end
        2'd2: packet0_live <= read0_live;
        default: ;
      endcase
    end
    if (core_tick && probe_tag_valid1) begin
      case (probe_tag_dest1)
        2'd0: begin low1_live <= read1_live; low1_beat <= read1_beat; end
        2'd1: begin high1_live <= read1_live; high1_beat <= read1_beat; end
        default: packet1_live <= read1_live;
      endcase
    end
    if (!core_half_n || pick_state == PICK_IDLE) begin
      read0_live   <= 1'b0;
      read1_live   <= 1'b0;
      low0_live    <= 1'b0;
      high0_live   <= 1'b0;
      low1_live    <= 1'b0;
      high1_live   <= 1'b0;
      packet0_live <= 1'b0;
      packet1_live <= 1'b0;
    end
  end

  // read times of the chosen beat after the grant, per regfile

  always @* begin
    case (check_kind)
      KIND_BLOCK: begin
        read_time0 = {2'd0, chosen_beat[2:0], 1'b0, chosen_beat[3]};
        read_time1 = {2'd0, chosen_beat[2:0], 1'b1, chosen_beat[3]};
        last_time  = 7'd31;
      end
      KIND_TAPS: begin
        read_time0 = {3'd0, chosen_beat};
        read_time1 = {3'd0, chosen_beat};
        last_time  = 7'd15;
      end
      KIND_PHASE: begin
        read_time0 = 7'd48 + {2'd0, chosen_beat[3:1], 1'b1, chosen_beat[0]};
        read_time1 = 7'd48 + {2'd0, chosen_beat[3:1], 1'b0, chosen_beat[0]};
        last_time  = 7'd79;
      end
      default: begin
        read_time0 = 7'd0;
        read_time1 = 7'd0;
        last_time  = 7'd0;
      end
    endcase
  end

  wire word_stored = (probe_we && probe_waddr == probe_kept_address0)
                     ? (probe_write_data0[39:0] == chosen_data[39:0] && probe_write_data1[39:0] == chosen_data[79:40])
                     : (probe_kept_word0[39:0] == chosen_data[39:0] && probe_kept_word1[39:0] == chosen_data[79:40]);
  wire head_stored = (probe_we && probe_waddr == {picked_slot, 4'd0})
                     ? probe_write_data0[48:40] == {chosen_header, chosen_pkt}
                     : probe_first_heads[9 * picked_slot +: 9] == {chosen_header, chosen_pkt};
  wire [1:0] block_dest = chosen_beat[3] ? 2'd1 : 2'd0;
  wire [4:0] cycle_before = slot_cycle - 5'd1;

  always @* begin
    if (core_half_n) begin
      // order and place of the picked unit
      h_pick_receive:  assert (pick_state != PICK_RECEIVE || (pick_ahead == ref_queue && write_slot == picked_slot
                               && (core_alone || (ref_receiving && (ref_beat <= chosen_beat || word_stored)
                                                  && head_stored && slot_kind[picked_slot] == check_kind))));
      h_pick_wait:     assert (pick_state != PICK_WAIT || (pick_ahead < ref_queue
                               && admit_slot + pick_ahead[1:0] == picked_slot
                               && (word_stored || (core_alone && (landing[picked_slot] || lost)
                                                   && pick_ahead == ref_queue - 3'd1))
                               && head_stored && slot_kind[picked_slot] == check_kind));
      h_pick_check:    assert (!check_active || (check_time <= 7'd82 && check_time[4:0] == slot_cycle
                               && (!reads_on || (reading[picked_slot] && slot_time[picked_slot] == check_time
                                                 && slot_kind[picked_slot] == check_kind && word_stored))));

      // words on the read path
      h_pick_tags:     assert ((!probe_tag_valid0 || probe_tag_beat0 == read0_beat)
                               && (!probe_tag_valid1 || probe_tag_beat1 == read1_beat));
      h_pick_words:    assert ((!(read0_live && read0_beat == chosen_beat) || probe_read_data0[39:0] == chosen_data[39:0])
                               && (!(read1_live && read1_beat == chosen_beat) || probe_read_data1[39:0] == chosen_data[79:40])
                               && (!(low0_live && low0_beat == chosen_beat) || probe_block_low0 == chosen_data[39:0])
                               && (!(high0_live && high0_beat == chosen_beat) || probe_block_high0 == chosen_data[39:0])
                               && (!(low1_live && low1_beat == chosen_beat) || probe_block_low1 == chosen_data[79:40])
                               && (!(high1_live && high1_beat == chosen_beat) || probe_block_high1 == chosen_data[79:40])
                               && (!(packet0_live && pkt0_beat == chosen_beat) || pkt0_data == chosen_data[39:0])
                               && (!(packet1_live && pkt1_beat == chosen_beat) || pkt1_data == chosen_data[63:40]));
      h_pick_phase:    assert (!check_active || check_time > 7'd31
                               || (check_kind == KIND_PHASE ? (probe_phase_active && probe_phase_unit == picked_slot)
                                   : !(packet_kind && probe_phase_active)));
      h_pick_fresh:    assert ((!(core_half_n && !fe_half_n && !fe_started) || pick_state == PICK_IDLE)
                               && (pick_state != PICK_RECEIVE
                                   || !(read0_live || read1_live || low0_live || high0_live || low1_live
                                        || high1_live || packet0_live || packet1_live)));
      h_pick_tag_order: assert ((!(probe_tag_valid0 && !probe_tag_dest0[1])
                                  || (!cycle_before[1] && probe_tag_dest0[0] == cycle_before[0]
                                      && read0_beat == {cycle_before[0], cycle_before[4:2]}))
                                && (!(probe_tag_valid1 && !probe_tag_dest1[1])
                                    || (cycle_before[1] && probe_tag_dest1[0] == cycle_before[0]
                                        && read1_beat == {cycle_before[0], cycle_before[4:2]})));
      h_pick_pairs:    assert ((!probe_pair_valid1 || probe_pair_index1 == slot_cycle - 5'd1)
                               && (!probe_pair_valid2 || probe_pair_index2 == slot_cycle - 5'd2)
                               && (!probe_pair_valid3 || probe_pair_index3 == slot_cycle - 5'd3));

      // the block schedule of the picked unit
      if (check_active && check_kind == KIND_BLOCK && check_time >= 7'd1 && check_time <= 7'd32) begin
        h_pick_block_tag: assert (cycle_before[1]
                                  ? (probe_tag_valid1 && probe_tag_dest1 == {1'b0, cycle_before[0]} && read1_live
                                     && read1_beat == {cycle_before[0], cycle_before[4:2]})
                                  : (probe_tag_valid0 && probe_tag_dest0 == {1'b0, cycle_before[0]} && read0_live
                                     && read0_beat == {cycle_before[0], cycle_before[4:2]}));
      end
      if (check_active && check_kind == KIND_BLOCK) begin
        h_pick_block:  assert ((!(check_time >= 7'd1 && check_time <= 7'd32) || probe_pair_valid1)
                               && (!(check_time >= 7'd2 && check_time <= 7'd33) || probe_pair_valid2)
                               && (!(check_time >= 7'd3 && check_time <= 7'd34) || probe_pair_valid3)
                               && (!(check_time >= 7'd4 && check_time <= 7'd35) || fft_in_valid)
                               && (check_time != read_time0 + 7'd1
                                   || (probe_tag_valid0 && probe_tag_dest0 == block_dest && read0_live
                                       && read0_beat == chosen_beat))
                               && (check_time != read_time1 + 7'd1
                                   || (probe_tag_valid1 && probe_tag_dest1 == block_dest && read1_live
                                       && read1_beat == chosen_beat))
                               && (!(check_time >= read_time0 + 7'd2 && check_time <= read_time0 + 7'd5)
                                   || (chosen_beat[3] ? (high0_live && high0_beat == chosen_beat)
                                                      : (low0_live && low0_beat == chosen_beat)))
                               && (!(check_time >= read_time1 + 7'd2 && check_time <= read_time1 + 7'd5)
                                   || (chosen_beat[3] ? (high1_live && high1_beat == chosen_beat)
                                                      : (low1_live && low1_beat == chosen_beat))));
      end

      // the packet schedule of the picked unit
      if (check_active && packet_kind) begin
        h_pick_packet: assert ((!(check_time + 7'd2 >= window_start && check_time + 7'd2 < window_end
                                  && probe_re0 && probe_read_dest0 == 2'd2)
                                || (probe_raddr0[5:4] == picked_slot && word_live))
                               && (!(check_time + 7'd2 >= window_start && check_time + 7'd2 < window_end
                                     && probe_re1 && probe_read_dest1 == 2'd2)
                                   || (probe_raddr1[5:4] == picked_slot && word_live))
                               && (!(check_time + 7'd1 >= window_start && check_time + 7'd1 < window_end
                                     && probe_tag_valid0 && probe_tag_dest0 == 2'd2) || read0_live)
                               && (!(check_time + 7'd1 >= window_start && check_time + 7'd1 < window_end
                                     && probe_tag_valid1 && probe_tag_dest1 == 2'd2) || read1_live)
                               && (!(window && pkt0_valid) || packet0_live)
                               && (!(window && pkt1_valid) || packet1_live));
        if (beat_read) begin
          h_pick_got:  assert ((check_time != read_time0 + 7'd1
                                || (probe_tag_valid0 && probe_tag_dest0 == 2'd2 && read0_beat == chosen_beat))
                               && (check_time != read_time1 + 7'd1
                                   || (probe_tag_valid1 && probe_tag_dest1 == 2'd2 && read1_beat == chosen_beat))
                               && (check_time != read_time0 + 7'd2 || (pkt0_valid && pkt0_beat == chosen_beat))
                               && (check_time != read_time1 + 7'd2 || (pkt1_valid && pkt1_beat == chosen_beat))
                               && (!(check_time > read_time0 + 7'd2) || got0)
                               && (!(check_time > read_time1 + 7'd2) || got1));
        end
      end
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
    r_drained:       assert (!(core_alone && fe_reset_core == 3'd2 && probe_admit_unit != 3'd0));
    r_fe_alone:      assert (!(fe_alone && core_down_fe == 2'd2 && ref_receiving));
  end
`endif

endmodule
