// Loads a state through the scan chains, or deposits it with +reference, and gives one capture edge.
`timescale 1ns / 1ps

module capture_tb;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  `include "capture_state.svh"

  // Functional clocks stay low, since the root muxes pass scan_clk in test mode. Only scan_out is read.
  fde_engine dut (
    .core_clk    (1'b0),
    .fe_clk      (1'b0),
    .fec_clk     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .fe_rst_n    (1'b1),
    .fec_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (HELD_IN_VALID),
    .in_ready    (),
    .in_sob      (HELD_IN_SOB),
    .in_pkt      (HELD_IN_PKT),
    .in_data     (HELD_IN_DATA),
    .out_valid   (),
    .out_sob     (),
    .out_status  (),
    .out_data    (),
    .out_credit  (HELD_OUT_CREDIT),
    .out_link_up ()
  );

  string work;
  string shift_file;
  logic [15:0] shift_in [LONGEST];
  logic [15:0] unload [LONGEST];

  task automatic pulse();
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  function automatic int open_file(string name);
    int fd = $fopen({work, "/", name}, "w");
    if (fd == 0) begin
      $fatal(1, "cannot write %s/%s", work, name);
    end
    return fd;
  endfunction

  task automatic capture();
    scan_en = 1'b0;
    #2;
    pulse();
  endtask

  task automatic sample_after_capture();
    int fd = open_file("others.txt");
    sample_others(fd);
    $fclose(fd);
    fd = open_file("macros.txt");
    sample_macros(fd);
    $fclose(fd);
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("work=%s", work)) begin
      $fatal(1, "no +work= given");
    end

    if ($test$plusargs("reference")) begin
      // WARM-UP
      // Four edges release the reset synchronizers, which are not deposited.
      repeat (4) pulse();

      // DEPOSIT AND CAPTURE
      deposit_flops();
      deposit_others();
      fill_macros();
      capture();
      fd = open_file("flops.txt");
      sample_flops(fd);
      $fclose(fd);
      sample_after_capture();
    end else begin
      int words;
      int macros;
      int clocked;
      int edges;

      // SHIFT IN
      fill_macros();
      if (!$value$plusargs("scan_in=%s", shift_file)) begin
        $fatal(1, "no +scan_in= given");
      end
      $readmemb(shift_file, shift_in);
      counting = 1'b1;
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        scan_in = shift_in[cycle];
        pulse();
      end
      counting = 1'b0;
      fd = open_file("loaded.txt");
      sample_flops(fd);
      $fclose(fd);

      // MACROS IN SHIFT
      changed_macros(words, macros);
      clocked = 0;
      edges = 0;
      for (int index = 0; index < MACROS; index++) begin
        clocked += int'(macro_edges[index] != 0);
        edges += macro_edges[index];
      end
      fd = open_file("shift.txt");
      $fdisplay(fd, "shift: %0d of %0d macros clocked while scan_en was 1 (%0d clock edges in %0d shift cycles)",
                clocked, MACROS, edges, LONGEST);
      $fdisplay(fd, "shift: %0d words changed in %0d of %0d macros while scan_en was 1", words, macros, MACROS);

      // CAPTURE
      deposit_others();
      fill_macros();
      macro_edges = '{default: 0};
      counting = 1'b1;
      capture();
      counting = 1'b0;
      sample_after_capture();
      clocked = 0;
      for (int index = 0; index < MACROS; index++) begin
        clocked += int'(macro_edges[index] != 0);
      end
      $fdisplay(fd, "capture: %0d of %0d macros clocked at the capture edge", clocked, MACROS);
      $fclose(fd);

      // SHIFT OUT
      scan_en = 1'b1;
      scan_in = '0;
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        #2 unload[cycle] = scan_out;
        pulse();
      end
      fd = open_file("unload.txt");
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        $fdisplay(fd, "%b", unload[cycle]);
      end
      $fclose(fd);
    end
    $display("CAPTURE SIMULATION DONE");
    $finish;
  end

endmodule
