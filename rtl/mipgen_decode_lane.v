module mipgen_decode_lane (
  input  wire [31:0] texel,
  input  wire [1:0]  format,
  output wire [63:0] linear
);

  wire        is_srgb;
  wire        is_wide;
  wire [15:0] srgb_red;
  wire [15:0] srgb_green;
  wire [15:0] srgb_blue;
  wire [15:0] narrow_red;
  wire [15:0] narrow_green;
  wire [15:0] narrow_blue;
  wire [15:0] narrow_alpha;
  wire [15:0] wide_red;
  wire [15:0] wide_green;
  wire [15:0] wide_blue;
  wire [15:0] wide_alpha;

  assign is_srgb = format == 2'd1;
  assign is_wide = format == 2'd2;

  // srgb colour tables
  mipgen_srgb_decode u_decode_red (
    .code  (texel[7:0]),
    .value (srgb_red)
  );

  mipgen_srgb_decode u_decode_green (
    .code  (texel[15:8]),
    .value (srgb_green)
  );

  mipgen_srgb_decode u_decode_blue (
    .code  (texel[23:16]),
    .value (srgb_blue)
  );

  // unorm8, c * 257
  assign narrow_red = {texel[7:0], texel[7:0]};
  assign narrow_green = {texel[15:8], texel[15:8]};
  assign narrow_blue = {texel[23:16], texel[23:16]};
  assign narrow_alpha = {texel[31:24], texel[31:24]};

  // rgb10a2, colour bits repeated and alpha * 21845
  assign wide_red = {texel[9:0], texel[9:4]};
  assign wide_green = {texel[19:10], texel[19:14]};
  assign wide_blue = {texel[29:20], texel[29:24]};
  assign wide_alpha = {8{texel[31:30]}};

  assign linear[15:0] = is_wide ? wide_red : (is_srgb ? srgb_red : narrow_red);
  assign linear[31:16] = is_wide ? wide_green : (is_srgb ? srgb_green : narrow_green);
  assign linear[47:32] = is_wide ? wide_blue : (is_srgb ? srgb_blue : narrow_blue);
  assign linear[63:48] = is_wide ? wide_alpha : narrow_alpha;

endmodule
