// Simulation models of the ASAP7 kit cells that the RTL instantiates, from their Liberty functions.

// ICGx1: latch IQ follows ENA | SE while CLK is low, GCLK = CLK & IQ
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

endmodule
