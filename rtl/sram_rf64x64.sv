// Input buffer regfile: 64 words of 64 bits, write on wclk, read on rclk.
module sram_rf64x64 (
  input  logic        scan_en,   // holds both ports closed
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // CLOCK GATES
  // Each port is clocked only in cycles with an access, since its clock pin draws energy on every
  // edge whatever the port's enable. The enables come from scan flops and are random in shift, so
  // scan_en holds both gates closed there, which keeps the contents for capture.
  clock_gate u_write_gate (
    .clk     (wclk),
    .enable  (we && !scan_en),
    .scan_en (1'b0),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (rclk),
    .enable  (re && !scan_en),
    .scan_en (1'b0),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // ASSERTIONS
  a_write_closed_in_shift: assert property (@(posedge write_clk) scan_en !== 1'b1)
    else $error("sram_rf64x64: write port clocked while scan_en is 1");

  a_read_closed_in_shift: assert property (@(posedge read_clk) scan_en !== 1'b1)
    else $error("sram_rf64x64: read port clocked while scan_en is 1");

endmodule
