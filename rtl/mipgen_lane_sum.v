module mipgen_lane_sum #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                lin_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                lin_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                lin_rec,
  input  wire [6:0]          lin_index,
  input  wire                lin_first,
  input  wire                lin_last,
  input  wire [LANES*64-1:0] lin_data,

  output wire                sum_valid,
  output wire                sum_rec,
  output wire [6:0]          sum_index,
  output wire                sum_first,
  output wire                sum_last,
  output wire [271:0]        sum_pair,
  output wire [143:0]        sum_quad,
  output wire [75:0]         sum_beat
);

  reg                 pair_valid_q;
  reg  [9:0]          pair_tag_q;
  reg  [LANES*34-1:0] pair_q;
  wire [LANES*34-1:0] pair_d;
  wire [271:0]        pairs;
  wire                pair_load;
  wire                pair_clk;

  reg          sum_valid_q;
  reg  [9:0]   sum_tag_q;
  reg  [271:0] sum_pair_q;
  reg  [143:0] sum_quad_q;
  reg  [75:0]  sum_beat_q;
  wire [143:0] quad_d;
  wire [75:0]  beat_d;
  wire         sum_clk;

  genvar p;
  genvar h;
  genvar c;

  // pair sums
  generate
    for (p = 0; p < LANES / 2; p = p + 1) begin : g_pair
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        assign pair_d[(p*4+c)*17 +: 17] = {1'b0, lin_data[((2*p)*4+c)*16 +: 16]} + {1'b0, lin_data[((2*p+1)*4+c)*16 +: 16]};
      end
    end
  endgenerate

  // half beats
  // At four lanes the two halves of a beat arrive on consecutive cycles. The first half waits
  // in its own register and the beat moves on with the second, so reduce sees whole beats.
  generate
    if (LANES == 4) begin : g_two_halves
      reg  [135:0] low_q;
      wire         low_load;
      wire         low_clk;

      assign low_load = lin_valid & ~lin_half;
      assign pair_load = lin_valid & lin_half;

      mipgen_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_load),
        .test_enable (scan_en),
        .gclk        (low_clk)
      );

      always @(posedge low_clk) begin
        low_q <= pair_d;
      end

      assign pairs = {pair_q, low_q};
    end else begin : g_whole_beat
      assign pair_load = lin_valid;
      assign pairs = pair_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= pair_load;
    end
  end

  mipgen_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_tag_q <= {lin_last, lin_first, lin_index, lin_rec};
    pair_q <= pair_d;
  end

  // quad sums
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_quad
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        assign quad_d[(h*4+c)*18 +: 18] = {1'b0, pairs[((2*h)*4+c)*17 +: 17]} + {1'b0, pairs[((2*h+1)*4+c)*17 +: 17]};
      end
    end
  endgenerate

  // beat sums, two carry-save rows ahead of one adder
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_beat
      wire [18:0] pair_0;
      wire [18:0] pair_1;
      wire [18:0] pair_2;
      wire [18:0] pair_3;
      wire [18:0] save_0;
      wire [18:0] carry_0;
      wire [18:0] save_1;
      wire [18:0] carry_1;

      assign pair_0 = {2'b00, pairs[(0*4+c)*17 +: 17]};
      assign pair_1 = {2'b00, pairs[(1*4+c)*17 +: 17]};
      assign pair_2 = {2'b00, pairs[(2*4+c)*17 +: 17]};
      assign pair_3 = {2'b00, pairs[(3*4+c)*17 +: 17]};
      assign save_0 = pair_0 ^ pair_1 ^ pair_2;
      assign carry_0 = {(pair_0[17:0] & pair_1[17:0]) | (pair_0[17:0] & pair_2[17:0]) | (pair_1[17:0] & pair_2[17:0]), 1'b0};
      assign save_1 = save_0 ^ carry_0 ^ pair_3;
      assign carry_1 = {(save_0[17:0] & carry_0[17:0]) | (save_0[17:0] & pair_3[17:0]) | (carry_0[17:0] & pair_3[17:0]), 1'b0};
      assign beat_d[c*19 +: 19] = save_1 + carry_1;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= pair_valid_q;
    end
  end

  mipgen_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid_q),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_tag_q <= pair_tag_q;
    sum_pair_q <= pairs;
    sum_quad_q <= quad_d;
    sum_beat_q <= beat_d;
  end

  assign sum_valid = sum_valid_q;
  assign sum_rec = sum_tag_q[0];
  assign sum_index = sum_tag_q[7:1];
  assign sum_first = sum_tag_q[8];
  assign sum_last = sum_tag_q[9];
  assign sum_pair = sum_pair_q;
  assign sum_quad = sum_quad_q;
  assign sum_beat = sum_beat_q;

endmodule
