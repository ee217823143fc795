// Single-port 128x64 memory with separate read and write requests.
module sram_sp128x64 (
  input  logic        clk,
  input  logic        scan_en,   // holds the macro closed
  input  logic        rst_n,     // qualifies the assertions only
  input  logic        rd_req,
  input  logic [6:0]  rd_addr,
  input  logic        wr_req,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata      // word read in the previous cycle, held until the next read
);

  logic       ce;
  logic       we;
  logic       gated_clk;
  logic [6:0] addr;

  assign ce   = rd_req || wr_req;
  assign we   = wr_req;
  assign addr = wr_req ? wr_addr : rd_addr;

  // CLOCK GATE
  // The macro is clocked only in cycles with an access, since its clock pin draws energy on
  // every edge whatever the chip enable. The requests come from scan flops and are random in
  // shift, so scan_en holds the gate closed there, which keeps the contents for capture.
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce && !scan_en),
    .scan_en (1'b0),
    .gclk    (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ASSERTIONS
  a_closed_in_shift: assert property (@(posedge gated_clk) scan_en !== 1'b1)
    else $error("sram_sp128x64: macro clocked while scan_en is 1");

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(rd_req && wr_req))
    else $error("sram_sp128x64: read and write requested in one cycle");

  a_known: assert property (@(posedge clk) disable iff (!rst_n) (ce === 1'b0 || ce === 1'b1))
    else $error("sram_sp128x64: unknown chip enable");

endmodule
