// Shared sizes, pipeline offsets and the slot token of the equalizer engine.
package fde_pkg;

  // SIZES
  localparam int N          = 64;     // FFT size
  localparam int SLOT       = N / 2;  // core cycles per slot
  localparam int IN_BITS    = 10;     // input sample part
  localparam int X_BITS     = 16;     // spectrum part
  localparam int PH_BITS    = 14;     // phase entry part
  localparam int TAP_BITS   = 23;     // tap part
  localparam int Y_BITS     = 14;     // time sample part after the IFFT
  localparam int TOK_AGES   = 9;      // slots kept in the token array

  // PIPELINE OFFSETS FROM THE SLOT START
  localparam int OFS_FFT_IN   = 4;    // first pair into the forward FFT
  localparam int LAT_XFORM    = 49;   // every transform, first pair in to first pair out
  localparam int OFS_BIN      = 53;   // R: first FFT pair at the per-bin stage, tap read issued
  localparam int OFS_IFFT_IN  = 61;
  localparam int OFS_IFFT_OUT = 110;
  localparam int OFS_SLICE    = 142;  // first lined-up pair into the slicer
  localparam int OFS_ERR      = 146;  // first error sample out of the slicer
  localparam int OFS_EFFT_IN  = 164;
  localparam int OFS_EFFT_OUT = 213;
  localparam int OFS_TAP_WR   = 221;  // R + 168
  localparam int OFS_LAST_WR  = 252;
  localparam int OFS_BEAT_LO  = 146;  // symbol beats are written inside [LO, HI]
  localparam int OFS_BEAT_HI  = 182;
  localparam int OFS_STATUS   = 164;  // status beats of a packet slot, two cycles from here
  localparam int OFS_PH_WR    = OFS_BIN;  // phase writes of a phase packet, 32 cycles from here

  // PACKET TYPES
  localparam logic [3:0] PKT_SETTINGS = 4'd1;
  localparam logic [3:0] PKT_PHASE    = 4'd2;
  localparam logic [3:0] PKT_TAPS     = 4'd3;
  localparam logic [3:0] PKT_STATUS   = 4'd4;

  // SLOT TOKEN
  typedef struct packed {
    logic       blk;      // the slot holds a block
    logic       pkt;      // the slot holds a packet
    logic [3:0] ptype;    // packet type as received
    logic       phalf;    // phase packet half, status packet keep
    logic       commit;   // phase packet commit
    logic [1:0] quarter;  // taps packet quarter
    logic [3:0] step;     // step code the block adapts with
    logic [3:0] slot;     // slot number modulo 16
    logic       cancel;   // flushed after admission
    logic       out_en;   // may write to the output FIFO
  } tok_t;

  // age of the slot whose data sits at offset ofs, and the slot counter value where it starts
  function automatic int age_at(int ofs);
    return ofs / SLOT;
  endfunction

  function automatic int phase_at(int ofs);
    return ofs % SLOT;
  endfunction

endpackage
