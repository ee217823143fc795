// Decimation-in-time butterfly with a conjugate table twiddle, four register stages.
module fde_dit_stage #(
  parameter int STAGE = 3,      // 3 to 6, twiddle step 2^(6-STAGE)
  parameter bit ROUND = 1'b1,   // halve the butterfly outputs
  parameter int OW    = 16      // output part width
) (
  input  logic            clk,
  input  logic [4:0]      pos_ahead,  // position of the pair arriving in the next cycle
  input  logic [31:0]     a,          // {im, re}, 16-bit parts
  input  logic [31:0]     b,
  output logic [2*OW-1:0] top,        // {im, re}
  output logic [2*OW-1:0] bot,
  output logic            clip        // an output part was clamped to OW bits
);

  // TWIDDLE LOOKUP, one cycle ahead of the pair
  logic        [4:0]  exponent;
  logic signed [15:0] tw_re;
  logic signed [15:0] tw_im;
  logic signed [15:0] tw_re_q;
  logic signed [15:0] tw_im_q;

  assign exponent = pos_ahead << (6 - STAGE);

  fde_twiddle u_twiddle (
    .e     (exponent),
    .tw_re (tw_re),
    .tw_im (tw_im)
  );

  always_ff @(posedge clk) begin
    tw_re_q <= tw_re;
    tw_im_q <= tw_im;
  end

  // TWIDDLE MULTIPLY
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  fde_cmul #(.AW(16), .BW(16), .CONJ_B(1'b1)) u_cmul (
    .clk  (clk),
    .a_re (b[15:0]),
    .a_im (b[31:16]),
    .b_re (tw_re_q),
    .b_im (tw_im_q),
    .p_re (prod_re),
    .p_im (prod_im)
  );

  // ROUND THE PRODUCT
  // The rounded product is below 2^16 in magnitude, so 18 bits hold it exactly.
  logic signed [19:0] p_re;
  logic signed [19:0] p_im;
  logic signed [17:0] p_re_q;
  logic signed [17:0] p_im_q;

  fde_rndsat #(.IW(33), .SHIFT(14), .OW(20)) u_p_re (
    .din  (prod_re),
    .dout (p_re),
    .clip ()
  );

  fde_rndsat #(.IW(33), .SHIFT(14), .OW(20)) u_p_im (
    .din  (prod_im),
    .dout (p_im),
    .clip ()
  );

  always_ff @(posedge clk) begin
    p_re_q <= p_re[17:0];
    p_im_q <= p_im[17:0];
  end

  logic [31:0] a_q;

  fde_delay #(.W(32), .D(3)) u_a (
    .clk   (clk),
    .rst_n (1'b1),
    .din   (a),
    .dout  (a_q)
  );

  // BUTTERFLY
  localparam int SHIFT = ROUND ? 1 : 0;

  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] dif_re;
  logic signed [18:0] dif_im;
  logic signed [OW-1:0] top_re;
  logic signed [OW-1:0] top_im;
  logic signed [OW-1:0] bot_re;
  logic signed [OW-1:0] bot_im;
  logic [3:0] clips;

  assign sum_re = 19'(signed'(a_q[15:0])) + 19'(p_re_q);
  assign sum_im = 19'(signed'(a_q[31:16])) + 19'(p_im_q);
  assign dif_re = 19'(signed'(a_q[15:0])) - 19'(p_re_q);
  assign dif_im = 19'(signed'(a_q[31:16])) - 19'(p_im_q);

  fde_rndsat #(.IW(19), .SHIFT(SHIFT), .OW(OW)) u_top_re (.din(sum_re), .dout(top_re), .clip(clips[0]));
  fde_rndsat #(.IW(19), .SHIFT(SHIFT), .OW(OW)) u_top_im (.din(sum_im), .dout(top_im), .clip(clips[1]));
  fde_rndsat #(.IW(19), .SHIFT(SHIFT), .OW(OW)) u_bot_re (.din(dif_re), .dout(bot_re), .clip(clips[2]));
  fde_rndsat #(.IW(19), .SHIFT(SHIFT), .OW(OW)) u_bot_im (.din(dif_im), .dout(bot_im), .clip(clips[3]));

  always_ff @(posedge clk) begin
    top  <= {top_im, top_re};
    bot  <= {bot_im, bot_re};
    clip <= |clips;
  end

endmodule
