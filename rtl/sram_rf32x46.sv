// Two-port 32x46 register file, write mask tied to all ones.
module sram_rf32x46 #(
  parameter bit SAME_CLOCK = 1'b0   // both ports on one clock: a read may not meet a write to its word
) (
  input  logic        scan_en,   // holds both ports closed
  input  logic        wclk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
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

  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // ASSERTIONS
  a_write_closed_in_shift: assert property (@(posedge write_clk) scan_en !== 1'b1)
    else $error("sram_rf32x46: write port clocked while scan_en is 1");

  a_read_closed_in_shift: assert property (@(posedge read_clk) scan_en !== 1'b1)
    else $error("sram_rf32x46: read port clocked while scan_en is 1");

  if (SAME_CLOCK) begin : g_same_clock
    a_no_meet: assert property (@(posedge wclk) !(we === 1'b1 && re === 1'b1 && waddr === raddr))
      else $error("sram_rf32x46: read and write of word %0d at one edge", waddr);
  end

endmodule
