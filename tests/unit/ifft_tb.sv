// Inverse transform testbench: blocks back to back and with gaps, every word against the reference.
module ifft_tb;
  import fde_pkg::*;

  localparam int MAX_SLOTS  = 1024;
  localparam int MAX_WORDS  = 32 * MAX_SLOTS;
  localparam int START      = OFS_IFFT_IN % SLOT;   // pair 0 of a block at this slot cycle

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_z0;
  logic [31:0] in_z1;
  logic        out_valid;
  logic        out_first;
  logic [27:0] out_y0;
  logic [27:0] out_y1;
  logic        out_clip;

  always #5 clk = ~clk;

  fde_ifft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_z0     (in_z0),
    .in_z1     (in_z1),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_y0    (out_y0),
    .out_y1    (out_y1),
    .out_clip  (out_clip)
  );

  // VECTORS
  logic [3:0]  schedule [MAX_SLOTS];
  logic [63:0] stimulus [MAX_WORDS];
  logic [56:0] expected [MAX_WORDS];
  int          slots;
  int          blocks;
  int          block_of_slot [MAX_SLOTS];

  // input cycle bookkeeping for the output check
  int          word_at [int];

  int          latency = LAT_XFORM;   // +latency=N checks against another latency
  int          checked = 0;
  int          failed = 0;
  int          flag_checked = 0;
  int          first_seen = 0;

  initial begin
    int fd;
    int count;
    int next;

    fd = $fopen("sizes.txt", "r");
    if (fd == 0) begin
      $fatal(1, "sizes.txt missing");
    end
    count = $fscanf(fd, "%d %d", slots, blocks);
    $fclose(fd);
    if (count != 2) begin
      $fatal(1, "sizes.txt unreadable");
    end
    if ($value$plusargs("latency=%d", latency)) begin
      $display("checking against latency %0d", latency);
    end
    $readmemh("sched.hex", schedule);
    $readmemh("in.hex", stimulus);
    $readmemh("exp.hex", expected);
    next = 0;
    for (int s = 0; s < slots; s++) begin
      block_of_slot[s] = schedule[s][0] ? next : -1;
      if (schedule[s][0]) begin
        next++;
      end
    end
    if (next != blocks) begin
      $fatal(1, "schedule has %0d blocks, sizes.txt says %0d", next, blocks);
    end
  end

  // DRIVE AND CHECK, once per cycle at the falling edge
  int cycle = 0;
  localparam int BASE = 20;   // first slot start after reset

  always @(negedge clk) begin
    int rel;
    int slot;
    int n;
    int src;
    logic [56:0] want;
    logic        want_valid;

    // outputs of this cycle
    if (word_at.exists(cycle - latency)) begin
      src = word_at[cycle - latency];
      want = expected[src];
      want_valid = 1'b1;
    end else begin
      src = -1;
      want = '0;
      want_valid = 1'b0;
    end
    if (rst_n) begin
      flag_checked++;
      if (out_valid !== want_valid || (want_valid && out_first !== (src % 32 == 0))) begin
        failed++;
        if (failed < 10) begin
          $display("cycle %0d: valid %b first %b, expected valid %b word %0d", cycle, out_valid, out_first, want_valid, src);
        end
      end
      if (out_first && out_valid) begin
        first_seen++;
      end
    end
    if (want_valid) begin
      checked++;
      if ({out_clip, out_y1, out_y0} !== want) begin
        failed++;
        if (failed < 10) begin
          $display("cycle %0d word %0d (block %0d pair %0d): got %h expected %h", cycle, src, src / 32, src % 32, {out_clip, out_y1, out_y0}, want);
        end
      end
    end

    // inputs of this cycle
    in_valid = 1'b0;
    in_first = 1'b0;
    in_z0 = 32'hx;
    in_z1 = 32'hx;
    rel = cycle - BASE - START;
    if (rst_n && rel >= 0) begin
      slot = rel / SLOT;
      n = rel % SLOT;
      if (slot < slots && block_of_slot[slot] >= 0) begin
        src = block_of_slot[slot] * 32 + n;
        in_valid = 1'b1;
        in_first = (n == 0);
        {in_z1, in_z0} = stimulus[src];
        word_at[cycle] = src;
      end
    end

    if (cycle == 10) begin
      rst_n = 1'b1;
    end
    if (cycle == BASE + START + slots * SLOT + LAT_XFORM + 4) begin
      if (first_seen != blocks) begin
        failed++;
        $display("saw %0d first pairs out, expected %0d", first_seen, blocks);
      end
      $display("ifft_tb: %0d words and %0d flag cycles checked", checked, flag_checked);
      $display("%0d passed, %0d failed", checked + flag_checked - failed, failed);
      if (failed != 0 || checked != blocks * 32) begin
        $fatal(1, "ifft_tb FAILED");
      end
      $finish;
    end
    cycle++;
  end

endmodule
