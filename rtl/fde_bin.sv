// Per-bin stage: phase, mask and tap of every bin, spectra writes for the tap update.
module fde_bin
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [4:0]          slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic [31:0]         x0,           // X[r5(m)] at R + m, {im, re}
  input  logic [31:0]         x1,           // X[r5(m)+32]
  input  logic [63:0]         mask,
  input  logic                page,
  input  logic                ph_we,
  input  logic                ph_half,
  input  logic                ph_page,
  input  logic [4:0]          ph_addr,
  input  logic [27:0]         ph_wdata,
  input  logic [1:0]          tap_we,       // tap copy A write, one enable per half
  input  logic [4:0]          tap_waddr,
  input  logic [45:0]         tap_wdata0,
  input  logic [45:0]         tap_wdata1,
  input  logic                spec_rd,      // spectra read for the update, both halves
  input  logic                spec_rbank,
  input  logic [6:0]          spec_raddr,
  output logic [31:0]         spec_rdata0,  // U of the bin read in the previous cycle
  output logic [31:0]         spec_rdata1,
  output logic                z_valid,
  output logic                z_first,
  output logic [31:0]         z0,           // Z[r5(m)] at R + 8 + m
  output logic [31:0]         z1
);

  localparam int AGE = age_at(OFS_BIN);
  localparam int PHASE = phase_at(OFS_BIN);

  // BLOCK AND PAIR OF THIS CYCLE
  tok_t       block;
  logic [4:0] m;
  logic [4:0] bin;
  logic       valid;

  assign block = (slot_cycle >= 5'(PHASE)) ? tok[AGE] : tok[AGE+1];
  assign m     = slot_cycle - 5'(PHASE);
  assign bin   = {m[0], m[1], m[2], m[3], m[4]};
  assign valid = block.blk;

  // PHASE TABLE, one macro per half
  logic [27:0] phase_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : g_phase
    sram_sp64x28 u_phase (
      .clk     (clk),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .rd_req  (valid),
      .rd_addr ({page, bin}),
      .wr_req  (ph_we && (ph_half == 1'(h))),
      .wr_addr ({ph_page, ph_addr}),
      .wdata   (ph_wdata),
      .rdata   (phase_rdata[h])
    );
  end

  // TAP COPY A, one macro per half
  logic [45:0] tap_rdata [2];
  logic [45:0] tap_wdata [2];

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
      .re      (valid),
      .raddr   (bin),
      .rdata   (tap_rdata[h])
    );
  end

  // CONTROL ALONG THE PIPELINE: valid, first, pair, block slot, mask bits
  logic [11:0] ctrl_in;
  logic [11:0] ctrl_read;    // R + 2, macro data registered
  logic [11:0] ctrl_round;   // R + 4, U rounded
  logic [11:0] ctrl_u;       // R + 5, U registered
  logic [11:0] ctrl_z;       // R + 8, Z registered

  assign ctrl_in = {valid, m == 5'd0, m, block.slot[2:0], mask[{1'b1, bin}], mask[{1'b0, bin}]};

  fde_delay #(.W(12), .D(2), .RESET(1'b1)) u_ctrl_read (
    .clk   (clk),
    .rst_n (rst_n),
    .din   (ctrl_in),
    .dout  (ctrl_read)
  );

  fde_delay #(.W(12), .D(2), .RESET(1'b1)) u_ctrl_round (
    .clk   (clk),
    .rst_n (rst_n),
    .din   (ctrl_read),
    .dout  (ctrl_round)
  );

  fde_delay #(.W(12), .D(1), .RESET(1'b1)) u_ctrl_u (
    .clk   (clk),
    .rst_n (rst_n),
    .din   (ctrl_round),
    .dout  (ctrl_u)
  );

  fde_delay #(.W(12), .D(3), .RESET(1'b1)) u_ctrl_z (
    .clk   (clk),
    .rst_n (rst_n),
    .din   (ctrl_u),
    .dout  (ctrl_z)
  );

  // ALIGN THE SPECTRUM WITH THE MACRO DATA
  logic [31:0] x_q [2];

  fde_delay #(.W(64), .D(2)) u_x (
    .clk   (clk),
    .rst_n (1'b1),
    .din   ({x1, x0}),
    .dout  ({x_q[1], x_q[0]})
  );

  // REGISTER THE MACRO OUTPUTS
  logic [27:0] phase_q [2];
  logic [31:0] tap_q [2];    // floor(W / 2^7), {im, re}
  logic [31:0] tap_u [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      phase_q[h] <= phase_rdata[h];
      tap_q[h]   <= {tap_rdata[h][45:30], tap_rdata[h][22:7]};
    end
  end

  fde_delay #(.W(64), .D(3)) u_tap_align (
    .clk   (clk),
    .rst_n (1'b1),
    .din   ({tap_q[1], tap_q[0]}),
    .dout  ({tap_u[1], tap_u[0]})
  );

  // U AND Z PER HALF
  logic [31:0] u_q [2];
  logic [31:0] z_q [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [30:0] xp_re;
    logic signed [30:0] xp_im;
    logic signed [15:0] u_re;
    logic signed [15:0] u_im;
    logic signed [32:0] uw_re;
    logic signed [32:0] uw_im;
    logic signed [15:0] z_re;
    logic signed [15:0] z_im;

    fde_cmul #(.AW(16), .BW(14)) u_phase_mul (
      .clk  (clk),
      .a_re (x_q[h][15:0]),
      .a_im (x_q[h][31:16]),
      .b_re (phase_q[h][13:0]),
      .b_im (phase_q[h][27:14]),
      .p_re (xp_re),
      .p_im (xp_im)
    );

    fde_rndsat #(.IW(31), .SHIFT(12), .OW(16)) u_u_re (.din(xp_re), .dout(u_re), .clip());
    fde_rndsat #(.IW(31), .SHIFT(12), .OW(16)) u_u_im (.din(xp_im), .dout(u_im), .clip());

    // masked bins pass zero
    always_ff @(posedge clk) begin
      if (ctrl_round[h]) begin
        u_q[h] <= {u_im, u_re};
      end else begin
        u_q[h] <= '0;
      end
    end

    fde_cmul #(.AW(16), .BW(16)) u_tap_mul (
      .clk  (clk),
      .a_re (u_q[h][15:0]),
      .a_im (u_q[h][31:16]),
      .b_re (tap_u[h][15:0]),
      .b_im (tap_u[h][31:16]),
      .p_re (uw_re),
      .p_im (uw_im)
    );

    fde_rndsat #(.IW(33), .SHIFT(13), .OW(16)) u_z_re (.din(uw_re), .dout(z_re), .clip());
    fde_rndsat #(.IW(33), .SHIFT(13), .OW(16)) u_z_im (.din(uw_im), .dout(z_im), .clip());

    always_ff @(posedge clk) begin
      z_q[h] <= {z_im, z_re};
    end
  end

  assign z_valid = ctrl_z[11];
  assign z_first = ctrl_z[10];
  assign z0      = z_q[0];
  assign z1      = z_q[1];

  // SPECTRA
  // Bank by pair parity: a block's U write and the update's U read of the block five
  // slots older are an odd number of pairs apart, so they always use different banks.
  logic        u_we;
  logic        u_bank;
  logic [6:0]  u_addr;
  logic [63:0] spec_rdata [2][2];
  logic        rbank_q;

  assign u_we   = ctrl_u[11];
  assign u_bank = ctrl_u[5];
  assign u_addr = {ctrl_u[4:2], ctrl_u[9:6]};

  for (genvar h = 0; h < 2; h++) begin : g_spec_half
    for (genvar b = 0; b < 2; b++) begin : g_spec_bank
      sram_sp128x64 u_spec (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .rd_req  (spec_rd && (spec_rbank == 1'(b))),
        .rd_addr (spec_raddr),
        .wr_req  (u_we && (u_bank == 1'(b))),
        .wr_addr (u_addr),
        .wdata   ({32'd0, u_q[h]}),
        .rdata   (spec_rdata[h][b])
      );
    end
  end

  always_ff @(posedge clk) begin
    rbank_q <= spec_rbank;
  end

  assign spec_rdata0 = spec_rdata[0][rbank_q][31:0];
  assign spec_rdata1 = spec_rdata[1][rbank_q][31:0];

endmodule
