// Error block alignment: q[16..31] through the error memories, q[32..63] through registers.
module fde_errbuf
  import fde_pkg::*;
(
  input  logic                clk,          // error-path clock
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [4:0]          slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic [19:0]         err_first,    // q[16+i] at S + 146 + i, {im, re}
  input  logic [19:0]         err_second,   // q[32+i]
  output logic                fft_valid,
  output logic                fft_first,
  output logic [19:0]         fft_x0,       // q[n] at S + 164 + n
  output logic [19:0]         fft_x1        // q[n+32]
);

  // Every control term comes from the slot counter and the tokens, so nothing here
  // depends on state kept while the error-path clock was stopped.
  localparam int WR_OFS = OFS_ERR;
  localparam int RD_OFS = OFS_EFFT_IN - 2;
  localparam int IN_OFS = OFS_EFFT_IN - 1;

  tok_t       wr_block;
  tok_t       rd_block;
  tok_t       in_block;
  logic [4:0] wr_i;
  logic [4:0] rd_n;
  logic [4:0] in_n;

  assign wr_block = (slot_cycle >= 5'(phase_at(WR_OFS))) ? tok[age_at(WR_OFS)] : tok[age_at(WR_OFS)+1];
  assign rd_block = (slot_cycle >= 5'(phase_at(RD_OFS))) ? tok[age_at(RD_OFS)] : tok[age_at(RD_OFS)+1];
  assign in_block = (slot_cycle >= 5'(phase_at(IN_OFS))) ? tok[age_at(IN_OFS)] : tok[age_at(IN_OFS)+1];
  assign wr_i     = slot_cycle - 5'(phase_at(WR_OFS));
  assign rd_n     = slot_cycle - 5'(phase_at(RD_OFS));
  assign in_n     = slot_cycle - 5'(phase_at(IN_OFS));

  // ERROR MEMORIES: the errors of q[16..31], two banks by slot parity
  logic        wr;
  logic        rd;
  logic [19:0] rdata [2];

  assign wr = wr_block.blk && (wr_block.step != 4'd0) && !wr_i[4] && !wr_i[0];
  assign rd = rd_block.blk && (rd_block.step != 4'd0) && rd_n[4] && !rd_n[0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [27:0] word;

    sram_sp64x28 u_mem (
      .clk     (clk),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .rd_req  (rd && (rd_block.slot[0] == 1'(b))),
      .rd_addr ({3'b000, rd_n[3:1]}),
      .wr_req  (wr && (wr_block.slot[0] == 1'(b))),
      .wr_addr ({3'b000, wr_i[3:1]}),
      .wdata   ({8'd0, err_first}),
      .rdata   (word)
    );

    assign rdata[b] = word[19:0];
  end

  // READ SIDE: q[n] is zero below 16 and between symbols
  logic rd_q;
  logic bank_q;

  always_ff @(posedge clk) begin
    rd_q   <= rd;
    bank_q <= rd_block.slot[0];
    if (rd_q) begin
      fft_x0 <= rdata[bank_q];
    end else begin
      fft_x0 <= '0;
    end
  end

  // UPPER HALF THROUGH REGISTERS
  fde_delay #(.W(20), .D(OFS_EFFT_IN - OFS_ERR)) u_upper (
    .clk   (clk),
    .rst_n (1'b1),
    .din   (err_second),
    .dout  (fft_x1)
  );

  // FFT INPUT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end else begin
      fft_valid <= in_block.blk && (in_block.step != 4'd0);
      fft_first <= in_block.blk && (in_block.step != 4'd0) && (in_n == 5'd0);
    end
  end

endmodule
