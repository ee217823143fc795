// PAM4 decisions, soft values and errors, symbol beats in time order.
module fde_slicer
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          slot_cycle,
  input  tok_t [TOK_AGES-1:0] tok,
  input  logic                in_valid,
  input  logic [4:0]          in_pos,       // i
  input  logic [27:0]         in_first,     // y[16+i], i < 16
  input  logic [27:0]         in_second,    // y[32+i]
  output logic                err_valid,
  output logic [4:0]          err_pos,
  output logic [19:0]         err_first,    // q[16+i] at S + 146 + i, {im, re}
  output logic [19:0]         err_second,   // q[32+i]
  output logic                sym_valid,
  output logic                sym_sob,
  output logic [31:0]         sym_data,
  output logic [3:0]          sym_slot
);

  localparam int AGE = age_at(OFS_ERR);
  localparam int PHASE = phase_at(OFS_ERR);

  // DECISION AND ERROR, per path
  logic [27:0] sample [2];
  logic [1:0]  decision_q [2];
  logic [14:0] err_re_q [2];
  logic [13:0] err_im_q [2];
  logic        valid_a_q;
  logic [4:0]  pos_a_q;
  logic [7:0]  byte_q [2];
  logic [19:0] q_q [2];
  logic        valid_b_q;
  logic [4:0]  pos_b_q;

  assign sample[0] = in_first;
  assign sample[1] = in_second;

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic signed [13:0] r;
    logic        [1:0]  decision;
    logic signed [14:0] level;
    logic signed [5:0]  soft_value;
    logic signed [9:0]  q_re;
    logic signed [9:0]  q_im;
    logic               keep;

    assign r = sample[p][13:0];

    always_comb begin
      if (r < -14'sd512) begin
        decision = 2'd0;
      end else if (r < 14'sd0) begin
        decision = 2'd1;
      end else if (r < 14'sd512) begin
        decision = 2'd2;
      end else begin
        decision = 2'd3;
      end
    end

    assign level = 15'(signed'({1'b0, decision, 9'd0})) - 15'sd768;

    always_ff @(posedge clk) begin
      decision_q[p] <= decision;
      err_re_q[p]   <= 15'(r) - level;
      err_im_q[p]   <= sample[p][27:14];
    end

    fde_rndsat #(.IW(15), .SHIFT(3), .OW(6)) u_soft (.din(err_re_q[p]), .dout(soft_value), .clip());
    fde_rndsat #(.IW(15), .SHIFT(0), .OW(10)) u_q_re (.din(err_re_q[p]), .dout(q_re), .clip());
    fde_rndsat #(.IW(14), .SHIFT(0), .OW(10)) u_q_im (.din(err_im_q[p]), .dout(q_im), .clip());

    // symbols sit at even samples, path 0 holds only pairs 0 to 15
    assign keep = valid_a_q && !pos_a_q[0] && (p == 1 || !pos_a_q[4]);

    always_ff @(posedge clk) begin
      byte_q[p] <= {decision_q[p], soft_value};
      if (keep) begin
        q_q[p] <= {q_im, q_re};
      end else begin
        q_q[p] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
    end else begin
      valid_a_q <= in_valid;
      valid_b_q <= valid_a_q;
    end
  end

  always_ff @(posedge clk) begin
    pos_a_q <= in_pos;
    pos_b_q <= pos_a_q;
  end

  assign err_valid  = valid_b_q;
  assign err_pos    = pos_b_q;
  assign err_first  = q_q[0];
  assign err_second = q_q[1];

  // BEAT ASSEMBLY
  // Beats 0 and 1 come from path 0 and beats 2 to 5 from path 1, so the first two
  // beats of path 1 wait in holding registers until beat 1 has gone out.
  tok_t        block;
  logic [4:0]  i;
  logic [31:0] acc_q [2];
  logic [31:0] hold2_q;
  logic [31:0] hold3_q;

  assign block = (slot_cycle >= 5'(PHASE)) ? tok[AGE] : tok[AGE+1];
  assign i     = pos_b_q;

  // Constant slices, since one synthesis reader lost the indexed part-select on the array.
  always_ff @(posedge clk) begin
    if (!i[0] && !i[4]) begin
      case (i[2:1])
        2'd0: acc_q[0][7:0] <= byte_q[0];
        2'd1: acc_q[0][15:8] <= byte_q[0];
        2'd2: acc_q[0][23:16] <= byte_q[0];
        default: acc_q[0][31:24] <= byte_q[0];
      endcase
    end
    if (!i[0]) begin
      case (i[2:1])
        2'd0: acc_q[1][7:0] <= byte_q[1];
        2'd1: acc_q[1][15:8] <= byte_q[1];
        2'd2: acc_q[1][23:16] <= byte_q[1];
        default: acc_q[1][31:24] <= byte_q[1];
      endcase
    end
    if (i == 5'd7) begin
      hold2_q <= acc_q[1];
    end
    if (i == 5'd15) begin
      hold3_q <= acc_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_sob   <= 1'b0;
    end else begin
      sym_valid <= block.blk && (i == 5'd7 || i == 5'd15 || i == 5'd16 || i == 5'd17 || i == 5'd23 || i == 5'd31);
      sym_sob   <= block.blk && (i == 5'd7);
    end
  end

  always_ff @(posedge clk) begin
    sym_slot <= block.slot;
    case (i)
      5'd7: sym_data <= acc_q[0];
      5'd15: sym_data <= acc_q[0];
      5'd16: sym_data <= hold2_q;
      5'd17: sym_data <= hold3_q;
      default: sym_data <= acc_q[1];
    endcase
  end

endmodule
