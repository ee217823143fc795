// Flops of every domain become global-clock flops that load when their clock net is high.

(* techmap_celltype = "$dff" *)
module tick_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] next = (CLK == CLK_POLARITY) ? D : Q;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(next), .Q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module tick_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input              CLK;
  input              ARST;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire             clear = ARST == ARST_POLARITY;
  wire [WIDTH-1:0] state;
  wire [WIDTH-1:0] next  = clear ? ARST_VALUE : (CLK == CLK_POLARITY) ? D : state;

  // an asserted clear forces the output at once, without a clock
  assign Q = clear ? ARST_VALUE : state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(next), .Q(state));
endmodule
