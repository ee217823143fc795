// Port-only stand-ins so that the control RTL can be read without the datapath and the kit.
(* blackbox *)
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
endmodule

(* blackbox *)
module sram_rf32x46 #(parameter bit SAME_CLOCK = 0) (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
