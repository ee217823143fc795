// Two-flop synchronizer model whose delay the solver picks per destination cycle.
module sync_cell #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  reg [WIDTH-1:0] stage3;
  reg             late;                 // this cycle shows the three-cycle value

  (* anyseq *) wire late_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 0;
      stage2 <= 0;
      stage3 <= 0;
      late   <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
      stage3 <= stage2;
      late   <= late_next;
    end
  end

  // The output only moves forward in the source sequence: going from three cycles to two skips
  // one value, going from two to three repeats one.
  assign q = late ? stage3 : stage2;

endmodule
