// Slot counter, slot tokens, admission, packet decode, status and the error-path clock enable.
module fde_cfg
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // SLOTS
  output logic [4:0]          slot_cycle,
  output tok_t [TOK_AGES-1:0] tok,

  // ADMISSION
  input  logic                adm_req,
  input  logic                adm_pkt,
  input  logic [7:0]          adm_header,
  output logic                adm_grant,
  input  logic                room_block,
  input  logic                room_packet,
  output logic [2:0]          reserve,
  output logic [4:0]          release_beats,
  input  logic                in_flush,      // core half of the input FIFO in reset
  input  logic                out_flush,     // core half of the output FIFO in reset

  // PACKET BEATS
  input  logic                pkt0_valid,
  input  logic [3:0]          pkt0_beat,
  input  logic [39:0]         pkt0_data,
  input  logic                pkt1_valid,
  input  logic [3:0]          pkt1_beat,
  input  logic [23:0]         pkt1_data,
  input  logic                frame_error,

  // DATAPATH SETTINGS
  output logic [63:0]         mask,
  output logic                page,
  output logic                ph_we,
  output logic                ph_half,
  output logic                ph_page,
  output logic [4:0]          ph_addr,
  output logic [27:0]         ph_wdata,
  output logic                tp_we,
  output logic [5:0]          tp_bin,
  output logic [45:0]         tp_wdata,

  // DATAPATH RESULTS
  input  logic                sym_valid,
  input  logic                sym_sob,
  input  logic [31:0]         sym_data,
  input  logic [3:0]          sym_slot,
  input  logic                sat_event,
  input  logic                upd_done,
  input  logic [3:0]          upd_slot,

  // OUTPUT FIFO WRITE
  output logic                ob_we,
  output logic [33:0]         ob_word,       // {status, sob, data}

  output logic                err_clk_en
);

  localparam logic [27:0] PHASE_ONE = 28'd4096;
  localparam logic [45:0] TAP_ONE   = 46'd1048576;

  // A flush is seen here in the cycle where it clears the read sequence. A unit is cancelled
  // while the flush can still clear one of its reads or a word on its way out: the last pair of
  // a block is loaded at S+34, and a packet beat is taken two cycles after its read.
  localparam int LAST_BLOCK   = 34;
  localparam int LAST_TAPS    = 17;
  localparam int LAST_PHASE   = 81;
  localparam int LAST_OTHER   = 2;

  function automatic logic adapting(input tok_t token);
    return token.blk & (token.step != 4'd0) & ~token.cancel;
  endfunction

  function automatic logic is_packet(input tok_t token, input logic [3:0] ptype);
    return token.pkt & (token.ptype == ptype);
  endfunction

  // SLOT COUNTER AND DEFAULT WRITES
  logic [31:0] slot_count;
  logic [7:0]  default_count;
  logic        defaults_done;
  logic        last_cycle;

  assign last_cycle    = slot_cycle == 5'd31;
  assign defaults_done = default_count[7];

  // The 128 default writes end in cycle 128 after the reset, so the counter starts one cycle
  // before a boundary to admit the first unit from cycle 129. Slot 0 starts in cycle 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle    <= 5'd31;
      slot_count    <= '1;
      default_count <= '0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
      if (last_cycle) begin
        slot_count <= slot_count + 32'd1;
      end
      if (!defaults_done) begin
        default_count <= default_count + 8'd1;
      end
    end
  end

  // ADMISSION RULES
  logic [3:0] req_type;
  logic       phase_recent;
  logic       settings_pending;
  logic       block_in_loop;
  logic       packet_ok;
  tok_t       new_token;

  assign req_type         = adm_header[7:4];
  assign phase_recent     = is_packet(tok[0], PKT_PHASE) | is_packet(tok[1], PKT_PHASE);
  assign settings_pending = is_packet(tok[0], PKT_SETTINGS);

  // a taps packet writes up to S+35, which the update of the block seven slots earlier reaches
  always_comb begin
    block_in_loop = 1'b0;
    for (int age = 0; age < 7; age++) begin
      block_in_loop = block_in_loop | tok[age].blk;
    end
  end

  assign packet_ok = room_packet & ~phase_recent
                   & ~(req_type == PKT_SETTINGS & settings_pending)
                   & ~(req_type == PKT_TAPS & block_in_loop);
  assign adm_grant = last_cycle & defaults_done & adm_req & (adm_pkt ? packet_ok : room_block);

  logic [3:0] step_code;
  logic [3:0] pending_step;

  always_comb begin
    new_token         = '0;
    new_token.blk     = adm_grant & ~adm_pkt;
    new_token.pkt     = adm_grant & adm_pkt;
    new_token.slot    = slot_count[3:0] + 4'd1;
    new_token.out_en  = adm_grant;
    if (adm_grant && adm_pkt) begin
      new_token.ptype   = req_type;
      new_token.phalf   = adm_header[3];
      new_token.commit  = adm_header[2];
      new_token.quarter = adm_header[3:2];
    end
    if (adm_grant && !adm_pkt) begin
      new_token.step = step_code;
    end
  end

  // TOKENS: CANCEL AND OUTPUT ENABLE
  logic in_flush_seen;
  logic out_flush_seen;
  logic in_flush_rise;
  logic out_flush_rise;
  tok_t [TOK_AGES-1:0] tok_now;
  logic [4:0] release_sum;

  assign in_flush_rise  = in_flush & ~in_flush_seen;
  assign out_flush_rise = out_flush & ~out_flush_seen;

  always_comb begin
    int offset;
    int last_read;
    release_sum = '0;
    for (int age = 0; age < TOK_AGES; age++) begin
      tok_now[age] = tok[age];
      offset = 32 * age + int'(slot_cycle);
      if (tok[age].blk) begin
        last_read = LAST_BLOCK;
      end else if (tok[age].ptype == PKT_TAPS) begin
        last_read = LAST_TAPS;
      end else if (tok[age].ptype == PKT_PHASE) begin
        last_read = LAST_PHASE;
      end else begin
        last_read = LAST_OTHER;
      end
      if (in_flush_rise && (tok[age].blk || tok[age].pkt) && !tok[age].cancel
          && offset <= last_read) begin
        tok_now[age].cancel = 1'b1;
        if (tok[age].out_en) begin
          release_sum = release_sum + (tok[age].blk ? 5'd6 : 5'd2);
        end
      end
      if (out_flush_rise) begin
        tok_now[age].out_en = 1'b0;
      end
    end
  end

  assign release_beats = release_sum;
  assign reserve       = (slot_cycle == 5'd0 && tok[0].out_en) ? (tok[0].blk ? 3'd6 : 3'd2) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok            <= '0;
      in_flush_seen  <= 1'b0;
      out_flush_seen <= 1'b0;
    end else begin
      in_flush_seen  <= in_flush;
      out_flush_seen <= out_flush;
      if (last_cycle) begin
        tok[0] <= new_token;
        for (int age = 1; age < TOK_AGES; age++) begin
          tok[age] <= tok_now[age-1];
        end
      end else begin
        tok <= tok_now;
      end
    end
  end

  // SETTINGS PACKET
  logic [63:0] mask_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_code    <= '0;
      pending_step <= '0;
      mask         <= '1;
      mask_shadow  <= '1;
    end else begin
      if (adm_grant && adm_pkt && req_type == PKT_SETTINGS) begin
        pending_step <= adm_header[3:0];
      end
      if (is_packet(tok[0], PKT_SETTINGS) && pkt0_valid && pkt0_beat == 4'd1) begin
        mask_shadow <= {pkt1_data, pkt0_data};
      end
      if (is_packet(tok[0], PKT_SETTINGS) && !tok[0].cancel && slot_cycle == 5'd8) begin
        step_code <= pending_step;
      end
      // new mask from S+54, inside the packet's per-bin window
      if (is_packet(tok[1], PKT_SETTINGS) && !tok[1].cancel && slot_cycle == 5'd21) begin
        mask <= mask_shadow;
      end
    end
  end

  // PHASE PACKET
  // Entry e of the half is written at S+53+e. Regfile 0 beat b is held at S+52+2b, so its
  // upper 12 bits are kept one cycle for entry 2b+1; regfile 1 beats are kept by parity.
  logic        phase_writing;
  tok_t        phase_token;
  logic [5:0]  phase_offset;
  logic [4:0]  phase_entry;
  logic [11:0] phase_hold0;
  logic [15:0] phase_hold1 [2];

  // registers loaded from S+52 (age 1, cycle 20) to S+83 (age 2, cycle 19)
  always_comb begin
    phase_writing = 1'b0;
    phase_token   = tok[1];
    phase_offset  = {1'b0, slot_cycle};
    if (is_packet(tok[1], PKT_PHASE) && slot_cycle >= 5'd20) begin
      phase_writing = 1'b1;
    end else if (is_packet(tok[2], PKT_PHASE) && slot_cycle <= 5'd19) begin
      phase_writing = 1'b1;
      phase_token   = tok[2];
      phase_offset  = {1'b1, slot_cycle};
    end
    phase_entry = 5'(phase_offset - 6'd20);
  end

  always_ff @(posedge clk) begin
    if (pkt1_valid) begin
      phase_hold1[pkt1_beat[0]] <= pkt1_data[15:0];
    end
    if (phase_writing && !phase_entry[0]) begin
      phase_hold0 <= pkt0_data[39:28];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page <= 1'b0;
    end else if (is_packet(tok[2], PKT_PHASE) && tok[2].commit && !tok[2].cancel
                 && slot_cycle == 5'd19) begin
      // new page from S+84, after the last possible cancel
      page <= ~page;
    end
  end

  // TAPS PACKET
  // All 16 taps are read before the first is written, so a cancel never leaves a partial quarter.
  logic [45:0] tap_buffer [16];
  logic        tap_fill;
  logic        tap_slot;
  tok_t        tap_token;
  logic [3:0]  tap_index;

  assign tap_fill = is_packet(tok[0], PKT_TAPS) & pkt0_valid;

  always_comb begin
    tap_slot  = 1'b0;
    tap_token = tok[0];
    tap_index = 4'(slot_cycle - 5'd19);
    if (is_packet(tok[0], PKT_TAPS) && slot_cycle >= 5'd19) begin
      tap_slot = 1'b1;
    end else if (is_packet(tok[1], PKT_TAPS) && slot_cycle <= 5'd2) begin
      tap_slot  = 1'b1;
      tap_token = tok[1];
      tap_index = 4'(slot_cycle + 5'd13);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_fill || tap_slot) begin
      for (int i = 0; i < 15; i++) begin
        tap_buffer[i] <= tap_buffer[i+1];
      end
      tap_buffer[15] <= {pkt1_data[5:0], pkt0_data};
    end
  end

  // TABLE WRITE PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_we <= 1'b0;
      tp_we <= 1'b0;
    end else begin
      ph_we <= ~defaults_done | (phase_writing & ~phase_token.cancel);
      tp_we <= (~defaults_done & ~default_count[6]) | (tap_slot & ~tap_token.cancel);
    end
  end

  always_ff @(posedge clk) begin
    if (!defaults_done) begin
      ph_half  <= default_count[6];
      ph_page  <= default_count[5];
      ph_addr  <= default_count[4:0];
      ph_wdata <= PHASE_ONE;
      tp_bin   <= default_count[5:0];
      tp_wdata <= TAP_ONE;
    end else begin
      ph_half  <= phase_token.phalf;
      ph_page  <= ~page;
      ph_addr  <= phase_entry;
      ph_wdata <= phase_entry[0] ? {phase_hold1[phase_entry[1]], phase_hold0} : pkt0_data[27:0];
      tp_bin   <= {tap_token.quarter, tap_index};
      tp_wdata <= tap_buffer[0];
    end
  end

  // STATUS FLAGS, COUNTS AND LOOP LATENCY
  logic        sat_flag;
  logic        fifo_flag;
  logic        bad_flag;
  logic [7:0]  packet_count;
  logic [15:0] loop_latency;
  logic        bad_event;
  logic        message_first;
  logic        message_second;
  logic        status_clear;
  logic        bad_type;
  logic [3:0]  latency_age;

  assign bad_type = (tok[5].ptype == 4'd0) | (tok[5].ptype > PKT_STATUS);
  assign bad_event = tok[0].pkt & ~tok[0].cancel & (slot_cycle == 5'd8)
                   & ((tok[0].ptype == 4'd0) | (tok[0].ptype > PKT_STATUS));
  assign message_first  = tok[5].pkt & ~tok[5].cancel & (slot_cycle == 5'(phase_at(OFS_STATUS)));
  assign message_second = tok[5].pkt & ~tok[5].cancel & (slot_cycle == 5'(phase_at(OFS_STATUS) + 1));
  // A message that the output dropped does not clear the flags. For a status packet phalf holds
  // header bit [75], which keeps the flags.
  assign status_clear   = message_first & tok[5].out_en & (tok[5].ptype == PKT_STATUS) & ~tok[5].phalf;
  assign latency_age    = slot_count[3:0] - upd_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_flag     <= 1'b0;
      fifo_flag    <= 1'b0;
      bad_flag     <= 1'b0;
      packet_count <= '0;
      loop_latency <= '0;
    end else begin
      sat_flag  <= (sat_flag & ~status_clear) | sat_event;
      fifo_flag <= (fifo_flag & ~status_clear) | frame_error;
      bad_flag  <= (bad_flag & ~status_clear) | bad_event;
      if (message_first) begin
        packet_count <= packet_count + 8'd1;
      end
      if (upd_done) begin
        loop_latency <= {7'd0, latency_age, slot_cycle};
      end
    end
  end

  // OUTPUT MERGE
  logic        sym_valid_q;
  logic        sym_sob_q;
  logic [31:0] sym_data_q;
  logic [3:0]  sym_slot_q;
  logic        sym_keep;
  logic [31:0] status_word0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    sym_sob_q  <= sym_sob;
    sym_data_q <= sym_data;
    sym_slot_q <= sym_slot;
  end

  // beats of a block fall between S+147 and S+183 here, so its token is at age 4 or 5
  assign sym_keep = sym_valid_q
                  & ((tok[4].blk & (tok[4].slot == sym_slot_q) & ~tok[4].cancel & tok[4].out_en)
                   | (tok[5].blk & (tok[5].slot == sym_slot_q) & ~tok[5].cancel & tok[5].out_en));

  assign status_word0 = {tok[5].ptype, bad_type, sat_flag, fifo_flag, bad_flag,
                         packet_count + 8'd1, loop_latency};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_we <= 1'b0;
    end else begin
      ob_we <= ((message_first | message_second) & tok[5].out_en) | sym_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (message_first) begin
      ob_word <= {2'b11, status_word0};
    end else if (message_second) begin
      ob_word <= {2'b10, slot_count - 32'd5};  // word 1 is written five slots after the packet's own
    end else begin
      ob_word <= {1'b0, sym_sob_q, sym_data_q};
    end
  end

  // ERROR-PATH CLOCK ENABLE
  // Changed only at slot boundaries so that the error path stops for whole slots. It covers
  // adapting blocks up to age 7 (last tap write at S+252) and the tap writes of a taps packet.
  logic gate_next;

  always_comb begin
    gate_next = adapting(new_token) | is_packet(new_token, PKT_TAPS) | is_packet(tok_now[0], PKT_TAPS);
    for (int age = 0; age < 7; age++) begin
      gate_next = gate_next | adapting(tok_now[age]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_clk_en <= 1'b1;
    end else if (last_cycle) begin
      err_clk_en <= ~defaults_done | gate_next;
    end
  end

endmodule
