module mipgen_mip_out (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  input  wire [31:0]  in_keep,
  input  wire [26:0]  in_user,
  input  wire         in_last,

  output wire         mip_tvalid,
  input  wire         mip_tready,
  output wire [255:0] mip_tdata,
  output wire [31:0]  mip_tkeep,
  output wire [26:0]  mip_tuser,
  output wire         mip_tlast
);

  localparam BEAT_W = 316;

  reg                ready_q;
  reg                out_valid_q;
  reg                skid_valid_q;
  reg  [BEAT_W-2:0]  out_q;
  reg                out_last_q;
  reg  [BEAT_W-1:0]  skid_q;
  wire [BEAT_W-1:0]  in_beat;
  wire               in_fire;
  wire               out_fire;
  wire               out_open;
  wire               out_load;
  wire               out_clk;
  wire               skid_clk;

  // east register slice, two entries
  assign in_beat = {in_last, in_user, in_keep, in_data};
  assign in_ready = ready_q;
  assign in_fire = in_valid & ready_q;
  assign out_fire = mip_tvalid & mip_tready;
  assign out_open = ~out_valid_q | out_fire;
  assign out_load = out_open & (skid_valid_q | in_fire);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid_q <= skid_valid_q | in_fire;
      end
      if (out_open) begin
        skid_valid_q <= 1'b0;
      end else if (in_fire) begin
        skid_valid_q <= 1'b1;
      end
      ready_q <= out_open | (~skid_valid_q & ~in_fire);
    end
  end

  mipgen_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q[BEAT_W-2:0] : in_beat[BEAT_W-2:0];
  end

  // tlast is a control output, so it is reset and never unknown
  always @(posedge clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= skid_valid_q ? skid_q[BEAT_W-1] : in_last;
    end
  end

  // the skid entry follows the input while it is free
  mipgen_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_q <= in_beat;
  end

  // no beat is offered while the core is in reset
  assign mip_tvalid = out_valid_q & rst_sync_n & rst_n;
  assign mip_tdata = out_q[255:0];
  assign mip_tkeep = out_q[287:256];
  assign mip_tuser = out_q[314:288];
  assign mip_tlast = out_last_q;

endmodule
