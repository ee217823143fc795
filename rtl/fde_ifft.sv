// Inverse transform G: 64-point radix-2 decimation in time, two-path delay commutator.
module fde_ifft
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,   // with pair m = 0
  input  logic [31:0] in_z0,      // Z[r5(m)], {im, re}
  input  logic [31:0] in_z1,      // Z[r5(m)+32]
  output logic        out_valid,
  output logic        out_first,  // with pair n = 0
  output logic [27:0] out_y0,     // y[n], {im, re}, 14-bit parts
  output logic [27:0] out_y1,     // y[n+32]
  output logic        out_clip    // a part of y[n] or y[n+32] was clamped to 14 bits
);

  // input offset of each stage from the first pair in
  localparam int OFS2 = 2;
  localparam int OFS3 = 5;
  localparam int OFS4 = 13;
  localparam int OFS5 = 25;
  localparam int OFS6 = 45;

  // PAIR POSITION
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

  // stage positions of the next cycle, and the commutator selects they give
  logic [4:0] ahead2;
  logic [4:0] ahead3;
  logic [4:0] ahead4;
  logic [4:0] ahead5;
  logic [4:0] ahead6;
  logic       sel2_q;
  logic       sel3_q;
  logic       sel4_q;
  logic       sel5_q;
  logic       sel6_q;

  assign ahead2 = n_next - 5'(OFS2);
  assign ahead3 = n_next - 5'(OFS3);
  assign ahead4 = n_next - 5'(OFS4);
  assign ahead5 = n_next - 5'(OFS5);
  assign ahead6 = n_next - 5'(OFS6);

  always_ff @(posedge clk) begin
    sel2_q <= ahead2[0];
    sel3_q <= ahead3[1];
    sel4_q <= ahead4[2];
    sel5_q <= ahead5[3];
    sel6_q <= ahead6[4];
  end

  // STAGE 1, twiddle 1
  logic signed [16:0] s1_sum_re;
  logic signed [16:0] s1_sum_im;
  logic signed [16:0] s1_dif_re;
  logic signed [16:0] s1_dif_im;
  logic signed [15:0] s1_top_re;
  logic signed [15:0] s1_top_im;
  logic signed [15:0] s1_bot_re;
  logic signed [15:0] s1_bot_im;
  logic        [31:0] s1_top_q;
  logic        [31:0] s1_bot_q;

  assign s1_sum_re = 17'(signed'(in_z0[15:0])) + 17'(signed'(in_z1[15:0]));
  assign s1_sum_im = 17'(signed'(in_z0[31:16])) + 17'(signed'(in_z1[31:16]));
  assign s1_dif_re = 17'(signed'(in_z0[15:0])) - 17'(signed'(in_z1[15:0]));
  assign s1_dif_im = 17'(signed'(in_z0[31:16])) - 17'(signed'(in_z1[31:16]));

  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s1_top_re (.din(s1_sum_re), .dout(s1_top_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s1_top_im (.din(s1_sum_im), .dout(s1_top_im), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s1_bot_re (.din(s1_dif_re), .dout(s1_bot_re), .clip());
  fde_rndsat #(.IW(17), .SHIFT(1), .OW(16)) u_s1_bot_im (.din(s1_dif_im), .dout(s1_bot_im), .clip());

  always_ff @(posedge clk) begin
    s1_top_q <= {s1_top_im, s1_top_re};
    s1_bot_q <= {s1_bot_im, s1_bot_re};
  end

  // STAGE 2, twiddles 1 and +j
  logic [31:0] s2_a;
  logic [31:0] s2_b;

  fde_commutator #(.W(32), .D(1)) u_comm2 (
    .clk    (clk),
    .sel    (sel2_q),
    .upper  (s1_top_q),
    .lower  (s1_bot_q),
    .first  (s2_a),
    .second (s2_b)
  );

  logic signed [16:0] s2_p_re;
  logic signed [16:0] s2_p_im;
  logic signed [17:0] s2_sum_re;
  logic signed [17:0] s2_sum_im;
  logic signed [17:0] s2_dif_re;
  logic signed [17:0] s2_dif_im;
  logic signed [15:0] s2_top_re;
  logic signed [15:0] s2_top_im;
  logic signed [15:0] s2_bot_re;
  logic signed [15:0] s2_bot_im;
  logic        [31:0] s2_top_q;
  logic        [31:0] s2_bot_q;

  always_comb begin
    if (sel2_q) begin
      s2_p_re = -17'(signed'(s2_b[31:16]));
      s2_p_im = 17'(signed'(s2_b[15:0]));
    end else begin
      s2_p_re = 17'(signed'(s2_b[15:0]));
      s2_p_im = 17'(signed'(s2_b[31:16]));
    end
  end

  assign s2_sum_re = 18'(signed'(s2_a[15:0])) + 18'(s2_p_re);
  assign s2_sum_im = 18'(signed'(s2_a[31:16])) + 18'(s2_p_im);
  assign s2_dif_re = 18'(signed'(s2_a[15:0])) - 18'(s2_p_re);
  assign s2_dif_im = 18'(signed'(s2_a[31:16])) - 18'(s2_p_im);

  fde_rndsat #(.IW(18), .SHIFT(1), .OW(16)) u_s2_top_re (.din(s2_sum_re), .dout(s2_top_re), .clip());
  fde_rndsat #(.IW(18), .SHIFT(1), .OW(16)) u_s2_top_im (.din(s2_sum_im), .dout(s2_top_im), .clip());
  fde_rndsat #(.IW(18), .SHIFT(1), .OW(16)) u_s2_bot_re (.din(s2_dif_re), .dout(s2_bot_re), .clip());
  fde_rndsat #(.IW(18), .SHIFT(1), .OW(16)) u_s2_bot_im (.din(s2_dif_im), .dout(s2_bot_im), .clip());

  always_ff @(posedge clk) begin
    s2_top_q <= {s2_top_im, s2_top_re};
    s2_bot_q <= {s2_bot_im, s2_bot_re};
  end

  // STAGE 3
  logic [31:0] s3_a;
  logic [31:0] s3_b;
  logic [31:0] s3_top;
  logic [31:0] s3_bot;

  fde_commutator #(.W(32), .D(2)) u_comm3 (
    .clk    (clk),
    .sel    (sel3_q),
    .upper  (s2_top_q),
    .lower  (s2_bot_q),
    .first  (s3_a),
    .second (s3_b)
  );

  fde_dit_stage #(.STAGE(3), .ROUND(1'b1), .OW(16)) u_stage3 (
    .clk       (clk),
    .pos_ahead (ahead3),
    .a         (s3_a),
    .b         (s3_b),
    .top       (s3_top),
    .bot       (s3_bot),
    .clip      ()
  );

  // STAGE 4
  logic [31:0] s4_a;
  logic [31:0] s4_b;
  logic [31:0] s4_top;
  logic [31:0] s4_bot;

  fde_commutator #(.W(32), .D(4)) u_comm4 (
    .clk    (clk),
    .sel    (sel4_q),
    .upper  (s3_top),
    .lower  (s3_bot),
    .first  (s4_a),
    .second (s4_b)
  );

  fde_dit_stage #(.STAGE(4), .ROUND(1'b1), .OW(16)) u_stage4 (
    .clk       (clk),
    .pos_ahead (ahead4),
    .a         (s4_a),
    .b         (s4_b),
    .top       (s4_top),
    .bot       (s4_bot),
    .clip      ()
  );

  // STAGE 5
  logic [31:0] s5_a;
  logic [31:0] s5_b;
  logic [31:0] s5_top;
  logic [31:0] s5_bot;

  fde_commutator #(.W(32), .D(8)) u_comm5 (
    .clk    (clk),
    .sel    (sel5_q),
    .upper  (s4_top),
    .lower  (s4_bot),
    .first  (s5_a),
    .second (s5_b)
  );

  fde_dit_stage #(.STAGE(5), .ROUND(1'b0), .OW(16)) u_stage5 (
    .clk       (clk),
    .pos_ahead (ahead5),
    .a         (s5_a),
    .b         (s5_b),
    .top       (s5_top),
    .bot       (s5_bot),
    .clip      ()
  );

  // STAGE 6, then the 14-bit output clamp
  logic [31:0] s6_a;
  logic [31:0] s6_b;

  fde_commutator #(.W(32), .D(16)) u_comm6 (
    .clk    (clk),
    .sel    (sel6_q),
    .upper  (s5_top),
    .lower  (s5_bot),
    .first  (s6_a),
    .second (s6_b)
  );

  fde_dit_stage #(.STAGE(6), .ROUND(1'b0), .OW(14)) u_stage6 (
    .clk       (clk),
    .pos_ahead (ahead6),
    .a         (s6_a),
    .b         (s6_b),
    .top       (out_y0),
    .bot       (out_y1),
    .clip      (out_clip)
  );

  // VALID AND FIRST
  fde_delay #(.W(2), .D(LAT_XFORM), .RESET(1'b1)) u_flags (
    .clk   (clk),
    .rst_n (rst_n),
    .din   ({in_valid, in_first}),
    .dout  ({out_valid, out_first})
  );

endmodule
