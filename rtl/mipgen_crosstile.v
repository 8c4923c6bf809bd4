module mipgen_crosstile (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,

  input  wire            l5_valid,
  input  wire            l5_rec,
  input  wire [4*26-1:0] l5_sum,

  input  wire [2*3-1:0]  rec_target,
  input  wire [2*6-1:0]  rec_x,
  input  wire [2*6-1:0]  rec_y,
  input  wire [1:0]      rec_enable,
  input  wire [2*4-1:0]  rec_last_level,
  input  wire [1:0]      rec_xt_on,
  input  wire [1:0]      rec_error,

  output wire            xt_valid,
  output wire            xt_rec,
  output wire [3:0]      xt_level,
  output wire [4*38-1:0] xt_sum,
  output wire            xt_end,
  output wire            xt_end_rec
);

  reg  [1:0]      pend_q;
  reg             older_q;
  reg  [4*26-1:0] pend_sum0_q;
  reg  [4*26-1:0] pend_sum1_q;
  wire [1:0]      pend_clk;
  wire [1:0]      pend_enable;
  wire [1:0]      pend_take;
  wire            other_rec;
  wire            other_waits;

  wire            start;
  wire            start_rec;
  wire [5:0]      sel_x;
  wire [5:0]      sel_y;
  wire [2:0]      sel_target;
  wire [3:0]      sel_last_level;
  wire            sel_error;
  wire            sel_allow;
  wire [4*26-1:0] sel_sum;
  wire [5:0]      complete;
  wire [5:0]      reached;
  wire [5:0]      level_ok;
  wire [5:0]      plan_read;
  wire [5:0]      plan_emit;
  wire [5:0]      plan_last;
  wire [5:0]      plan_write;

  reg             busy_q;
  reg             issuing_q;
  reg  [2:0]      step_q;
  reg             cur_rec_q;
  reg  [2:0]      cur_target_q;
  reg  [5:1]      cur_x_q;
  reg  [5:0]      read_q;
  reg  [5:0]      emit_q;
  reg  [5:0]      last_q;
  reg  [5:0]      write_q;
  wire            plan_enable;
  wire            plan_clk;

  reg             t1_valid_q;
  reg             t1_read_q;
  reg             t1_emit_q;
  reg             t1_last_q;
  reg             t1_write_q;
  reg  [2:0]      t1_level_q;
  reg             t2_valid_q;
  reg             t2_read_q;
  reg             t2_emit_q;
  reg             t2_last_q;
  reg             t2_write_q;
  reg  [2:0]      t2_level_q;
  reg             t3_valid_q;
  reg             t3_read_q;
  reg             t3_emit_q;
  reg             t3_last_q;
  reg             t3_write_q;
  reg  [2:0]      t3_level_q;
  reg             t4_valid_q;
  reg             t4_emit_q;
  reg             t4_last_q;
  reg             t4_write_q;
  reg  [2:0]      t4_level_q;
  reg             t5_valid_q;
  reg             t5_last_q;
  reg             t5_write_q;
  reg  [2:0]      t5_level_q;

  wire            read_request;
  wire            write_request;
  wire [2:0]      entry_level;
  reg  [5:0]      entry;
  wire [7:0]      psum_addr;

  reg  [7:0]      addr_s0_q;
  reg  [7:0]      addr_s1_q;
  reg  [7:0]      addr_s2_q;
  reg  [1:0]      ce_s0_q;
  reg  [1:0]      ce_s1_q;
  reg  [1:0]      ce_s2_q;
  reg             we_s0_q;
  reg             we_s1_q;
  reg             we_s2_q;
  reg  [63:0]     wd_s0_q;
  reg  [63:0]     wd_s1_q;
  reg  [23:0]     wd_s2_q;
  wire            wd_clk;
  wire            wd_enable;

  wire [63:0]     rd_b0_s0;
  wire [63:0]     rd_b0_s1;
  wire [63:0]     rd_b1_s0;
  wire [63:0]     rd_b1_s1;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]     rd_b0_s2;
  wire [63:0]     rd_b1_s2;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [63:0]     land_b0_s0_q;
  reg  [63:0]     land_b0_s1_q;
  reg  [23:0]     land_b0_s2_q;
  reg  [63:0]     land_b1_s0_q;
  reg  [63:0]     land_b1_s1_q;
  reg  [23:0]     land_b1_s2_q;
  wire [1:0]      land_clk;
  wire [1:0]      land_enable;

  reg  [4*38-1:0] operand_q;
  wire [4*38-1:0] operand_d;
  wire            operand_clk;
  reg  [4*38-1:0] acc_q;
  wire [4*38-1:0] acc_sum;
  wire [4*38-1:0] acc_d;
  wire            acc_clk;
  wire            acc_enable;

  reg             xt_valid_q;
  reg             xt_rec_q;
  reg  [3:0]      xt_level_q;
  reg             xt_end_q;
  reg             xt_end_rec_q;

  genvar c;

  // pending level-5 sums, one per record
  assign pend_enable[0] = l5_valid & ~l5_rec;
  assign pend_enable[1] = l5_valid & l5_rec;

  mipgen_clock_gate u_cg_pend0 (
    .clk         (clk),
    .enable      (pend_enable[0]),
    .test_enable (scan_en),
    .gclk        (pend_clk[0])
  );

  mipgen_clock_gate u_cg_pend1 (
    .clk         (clk),
    .enable      (pend_enable[1]),
    .test_enable (scan_en),
    .gclk        (pend_clk[1])
  );

  always @(posedge pend_clk[0]) begin
    pend_sum0_q <= l5_sum;
  end

  always @(posedge pend_clk[1]) begin
    pend_sum1_q <= l5_sum;
  end

  // oldest pending tile goes first
  assign start = ~busy_q & (|pend_q);
  assign start_rec = (pend_q[0] & pend_q[1]) ? older_q : pend_q[1];
  assign pend_take[0] = start & ~start_rec;
  assign pend_take[1] = start & start_rec;

  assign other_rec = ~l5_rec;
  assign other_waits = pend_q[other_rec] & ~pend_take[other_rec];

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_q <= 2'b00;
      older_q <= 1'b0;
    end else begin
      pend_q <= (pend_q & ~pend_take) | pend_enable;
      if (l5_valid) begin
        older_q <= other_waits ? other_rec : l5_rec;
      end
    end
  end

  // cascade plan from the tile record
  assign sel_x = start_rec ? rec_x[11:6] : rec_x[5:0];
  assign sel_y = start_rec ? rec_y[11:6] : rec_y[5:0];
  assign sel_target = start_rec ? rec_target[5:3] : rec_target[2:0];
  assign sel_last_level = start_rec ? rec_last_level[7:4] : rec_last_level[3:0];
  assign sel_error = rec_error[start_rec];
  assign sel_allow = rec_enable[start_rec] & rec_xt_on[start_rec];
  assign sel_sum = start_rec ? pend_sum1_q : pend_sum0_q;

  assign complete[0] = sel_x[0] & sel_y[0];
  assign complete[1] = complete[0] & sel_x[1] & sel_y[1];
  assign complete[2] = complete[1] & sel_x[2] & sel_y[2];
  assign complete[3] = complete[2] & sel_x[3] & sel_y[3];
  assign complete[4] = complete[3] & sel_x[4] & sel_y[4];
  assign complete[5] = complete[4] & sel_x[5] & sel_y[5];
  assign reached = {complete[4:0], 1'b1};

  assign level_ok[0] = (sel_last_level >= 4'd6);
  assign level_ok[1] = (sel_last_level >= 4'd7);
  assign level_ok[2] = (sel_last_level >= 4'd8);
  assign level_ok[3] = (sel_last_level >= 4'd9);
  assign level_ok[4] = (sel_last_level >= 4'd10);
  assign level_ok[5] = (sel_last_level >= 4'd11);

  // a contribution that is top-left in its block writes without reading
  assign plan_read = reached & (sel_x | sel_y);
  assign plan_emit = complete & level_ok & {6{sel_allow}};
  assign plan_last = reached & ~{1'b0, complete[4:0]};
  assign plan_write = reached & ~complete;

  // sequencer: one read a level, then the write of the first open level
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      issuing_q <= 1'b0;
    end else begin
      if (start & ~sel_error) begin
        busy_q <= 1'b1;
      end else if (t5_valid_q & t5_last_q) begin
        busy_q <= 1'b0;
      end
      if (start & ~sel_error) begin
        issuing_q <= 1'b1;
      end else if (issuing_q & last_q[0]) begin
        issuing_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      cur_rec_q <= start_rec;
      cur_target_q <= sel_target;
      cur_x_q <= sel_x[5:1];
    end
  end

  assign plan_enable = start | issuing_q;

  mipgen_clock_gate u_cg_plan (
    .clk         (clk),
    .enable      (plan_enable),
    .test_enable (scan_en),
    .gclk        (plan_clk)
  );

  always @(posedge plan_clk) begin
    if (start) begin
      step_q <= 3'd0;
      read_q <= plan_read;
      emit_q <= plan_emit;
      last_q <= plan_last;
      write_q <= plan_write;
    end else begin
      step_q <= step_q + 3'd1;
      read_q <= {1'b0, read_q[5:1]};
      emit_q <= {1'b0, emit_q[5:1]};
      last_q <= {1'b0, last_q[5:1]};
      write_q <= {1'b0, write_q[5:1]};
    end
  end

  // step tokens, aligned with the read data (t3), the add (t4) and the new
  // sum (t5)
  always @(posedge clk) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t2_valid_q <= 1'b0;
      t3_valid_q <= 1'b0;
      t4_valid_q <= 1'b0;
      t5_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= issuing_q;
      t2_valid_q <= t1_valid_q;
      t3_valid_q <= t2_valid_q;
      t4_valid_q <= t3_valid_q;
      t5_valid_q <= t4_valid_q;
    end
  end

  always @(posedge clk) begin
    t1_read_q <= read_q[0];
    t1_emit_q <= emit_q[0];
    t1_last_q <= last_q[0];
    t1_write_q <= write_q[0];
    t1_level_q <= step_q;
    t2_read_q <= t1_read_q;
    t2_emit_q <= t1_emit_q;
    t2_last_q <= t1_last_q;
    t2_write_q <= t1_write_q;
    t2_level_q <= t1_level_q;
    t3_read_q <= t2_read_q;
    t3_emit_q <= t2_emit_q;
    t3_last_q <= t2_last_q;
    t3_write_q <= t2_write_q;
    t3_level_q <= t2_level_q;
    t4_emit_q <= t3_emit_q;
    t4_last_q <= t3_last_q;
    t4_write_q <= t3_write_q;
    t4_level_q <= t3_level_q;
    t5_last_q <= t4_last_q;
    t5_write_q <= t4_write_q;
    t5_level_q <= t4_level_q;
  end

  // partial-sum entry of a level
  assign read_request = issuing_q & read_q[0];
  assign write_request = t5_valid_q & t5_write_q;
  assign entry_level = write_request ? t5_level_q : step_q;

  always @(*) begin
    case (entry_level)
      3'd0: entry = {1'b0, cur_x_q[5:1]};
      3'd1: entry = {2'b10, cur_x_q[5:2]};
      3'd2: entry = {3'b110, cur_x_q[5:3]};
      3'd3: entry = {4'b1110, cur_x_q[5:4]};
      3'd4: entry = {5'b11110, cur_x_q[5]};
      default: entry = 6'b111110;
    endcase
  end

  assign psum_addr = {cur_target_q[1:0], entry};

  // macro inputs, one register set per slice
  always @(posedge clk) begin
    if (!rst_n) begin
      ce_s0_q <= 2'b00;
      ce_s1_q <= 2'b00;
      ce_s2_q <= 2'b00;
      we_s0_q <= 1'b0;
      we_s1_q <= 1'b0;
      we_s2_q <= 1'b0;
    end else begin
      ce_s0_q[0] <= (read_request | write_request) & ~cur_target_q[2];
      ce_s0_q[1] <= (read_request | write_request) & cur_target_q[2];
      ce_s1_q[0] <= (read_request | write_request) & ~cur_target_q[2];
      ce_s1_q[1] <= (read_request | write_request) & cur_target_q[2];
      ce_s2_q[0] <= (read_request | write_request) & ~cur_target_q[2];
      ce_s2_q[1] <= (read_request | write_request) & cur_target_q[2];
      we_s0_q <= write_request;
      we_s1_q <= write_request;
      we_s2_q <= write_request;
    end
  end

  always @(posedge clk) begin
    addr_s0_q <= psum_addr;
    addr_s1_q <= psum_addr;
    addr_s2_q <= psum_addr;
  end

  assign wd_enable = write_request;

  mipgen_clock_gate u_cg_wd (
    .clk         (clk),
    .enable      (wd_enable),
    .test_enable (scan_en),
    .gclk        (wd_clk)
  );

  always @(posedge wd_clk) begin
    wd_s0_q <= acc_q[63:0];
    wd_s1_q <= acc_q[127:64];
    wd_s2_q <= acc_q[151:128];
  end

  // partial-sum macros, bank = target bit 2
  mipgen_sram_psum u_psum_b0_s0 (
    .clk     (clk),
    .ce_in   (ce_s0_q[0]),
    .we_in   (we_s0_q),
    .addr_in (addr_s0_q),
    .wd_in   (wd_s0_q),
    .rd_out  (rd_b0_s0)
  );

  mipgen_sram_psum u_psum_b0_s1 (
    .clk     (clk),
    .ce_in   (ce_s1_q[0]),
    .we_in   (we_s1_q),
    .addr_in (addr_s1_q),
    .wd_in   (wd_s1_q),
    .rd_out  (rd_b0_s1)
  );

  mipgen_sram_psum u_psum_b0_s2 (
    .clk     (clk),
    .ce_in   (ce_s2_q[0]),
    .we_in   (we_s2_q),
    .addr_in (addr_s2_q),
    .wd_in   ({40'd0, wd_s2_q}),
    .rd_out  (rd_b0_s2)
  );

  mipgen_sram_psum u_psum_b1_s0 (
    .clk     (clk),
    .ce_in   (ce_s0_q[1]),
    .we_in   (we_s0_q),
    .addr_in (addr_s0_q),
    .wd_in   (wd_s0_q),
    .rd_out  (rd_b1_s0)
  );

  mipgen_sram_psum u_psum_b1_s1 (
    .clk     (clk),
    .ce_in   (ce_s1_q[1]),
    .we_in   (we_s1_q),
    .addr_in (addr_s1_q),
    .wd_in   (wd_s1_q),
    .rd_out  (rd_b1_s1)
  );

  mipgen_sram_psum u_psum_b1_s2 (
    .clk     (clk),
    .ce_in   (ce_s2_q[1]),
    .we_in   (we_s2_q),
    .addr_in (addr_s2_q),
    .wd_in   ({40'd0, wd_s2_q}),
    .rd_out  (rd_b1_s2)
  );

  // read data lands in flops before any logic
  assign land_enable[0] = t2_valid_q & t2_read_q & ~cur_target_q[2];
  assign land_enable[1] = t2_valid_q & t2_read_q & cur_target_q[2];

  mipgen_clock_gate u_cg_land0 (
    .clk         (clk),
    .enable      (land_enable[0]),
    .test_enable (scan_en),
    .gclk        (land_clk[0])
  );

  mipgen_clock_gate u_cg_land1 (
    .clk         (clk),
    .enable      (land_enable[1]),
    .test_enable (scan_en),
    .gclk        (land_clk[1])
  );

  always @(posedge land_clk[0]) begin
    land_b0_s0_q <= rd_b0_s0;
    land_b0_s1_q <= rd_b0_s1;
    land_b0_s2_q <= rd_b0_s2[23:0];
  end

  always @(posedge land_clk[1]) begin
    land_b1_s0_q <= rd_b1_s0;
    land_b1_s1_q <= rd_b1_s1;
    land_b1_s2_q <= rd_b1_s2[23:0];
  end

  // operand register next to the adder, so the wires from the macro row
  // stay out of the running-sum loop
  assign operand_d = ~t3_read_q ? {4*38{1'b0}} :
                     cur_target_q[2] ? {land_b1_s2_q, land_b1_s1_q, land_b1_s0_q} :
                     {land_b0_s2_q, land_b0_s1_q, land_b0_s0_q};

  mipgen_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (t3_valid_q),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_q <= operand_d;
  end

  // running sum of the cascade, loaded with the level-5 sum

  // one 38-bit add a cycle per channel, written as a parallel-prefix adder
  // because a ripple carry does not fit the period
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      wire [37:0] a;
      wire [37:0] b;
      wire [37:0] p0;
      wire [36:0] g0;
      wire [36:0] g1;
      wire [36:0] p1;
      wire [36:0] g2;
      wire [36:0] p2;
      wire [36:0] g3;
      wire [36:0] p3;
      wire [36:0] g4;
      wire [36:0] p4;
      wire [36:0] g5;
      wire [36:32] p5;
      wire [36:0] g6;

      assign a = acc_q[c*38 +: 38];
      assign b = operand_q[c*38 +: 38];
      assign p0 = a ^ b;
      assign g0 = a[36:0] & b[36:0];
      assign g1 = g0 | (p0[36:0] & {g0[35:0], 1'b0});
      assign p1 = p0[36:0] & {p0[35:0], 1'b0};
      assign g2 = g1 | (p1 & {g1[34:0], 2'b0});
      assign p2 = p1 & {p1[34:0], 2'b0};
      assign g3 = g2 | (p2 & {g2[32:0], 4'b0});
      assign p3 = p2 & {p2[32:0], 4'b0};
      assign g4 = g3 | (p3 & {g3[28:0], 8'b0});
      assign p4 = p3 & {p3[28:0], 8'b0};
      assign g5 = g4 | (p4 & {g4[20:0], 16'b0});
      assign p5 = p4[36:32] & p4[20:16];
      assign g6 = {g5[36:32] | (p5 & g5[4:0]), g5[31:0]};
      assign acc_sum[c*38 +: 38] = p0 ^ {g6, 1'b0};
      assign acc_d[c*38 +: 38] = start ? {12'd0, sel_sum[c*26 +: 26]} : acc_sum[c*38 +: 38];
    end
  endgenerate

  assign acc_enable = start | t4_valid_q;

  mipgen_clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always @(posedge acc_clk) begin
    acc_q <= acc_d;
  end

  // completed blocks and the end-of-tile marker
  always @(posedge clk) begin
    if (!rst_n) begin
      xt_valid_q <= 1'b0;
      xt_end_q <= 1'b0;
    end else begin
      xt_valid_q <= t4_valid_q & t4_emit_q;
      xt_end_q <= (t5_valid_q & t5_last_q) | (start & sel_error);
    end
  end

  always @(posedge clk) begin
    xt_rec_q <= cur_rec_q;
    xt_level_q <= {1'b0, t4_level_q} + 4'd6;
    xt_end_rec_q <= start ? start_rec : cur_rec_q;
  end

  assign xt_valid = xt_valid_q;
  assign xt_rec = xt_rec_q;
  assign xt_level = xt_level_q;
  assign xt_sum = acc_q;
  assign xt_end = xt_end_q;
  assign xt_end_rec = xt_end_rec_q;

endmodule
