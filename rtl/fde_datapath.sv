// Core datapath of the equalizer, from the forward FFT to the tap update.
module fde_datapath
  import fde_pkg::*;
(
  input  logic                clk,          // core clock tree
  input  logic                clk_err,      // core clock through the error-path gate
  input  logic                rst_n,        // core reset, synchronized
  input  logic                scan_en,      // holds every macro closed
  input  logic [4:0]          slot_cycle,   // 0 in the first cycle of each slot
  input  tok_t [TOK_AGES-1:0] tok,          // tok[a]: token of the slot that started a slots ago
  input  logic                fft_in_valid, // pair n of a block at S + OFS_FFT_IN + n
  input  logic                fft_in_first,
  input  logic [19:0]         fft_in_x0,    // x[n], [9:0] real, [19:10] imaginary
  input  logic [19:0]         fft_in_x1,    // x[n+32]
  input  logic [63:0]         mask,
  input  logic                page,
  input  logic                ph_we,
  input  logic                ph_half,
  input  logic                ph_page,
  input  logic [4:0]          ph_addr,
  input  logic [27:0]         ph_wdata,
  input  logic                tp_we,
  input  logic [5:0]          tp_bin,
  input  logic [45:0]         tp_wdata,
  output logic                sym_valid,
  output logic                sym_sob,
  output logic [31:0]         sym_data,
  output logic [3:0]          sym_slot,
  output logic                sat_event,
  output logic                upd_done,
  output logic [3:0]          upd_slot
);

  // FORWARD FFT
  logic [31:0] x0;
  logic [31:0] x1;

  fde_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_x0     (fft_in_x0),
    .in_x1     (fft_in_x1),
    .out_valid (),
    .out_first (),
    .out_x0    (x0),
    .out_x1    (x1)
  );

  // TAP WRITES: the update, or the tap port while no block is in flight
  logic        upd_we;
  logic [4:0]  upd_addr;
  logic [45:0] upd_w0;
  logic [45:0] upd_w1;
  logic [1:0]  tap_we;
  logic [4:0]  tap_waddr;
  logic [45:0] tap_wdata0;
  logic [45:0] tap_wdata1;

  assign tap_we[0]  = upd_we || (tp_we && !tp_bin[5]);
  assign tap_we[1]  = upd_we || (tp_we && tp_bin[5]);
  assign tap_waddr  = upd_we ? upd_addr : tp_bin[4:0];
  assign tap_wdata0 = upd_we ? upd_w0 : tp_wdata;
  assign tap_wdata1 = upd_we ? upd_w1 : tp_wdata;

  a_tap_port: assert property (@(posedge clk) disable iff (!rst_n) !(upd_we && tp_we))
    else $error("fde_datapath: tap port write during an update");

  // PER-BIN STAGE
  logic        spec_rd;
  logic        spec_rbank;
  logic [6:0]  spec_raddr;
  logic [31:0] spec_rdata0;
  logic [31:0] spec_rdata1;
  logic        z_valid;
  logic        z_first;
  logic [31:0] z0;
  logic [31:0] z1;

  fde_bin u_bin (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_cycle  (slot_cycle),
    .tok         (tok),
    .x0          (x0),
    .x1          (x1),
    .mask        (mask),
    .page        (page),
    .ph_we       (ph_we),
    .ph_half     (ph_half),
    .ph_page     (ph_page),
    .ph_addr     (ph_addr),
    .ph_wdata    (ph_wdata),
    .tap_we      (tap_we),
    .tap_waddr   (tap_waddr),
    .tap_wdata0  (tap_wdata0),
    .tap_wdata1  (tap_wdata1),
    .spec_rd     (spec_rd),
    .spec_rbank  (spec_rbank),
    .spec_raddr  (spec_raddr),
    .spec_rdata0 (spec_rdata0),
    .spec_rdata1 (spec_rdata1),
    .z_valid     (z_valid),
    .z_first     (z_first),
    .z0          (z0),
    .z1          (z1)
  );

  // INVERSE FFT
  logic        y_valid;
  logic [27:0] y0;
  logic [27:0] y1;
  logic        y_clip;

  fde_ifft u_ifft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (z_valid),
    .in_first  (z_first),
    .in_z0     (z0),
    .in_z1     (z1),
    .out_valid (y_valid),
    .out_first (),
    .out_y0    (y0),
    .out_y1    (y1),
    .out_clip  (y_clip)
  );

  // DISCARD AND SLICER
  logic        kept_valid;
  logic [4:0]  kept_pos;
  logic [27:0] kept_first;
  logic [27:0] kept_second;
  logic [19:0] err_first;
  logic [19:0] err_second;

  fde_discard u_discard (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .tok        (tok),
    .y0         (y0),
    .y1         (y1),
    .out_valid  (kept_valid),
    .out_pos    (kept_pos),
    .out_first  (kept_first),
    .out_second (kept_second)
  );

  fde_slicer u_slicer (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_cycle (slot_cycle),
    .tok        (tok),
    .in_valid   (kept_valid),
    .in_pos     (kept_pos),
    .in_first   (kept_first),
    .in_second  (kept_second),
    .err_valid  (),
    .err_pos    (),
    .err_first  (err_first),
    .err_second (err_second),
    .sym_valid  (sym_valid),
    .sym_sob    (sym_sob),
    .sym_data   (sym_data),
    .sym_slot   (sym_slot)
  );

  // ERROR PATH
  logic        q_valid;
  logic        q_first;
  logic [19:0] q0;
  logic [19:0] q1;
  logic [31:0] e0;
  logic [31:0] e1;
  logic        upd_clip;

  fde_errbuf u_errbuf (
    .clk        (clk_err),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .tok        (tok),
    .err_first  (err_first),
    .err_second (err_second),
    .fft_valid  (q_valid),
    .fft_first  (q_first),
    .fft_x0     (q0),
    .fft_x1     (q1)
  );

  fde_fft u_efft (
    .clk       (clk_err),
    .rst_n     (rst_n),
    .in_valid  (q_valid),
    .in_first  (q_first),
    .in_x0     (q0),
    .in_x1     (q1),
    .out_valid (),
    .out_first (),
    .out_x0    (e0),
    .out_x1    (e1)
  );

  fde_lms u_lms (
    .clk         (clk),
    .clk_err     (clk_err),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_cycle  (slot_cycle),
    .tok         (tok),
    .e0          (e0),
    .e1          (e1),
    .spec_rd     (spec_rd),
    .spec_rbank  (spec_rbank),
    .spec_raddr  (spec_raddr),
    .spec_rdata0 (spec_rdata0),
    .spec_rdata1 (spec_rdata1),
    .tap_we      (tap_we),
    .tap_waddr   (tap_waddr),
    .tap_wdata0  (tap_wdata0),
    .tap_wdata1  (tap_wdata1),
    .upd_we      (upd_we),
    .upd_addr    (upd_addr),
    .upd_w0      (upd_w0),
    .upd_w1      (upd_w1),
    .upd_done    (upd_done),
    .upd_slot    (upd_slot),
    .upd_clip    (upd_clip)
  );

  // STATUS
  assign sat_event = (y_valid && y_clip) || upd_clip;

endmodule
