// Exact complex product in two register stages, b split into bytes for timing.
module fde_cmul #(
  parameter int AW     = 16,
  parameter int BW     = 16,
  parameter bit CONJ_B = 1'b0   // multiply by the conjugate of b
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a_re,
  input  logic signed [AW-1:0]    a_im,
  input  logic signed [BW-1:0]    b_re,
  input  logic signed [BW-1:0]    b_im,
  output logic signed [AW+BW:0]   p_re,
  output logic signed [AW+BW:0]   p_im
);

  localparam int HW = BW - 8;      // signed upper part of b
  localparam int PW = AW + BW + 1; // result width

  // SPLIT B
  logic signed [HW-1:0] bre_high;
  logic signed [HW-1:0] bim_high;
  logic signed [8:0]    bre_low;
  logic signed [8:0]    bim_low;

  assign bre_high = b_re[BW-1:8];
  assign bim_high = b_im[BW-1:8];
  assign bre_low  = {1'b0, b_re[7:0]};
  assign bim_low  = {1'b0, b_im[7:0]};

  // PARTIAL PRODUCTS
  logic signed [AW+HW-1:0] rr_high_q;
  logic signed [AW+HW-1:0] ii_high_q;
  logic signed [AW+HW-1:0] ri_high_q;
  logic signed [AW+HW-1:0] ir_high_q;
  logic signed [AW+8:0]    rr_low_q;
  logic signed [AW+8:0]    ii_low_q;
  logic signed [AW+8:0]    ri_low_q;
  logic signed [AW+8:0]    ir_low_q;

  always_ff @(posedge clk) begin
    rr_high_q <= a_re * bre_high;
    ii_high_q <= a_im * bim_high;
    ri_high_q <= a_re * bim_high;
    ir_high_q <= a_im * bre_high;
    rr_low_q  <= a_re * bre_low;
    ii_low_q  <= a_im * bim_low;
    ri_low_q  <= a_re * bim_low;
    ir_low_q  <= a_im * bre_low;
  end

  // SUMS
  logic signed [PW-1:0] rr;
  logic signed [PW-1:0] ii;
  logic signed [PW-1:0] ri;
  logic signed [PW-1:0] ir;

  assign rr = (PW'(rr_high_q) <<< 8) + PW'(rr_low_q);
  assign ii = (PW'(ii_high_q) <<< 8) + PW'(ii_low_q);
  assign ri = (PW'(ri_high_q) <<< 8) + PW'(ri_low_q);
  assign ir = (PW'(ir_high_q) <<< 8) + PW'(ir_low_q);

  always_ff @(posedge clk) begin
    if (CONJ_B) begin
      p_re <= rr + ii;
      p_im <= ir - ri;
    end else begin
      p_re <= rr - ii;
      p_im <= ri + ir;
    end
  end

endmodule
