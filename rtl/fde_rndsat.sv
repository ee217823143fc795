// Round half up by SHIFT bits, then saturate to OW bits.
module fde_rndsat #(
  parameter int IW    = 16,
  parameter int SHIFT = 0,
  parameter int OW    = 16
) (
  input  logic signed [IW-1:0] din,
  output logic signed [OW-1:0] dout,
  output logic                 clip
);

  localparam int RW = (SHIFT > 0) ? IW + 1 - SHIFT : IW;   // width after rounding

  logic signed [RW-1:0] rounded;

  // ROUND
  if (SHIFT > 0) begin : g_round
    localparam logic signed [IW:0] HALF = (IW+1)'(1) <<< (SHIFT - 1);

    logic signed [IW:0] biased;

    assign biased  = din + HALF;
    assign rounded = RW'(biased >>> SHIFT);
  end else begin : g_pass
    assign rounded = din;
  end

  // SATURATE
  if (OW >= RW) begin : g_fits
    assign dout = OW'(rounded);
    assign clip = 1'b0;
  end else begin : g_clamp
    logic high;
    logic low;

    assign high = !rounded[RW-1] && (rounded[RW-2:OW-1] != '0);
    assign low  = rounded[RW-1] && (rounded[RW-2:OW-1] != '1);
    assign clip = high || low;

    always_comb begin
      if (high) begin
        dout = {1'b0, {(OW-1){1'b1}}};
      end else if (low) begin
        dout = {1'b1, {(OW-1){1'b0}}};
      end else begin
        dout = rounded[OW-1:0];
      end
    end
  end

endmodule
