// Shifts a random pattern through every scan chain of the netlist and checks its arrival at scan_out.
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;          // bits checked at each scan_out after the pattern arrives

  logic        core_clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        fec_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 'x;           // the first edge takes an unknown bit
  wire  [15:0] scan_out;
  wire         in_ready;
  wire         out_valid;
  wire         out_sob;
  wire         out_status;
  wire  [31:0] out_data;
  wire         out_link_up;

  fde_engine dut (
    .core_clk    (core_clk),
    .fe_clk      (fe_clk),
    .fec_clk     (fec_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .fec_rst_n   (fec_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_sob      (1'b0),
    .in_pkt      (1'b0),
    .in_data     (80'd0),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .out_status  (out_status),
    .out_data    (out_data),
    .out_credit  (1'b0),
    .out_link_up (out_link_up)
  );

  // Only the test clock runs; the tester holds the resets.
  always #5 scan_clk = ~scan_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int matched [CHAINS];
  int errors = 0;

  initial begin
    automatic int longest = 0;
    automatic int edges = 0;

    // EXPECTED CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("no length or inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // SHIFT
    // The bit driven before rising edge k leaves the last flop after edge k + length - 1, so it is
    // strobed before edge k + length. Earlier strobes must still show the flops' unknown start.
    repeat (longest + COMPARED) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edges - length[chain];
        if (index >= 0) begin
          if (scan_out[chain] !== (sent[chain][index] ^ invert[chain])) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d: bit %0d came out as %b, %b expected", chain, index, scan_out[chain],
                       sent[chain][index] ^ invert[chain]);
            end
          end else begin
            matched[chain]++;
          end
        end else if (index == -1 && scan_out[chain] !== 1'bx) begin
          errors++;
          $display("chain %0d: known value %b one strobe before the pattern", chain, scan_out[chain]);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom_range(0, 1));
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      edges++;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits matched", chain, length[chain], matched[chain],
               longest + COMPARED - length[chain]);
    end
    if (errors != 0) begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
