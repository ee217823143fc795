// Delay-commutator between two transform stages: pairs elements D apart on each path.
module fde_commutator #(
  parameter int W = 32,
  parameter int D = 1
) (
  input  logic         clk,
  input  logic         sel,      // upper input goes to the delayed output
  input  logic [W-1:0] upper,
  input  logic [W-1:0] lower,
  output logic [W-1:0] first,    // element j of the pair, D cycles late
  output logic [W-1:0] second    // element j + D of the pair
);

  logic [W-1:0] lower_delayed;
  logic [W-1:0] to_delay;

  fde_delay #(.W(W), .D(D)) u_lower (
    .clk   (clk),
    .rst_n (1'b1),
    .din   (lower),
    .dout  (lower_delayed)
  );

  assign to_delay = sel ? upper : lower_delayed;
  assign second   = sel ? lower_delayed : upper;

  fde_delay #(.W(W), .D(D)) u_first (
    .clk   (clk),
    .rst_n (1'b1),
    .din   (to_delay),
    .dout  (first)
  );

endmodule
