module mipgen_encode #(
  parameter LANES = 8
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire [3:0] rec_format,
  input wire l1_valid,
  input wire l1_rec,
  input wire [3:0] l1_row,
  input wire [1:0] l1_quarter,
  input wire [4*4*18-1:0] l1_sum,
  input wire l2_valid,
  input wire l2_rec,
  input wire [2:0] l2_row,
  input wire [1:0] l2_quarter,
  input wire [2*4*20-1:0] l2_sum,
  input wire l3_valid,
  input wire l3_rec,
  input wire [1:0] l3_row,
  input wire [1:0] l3_col,
  input wire [4*22-1:0] l3_sum,
  input wire l4_valid,
  input wire l4_rec,
  input wire l4_row,
  input wire l4_col,
  input wire [4*24-1:0] l4_sum,
  input wire l5_valid,
  input wire l5_rec,
  input wire [4*26-1:0] l5_sum,
  input wire xt_valid,
  input wire xt_rec,
  input wire [3:0] xt_level,
  input wire [4*38-1:0] xt_sum,
  input wire xt_end,
  input wire xt_end_rec,
  output wire e1_valid,
  output wire e1_rec,
  output wire [3:0] e1_row,
  output wire [1:0] e1_quarter,
  output wire [4*32-1:0] e1_texel,
  output wire e2_valid,
  output wire e2_rec,
  output wire [2:0] e2_row,
  output wire [1:0] e2_quarter,
  output wire [2*32-1:0] e2_texel,
  output wire es_valid,
  output wire es_rec,
  output wire [3:0] es_level,
  output wire [1:0] es_row,
  output wire [1:0] es_col,
  output wire [31:0] es_texel,
  output wire es_end,
  output wire es_end_rec
);

// at four lanes a beat comes at most every other cycle, so each level-1 and
// level-2 beat is encoded in two halves on consecutive cycles and reassembled
localparam SPLIT = (LANES == 4) ? 1 : 0;
localparam LATENCY = 3 + SPLIT;
localparam LEVEL1_LANES = LANES / 2;
localparam LEVEL2_LANES = LANES / 4;
localparam LEVEL1_WIDTH = SPLIT ? 17 : 18;
localparam LEVEL2_WIDTH = SPLIT ? 17 : 20;
localparam LEVEL1_SHIFT = SPLIT ? 0 : 1;
localparam LEVEL2_SHIFT = SPLIT ? 0 : 2;

genvar t;

// level 1 lanes
wire [1:0] l1_format;
wire l1_lane_valid;
wire [1:0] l1_lane_format;
wire [LEVEL1_LANES*4*LEVEL1_WIDTH-1:0] l1_lane_sum;
wire [LEVEL1_LANES*32-1:0] l1_lane_texel;

assign l1_format = l1_rec ? rec_format[3:2] : rec_format[1:0];

generate
  for (t = 0; t < LEVEL1_LANES; t = t + 1) begin : g_level1
    mipgen_encode_lane #(
      .SUM_WIDTH(LEVEL1_WIDTH),
      .LEVEL(LEVEL1_SHIFT)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(l1_lane_valid),
      .in_format(l1_lane_format),
      .in_sum(l1_lane_sum[4 * LEVEL1_WIDTH * t +: 4 * LEVEL1_WIDTH]),
      .out_texel(l1_lane_texel[32 * t +: 32])
    );
  end
endgenerate

reg [LATENCY-1:0] l1_valid_pipe;
reg [6:0] l1_tag_1;
reg [6:0] l1_tag_2;
reg [6:0] l1_tag_3;

