module mipgen_encode_lane #(
  parameter SUM_WIDTH = 18,
  parameter LEVEL = 1
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire in_valid,
  input wire [1:0] in_format,
  input wire [4*SUM_WIDTH-1:0] in_sum,
  output reg [31:0] out_texel
);

// LEVEL 0: in_sum already holds sum >> (2k-1), 17 bits a channel
localparam [1:0] FORMAT_RGBA8_SRGB = 2'd1;
localparam [1:0] FORMAT_RGB10A2_UNORM = 2'd2;

genvar c;
genvar j;
integer k;
integer m;

// stage valids
reg valid_1;
reg valid_2;

always @(posedge clk) begin
  if (!rst_n) begin
    valid_1 <= 1'b0;
    valid_2 <= 1'b0;
  end
  else begin
    valid_1 <= in_valid;
    valid_2 <= valid_1;
  end
end

wire gclk_1;
wire gclk_2;
wire gclk_3;

mipgen_clock_gate u_gate_1 (
  .clk(clk),
  .enable(in_valid),
  .test_enable(scan_en),
  .gclk(gclk_1)
);

mipgen_clock_gate u_gate_2 (
  .clk(clk),
  .enable(valid_1),
  .test_enable(scan_en),
  .gclk(gclk_2)
);

mipgen_clock_gate u_gate_3 (
  .clk(clk),
  .enable(valid_2),
  .test_enable(scan_en),
  .gclk(gclk_3)
);

// stage 1: round, and bits 7 to 3 of the srgb code
wire [67:0] shifted_0;
wire [63:0] value_0;
wire [14:0] coarse_0;

