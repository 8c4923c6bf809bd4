module mipgen_unpack (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire         beat_rec,
  input  wire [6:0]   beat_index,
  input  wire         beat_first,
  input  wire         beat_last,
  input  wire [1:0]   beat_format,
  input  wire [255:0] beat_data,

  output wire         lin_valid,
  output wire         lin_rec,
  output wire [6:0]   lin_index,
  output wire         lin_first,
  output wire         lin_last,
  output wire [511:0] lin_data
);

  reg          lin_valid_q;
  reg  [521:0] lin_q;
  wire [511:0] linear;
  wire         lin_clk;

  genvar i;

  // one decode lane per texel
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane
      mipgen_decode_lane u_lane (
        .texel  (beat_data[i*32 +: 32]),
        .format (beat_format),
        .linear (linear[i*64 +: 64])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      lin_valid_q <= 1'b0;
    end else begin
      lin_valid_q <= beat_valid;
    end
  end

  mipgen_clock_gate u_lin_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (lin_clk)
  );

  always @(posedge lin_clk) begin
    lin_q <= {linear, beat_last, beat_first, beat_index, beat_rec};
  end

  assign lin_valid = lin_valid_q;
  assign lin_rec = lin_q[0];
  assign lin_index = lin_q[7:1];
  assign lin_first = lin_q[8];
  assign lin_last = lin_q[9];
  assign lin_data = lin_q[521:10];

endmodule
