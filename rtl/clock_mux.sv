// Root clock multiplexer that selects the test clock while test_mode is high.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,   // static during operation
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
