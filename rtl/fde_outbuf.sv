// Output FIFO of 32 beats with room and credit accounting and the fec-side link.
module fde_outbuf (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,            // output FIFO reset on the core clock, clears asynchronously
  input  logic        scan_en,          // holds the regfile closed
  input  logic [2:0]  reserve,          // beats reserved by an admission
  input  logic [4:0]  release_beats,    // reserved beats given back by cancelled units
  output logic        room_block,       // room >= 6
  output logic        room_packet,      // room >= 2
  input  logic        write_valid,
  input  logic [33:0] write_word,       // {status, sob, data}

  // FEC SIDE
  input  logic        fec_clk,
  input  logic        fec_rst_n,        // output FIFO reset on fec_clk, clears asynchronously
  output logic        out_valid,
  output logic        out_sob,
  output logic        out_status,
  output logic [31:0] out_data,
  input  logic        out_credit,
  output logic        out_link_up
);

  // The engine counts at most CREDIT_MAX credits: one that arrives while it holds that many is
  // ignored, so that no pool can wrap a count. The room of 32 + credits held - beats in flight
  // is then at most 32 + CREDIT_MAX = 2^CREDIT_BITS - 1.
  localparam int CREDIT_BITS = 10;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = CREDIT_BITS'((1 << CREDIT_BITS) - 33);

  function automatic logic [5:0] to_gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray6(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [CREDIT_BITS-1:0] to_gray_credit(input logic [CREDIT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [CREDIT_BITS-1:0] from_gray_credit(input logic [CREDIT_BITS-1:0] gray);
    logic [CREDIT_BITS-1:0] value;
    value[CREDIT_BITS-1] = gray[CREDIT_BITS-1];
    for (int i = CREDIT_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // CORE SIDE
  logic [5:0]             write_pointer;
  logic [5:0]             write_gray;
  logic [5:0]             read_gray;           // from the fec side
  logic [5:0]             read_gray_core;
  logic [5:0]             read_pointer_core;
  logic [CREDIT_BITS-1:0] credit_gray;         // from the fec side
  logic [CREDIT_BITS-1:0] credit_gray_core;
  logic [CREDIT_BITS-1:0] credit_total_core;
  logic [CREDIT_BITS-1:0] reserved_total;
  logic [CREDIT_BITS-1:0] room;
  logic                   running;
  logic                   full;
  logic                   write_enable;

  sync_cell #(.WIDTH(6)) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  sync_cell #(.WIDTH(CREDIT_BITS)) u_credit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (credit_gray),
    .q     (credit_gray_core)
  );

  assign read_pointer_core = from_gray6(read_gray_core);
  assign credit_total_core = from_gray_credit(credit_gray_core);
  assign room              = CREDIT_BITS'(32) + credit_total_core - reserved_total;
  assign full              = (write_pointer - read_pointer_core) == 6'd32;
  assign write_enable      = write_valid & running & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      write_pointer  <= '0;
      write_gray     <= '0;
      reserved_total <= '0;
      room_block     <= 1'b0;
      room_packet    <= 1'b0;
    end else begin
      running        <= 1'b1;
      write_gray     <= to_gray6(write_pointer);
      reserved_total <= reserved_total + CREDIT_BITS'(reserve) - CREDIT_BITS'(release_beats);
      room_block     <= running & (room >= CREDIT_BITS'(6));
      room_packet    <= running & (room >= CREDIT_BITS'(2));
      if (write_enable) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  // REGFILE
  logic        read_enable;
  logic [5:0]  read_pointer;
  logic [45:0] read_data;

  sram_rf32x46 #(.SAME_CLOCK(1'b0)) u_regfile (
    .scan_en (scan_en),
    .wclk    (clk),
    .we      (write_enable),
    .waddr   (write_pointer[4:0]),
    .wdata   ({12'd0, write_word}),
    .rclk    (fec_clk),
    .re      (read_enable),
    .raddr   (read_pointer[4:0]),
    .rdata   (read_data)
  );

  // FEC SIDE
  logic [5:0]             write_gray_fec;
  logic [5:0]             write_pointer_fec;
  logic                   credit_in;
  logic                   credit_take;
  logic [CREDIT_BITS-1:0] credit_total;
  logic [CREDIT_BITS-1:0] credits;
  logic [6:0]             link_count;
  logic                   read_tag;

  sync_cell #(.WIDTH(6)) u_write_sync (
    .clk   (fec_clk),
    .rst_n (fec_rst_n),
    .d     (write_gray),
    .q     (write_gray_fec)
  );

  assign write_pointer_fec = from_gray6(write_gray_fec);
  assign read_enable       = (write_pointer_fec != read_pointer) & (credits != '0);
  assign credit_take       = credit_in & (credits != CREDIT_MAX);

  always_ff @(posedge fec_clk or negedge fec_rst_n) begin
    if (!fec_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      credit_in    <= 1'b0;
      credit_total <= '0;
      credit_gray  <= '0;
      credits      <= '0;
      link_count   <= '0;
      out_link_up  <= 1'b0;
      read_tag     <= 1'b0;
      out_valid    <= 1'b0;
      out_sob      <= 1'b0;
      out_status   <= 1'b0;
    end else begin
      credit_in   <= out_credit & out_link_up;
      credit_gray <= to_gray_credit(credit_total);
      read_gray   <= to_gray6(read_pointer);
      read_tag    <= read_enable;
      out_valid   <= read_tag;
      if (credit_take) begin
        credit_total <= credit_total + 1'b1;
      end
      credits <= credits + CREDIT_BITS'(credit_take) - CREDIT_BITS'(read_enable);
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (!out_link_up) begin
        link_count <= link_count + 7'd1;
        out_link_up <= link_count == 7'd63;
      end
      if (read_tag) begin
        out_status <= read_data[33];
        out_sob    <= read_data[32];
      end
    end
  end

  always_ff @(posedge fec_clk) begin
    if (read_tag) begin
      out_data <= read_data[31:0];
    end
  end

endmodule
