module mipgen_encode (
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

genvar t;

// level 1, four lanes
wire [1:0] l1_format;

assign l1_format = l1_rec ? rec_format[3:2] : rec_format[1:0];

generate
  for (t = 0; t < 4; t = t + 1) begin : g_level1
    mipgen_encode_lane #(
      .SUM_WIDTH(18),
      .LEVEL(1)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(l1_valid),
      .in_format(l1_format),
      .in_sum(l1_sum[4 * 18 * t +: 4 * 18]),
      .out_texel(e1_texel[32 * t +: 32])
    );
  end
endgenerate

reg [2:0] l1_valid_pipe;
reg [6:0] l1_tag_1;
reg [6:0] l1_tag_2;
reg [6:0] l1_tag_3;

always @(posedge clk) begin
  if (!rst_n) begin
    l1_valid_pipe <= 3'd0;
  end
  else begin
    l1_valid_pipe <= {l1_valid_pipe[1:0], l1_valid};
  end
end

always @(posedge clk) begin
  l1_tag_1 <= {l1_rec, l1_row, l1_quarter};
  l1_tag_2 <= l1_tag_1;
  l1_tag_3 <= l1_tag_2;
end

assign e1_valid = l1_valid_pipe[2];
assign e1_rec = l1_tag_3[6];
assign e1_row = l1_tag_3[5:2];
assign e1_quarter = l1_tag_3[1:0];

// level 2, two lanes
wire [1:0] l2_format;

assign l2_format = l2_rec ? rec_format[3:2] : rec_format[1:0];

generate
  for (t = 0; t < 2; t = t + 1) begin : g_level2
    mipgen_encode_lane #(
      .SUM_WIDTH(20),
      .LEVEL(2)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(l2_valid),
      .in_format(l2_format),
      .in_sum(l2_sum[4 * 20 * t +: 4 * 20]),
      .out_texel(e2_texel[32 * t +: 32])
    );
  end
endgenerate

reg [2:0] l2_valid_pipe;
reg [5:0] l2_tag_1;
reg [5:0] l2_tag_2;
reg [5:0] l2_tag_3;

always @(posedge clk) begin
  if (!rst_n) begin
    l2_valid_pipe <= 3'd0;
  end
  else begin
    l2_valid_pipe <= {l2_valid_pipe[1:0], l2_valid};
  end
end

always @(posedge clk) begin
  l2_tag_1 <= {l2_rec, l2_row, l2_quarter};
  l2_tag_2 <= l2_tag_1;
  l2_tag_3 <= l2_tag_2;
end

assign e2_valid = l2_valid_pipe[2];
assign e2_rec = l2_tag_3[5];
assign e2_row = l2_tag_3[4:2];
assign e2_quarter = l2_tag_3[1:0];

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