generate
  for (c = 0; c < 4; c = c + 1) begin : g_round
    if (LEVEL == 0) begin : g_direct
      assign shifted_0[17 * c +: 17] = in_sum[SUM_WIDTH * c +: 17];
    end
    else begin : g_shift
      mipgen_normalize #(
        .SUM_WIDTH(SUM_WIDTH),
        .LEVEL(LEVEL)
      ) u_normalize (
        .sum(in_sum[SUM_WIDTH * c +: SUM_WIDTH]),
        .level(4'd0),
        .shifted(shifted_0[17 * c +: 17])
      );
    end

    assign value_0[16 * c +: 16] = shifted_0[17 * c + 1 +: 16] + {15'd0, shifted_0[17 * c]};
  end

  // v >= U is tested as shifted >= 2U - 1, which keeps the rounding add off this path
  for (c = 0; c < 3; c = c + 1) begin : g_coarse
    wire [16:0] shifted;
    wire [31:0] above;
    reg [4:0] high;

    assign shifted = shifted_0[17 * c +: 17];

    for (j = 0; j < 31; j = j + 1) begin : g_bound
      localparam [7:0] INDEX = 8 * j + 7;
      wire [15:0] bound;

      mipgen_srgb_threshold u_bound (
        .index(INDEX),
        .threshold(bound)
      );

      assign above[j] = shifted >= {bound, 1'b0} - 17'd1;
    end

    assign above[31] = 1'b0;

    // thermometer to count
    always @* begin
      for (k = 0; k < 5; k = k + 1) begin
        high[k] = 1'b0;
        for (m = 0; m < 32; m = m + (2 << k)) begin
          high[k] = high[k] | (above[m + (1 << k) - 1] & ~above[m + (2 << k) - 1]);
        end
      end
    end

    assign coarse_0[5 * c +: 5] = high;
  end
endgenerate

reg [63:0] value_1;
reg [14:0] coarse_1;
reg [1:0] format_1;

always @(posedge gclk_1) begin
  value_1 <= value_0;
  coarse_1 <= coarse_0;
  format_1 <= in_format;
end

// stage 2: srgb bits 2 and 1, linear codes
wire [20:0] middle_1;
wire [29:0] linear_1;
wire [7:0] alpha_1;

generate
  for (c = 0; c < 3; c = c + 1) begin : g_middle
    wire [15:0] value;
    wire [4:0] high;
    wire [15:0] bound_2;
    wire [15:0] bound_1_low;
    wire [15:0] bound_1_high;
    wire bit_2;
    wire bit_1;

    assign value = value_1[16 * c +: 16];
    assign high = coarse_1[5 * c +: 5];

    mipgen_srgb_threshold u_bound_2 (
      .index({high, 3'b011}),
      .threshold(bound_2)
    );

    mipgen_srgb_threshold u_bound_1_low (
      .index({high, 3'b001}),
      .threshold(bound_1_low)
    );

    mipgen_srgb_threshold u_bound_1_high (
      .index({high, 3'b101}),
      .threshold(bound_1_high)
    );

    // both candidates for bit 1 are compared alongside bit 2
    assign bit_2 = value >= bound_2;
    assign bit_1 = bit_2 ? (value >= bound_1_high) : (value >= bound_1_low);
    assign middle_1[7 * c +: 7] = {high, bit_2, bit_1};

    // unorm8: floor((v + 128) / 257), which is v[15:8] or one off it
    wire [7:0] upper;
    wire [6:0] lower;
    wire [7:0] upper_next;
    wire [7:0] upper_previous;
    wire [7:0] unorm8;

    assign upper = value[15:8];
    assign lower = value[6:0];
    assign upper_next = upper + 8'd1;
    assign upper_previous = upper - 8'd1;
    assign unorm8 = value[7] ? (({1'b0, lower} > upper) ? upper_next : upper) : (({1'b1, lower} < upper) ? upper_previous : upper);

    // 10-bit: code q decodes to 64q + q[9:4], so the nearest code is q - 1, q or q + 1
    wire [9:0] coarse;
    wire [5:0] fine;
    wire [5:0] offset;
    wire [9:0] coarse_next;
    wire [9:0] coarse_previous;
    wire step_up;
    wire step_down;
    wire [9:0] unorm10;

    assign coarse = value[15:6];
    assign fine = value[5:0];
    assign offset = coarse[9:4];
    assign coarse_next = coarse + 10'd1;
    assign coarse_previous = coarse - 10'd1;
    assign step_up = fine[5] & ({1'b0, fine[4:0]} > offset);
    assign step_down = ~fine[5] & ((coarse[3:0] == 4'd0) ? ({1'b1, fine[4:0]} < offset) : ({1'b1, fine[4:0]} <= offset));
    assign unorm10 = step_up ? coarse_next : (step_down ? coarse_previous : coarse);

    assign linear_1[10 * c +: 10] = (format_1 == FORMAT_RGB10A2_UNORM) ? unorm10 : {2'b00, unorm8};
  end
endgenerate

// alpha: unorm8, or 2 bits with codes at 0, 21845, 43690, 65535
wire [15:0] alpha_value;
wire [7:0] alpha_upper;
wire [6:0] alpha_lower;
wire [7:0] alpha_upper_next;
wire [7:0] alpha_upper_previous;
wire [7:0] alpha_unorm8;
wire [1:0] alpha_unorm2;

assign alpha_value = value_1[63:48];
assign alpha_upper = alpha_value[15:8];
assign alpha_lower = alpha_value[6:0];
assign alpha_upper_next = alpha_upper + 8'd1;
assign alpha_upper_previous = alpha_upper - 8'd1;
assign alpha_unorm8 = alpha_value[7] ? (({1'b0, alpha_lower} > alpha_upper) ? alpha_upper_next : alpha_upper) : (({1'b1, alpha_lower} < alpha_upper) ? alpha_upper_previous : alpha_upper);
assign alpha_unorm2[1] = alpha_value >= 16'd32768;
assign alpha_unorm2[0] = alpha_unorm2[1] ? (alpha_value >= 16'd54613) : (alpha_value >= 16'd10923);
assign alpha_1 = (format_1 == FORMAT_RGB10A2_UNORM) ? {6'd0, alpha_unorm2} : alpha_unorm8;

reg [47:0] value_2;
reg [20:0] middle_2;
reg [29:0] linear_2;
reg [7:0] alpha_2;
reg [1:0] format_2;

always @(posedge gclk_2) begin
  value_2 <= value_1[47:0];
  middle_2 <= middle_1;
  linear_2 <= linear_1;
  alpha_2 <= alpha_1;
  format_2 <= format_1;
end

// stage 3: srgb bit 0, select and pack
wire [23:0] srgb_2;

generate
  for (c = 0; c < 3; c = c + 1) begin : g_fine
    wire [15:0] value;
    wire [6:0] middle;
    wire [15:0] bound_0;

    assign value = value_2[16 * c +: 16];
    assign middle = middle_2[7 * c +: 7];

    mipgen_srgb_threshold u_bound_0 (
      .index({middle, 1'b0}),
      .threshold(bound_0)
    );

    assign srgb_2[8 * c +: 8] = {middle, value >= bound_0};
  end
endgenerate

reg [31:0] texel_2;

always @* begin
  case (format_2)
    FORMAT_RGBA8_SRGB: texel_2 = {alpha_2, srgb_2};
    FORMAT_RGB10A2_UNORM: texel_2 = {alpha_2[1:0], linear_2};
    2'd3: texel_2 = 32'd0;
    default: texel_2 = {alpha_2, linear_2[27:20], linear_2[17:10], linear_2[7:0]};
  endcase
end

always @(posedge gclk_3) begin
  out_texel <= texel_2;
end

endmodule
