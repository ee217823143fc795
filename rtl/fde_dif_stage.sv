// Decimation-in-frequency butterfly with a table twiddle, four register stages.
module fde_dif_stage #(
  parameter int IW    = 16,   // input part width
  parameter int STAGE = 1     // 1 to 4, twiddle step 2^(STAGE-1)
) (
  input  logic            clk,
  input  logic [4:0]      pos,    // position of the pair in the stage's order
  input  logic [2*IW-1:0] a,      // {im, re}
  input  logic [2*IW-1:0] b,
  output logic [31:0]     top,    // {im, re}, 16-bit parts
  output logic [31:0]     bot
);

  localparam int DW = IW + 1;

  logic signed [IW-1:0] a_re;
  logic signed [IW-1:0] a_im;
  logic signed [IW-1:0] b_re;
  logic signed [IW-1:0] b_im;

  assign a_re = a[IW-1:0];
  assign a_im = a[2*IW-1:IW];
  assign b_re = b[IW-1:0];
  assign b_im = b[2*IW-1:IW];

  // TWIDDLE LOOKUP
  logic        [4:0]  exponent;
  logic signed [15:0] tw_re;
  logic signed [15:0] tw_im;

  assign exponent = pos << (STAGE - 1);

  fde_twiddle u_twiddle (
    .e     (exponent),
    .tw_re (tw_re),
    .tw_im (tw_im)
  );

  // SUM AND DIFFERENCE
  logic signed [DW-1:0] sum_re;
  logic signed [DW-1:0] sum_im;
  logic signed [15:0]   sum_sat_re;
  logic signed [15:0]   sum_sat_im;
  logic signed [15:0]   sum_re_q;
  logic signed [15:0]   sum_im_q;
  logic signed [DW-1:0] diff_re_q;
  logic signed [DW-1:0] diff_im_q;
  logic signed [15:0]   tw_re_q;
  logic signed [15:0]   tw_im_q;

  assign sum_re = DW'(a_re) + DW'(b_re);
  assign sum_im = DW'(a_im) + DW'(b_im);

  fde_rndsat #(.IW(DW), .SHIFT(0), .OW(16)) u_sum_re (
    .din  (sum_re),
    .dout (sum_sat_re),
    .clip ()
  );

  fde_rndsat #(.IW(DW), .SHIFT(0), .OW(16)) u_sum_im (
    .din  (sum_im),
    .dout (sum_sat_im),
    .clip ()
  );

  always_ff @(posedge clk) begin
    sum_re_q  <= sum_sat_re;
    sum_im_q  <= sum_sat_im;
    diff_re_q <= DW'(a_re) - DW'(b_re);
    diff_im_q <= DW'(a_im) - DW'(b_im);
    tw_re_q   <= tw_re;
    tw_im_q   <= tw_im;
  end

  // TWIDDLE MULTIPLY
  logic signed [DW+16:0] prod_re;
  logic signed [DW+16:0] prod_im;

  fde_cmul #(.AW(DW), .BW(16)) u_cmul (
    .clk  (clk),
    .a_re (diff_re_q),
    .a_im (diff_im_q),
    .b_re (tw_re_q),
    .b_im (tw_im_q),
    .p_re (prod_re),
    .p_im (prod_im)
  );

  // ROUND, SATURATE
  logic signed [15:0] bot_re;
  logic signed [15:0] bot_im;
  logic        [31:0] bot_q;

  fde_rndsat #(.IW(DW+17), .SHIFT(14), .OW(16)) u_bot_re (
    .din  (prod_re),
    .dout (bot_re),
    .clip ()
  );

  fde_rndsat #(.IW(DW+17), .SHIFT(14), .OW(16)) u_bot_im (
    .din  (prod_im),
    .dout (bot_im),
    .clip ()
  );

  always_ff @(posedge clk) begin
    bot_q <= {bot_im, bot_re};
  end

  fde_delay #(.W(32), .D(3)) u_top (
    .clk   (clk),
    .rst_n (1'b1),
    .din   ({sum_im_q, sum_re_q}),
    .dout  (top)
  );

  assign bot = bot_q;

endmodule
