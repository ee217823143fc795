// Discard memories: drop y[0..15] and line up y[16+i] beside y[32+i].
module fde_discard
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [4:0]          slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic [27:0]         y0,          // y[n] at S + 110 + n
  input  logic [27:0]         y1,          // y[n+32]
  output logic                out_valid,
  output logic [4:0]          out_pos,     // i
  output logic [27:0]         out_first,   // y[16+i] at S + 144 + i, i < 16
  output logic [27:0]         out_second   // y[32+i]
);

  localparam int WR_AGE = age_at(OFS_IFFT_OUT);
  localparam int RD_AGE = age_at(OFS_SLICE);
  localparam int PHASE  = phase_at(OFS_IFFT_OUT);

  // The write window of a block and the read window of the block before it share one phase.
  tok_t       wr_block;
  tok_t       rd_block;
  logic [4:0] n;

  assign wr_block = (slot_cycle >= 5'(PHASE)) ? tok[WR_AGE] : tok[WR_AGE+1];
  assign rd_block = (slot_cycle >= 5'(PHASE)) ? tok[RD_AGE] : tok[RD_AGE+1];
  assign n        = slot_cycle - 5'(PHASE);

  // MEMORIES: path 0 keeps y[16..31], path 1 keeps y[32..63], two banks each by slot parity
  logic [27:0] rdata [2][2];
  logic [27:0] wdata [2];

  assign wdata[0] = y0;
  assign wdata[1] = y1;

  for (genvar p = 0; p < 2; p++) begin : g_path
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic       wr;
      logic       rd;
      logic [5:0] addr;

      assign wr = wr_block.blk && (wr_block.slot[0] == 1'(b)) && (p == 1 || n[4]);
      assign rd = rd_block.blk && (rd_block.slot[0] == 1'(b)) && (p == 1 || !n[4]);

      // path 0 writes sample 16 + i and reads it back as pair i
      assign addr = (p == 1) ? {1'b0, n} : {2'b00, n[3:0]};

      sram_sp64x28 u_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .rd_req  (rd),
        .rd_addr (addr),
        .wr_req  (wr),
        .wr_addr (addr),
        .wdata   (wdata[p]),
        .rdata   (rdata[p][b])
      );
    end
  end

  // REGISTER THE SELECTED BANK
  logic       bank_q;
  logic [5:0] ctrl_q;

  always_ff @(posedge clk) begin
    bank_q     <= rd_block.slot[0];
    out_first  <= rdata[0][bank_q];
    out_second <= rdata[1][bank_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q    <= '0;
      out_valid <= 1'b0;
      out_pos   <= '0;
    end else begin
      ctrl_q    <= {rd_block.blk, n};
      out_valid <= ctrl_q[5];
      out_pos   <= ctrl_q[4:0];
    end
  end

endmodule