always @(posedge clk) begin
  if (!rst_n) begin
    l1_valid_pipe <= {LATENCY{1'b0}};
  end
  else begin
    l1_valid_pipe <= {l1_valid_pipe[LATENCY-2:0], l1_valid};
  end
end

always @(posedge clk) begin
  l1_tag_1 <= {l1_rec, l1_row, l1_quarter};
  l1_tag_2 <= l1_tag_1;
  l1_tag_3 <= l1_tag_2;
end

generate
  if (SPLIT) begin : g_level1_halves
    wire [4*4*17-1:0] shifted;
    wire [1:0] held_format;
    wire second_clk;
    wire first_clk;
    reg [2*4*17-1:0] second_half;
    reg [2*4:0] second_select;
    reg [2*32-1:0] first_half;
    reg [6:0] tag_4;

    for (t = 0; t < 16; t = t + 1) begin : g_shift
      mipgen_normalize #(
        .SUM_WIDTH(18),
        .LEVEL(1)
      ) u_normalize (
        .sum(l1_sum[18 * t +: 18]),
        .level(4'd1),
        .shifted(shifted[17 * t +: 17])
      );
    end

    // texels 2 and 3 wait one cycle
    mipgen_clock_gate u_gate_second (
      .clk(clk),
      .enable(l1_valid),
      .test_enable(scan_en),
      .gclk(second_clk)
    );

    always @(posedge second_clk) begin
      second_half <= shifted[2 * 4 * 17 +: 2 * 4 * 17];
    end

    // one select copy a channel keeps the fanout off the comparator path
    always @(posedge clk) begin
      second_select <= {2 * 4 + 1{l1_valid}};
    end

    for (t = 0; t < 2 * 4; t = t + 1) begin : g_select
      assign l1_lane_sum[17 * t +: 17] = second_select[t] ? second_half[17 * t +: 17] : shifted[17 * t +: 17];
    end

    assign held_format = l1_tag_1[6] ? rec_format[3:2] : rec_format[1:0];
    assign l1_lane_valid = l1_valid | l1_valid_pipe[0];
    assign l1_lane_format = second_select[2 * 4] ? held_format : l1_format;

    // texels 0 and 1 wait for the second half
    mipgen_clock_gate u_gate_first (
      .clk(clk),
      .enable(l1_valid_pipe[2]),
      .test_enable(scan_en),
      .gclk(first_clk)
    );

    always @(posedge first_clk) begin
      first_half <= l1_lane_texel;
    end

    always @(posedge clk) begin
      tag_4 <= l1_tag_3;
    end

    assign e1_valid = l1_valid_pipe[3];
    assign e1_rec = tag_4[6];
    assign e1_row = tag_4[5:2];
    assign e1_quarter = tag_4[1:0];
    assign e1_texel = {l1_lane_texel, first_half};
  end
  else begin : g_level1_whole
    assign l1_lane_valid = l1_valid;
    assign l1_lane_format = l1_format;
    assign l1_lane_sum = l1_sum;
    assign e1_valid = l1_valid_pipe[2];
    assign e1_rec = l1_tag_3[6];
    assign e1_row = l1_tag_3[5:2];
    assign e1_quarter = l1_tag_3[1:0];
    assign e1_texel = l1_lane_texel;
  end
endgenerate

// level 2 lanes
wire [1:0] l2_format;
wire l2_lane_valid;
wire [1:0] l2_lane_format;
wire [LEVEL2_LANES*4*LEVEL2_WIDTH-1:0] l2_lane_sum;
wire [LEVEL2_LANES*32-1:0] l2_lane_texel;

assign l2_format = l2_rec ? rec_format[3:2] : rec_format[1:0];

generate
  for (t = 0; t < LEVEL2_LANES; t = t + 1) begin : g_level2
    mipgen_encode_lane #(
      .SUM_WIDTH(LEVEL2_WIDTH),
      .LEVEL(LEVEL2_SHIFT)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(l2_lane_valid),
      .in_format(l2_lane_format),
      .in_sum(l2_lane_sum[4 * LEVEL2_WIDTH * t +: 4 * LEVEL2_WIDTH]),
      .out_texel(l2_lane_texel[32 * t +: 32])
    );
  end
endgenerate

reg [LATENCY-1:0] l2_valid_pipe;
reg [5:0] l2_tag_1;
reg [5:0] l2_tag_2;
reg [5:0] l2_tag_3;

always @(posedge clk) begin
  if (!rst_n) begin
    l2_valid_pipe <= {LATENCY{1'b0}};
  end
  else begin
    l2_valid_pipe <= {l2_valid_pipe[LATENCY-2:0], l2_valid};
  end
end

always @(posedge clk) begin
  l2_tag_1 <= {l2_rec, l2_row, l2_quarter};
  l2_tag_2 <= l2_tag_1;
  l2_tag_3 <= l2_tag_2;
end

generate
  if (SPLIT) begin : g_level2_halves
    wire [2*4*17-1:0] shifted;
    wire [1:0] held_format;
    wire second_clk;
    wire first_clk;
    reg [4*17-1:0] second_half;
    reg [4:0] second_select;
    reg [31:0] first_half;
    reg [5:0] tag_4;

    for (t = 0; t < 8; t = t + 1) begin : g_shift
      mipgen_normalize #(
        .SUM_WIDTH(20),
        .LEVEL(2)
      ) u_normalize (
        .sum(l2_sum[20 * t +: 20]),
        .level(4'd2),
        .shifted(shifted[17 * t +: 17])
      );
    end

    // texel 1 waits one cycle
    mipgen_clock_gate u_gate_second (
      .clk(clk),
      .enable(l2_valid),
      .test_enable(scan_en),
      .gclk(second_clk)
    );

    always @(posedge second_clk) begin
      second_half <= shifted[4 * 17 +: 4 * 17];
    end

    always @(posedge clk) begin
      second_select <= {4 + 1{l2_valid}};
    end

    for (t = 0; t < 4; t = t + 1) begin : g_select
      assign l2_lane_sum[17 * t +: 17] = second_select[t] ? second_half[17 * t +: 17] : shifted[17 * t +: 17];
    end

    assign held_format = l2_tag_1[5] ? rec_format[3:2] : rec_format[1:0];
    assign l2_lane_valid = l2_valid | l2_valid_pipe[0];
    assign l2_lane_format = second_select[4] ? held_format : l2_format;

    // texel 0 waits for texel 1
    mipgen_clock_gate u_gate_first (
      .clk(clk),
      .enable(l2_valid_pipe[2]),
      .test_enable(scan_en),
      .gclk(first_clk)
    );

    always @(posedge first_clk) begin
      first_half <= l2_lane_texel;
    end

    always @(posedge clk) begin
      tag_4 <= l2_tag_3;
    end

    assign e2_valid = l2_valid_pipe[3];
    assign e2_rec = tag_4[5];
    assign e2_row = tag_4[4:2];
    assign e2_quarter = tag_4[1:0];
    assign e2_texel = {l2_lane_texel, first_half};
  end
  else begin : g_level2_whole
    assign l2_lane_valid = l2_valid;
    assign l2_lane_format = l2_format;
    assign l2_lane_sum = l2_sum;
    assign e2_valid = l2_valid_pipe[2];
    assign e2_rec = l2_tag_3[5];
    assign e2_row = l2_tag_3[4:2];
    assign e2_quarter = l2_tag_3[1:0];
    assign e2_texel = l2_lane_texel;
  end
endgenerate

// levels 3 to 11 through the shared queue and lane
mipgen_level_queue u_level_queue (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .rec_format(rec_format),
  .l3_valid(l3_valid),
  .l3_rec(l3_rec),
  .l3_row(l3_row),
  .l3_col(l3_col),
  .l3_sum(l3_sum),
  .l4_valid(l4_valid),
  .l4_rec(l4_rec),
  .l4_row(l4_row),
  .l4_col(l4_col),
  .l4_sum(l4_sum),
  .l5_valid(l5_valid),
  .l5_rec(l5_rec),
  .l5_sum(l5_sum),
  .xt_valid(xt_valid),
  .xt_rec(xt_rec),
  .xt_level(xt_level),
  .xt_sum(xt_sum),
  .xt_end(xt_end),
  .xt_end_rec(xt_end_rec),
  .es_valid(es_valid),
  .es_rec(es_rec),
  .es_level(es_level),
  .es_row(es_row),
  .es_col(es_col),
  .es_texel(es_texel),
  .es_end(es_end),
  .es_end_rec(es_end_rec)
);

endmodule
