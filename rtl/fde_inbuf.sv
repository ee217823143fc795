// Input FIFO of four units over two regfiles, with fe-side framing and the core-side read order.
module fde_inbuf
  import fde_pkg::*;
(
  // FE SIDE
  input  logic        fe_clk,
  input  logic        fe_rst_n,       // input FIFO reset on fe_clk, clears asynchronously
  input  logic        scan_en,        // holds both regfiles closed
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sob,
  input  logic        in_pkt,
  input  logic [79:0] in_data,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,          // input FIFO reset on the core clock, clears asynchronously
  input  logic [4:0]  slot_cycle,
  output logic        adm_req,        // the next unit is whole and its beat 0 has been read
  output logic        adm_pkt,
  output logic [7:0]  adm_header,     // in_data[79:72] of beat 0
  input  logic        adm_grant,      // only in the cycle with slot_cycle == 31
  output logic        fft_in_valid,
  output logic        fft_in_first,
  output logic [19:0] fft_in_x0,
  output logic [19:0] fft_in_x1,
  output logic        pkt0_valid,     // packet beat read from regfile 0 (in_data[39:0])
  output logic [3:0]  pkt0_beat,
  output logic [39:0] pkt0_data,
  output logic        pkt1_valid,     // packet beat read from regfile 1 (in_data[63:40])
  output logic [3:0]  pkt1_beat,
  output logic [23:0] pkt1_data,
  output logic        frame_error     // one cycle per framing error seen on the fe side
);

  localparam logic [1:0] KIND_BLOCK    = 2'd0;
  localparam logic [1:0] KIND_SETTINGS = 2'd1;
  localparam logic [1:0] KIND_TAPS     = 2'd2;
  localparam logic [1:0] KIND_OTHER    = 2'd3;

  localparam logic [1:0] DEST_LOW  = 2'd0;
  localparam logic [1:0] DEST_HIGH = 2'd1;
  localparam logic [1:0] DEST_PKT  = 2'd2;
  localparam logic [1:0] DEST_PEEK = 2'd3;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    logic [2:0] value;
    value[2] = gray[2];
    value[1] = gray[2] ^ gray[1];
    value[0] = gray[2] ^ gray[1] ^ gray[0];
    return value;
  endfunction

  // FE SIDE: CAPTURE AND FRAMING
  logic [2:0]  write_unit;            // units committed, binary
  logic [2:0]  write_gray;
  logic [2:0]  read_gray;             // from the core side
  logic [2:0]  read_gray_fe;
  logic [2:0]  read_unit_fe;
  logic        receiving;
  logic [3:0]  beat_count;
  logic        error_toggle;
  logic        transfer;
  logic        space_now;
  logic        space_after;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data0;
  logic [63:0] write_data1;

  sync_cell #(.WIDTH(3)) u_read_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (read_gray),
    .q     (read_gray_fe)
  );

  assign read_unit_fe = from_gray(read_gray_fe);
  assign space_now    = (write_unit - read_unit_fe) != 3'd4;
  assign space_after  = (write_unit + 3'd1 - read_unit_fe) != 3'd4;
  assign transfer     = in_valid & in_ready;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_ready     <= 1'b0;
      receiving    <= 1'b0;
      beat_count   <= '0;
      write_unit   <= '0;
      write_gray   <= '0;
      error_toggle <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= transfer & (in_sob | receiving);
      write_gray   <= to_gray(write_unit);

      if (transfer && in_sob) begin
        receiving  <= 1'b1;
        beat_count <= 4'd1;
        if (receiving) begin
          error_toggle <= ~error_toggle;
        end
      end else if (transfer && receiving) begin
        beat_count <= beat_count + 4'd1;
        if (beat_count == 4'd15) begin
          receiving  <= 1'b0;
          write_unit <= write_unit + 3'd1;
        end
      end else if (transfer) begin
        error_toggle <= ~error_toggle;
      end

      // once a unit has started, ready holds until its 16th beat
      if (transfer && in_sob) begin
        in_ready <= 1'b1;
      end else if (transfer && receiving && beat_count == 4'd15) begin
        in_ready <= space_after;
      end else begin
        in_ready <= receiving | space_now;
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    if (transfer) begin
      write_address <= {write_unit[1:0], in_sob ? 4'd0 : beat_count};
      write_data0   <= {15'd0, in_sob ? in_data[79:72] : 8'd0, in_sob & in_pkt, in_data[39:0]};
      write_data1   <= {24'd0, in_data[79:40]};
    end
  end

  // REGFILES
  logic        read0;
  logic        read1;
  logic [1:0]  read_unit0;
  logic [1:0]  read_unit1;
  logic [3:0]  read_beat0;
  logic [3:0]  read_beat1;
  logic [1:0]  read_dest0;
  logic [1:0]  read_dest1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;

  sram_rf64x64 u_regfile0 (
    .scan_en (scan_en),
    .wclk    (fe_clk),
    .we      (write_enable),
    .waddr   (write_address),
    .wdata   (write_data0),
    .rclk    (clk),
    .re      (read0),
    .raddr   ({read_unit0, read_beat0}),
    .rdata   (read_data0)
  );

  sram_rf64x64 u_regfile1 (
    .scan_en (scan_en),
    .wclk    (fe_clk),
    .we      (write_enable),
    .waddr   (write_address),
    .wdata   (write_data1),
    .rclk    (clk),
    .re      (read1),
    .raddr   ({read_unit1, read_beat1}),
    .rdata   (read_data1)
  );

  // CORE SIDE: POINTERS
  logic [2:0] write_gray_core;
  logic [2:0] write_unit_core;
  logic [2:0] admit_unit;             // next unit to admit
  logic [2:0] head_unit;              // oldest unit not yet freed
  logic [3:0] unit_done;
  logic [3:0] done_set;
  logic [3:0] done_clear;
  logic       available;
  logic       error_sync;
  logic       error_seen;

  sync_cell #(.WIDTH(3)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_cell #(.WIDTH(1)) u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle),
    .q     (error_sync)
  );

  assign write_unit_core = from_gray(write_gray_core);
  assign available       = write_unit_core != admit_unit;

  // CORE SIDE: READ SCHEDULE
  logic       peeked;
  logic       peek_pending;
  logic       peek_issue;
  logic       current_valid;
  logic [1:0] current_kind;
  logic [1:0] current_unit;
  logic       phase_active;
  logic [1:0] phase_age;
  logic [1:0] phase_unit;
  logic       phase_window;
  logic [4:0] phase_step;             // offset from S + 48 inside the phase window
  logic       last_cycle;

  assign last_cycle   = slot_cycle == 5'd31;
  assign phase_step   = {~slot_cycle[4], slot_cycle[3:0]};
  assign phase_window = phase_active
                      & ((phase_age == 2'd1 & slot_cycle[4]) | (phase_age == 2'd2 & ~slot_cycle[4]));

  // Block beats k and k+8 leave regfile 0 at S+4k and S+4k+1 and regfile 1 two cycles later,
  // phase beats use the other half of the cycles, and the peek of the next unit takes any idle
  // cycle of regfile 0.
  always_comb begin
    read0      = 1'b0;
    read1      = 1'b0;
    read_unit0 = current_unit;
    read_unit1 = current_unit;
    read_beat0 = '0;
    read_beat1 = '0;
    read_dest0 = DEST_PKT;
    read_dest1 = DEST_PKT;

    if (current_valid) begin
      case (current_kind)
        KIND_BLOCK: begin
          if (!slot_cycle[1]) begin
            read0      = 1'b1;
            read_beat0 = {slot_cycle[0], slot_cycle[4:2]};
            read_dest0 = slot_cycle[0] ? DEST_HIGH : DEST_LOW;
          end else begin
            read1      = 1'b1;
            read_beat1 = {slot_cycle[0], slot_cycle[4:2]};
            read_dest1 = slot_cycle[0] ? DEST_HIGH : DEST_LOW;
          end
        end
        KIND_SETTINGS: begin
          if (slot_cycle == 5'd0) begin
            read0      = 1'b1;
            read1      = 1'b1;
            read_beat0 = 4'd1;
            read_beat1 = 4'd1;
          end
        end
        KIND_TAPS: begin
          if (!slot_cycle[4]) begin
            read0      = 1'b1;
            read1      = 1'b1;
            read_beat0 = slot_cycle[3:0];
            read_beat1 = slot_cycle[3:0];
          end
        end
        default: begin
        end
      endcase
    end

    if (phase_window) begin
      if (phase_step[1]) begin
        read0      = 1'b1;
        read_unit0 = phase_unit;
        read_beat0 = {phase_step[4:2], phase_step[0]};
        read_dest0 = DEST_PKT;
      end else begin
        read1      = 1'b1;
        read_unit1 = phase_unit;
        read_beat1 = {phase_step[4:2], phase_step[0]};
        read_dest1 = DEST_PKT;
      end
    end

    peek_issue = ~read0 & ~peeked & ~peek_pending & available & (slot_cycle <= 5'd29);
    if (peek_issue) begin
      read0      = 1'b1;
      read_unit0 = admit_unit[1:0];
      read_beat0 = 4'd0;
      read_dest0 = DEST_PEEK;
    end
  end

  // units leave in order once their last read has been issued
  always_comb begin
    done_set = '0;
    if (current_valid) begin
      case (current_kind)
        KIND_BLOCK:    done_set[current_unit] = last_cycle;
        KIND_TAPS:     done_set[current_unit] = slot_cycle == 5'd15;
        default:       done_set[current_unit] = slot_cycle == 5'd0;
      endcase
    end
    if (phase_active && phase_age == 2'd2 && slot_cycle == 5'd15) begin
      done_set[phase_unit] = 1'b1;
    end
    done_clear = '0;
    done_clear[head_unit[1:0]] = unit_done[head_unit[1:0]];
  end

  // CORE SIDE: SEQUENCE STATE
  logic       tag_valid0;
  logic       tag_valid1;
  logic [1:0] tag_dest0;
  logic [1:0] tag_dest1;
  logic [3:0] tag_beat0;
  logic [3:0] tag_beat1;
  logic       pair_valid1;
  logic       pair_valid2;
  logic       pair_valid3;
  logic [4:0] pair_index1;
  logic [4:0] pair_index2;
  logic [4:0] pair_index3;
  logic       grant;

  assign grant = last_cycle & adm_grant & peeked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_unit    <= '0;
      head_unit     <= '0;
      read_gray     <= '0;
      unit_done     <= '0;
      peeked        <= 1'b0;
      peek_pending  <= 1'b0;
      current_valid <= 1'b0;
      current_kind  <= KIND_OTHER;
      current_unit  <= '0;
      phase_active  <= 1'b0;
      phase_age     <= '0;
      phase_unit    <= '0;
      tag_valid0    <= 1'b0;
      tag_valid1    <= 1'b0;
      tag_dest0     <= '0;
      tag_dest1     <= '0;
      tag_beat0     <= '0;
      tag_beat1     <= '0;
      pkt0_valid    <= 1'b0;
      pkt1_valid    <= 1'b0;
      pair_valid1   <= 1'b0;
      pair_valid2   <= 1'b0;
      pair_valid3   <= 1'b0;
      pair_index1   <= '0;
      pair_index2   <= '0;
      pair_index3   <= '0;
      fft_in_valid  <= 1'b0;
      fft_in_first  <= 1'b0;
      error_seen    <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      error_seen  <= error_sync;
      frame_error <= error_sync ^ error_seen;

      tag_valid0 <= read0;
      tag_valid1 <= read1;
      tag_dest0  <= read_dest0;
      tag_dest1  <= read_dest1;
      tag_beat0  <= read_beat0;
      tag_beat1  <= read_beat1;
      pkt0_valid <= tag_valid0 & (tag_dest0 == DEST_PKT);
      pkt1_valid <= tag_valid1 & (tag_dest1 == DEST_PKT);

      // peek of the next unit
      if (peek_issue) begin
        peek_pending <= 1'b1;
      end
      if (tag_valid0 && tag_dest0 == DEST_PEEK) begin
        peek_pending <= 1'b0;
        peeked       <= 1'b1;
      end

      // admission at the slot boundary
      if (last_cycle) begin
        current_valid <= grant & ~(adm_pkt & adm_header[7:4] == PKT_PHASE);
        if (grant) begin
          admit_unit   <= admit_unit + 3'd1;
          peeked       <= 1'b0;
          current_unit <= admit_unit[1:0];
          if (!adm_pkt) begin
            current_kind <= KIND_BLOCK;
          end else if (adm_header[7:4] == PKT_SETTINGS) begin
            current_kind <= KIND_SETTINGS;
          end else if (adm_header[7:4] == PKT_TAPS) begin
            current_kind <= KIND_TAPS;
          end else begin
            current_kind <= KIND_OTHER;
          end
        end
        if (grant && adm_pkt && adm_header[7:4] == PKT_PHASE) begin
          phase_active <= 1'b1;
          phase_age    <= '0;
          phase_unit   <= admit_unit[1:0];
        end else if (phase_active) begin
          phase_age <= phase_age + 2'd1;
        end
      end
      if (phase_active && phase_age == 2'd2 && slot_cycle == 5'd15) begin
        phase_active <= 1'b0;
      end

      // freeing
      unit_done <= (unit_done | done_set) & ~done_clear;
      if (unit_done[head_unit[1:0]]) begin
        head_unit <= head_unit + 3'd1;
      end
      read_gray <= to_gray(head_unit);

      // pair ordering: pair n leaves at S + 4 + n
      pair_valid1  <= current_valid & (current_kind == KIND_BLOCK);
      pair_index1  <= slot_cycle;
      pair_valid2  <= pair_valid1;
      pair_index2  <= pair_index1;
      pair_valid3  <= pair_valid2;
      pair_index3  <= pair_index2;
      fft_in_valid <= pair_valid3;
      fft_in_first <= pair_valid3 & (pair_index3 == 5'd0);
    end
  end

  assign adm_req = peeked;

  // CORE SIDE: CAPTURE OF REGFILE WORDS
  logic [39:0] block_low0;
  logic [39:0] block_high0;
  logic [39:0] block_low1;
  logic [39:0] block_high1;

  always_ff @(posedge clk) begin
    if (tag_valid0) begin
      case (tag_dest0)
        DEST_LOW:  block_low0 <= read_data0[39:0];
        DEST_HIGH: block_high0 <= read_data0[39:0];
        DEST_PKT: begin
          pkt0_data <= read_data0[39:0];
          pkt0_beat <= tag_beat0;
        end
        default: begin
          adm_pkt    <= read_data0[40];
          adm_header <= read_data0[48:41];
        end
      endcase
    end
    if (tag_valid1) begin
      case (tag_dest1)
        DEST_LOW:  block_low1 <= read_data1[39:0];
        DEST_HIGH: block_high1 <= read_data1[39:0];
        default: begin
          pkt1_data <= read_data1[23:0];
          pkt1_beat <= tag_beat1;
        end
      endcase
    end
    if (pair_valid3) begin
      case (pair_index3[1:0])
        2'd0: begin
          fft_in_x0 <= block_low0[19:0];
          fft_in_x1 <= block_high0[19:0];
        end
        2'd1: begin
          fft_in_x0 <= block_low0[39:20];
          fft_in_x1 <= block_high0[39:20];
        end
        2'd2: begin
          fft_in_x0 <= block_low1[19:0];
          fft_in_x1 <= block_high1[19:0];
        end
        default: begin
          fft_in_x0 <= block_low1[39:20];
          fft_in_x1 <= block_high1[39:20];
        end
      endcase
    end
  end

endmodule
