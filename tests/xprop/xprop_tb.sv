// Applies and releases the three resets, then checks that no control output of the engine is unknown.
`timescale 1ns / 1ps

module xprop_tb;

  localparam int CORE_CYCLES = 800;       // checked after the last release
  localparam int POOL = 16;

  logic        core_clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        fec_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sob = 1'b0;
  logic        in_pkt = 1'b0;
  logic [79:0] in_data = '0;
  logic        out_credit = 1'b0;
  wire         in_ready;
  wire         out_valid;
  wire         out_sob;
  wire         out_status;
  wire  [31:0] out_data;
  wire         out_link_up;
  wire  [15:0] scan_out;

  fde_engine dut (
    .core_clk    (core_clk),
    .fe_clk      (fe_clk),
    .fec_clk     (fec_clk),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .fec_rst_n   (fec_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sob      (in_sob),
    .in_pkt      (in_pkt),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .out_status  (out_status),
    .out_data    (out_data),
    .out_credit  (out_credit),
    .out_link_up (out_link_up)
  );

  // core_clk period in ns, 1.0 unless +period_ns gives another
  function automatic real core_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    return period;
  endfunction

  real core_period = core_period_ns();

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #0.602 fe_clk = ~fe_clk;
  always #0.753 fec_clk = ~fec_clk;

  // CHECKS
  // Each output is sampled at the rising edge of the clock that it belongs to, once every reset is
  // released; scan_out is low while test_mode is 0 and is sampled on the core clock.
  bit checking = 1'b0;
  int unknown = 0;
  int unknown_with_valid = 0;             // out_sob or out_status unknown while out_valid is high
  int link_rises = 0;
  int status_beats = 0;
  int block_beats = 0;
  int ready_cycles = 0;

  task automatic report_unknown(string name, logic [15:0] value);
    unknown++;
    if (unknown <= 20) $display("%t: %s is %b", $time, name, value);
  endtask

  always @(posedge fe_clk) begin
    if (checking && $isunknown(in_ready)) report_unknown("in_ready", 16'(in_ready));
  end

  always @(posedge fec_clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) report_unknown("out_valid", 16'(out_valid));
      if ($isunknown(out_sob)) report_unknown("out_sob", 16'(out_sob));
      if ($isunknown(out_status)) report_unknown("out_status", 16'(out_status));
      if ($isunknown(out_link_up)) report_unknown("out_link_up", 16'(out_link_up));
      if (out_valid === 1'b1 && $isunknown({out_sob, out_status})) unknown_with_valid++;
    end
  end

  always @(posedge core_clk) begin
    if (checking && $isunknown(scan_out)) report_unknown("scan_out", scan_out);
  end

  // RECEIVER
  // The whole pool is granted after each rise of out_link_up, and each beat taken returns a credit.
  logic link_seen = 1'b0;
  int owed = 0;
  always @(posedge fec_clk) begin
    if (out_link_up === 1'b1 && link_seen === 1'b0) begin
      owed += POOL;
      link_rises++;
    end
    link_seen <= (out_link_up === 1'b1);
    if (out_valid === 1'b1) begin
      owed++;
      if (out_status === 1'b1) status_beats++;
      else block_beats++;
    end
    out_credit <= (out_link_up === 1'b1) && (owed > 0);
    if (out_link_up === 1'b1 && owed > 0) owed--;
  end

  // SOURCE
  task automatic send_unit(bit packet, logic [79:0] header);
    for (int beat = 0; beat < 16; beat++) begin
      in_valid <= 1'b1;
      in_sob <= (beat == 0);
      in_pkt <= packet;
      in_data <= (beat == 0) ? header : 80'(beat * 80'h1_0001_0001_0001_0001);
      do @(posedge fe_clk); while (in_ready !== 1'b1);
    end
    in_valid <= 1'b0;
    in_sob <= 1'b0;
  endtask

  always @(posedge fe_clk) begin
    if (checking && in_ready === 1'b1) ready_cycles++;
  end

  initial begin
    // RESETS
    // Held for more than 16 edges of the slowest clock, then released one after another.
    #40 core_rst_n = 1'b1;
    #3.3 fe_rst_n = 1'b1;
    #4.1 fec_rst_n = 1'b1;
    checking = 1'b1;

    // TRAFFIC
    // A status packet and one block, so that the output carries a message and symbols.
    repeat (20) @(posedge fe_clk);
    send_unit(1'b1, {4'd4, 76'd0});
    send_unit(1'b0, 80'h0_0400_0000_0000_0000);
    repeat (CORE_CYCLES) @(posedge core_clk);

    // VERDICT
    $display("core_clk period %0.3f ns, link rises %0d, status beats %0d, block beats %0d, in_ready cycles %0d",
             core_period, link_rises, status_beats, block_beats, ready_cycles);
    $display("unknown with out_valid high %0d", unknown_with_valid);
    $display("unknown samples %0d", unknown);
    if (unknown != 0) begin
      $error("XPROP FAIL: %0d unknown samples on control outputs", unknown);
    end else if (link_rises == 0 || status_beats == 0 || ready_cycles == 0) begin
      $error("XPROP FAIL: the outputs never moved, so the check proves little");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
