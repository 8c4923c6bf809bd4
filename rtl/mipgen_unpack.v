module mipgen_unpack #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                beat_valid,
  input  wire                beat_rec,
  input  wire [6:0]          beat_index,
  input  wire                beat_first,
  input  wire                beat_last,
  input  wire [1:0]          beat_format,
  input  wire [LANES*32-1:0] beat_data,

  output wire                lin_valid,
  output wire                lin_half,
  output wire                lin_rec,
  output wire [6:0]          lin_index,
  output wire                lin_first,
  output wire                lin_last,
  output wire [LANES*64-1:0] lin_data
);

  reg                 lin_valid_q;
  reg  [LANES*64+9:0] lin_q;
  wire [LANES*64-1:0] linear;
  wire                half;
  wire                half_out;
  wire                lin_load;
  wire                lin_clk;

  genvar i;

  // half beats
  // At four lanes a beat is decoded over two cycles, texels 0 to 3 in the cycle of beat_valid
  // and texels 4 to 7 in the next, which tile_in presents on beat_data.
  generate
    if (LANES == 4) begin : g_two_halves
      reg half_q;
      reg lin_half_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          half_q <= 1'b0;
          lin_half_q <= 1'b0;
        end else begin
          half_q <= beat_valid;
          lin_half_q <= half_q;
        end
      end

      assign half = half_q;
      assign half_out = lin_half_q;
    end else begin : g_whole_beat
      assign half = 1'b0;
      assign half_out = 1'b0;
    end
  endgenerate

  // one decode lane per texel
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      mipgen_decode_lane u_lane (
        .texel  (beat_data[i*32 +: 32]),
        .format (beat_format),
        .linear (linear[i*64 +: 64])
      );
    end
  endgenerate

  assign lin_load = beat_valid | half;

  always @(posedge clk) begin
    if (!rst_n) begin
      lin_valid_q <= 1'b0;
    end else begin
      lin_valid_q <= lin_load;
    end
  end

  mipgen_clock_gate u_lin_gate (
    .clk         (clk),
    .enable      (lin_load),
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
  assign lin_half = half_out;
  assign lin_data = lin_q[LANES*64+9:10];

endmodule
