// Regfile models that store only the words a proof follows and return a free word otherwise.

// OUTPUT REGFILE
// One word at a free address is kept, so a proof picks the beat that lands there.
module sram_rf32x46 #(
  parameter bit SAME_CLOCK = 1'b0
) (
  input  wire        scan_en,   // held low by the harnesses
  input  wire        wclk,
  input  wire        we,
  input  wire [4:0]  waddr,
  input  wire [45:0] wdata,
  input  wire        rclk,
  input  wire        re,
  input  wire [4:0]  raddr,
  output reg  [45:0] rdata
);

  (* anyconst *) wire [4:0]  kept_address;
  (* anyseq *)   wire [45:0] free_word;
  reg [45:0] kept_word;

  always @(posedge wclk) begin
    if (we && waddr == kept_address) kept_word <= wdata;
  end

  // a read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (re) rdata <= raddr == kept_address ? kept_word : free_word;
  end

endmodule

// INPUT REGFILES
// Beat 0 of every unit is kept, because the read order depends on the header, and so is one
// word at a free address.
module sram_rf64x64 (
  input  wire        scan_en,   // held low by the harnesses
  input  wire        wclk,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        rclk,
  input  wire        re,
  input  wire [5:0]  raddr,
  output reg  [63:0] rdata
);

  (* anyconst *) wire [5:0]  kept_address;
  (* anyseq *)   wire [63:0] free_word;
  reg [63:0] kept_word;
  reg [63:0] first_word [0:3];

  // header fields of the kept words, for the invariants of the proofs
  (* keep *) wire [35:0] first_heads = {first_word[3][48:40], first_word[2][48:40], first_word[1][48:40],
                             first_word[0][48:40]};

  always @(posedge wclk) begin
    if (we && waddr == kept_address) kept_word <= wdata;
    if (we && waddr[3:0] == 4'd0) first_word[waddr[5:4]] <= wdata;
  end

  always @(posedge rclk) begin
    if (re) begin
      if (raddr == kept_address) rdata <= kept_word;
      else if (raddr[3:0] == 4'd0) rdata <= first_word[raddr[5:4]];
      else rdata <= free_word;
    end
  end

endmodule
