module mipgen_reduce (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             sum_valid,
  input  wire             sum_rec,
  input  wire [6:0]       sum_index,
  input  wire             sum_first,
  input  wire             sum_last,
  input  wire [271:0]     sum_pair,
  input  wire [143:0]     sum_quad,
  input  wire [75:0]      sum_beat,

  output wire             l1_valid,
  output wire             l1_rec,
  output wire [3:0]       l1_row,
  output wire [1:0]       l1_quarter,
  output wire [4*4*18-1:0] l1_sum,

  output wire             l2_valid,
  output wire             l2_rec,
  output wire [2:0]       l2_row,
  output wire [1:0]       l2_quarter,
  output wire [2*4*20-1:0] l2_sum,

  output wire             l3_valid,
  output wire             l3_rec,
  output wire [1:0]       l3_row,
  output wire [1:0]       l3_col,
  output wire [4*22-1:0]  l3_sum,

  output wire             l4_valid,
  output wire             l4_rec,
  output wire             l4_row,
  output wire             l4_col,
  output wire [4*24-1:0]  l4_sum,

  output wire             l5_valid,
  output wire             l5_rec,
  output wire [4*26-1:0]  l5_sum
);

  wire [3:0]   row;
  wire [1:0]   quarter;

  reg          op_rec_q;
  reg  [3:0]   op_row_q;
  reg  [1:0]   op_quarter_q;
  reg  [271:0] op_pair_q;
  reg  [143:0] op_quad_q;
  reg  [75:0]  op_beat_q;
  wire         op_clk;

  reg          shift_q;
  reg          l1_fire_q;
  reg          l2_restart_q;
  reg          l2_fire_q;
  reg          l3_restart_q;
  reg          l3_fire_q;
  reg  [1:0]   l4_load_q;
  reg  [1:0]   l4_add_q;
  reg  [1:0]   l4_hold_q;
  reg          l4_fire_q;
  reg          l5_load_q;
  reg          l5_add_q;
  reg          l5_hold_q;
  reg          l5_fire_q;
  wire [1:0]   l4_load_d;
  wire [1:0]   l4_add_d;

  wire         shift_clk;
  reg  [1087:0] row_buffer_q;
  wire [287:0] l1_sum_d;

  reg  [639:0] l2_part_q;
  wire [159:0] l2_add;
  wire [159:0] l2_part_d;

  reg  [351:0] l3_part_q;
  wire [87:0]  l3_add;
  wire [87:0]  l3_part_d;

  reg  [191:0] l4_sum_q;
  reg  [103:0] l5_sum_q;

  reg          out_rec_q;
  reg  [3:0]   out_row_q;
  reg  [1:0]   out_quarter_q;
  reg          l1_valid_q;
  reg          l2_valid_q;
  reg          l3_valid_q;
  reg          l4_valid_q;
  reg          l5_valid_q;
  reg  [287:0] l1_sum_q;
  reg  [159:0] l2_sum_q;
  reg  [87:0]  l3_sum_q;
  wire         l1_out_clk;
  wire         l2_out_clk;
  wire         l3_out_clk;

  genvar j;
  genvar c;
  genvar k;

  // selects decoded one stage ahead
  assign row = sum_index[5:2];
  assign quarter = sum_index[1:0];

  assign l4_load_d[0] = sum_valid & (quarter == 2'd0) & (row == 4'd0);
  assign l4_load_d[1] = sum_valid & (quarter == 2'd2) & (row == 4'd0);
  assign l4_add_d[0] = sum_valid & ~quarter[1] & ~l4_load_d[0];
  assign l4_add_d[1] = sum_valid & quarter[1] & ~l4_load_d[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= 1'b0;
      l1_fire_q <= 1'b0;
      l2_restart_q <= 1'b0;
      l2_fire_q <= 1'b0;
      l3_restart_q <= 1'b0;
      l3_fire_q <= 1'b0;
      l4_load_q <= 2'd0;
      l4_add_q <= 2'd0;
      l4_hold_q <= 2'b11;
      l4_fire_q <= 1'b0;
      l5_load_q <= 1'b0;
      l5_add_q <= 1'b0;
      l5_hold_q <= 1'b1;
      l5_fire_q <= 1'b0;
    end else begin
      shift_q <= sum_valid;
      l1_fire_q <= sum_valid & row[0];
      l2_restart_q <= row[1:0] == 2'd0;
      l2_fire_q <= sum_valid & (row[1:0] == 2'd3);
      l3_restart_q <= row[2:0] == 3'd0;
      l3_fire_q <= sum_valid & (row[2:0] == 3'd7);
      l4_load_q <= l4_load_d;
      l4_add_q <= l4_add_d;
      l4_hold_q <= ~(l4_load_d | l4_add_d);
      l4_fire_q <= sum_valid & (row == 4'd15) & quarter[0];
      l5_load_q <= sum_valid & sum_first;
      l5_add_q <= sum_valid & ~sum_first;
      l5_hold_q <= ~sum_valid;
      l5_fire_q <= sum_valid & sum_last;
    end
  end

  // operands next to the accumulators
  mipgen_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (op_clk)
  );

  always @(posedge op_clk) begin
    op_rec_q <= sum_rec;
    op_row_q <= sum_index[6:3];
    op_quarter_q <= sum_index[1:0];
    op_pair_q <= sum_pair;
    op_quad_q <= sum_quad;
    op_beat_q <= sum_beat;
  end

  // rows in flight
  // The beats of a row arrive in quarter order, so the entry leaving each line was written exactly four beats
  // earlier, by the same quarter one row up. The lines shift on every beat, and the first row of a block never
  // uses what leaves them, so a tile cut short by an early tile_tlast leaves nothing behind.
  mipgen_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_q),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always @(posedge shift_clk) begin
    row_buffer_q <= {op_pair_q, row_buffer_q[1087:272]};
    l2_part_q <= {l2_part_d, l2_part_q[639:160]};
    l3_part_q <= {l3_part_d, l3_part_q[351:88]};
  end

  // level 1, even row added on the odd row
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_l1
      assign l1_sum_d[k*18 +: 18] = {1'b0, row_buffer_q[k*17 +: 17]} + {1'b0, op_pair_q[k*17 +: 17]};
    end
  endgenerate

  // level 2, partial sums over four rows
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_l2
      assign l2_add[k*20 +: 20] = l2_part_q[k*20 +: 20] + {2'b00, op_quad_q[k*18 +: 18]};
      assign l2_part_d[k*20 +: 20] = l2_restart_q ? {2'b00, op_quad_q[k*18 +: 18]} : l2_add[k*20 +: 20];
    end
  endgenerate

  // level 3, partial sums over eight rows
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_l3
      assign l3_add[c*22 +: 22] = l3_part_q[c*22 +: 22] + {3'b000, op_beat_q[c*19 +: 19]};
      assign l3_part_d[c*22 +: 22] = l3_restart_q ? {3'b000, op_beat_q[c*19 +: 19]} : l3_add[c*22 +: 22];
    end
  endgenerate

  // level 4 and level 5 running sums
  // Each accumulator closes in one cycle through its adder and an and-or select whose three legs come from flops.
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_l4
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        wire [23:0] operand;
        wire [23:0] total;

        assign operand = {5'd0, op_beat_q[c*19 +: 19]};
        assign total = l4_sum_q[(j*4+c)*24 +: 24] + operand;

        always @(posedge clk) begin
          l4_sum_q[(j*4+c)*24 +: 24] <= ({24{l4_load_q[j]}} & operand) | ({24{l4_add_q[j]}} & total) | ({24{l4_hold_q[j]}} & l4_sum_q[(j*4+c)*24 +: 24]);
        end
      end
    end

    for (c = 0; c < 4; c = c + 1) begin : g_l5
      wire [25:0] operand;
      wire [25:0] total;

      assign operand = {7'd0, op_beat_q[c*19 +: 19]};
      assign total = l5_sum_q[c*26 +: 26] + operand;

      always @(posedge clk) begin
        l5_sum_q[c*26 +: 26] <= ({26{l5_load_q}} & operand) | ({26{l5_add_q}} & total) | ({26{l5_hold_q}} & l5_sum_q[c*26 +: 26]);
      end
    end
  endgenerate

  // outputs, every level at the same depth
  always @(posedge clk) begin
    if (!rst_n) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
      l3_valid_q <= 1'b0;
      l4_valid_q <= 1'b0;
      l5_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= l1_fire_q;
      l2_valid_q <= l2_fire_q;
      l3_valid_q <= l3_fire_q;
      l4_valid_q <= l4_fire_q;
      l5_valid_q <= l5_fire_q;
    end
  end

  always @(posedge clk) begin
    out_rec_q <= op_rec_q;
    out_row_q <= op_row_q;
    out_quarter_q <= op_quarter_q;
  end

  mipgen_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (l1_fire_q),
    .test_enable (scan_en),
    .gclk        (l1_out_clk)
  );

  always @(posedge l1_out_clk) begin
    l1_sum_q <= l1_sum_d;
  end

  mipgen_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l2_fire_q),
    .test_enable (scan_en),
    .gclk        (l2_out_clk)
  );

  always @(posedge l2_out_clk) begin
    l2_sum_q <= l2_add;
  end

  mipgen_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l3_fire_q),
    .test_enable (scan_en),
    .gclk        (l3_out_clk)
  );

  always @(posedge l3_out_clk) begin
    l3_sum_q <= l3_add;
  end

  assign l1_valid = l1_valid_q;
  assign l1_rec = out_rec_q;
  assign l1_row = out_row_q;
  assign l1_quarter = out_quarter_q;
  assign l1_sum = l1_sum_q;

  assign l2_valid = l2_valid_q;
  assign l2_rec = out_rec_q;
  assign l2_row = out_row_q[3:1];
  assign l2_quarter = out_quarter_q;
  assign l2_sum = l2_sum_q;

  assign l3_valid = l3_valid_q;
  assign l3_rec = out_rec_q;
  assign l3_row = out_row_q[3:2];
  assign l3_col = out_quarter_q;
  assign l3_sum = l3_sum_q;

  assign l4_valid = l4_valid_q;
  assign l4_rec = out_rec_q;
  assign l4_row = out_row_q[3];
  assign l4_col = out_quarter_q[1];
  assign l4_sum = out_quarter_q[1] ? l4_sum_q[191:96] : l4_sum_q[95:0];

  assign l5_valid = l5_valid_q;
  assign l5_rec = out_rec_q;
  assign l5_sum = l5_sum_q;

endmodule
