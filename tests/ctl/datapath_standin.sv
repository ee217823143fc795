// Stand-in datapath for the control smoke testbench: contract ports and offsets, no arithmetic.
module fde_datapath
  import fde_pkg::*;
(
  input  logic              clk,
  input  logic              clk_err,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic              fft_in_valid,
  input  logic              fft_in_first,
  input  logic [19:0]       fft_in_x0,
  input  logic [19:0]       fft_in_x1,
  input  logic [63:0]       mask,
  input  logic              page,
  input  logic              ph_we,
  input  logic              ph_half,
  input  logic              ph_page,
  input  logic [4:0]        ph_addr,
  input  logic [27:0]       ph_wdata,
  input  logic              tp_we,
  input  logic [5:0]        tp_bin,
  input  logic [45:0]       tp_wdata,
  output logic              sym_valid,
  output logic              sym_sob,
  output logic [31:0]       sym_data,
  output logic [3:0]        sym_slot,
  output logic              sat_event,
  output logic              upd_done,
  output logic [3:0]        upd_slot
);
  // signature of each block: weighted sum of its pairs in arrival order
  logic [31:0] sig      [16];
  logic [19:0] first_x0 [16];
  logic [15:0] pairs    [16];
  logic [63:0] mask_seen[16];
  logic        page_seen[16];
  logic [3:0]  in_slot;
  logic [5:0]  n;
  logic [27:0] phase_table [2][2][32];   // [page][half][addr]
  logic [45:0] tap_table   [64];
  int          ph_writes = 0;
  int          tp_writes = 0;
  int          window_errors = 0;
  int          table_errors = 0;
  int          errors;
  logic        any_admitted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n <= 0;
      any_admitted <= 0;
    end else begin
      if (tok[0].blk || tok[0].pkt) any_admitted <= 1;
      if (fft_in_valid) begin
        logic [3:0] s;
        logic [5:0] idx;
        s   = fft_in_first ? tok[0].slot : in_slot;
        idx = fft_in_first ? 6'd0 : n;
        if (fft_in_first) begin
          in_slot <= tok[0].slot;
          first_x0[tok[0].slot] <= fft_in_x0;
          sig[s] <= 32'(fft_in_x0) * 32'(idx + 1) + 32'(fft_in_x1) * 32'(idx + 33);
          pairs[s] <= 1;
        end else begin
          sig[s] <= sig[s] + 32'(fft_in_x0) * 32'(idx + 1) + 32'(fft_in_x1) * 32'(idx + 33);
          pairs[s] <= pairs[s] + 1;
        end
        n <= idx + 1;
      end
      // settings seen by the per-bin stage, one value for all bins
      if (slot_cycle == 5'(OFS_BIN % 32) && tok[1].blk) begin
        mask_seen[tok[1].slot] <= mask;
        page_seen[tok[1].slot] <= page;
      end
      if (((tok[1].blk && slot_cycle > 5'(OFS_BIN % 32)) || (tok[2].blk && slot_cycle <= 5'(OFS_BIN % 32 - 1)))) begin
        logic [3:0] s2;
        s2 = (tok[1].blk && slot_cycle > 5'(OFS_BIN % 32)) ? tok[1].slot : tok[2].slot;
        if (mask != mask_seen[s2] || page != page_seen[s2]) begin
          $error("stand-in: mask or page changed inside the per-bin window of slot %0d", s2);
          window_errors <= window_errors + 1;
        end
      end
    end
  end

  // table writes and their contract windows
  always_ff @(posedge clk) begin
    if (rst_n && ph_we) begin
      logic ok;
      ok = !any_admitted
        || (tok[1].pkt && tok[1].ptype == PKT_PHASE && slot_cycle >= 5'(OFS_PH_WR % 32))
        || (tok[2].pkt && tok[2].ptype == PKT_PHASE && slot_cycle <= 5'(OFS_PH_WR % 32 - 1));
      if (!ok) begin
        $error("stand-in: ph_we outside its windows");
        table_errors <= table_errors + 1;
      end
      phase_table[ph_page][ph_half][ph_addr] <= ph_wdata;
      ph_writes <= ph_writes + 1;
    end
    if (rst_n && tp_we) begin
      for (int a = 0; a < TOK_AGES; a++) begin
        int o;
        o = 32 * a + int'(slot_cycle);
        if (tok[a].blk && o >= OFS_BIN && o <= OFS_LAST_WR) begin
          $error("stand-in: tp_we while the block of age %0d uses the taps", a);
          table_errors <= table_errors + 1;
        end
      end
      tap_table[tp_bin] <= tp_wdata;
      tp_writes <= tp_writes + 1;
    end
  end

  // six beats per block at S+150+2b; beat 5 of a block falls at age 5
  always_ff @(posedge clk) begin
    sym_valid <= 1'b0;
    if (rst_n) begin
      tok_t t;
      int   b;
      b = -1;
      if (slot_cycle >= 5'd21 && slot_cycle[0] == 1'b1 && slot_cycle <= 5'd29) begin
        t = tok[4];
        b = (int'(slot_cycle) - 21) / 2;
      end else if (slot_cycle == 5'd31) begin
        t = tok[4];
        b = 5;
      end
      if (b >= 0 && t.blk) begin
        sym_valid <= 1'b1;
        sym_sob   <= b == 0;
        sym_slot  <= t.slot;
        case (b)
          0: sym_data <= {4'hB, t.slot, 4'd0, first_x0[t.slot]};
          1: sym_data <= sig[t.slot];
          2: sym_data <= mask_seen[t.slot][31:0];
          3: sym_data <= mask_seen[t.slot][63:32];
          4: sym_data <= {t.step, 11'd0, page_seen[t.slot], pairs[t.slot]};
          default: sym_data <= 32'h5A5A0000 | 32'(t.slot);
        endcase
      end
    end
  end

  // a block whose first sample real part is 0x155 raises a saturation event at S+120
  always_ff @(posedge clk) begin
    sat_event <= rst_n && tok[3].blk && slot_cycle == 5'd24 && first_x0[tok[3].slot] == 20'h00155;
  end

  // update on the gated clock, counted from slot_cycle and the tokens only
  int upd_ofs = OFS_LAST_WR;
  initial begin
    if ($value$plusargs("upd_ofs=%d", upd_ofs)) $display("stand-in: last tap write at S+%0d", upd_ofs);
  end

  always_ff @(posedge clk_err) begin
    upd_done <= 1'b0;
    if (rst_n) begin
      tok_t t;
      t = tok[(upd_ofs - 1) / 32];
      if (slot_cycle == 5'((upd_ofs - 1) % 32) && t.blk && t.step != 0 && !t.cancel) begin
        upd_done <= 1'b1;
        upd_slot <= t.slot;
      end
    end
  end

  assign errors = window_errors + table_errors;

endmodule
