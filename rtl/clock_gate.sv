// Integrated clock gate, forced open by scan_en.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,   // tied low at the macros, whose wrappers close the gate in shift
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
