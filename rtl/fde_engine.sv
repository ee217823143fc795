// Top of the equalizer engine: clock roots, reset synchronizers, FIFOs, configuration and datapath.
module fde_engine
  import fde_pkg::*;
(
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        fec_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        fec_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sob,
  input  logic        in_pkt,
  input  logic [79:0] in_data,
  output logic        out_valid,
  output logic        out_sob,
  output logic        out_status,
  output logic [31:0] out_data,
  input  logic        out_credit,
  output logic        out_link_up
);

  // The scan chains are stitched after placement, which replaces this tie and connects
  // scan_in. Until then scan_en reaches only the clock gates: it holds the error-path gate
  // open and every macro gate closed, so that shift keeps the macro contents for capture.
  assign scan_out = '0;

  // CLOCK ROOTS
  logic core_tree;
  logic fe_tree;
  logic fec_tree;
  logic err_tree;
  logic err_clk_en;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_tree)
  );

  clock_mux u_fe_clock_mux (
    .clk_func  (fe_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fe_tree)
  );

  clock_mux u_fec_clock_mux (
    .clk_func  (fec_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fec_tree)
  );

  clock_gate u_err_clock_gate (
    .clk     (core_tree),
    .enable  (err_clk_en),
    .scan_en (scan_en),
    .gclk    (err_tree)
  );

  // RESETS
  // Each FIFO half clears at once on the reset of its own domain and takes the other domain's
  // reset through a two-flop synchronizer on its own clock, so it flushes on its own edge. The
  // port halves take the core half's reset rather than the raw core reset, so they leave reset
  // only after the core half runs.
  logic core_reset_n;
  logic in_fifo_core_reset_n;
  logic in_fifo_fe_reset_n;
  logic out_fifo_core_reset_n;
  logic out_fifo_fec_reset_n;

  reset_sync u_core_reset (
    .clk       (core_tree),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  sync_cell #(.WIDTH(1)) u_in_core_reset (
    .clk   (core_tree),
    .rst_n (core_rst_n),
    .d     (fe_rst_n),
    .q     (in_fifo_core_reset_n)
  );

  sync_cell #(.WIDTH(1)) u_in_fe_reset (
    .clk   (fe_tree),
    .rst_n (fe_rst_n),
    .d     (in_fifo_core_reset_n),
    .q     (in_fifo_fe_reset_n)
  );

  sync_cell #(.WIDTH(1)) u_out_core_reset (
    .clk   (core_tree),
    .rst_n (core_rst_n),
    .d     (fec_rst_n),
    .q     (out_fifo_core_reset_n)
  );

  sync_cell #(.WIDTH(1)) u_out_fec_reset (
    .clk   (fec_tree),
    .rst_n (fec_rst_n),
    .d     (out_fifo_core_reset_n),
    .q     (out_fifo_fec_reset_n)
  );

  // UNITS
  logic [4:0]          slot_cycle;
  tok_t [TOK_AGES-1:0] tok;
  logic                adm_req;
  logic                adm_pkt;
  logic [7:0]          adm_header;
  logic                adm_grant;
  logic                room_block;
  logic                room_packet;
  logic [2:0]          reserve;
  logic [4:0]          release_beats;
  logic                fft_in_valid;
  logic                fft_in_first;
  logic [19:0]         fft_in_x0;
  logic [19:0]         fft_in_x1;
  logic                pkt0_valid;
  logic [3:0]          pkt0_beat;
  logic [39:0]         pkt0_data;
  logic                pkt1_valid;
  logic [3:0]          pkt1_beat;
  logic [23:0]         pkt1_data;
  logic                frame_error;
  logic [63:0]         mask;
  logic                page;
  logic                ph_we;
  logic                ph_half;
  logic                ph_page;
  logic [4:0]          ph_addr;
  logic [27:0]         ph_wdata;
  logic                tp_we;
  logic [5:0]          tp_bin;
  logic [45:0]         tp_wdata;
  logic                sym_valid;
  logic                sym_sob;
  logic [31:0]         sym_data;
  logic [3:0]          sym_slot;
  logic                sat_event;
  logic                upd_done;
  logic [3:0]          upd_slot;
  logic                ob_we;
  logic [33:0]         ob_word;

  fde_inbuf u_inbuf (
    .fe_clk       (fe_tree),
    .fe_rst_n     (in_fifo_fe_reset_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sob       (in_sob),
    .in_pkt       (in_pkt),
    .in_data      (in_data),
    .clk          (core_tree),
    .rst_n        (in_fifo_core_reset_n),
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

  fde_cfg u_cfg (
    .clk           (core_tree),
    .rst_n         (core_reset_n),
    .slot_cycle    (slot_cycle),
    .tok           (tok),
    .adm_req       (adm_req),
    .adm_pkt       (adm_pkt),
    .adm_header    (adm_header),
    .adm_grant     (adm_grant),
    .room_block    (room_block),
    .room_packet   (room_packet),
    .reserve       (reserve),
    .release_beats (release_beats),
    .in_flush      (~in_fifo_core_reset_n),
    .out_flush     (~out_fifo_core_reset_n),
    .pkt0_valid    (pkt0_valid),
    .pkt0_beat     (pkt0_beat),
    .pkt0_data     (pkt0_data),
    .pkt1_valid    (pkt1_valid),
    .pkt1_beat     (pkt1_beat),
    .pkt1_data     (pkt1_data),
    .frame_error   (frame_error),
    .mask          (mask),
    .page          (page),
    .ph_we         (ph_we),
    .ph_half       (ph_half),
    .ph_page       (ph_page),
    .ph_addr       (ph_addr),
    .ph_wdata      (ph_wdata),
    .tp_we         (tp_we),
    .tp_bin        (tp_bin),
    .tp_wdata      (tp_wdata),
    .sym_valid     (sym_valid),
    .sym_sob       (sym_sob),
    .sym_data      (sym_data),
    .sym_slot      (sym_slot),
    .sat_event     (sat_event),
    .upd_done      (upd_done),
    .upd_slot      (upd_slot),
    .ob_we         (ob_we),
    .ob_word       (ob_word),
    .err_clk_en    (err_clk_en)
  );

  fde_outbuf u_outbuf (
    .clk           (core_tree),
    .rst_n         (out_fifo_core_reset_n),
    .scan_en       (scan_en),
    .reserve       (reserve),
    .release_beats (release_beats),
    .room_block    (room_block),
    .room_packet   (room_packet),
    .write_valid   (ob_we),
    .write_word    (ob_word),
    .fec_clk       (fec_tree),
    .fec_rst_n     (out_fifo_fec_reset_n),
    .out_valid     (out_valid),
    .out_sob       (out_sob),
    .out_status    (out_status),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .out_link_up   (out_link_up)
  );

  fde_datapath u_datapath (
    .clk          (core_tree),
    .clk_err      (err_tree),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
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

endmodule
