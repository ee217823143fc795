// Forward transform F: 64-point radix-2 decimation in frequency, two-path delay commutator.
module fde_fft
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,   // with pair n = 0
  input  logic [19:0] in_x0,      // x[n], {im, re}
  input  logic [19:0] in_x1,      // x[n+32]
  output logic        out_valid,
  output logic        out_first,  // with pair m = 0
  output logic [31:0] out_x0,     // X[r5(m)], {im, re}
  output logic [31:0] out_x1      // X[r5(m)+32]
);

  // input offset of each stage from the first pair in
  localparam int OFS2 = 20;
  localparam int OFS3 = 32;
  localparam int OFS4 = 40;
  localparam int OFS5 = 46;
  localparam int OFS6 = 48;

  // PAIR POSITION
  // The count restarts with every first pair, so a stopped clock leaves no stale phase.
  logic [4:0] count_q;
  logic [4:0] n_in;
  logic [4:0] n_next;

  assign n_in   = in_first ? 5'd0 : count_q;
  assign n_next = n_in + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= n_next;
    end
  end

  // stage positions, registered one cycle ahead
  logic [4:0] pos2_q;
  logic [4:0] pos3_q;
  logic [4:0] pos4_q;
  logic [1:0] pos5_q;
  logic       pos6_q;

  always_ff @(posedge clk) begin
    pos2_q <= n_next - 5'(OFS2);
    pos3_q <= n_next - 5'(OFS3);
    pos4_q <= n_next - 5'(OFS4);
    pos5_q <= 2'(n_next - 5'(OFS5));
    pos6_q <= 1'(n_next - 5'(OFS6));
  end

  // STAGE 1
  logic [31:0] s1_top;
  logic [31:0] s1_bot;

  fde_dif_stage #(.IW(10), .STAGE(1)) u_stage1 (
    .clk (clk),
    .pos (n_in),
    .a   (in_x0),
    .b   (in_x1),
    .top (s1_top),
    .bot (s1_bot)
  );

  // STAGE 2
  logic [31:0] s2_a;
  logic [31:0] s2_b;
  logic [31:0] s2_top;
  logic [31:0] s2_bot;

  fde_commutator #(.W(32), .D(16)) u_comm2 (
    .clk    (clk),
    .sel    (pos2_q[4]),
    .upper  (s1_top),
    .lower  (s1_bot),
    .first  (s2_a),
    .second (s2_b)
  );

  fde_dif_stage #(.IW(16), .STAGE(2)) u_stage2 (
    .clk (clk),
    .pos (pos2_q),
    .a   (s2_a),
    .b   (s2_b),
    .top (s2_top),
    .bot (s2_bot)
  );

  // STAGE 3
  logic [31:0] s3_a;
  logic [31:0] s3_b;
  logic [31:0] s3_top;
  logic [31:0] s3_bot;

  fde_commutator #(.W(32), .D(8)) u_comm3 (
    .clk    (clk),
    .sel    (pos3_q[3]),
    .upper  (s2_top),
    .lower  (s2_bot),
    .first  (s3_a),
    .second (s3_b)
  );

  fde_dif_stage #(.IW(16), .STAGE(3)) u_stage3 (
    .clk (clk),
    .pos (pos3_q),
    .a   (s3_a),
    .b   (s3_b),
    .top (s3_top),
    .bot (s3_bot)
  );

  // STAGE 4
  logic [31:0] s4_a;
  logic [31:0] s4_b;
  logic [31:0] s4_top;
  logic [31:0] s4_bot;

  fde_commutator #(.W(32), .D(4)) u_comm4 (
    .clk    (clk),
    .sel    (pos4_q[2]),
    .upper  (s3_top),
    .lower  (s3_bot),
    .first  (s4_a),
    .second (s4_b)
  );

  fde_dif_stage #(.IW(16), .STAGE(4)) u_stage4 (
    .clk (clk),
    .pos (pos4_q),
    .a   (s4_a),
    .b   (s4_b),
    .top (s4_top),
    .bot (s4_bot)
  );

  // STAGE 5, twiddles 1 and -j
  logic [31:0] s5_a;
  logic [31:0] s5_b;

  fde_commutator #(.W(32), .D(2)) u_comm5 (
    .clk    (clk),
    .sel    (pos5_q[1]),
    .upper  (s4_top),
    .lower  (s4_bot),
    .first  (s5_a),
    .second (s5_b)
  );

  logic signed [16:0] s5_sum_re;
  logic signed [16:0] s5_sum_im;
  logic signed [16:0] s5_dif_re;
  logic signed [16:0] s5_dif_im;
  logic signed [15:0] s5_top_re;
  logic signed [15:0] s5_top_im;
  logic signed [15:0] s5_bot_re;
  logic signed [15:0] s5_bot_im;
  logic        [31:0] s5_top_q;
  logic        [31:0] s5_bot_q;

  always_comb begin
    s5_sum_re = 17'(signed'(s5_a[15:0])) + 17'(signed'(s5_b[15:0]));
    s5_sum_im = 17'(signed'(s5_a[31:16])) + 17'(signed'(s5_b[31:16]));
    if (pos5_q[0]) begin
      s5_dif_re = 17'(signed'(s5_a[31:16])) - 17'(signed'(s5_b[31:16]));
      s5_dif_im = 17'(signed'(s5_b[15:0])) - 17'(signed'(s5_a[15:0]));
    end else begin
      s5_dif_re = 17'(signed'(s5_a[15:0])) - 17'(signed'(s5_b[15:0]));
      s5_dif_im = 17'(signed'(s5_a[31:16])) - 17'(signed'(s5_b[31:16]));
    end
  end

  fde_rndsat #(.IW(17), .SHIFT(0), .OW(16)) u_s5_top_re (.din(s5_sum_re), .dout(s5_top_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(0), .OW(16)) u_s5_top_im (.din(s5_sum_im), .dout(s5_top_im), .clip());
  fde_rndsat #(.IW(17), .SHIFT(0), .OW(16)) u_s5_bot_re (.din(s5_dif_re), .dout(s5_bot_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(0), .OW(16)) u_s5_bot_im (.din(s5_dif_im), .dout(s5_bot_im), .clip());

  always_ff @(posedge clk) begin
    s5_top_q <= {s5_top_im, s5_top_re};
    s5_bot_q <= {s5_bot_im, s5_bot_re};
  end

  // STAGE 6, no twiddle, rounds by one bit
  logic [31:0] s6_a;
  logic [31:0] s6_b;

  fde_commutator #(.W(32), .D(1)) u_comm6 (
    .clk    (clk),
    .sel    (pos6_q),
    .upper  (s5_top_q),
    .lower  (s5_bot_q),
    .first  (s6_a),
    .second (s6_b)
  );

  logic signed [16:0] s6_sum_re;
  logic signed [16:0] s6_sum_im;
  logic signed [16:0] s6_dif_re;
  logic signed [16:0] s6_dif_im;
  logic signed [15:0] s6_top_re;
  logic signed [15:0] s6_top_im;
  logic signed [15:0] s6_bot_re;
  logic signed [15:0] s6_bot_im;

  assign s6_sum_re = 17'(signed'(s6_a[15:0])) + 17'(signed'(s6_b[15:0]));
  assign s6_sum_im = 17'(signed'(s6_a[31:16])) + 17'(signed'(s6_b[31:16]));
  assign s6_dif_re = 17'(signed'(s6_a[15:0])) - 17'(signed'(s6_b[15:0]));
  assign s6_dif_im = 17'(signed'(s6_a[31:16])) - 17'(signed'(s6_b[31:16]));

  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s6_top_re (.din(s6_sum_re), .dout(s6_top_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s6_top_im (.din(s6_sum_im), .dout(s6_top_im), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s6_bot_re (.din(s6_dif_re), .dout(s6_bot_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s6_bot_im (.din(s6_dif_im), .dout(s6_bot_im), .clip());

  always_ff @(posedge clk) begin
    out_x0 <= {s6_top_im, s6_top_re};
    out_x1 <= {s6_bot_im, s6_bot_re};
  end

  // VALID AND FIRST
  fde_delay #(.W(2), .D(LAT_XFORM), .RESET(1'b1)) u_flags (
    .clk   (clk),
    .rst_n (rst_n),
    .din   ({in_valid, in_first}),
    .dout  ({out_valid, out_first})
  );

endmodule
