// Fixed delay line of D register stages.
module fde_delay #(
  parameter int W     = 1,
  parameter int D     = 1,
  parameter bit RESET = 1'b0   // clear the stages in reset (control bits)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] din,
  output logic [W-1:0] dout
);

  if (D == 0) begin : g_wire
    assign dout = din;
  end else begin : g_stages
    logic [W-1:0] stage_q [D];

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int i = 0; i < D; i++) begin
          stage_q[i] <= '0;
        end
      end else begin
        stage_q[0] <= din;
        for (int i = 1; i < D; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end
    end

    assign dout = stage_q[D-1];
  end

endmodule
