// Memory wrapper assertions: +case=N makes one forbidden request, none is legal traffic only.
module sram_assert_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rd_req = 1'b0;
  logic        wr_req = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [5:0]  wr_addr = '0;
  logic [27:0] sp_rdata;
  logic        we = 1'b0;
  logic        re = 1'b0;
  logic [4:0]  waddr = '0;
  logic [4:0]  raddr = '0;
  logic [45:0] rf_rdata;
  int          test_case = 0;

  always #5 clk = ~clk;

  sram_sp64x28 u_sp (
    .clk     (clk),
    .scan_en (1'b0),
    .rst_n   (rst_n),
    .rd_req  (rd_req),
    .rd_addr (rd_addr),
    .wr_req  (wr_req),
    .wr_addr (wr_addr),
    .wdata   (28'h123_4567),
    .rdata   (sp_rdata)
  );

  sram_rf32x46 #(.SAME_CLOCK(1'b1)) u_rf (
    .scan_en (1'b0),
    .wclk    (clk),
    .we      (we),
    .waddr   (waddr),
    .wdata   (46'h1234_5678_9abc),
    .rclk    (clk),
    .re      (re),
    .raddr   (raddr),
    .rdata   (rf_rdata)
  );

  initial begin
    void'($value$plusargs("case=%d", test_case));
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    wr_req = 1'b1;
    wr_addr = 6'd9;
    we = 1'b1;
    waddr = 5'd3;
    @(negedge clk);
    wr_req = 1'b0;
    we = 1'b0;
    rd_req = 1'b1;
    rd_addr = 6'd9;
    re = 1'b1;
    raddr = 5'd3;
    @(negedge clk);
    rd_req = 1'b0;
    re = 1'b0;
    if (sp_rdata !== 28'h123_4567 || rf_rdata !== 46'h1234_5678_9abc) begin
      $fatal(1, "read back failed");
    end
    if (test_case == 1) begin
      rd_req = 1'b1;
      wr_req = 1'b1;
    end
    if (test_case == 2) begin
      we = 1'b1;
      re = 1'b1;
      waddr = 5'd7;
      raddr = 5'd7;
    end
    @(negedge clk);
    rd_req = 1'b0;
    wr_req = 1'b0;
    we = 1'b0;
    re = 1'b0;
    repeat (2) @(negedge clk);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
