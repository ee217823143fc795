// Block LMS tap update: reads U and tap copy B, writes both tap copies.
module fde_lms
  import fde_pkg::*;
(
  input  logic                clk,          // tap copy B macros
  input  logic                clk_err,      // update logic
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [4:0]          slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic [31:0]         e0,           // E[r5(m)] at S + 213 + m, {im, re}
  input  logic [31:0]         e1,           // E[r5(m)+32]
  output logic                spec_rd,
  output logic                spec_rbank,
  output logic [6:0]          spec_raddr,
  input  logic [31:0]         spec_rdata0,  // U of the bin read in the previous cycle
  input  logic [31:0]         spec_rdata1,
  input  logic [1:0]          tap_we,       // tap copy B write, one enable per half
  input  logic [4:0]          tap_waddr,
  input  logic [45:0]         tap_wdata0,
  input  logic [45:0]         tap_wdata1,
  output logic                upd_we,       // tap write of both halves at S + 221 + m
  output logic [4:0]          upd_addr,
  output logic [45:0]         upd_w0,
  output logic [45:0]         upd_w1,
  output logic                upd_done,
  output logic [3:0]          upd_slot,
  output logic                upd_clip
);

  localparam int AGE = age_at(OFS_EFFT_OUT);
  localparam int PHASE = phase_at(OFS_EFFT_OUT);

  // BLOCK AND PAIR OF THIS CYCLE
  // Every term that starts a read, a write or a status event comes straight from the tokens,
  // which run on the core clock: the error-path clock stops while no adapting block that is not
  // cancelled is in flight, so no state of this clock is read when it starts again. A token's
  // cancel bit is final from S + 81, before the update starts.
  tok_t       block;
  logic [4:0] m;
  logic       go;

  assign block = (slot_cycle >= 5'(PHASE)) ? tok[AGE] : tok[AGE+1];
  assign m     = slot_cycle - 5'(PHASE);
  assign go    = block.blk && (block.step != 4'd0) && !block.cancel;

  // SPECTRA READ: pair parity selects the bank
  assign spec_rd    = go;
  assign spec_rbank = m[0];
  assign spec_raddr = {block.slot[2:0], m[4:1]};

  // CONTROL ALONG THE PIPELINE: go, pair, step code, block slot
  logic [13:0] ctrl0;
  logic [13:0] ctrl4;   // S + 217, tap copy B read
  logic [13:0] ctrl5;   // S + 218, shift
  logic [13:0] ctrl7;   // S + 220, saturation
  logic [13:0] ctrl8;   // S + 221, tap write

  assign ctrl0 = {go, m, block.step, block.slot};

  fde_delay #(.W(14), .D(4), .RESET(1'b1)) u_ctrl4 (
    .clk   (clk_err),
    .rst_n (rst_n),
    .din   (ctrl0),
    .dout  (ctrl4)
  );

  fde_delay #(.W(14), .D(1), .RESET(1'b1)) u_ctrl5 (
    .clk   (clk_err),
    .rst_n (rst_n),
    .din   (ctrl4),
    .dout  (ctrl5)
  );

  fde_delay #(.W(14), .D(2), .RESET(1'b1)) u_ctrl7 (
    .clk   (clk_err),
    .rst_n (rst_n),
    .din   (ctrl5),
    .dout  (ctrl7)
  );

  fde_delay #(.W(14), .D(1), .RESET(1'b1)) u_ctrl8 (
    .clk   (clk_err),
    .rst_n (rst_n),
    .din   (ctrl7),
    .dout  (ctrl8)
  );

  // ALIGN E WITH U
  logic [31:0] e_q [2];
  logic [31:0] u_q [2];

  fde_delay #(.W(64), .D(2)) u_e (
    .clk   (clk_err),
    .rst_n (1'b1),
    .din   ({e1, e0}),
    .dout  ({e_q[1], e_q[0]})
  );

  always_ff @(posedge clk_err) begin
    u_q[0] <= spec_rdata0;
    u_q[1] <= spec_rdata1;
  end

  // TAP COPY B, read four cycles into the update
  localparam int RD_AGE = age_at(OFS_EFFT_OUT + 4);
  localparam int RD_PHASE = phase_at(OFS_EFFT_OUT + 4);

  tok_t        rd_block;
  logic        rd;
  logic [4:0]  rd_bin;
  logic [45:0] tap_rdata [2];
  logic [45:0] tap_wdata [2];
  logic [45:0] w_q [2];

  // qualified like the tap write below
  assign rd_block     = (slot_cycle >= 5'(RD_PHASE)) ? tok[RD_AGE] : tok[RD_AGE+1];
  assign rd           = ctrl4[13] && rd_block.blk && (rd_block.step != 4'd0) && !rd_block.cancel;
  assign rd_bin       = {ctrl4[8], ctrl4[9], ctrl4[10], ctrl4[11], ctrl4[12]};
  assign tap_wdata[0] = tap_wdata0;
  assign tap_wdata[1] = tap_wdata1;

  for (genvar h = 0; h < 2; h++) begin : g_tap
    sram_rf32x46 #(.SAME_CLOCK(1'b1)) u_tap (
      .scan_en (scan_en),
      .wclk    (clk),
      .we      (tap_we[h]),
      .waddr   (tap_waddr),
      .wdata   (tap_wdata[h]),
      .rclk    (clk),
      .re      (rd),
      .raddr   (rd_bin),
      .rdata   (tap_rdata[h])
    );
  end

  always_ff @(posedge clk_err) begin
    w_q[0] <= tap_rdata[0];
    w_q[1] <= tap_rdata[1];
  end

  // UPDATE PER HALF: W - rnd(conj(U) E, 20 - c), saturated to 23 bits
  logic [4:0]  shift_round;
  logic [4:0]  shift_apply;
  logic [45:0] w_new_q [2];
  logic [3:0]  clips;

  assign shift_round = 5'd20 - {1'b0, ctrl4[7:4]};
  assign shift_apply = 5'd20 - {1'b0, ctrl5[7:4]};

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [32:0] q_re;
    logic signed [32:0] q_im;
    logic signed [33:0] biased_re_q;
    logic signed [33:0] biased_im_q;
    logic signed [33:0] shifted_re;
    logic signed [33:0] shifted_im;
    logic signed [27:0] step_re_q;
    logic signed [27:0] step_im_q;
    logic signed [28:0] raw_re_q;
    logic signed [28:0] raw_im_q;
    logic signed [22:0] w_re;
    logic signed [22:0] w_im;

    fde_cmul #(.AW(16), .BW(16), .CONJ_B(1'b1)) u_cmul (
      .clk  (clk_err),
      .a_re (e_q[h][15:0]),
      .a_im (e_q[h][31:16]),
      .b_re (u_q[h][15:0]),
      .b_im (u_q[h][31:16]),
      .p_re (q_re),
      .p_im (q_im)
    );

    // The product is below 2^31 in magnitude and the shift at least 5, so 28 bits hold the step.
    assign shifted_re = biased_re_q >>> shift_apply;
    assign shifted_im = biased_im_q >>> shift_apply;

    always_ff @(posedge clk_err) begin
      biased_re_q <= 34'(q_re) + (34'sd1 <<< (shift_round - 5'd1));
      biased_im_q <= 34'(q_im) + (34'sd1 <<< (shift_round - 5'd1));
      step_re_q   <= shifted_re[27:0];
      step_im_q   <= shifted_im[27:0];
      raw_re_q    <= 29'(signed'(w_q[h][22:0])) - 29'(step_re_q);
      raw_im_q    <= 29'(signed'(w_q[h][45:23])) - 29'(step_im_q);
    end

    fde_rndsat #(.IW(29), .SHIFT(0), .OW(23)) u_sat_re (.din(raw_re_q), .dout(w_re), .clip(clips[2*h]));
    fde_rndsat #(.IW(29), .SHIFT(0), .OW(23)) u_sat_im (.din(raw_im_q), .dout(w_im), .clip(clips[2*h+1]));

    always_ff @(posedge clk_err) begin
      w_new_q[h] <= {w_im, w_re};
    end
  end

  // TAP WRITE AND STATUS
  // The outputs are qualified by the tokens of the write window, because the update
  // flops miss the core reset whenever the error-path clock is stopped during it, and hold
  // whatever they had when it stopped.
  localparam int WR_AGE = age_at(OFS_TAP_WR);
  localparam int WR_PHASE = phase_at(OFS_TAP_WR);

  tok_t wr_block;
  logic due;

  assign wr_block = (slot_cycle >= 5'(WR_PHASE)) ? tok[WR_AGE] : tok[WR_AGE+1];
  assign due      = wr_block.blk && (wr_block.step != 4'd0) && !wr_block.cancel;

  logic upd_clip_q;

  always_ff @(posedge clk_err) begin
    if (!rst_n) begin
      upd_clip_q <= 1'b0;
    end else begin
      upd_clip_q <= ctrl7[13] && (|clips);
    end
  end

  assign upd_we   = ctrl8[13] && due;
  assign upd_addr = {ctrl8[8], ctrl8[9], ctrl8[10], ctrl8[11], ctrl8[12]};
  assign upd_w0   = w_new_q[0];
  assign upd_w1   = w_new_q[1];
  assign upd_done = ctrl8[13] && due && (ctrl8[12:8] == 5'd31);
  assign upd_slot = ctrl8[3:0];
  assign upd_clip = upd_clip_q && due;

endmodule
