module mipgen_tile_in #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_sync_n,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                tile_tvalid,
  input  wire                tile_tlast,
  output wire                tile_tready,
  input  wire [255:0]        tile_tdata,
  input  wire [16:0]         tile_tuser,

  input  wire                cfg_configured,
  input  wire [7:0]          cfg_enable,
  input  wire [8*4-1:0]      cfg_last_level,

  input  wire [1:0]          rec_release,
  output wire [2*3-1:0]      rec_target,
  output wire [2*6-1:0]      rec_x,
  output wire [2*6-1:0]      rec_y,
  output wire [2*2-1:0]      rec_format,
  output wire [1:0]          rec_enable,
  output wire [2*4-1:0]      rec_last_level,
  output wire [1:0]          rec_xt_on,
  output wire [1:0]          rec_error,

  output wire                beat_valid,
  output wire                beat_rec,
  output wire [6:0]          beat_index,
  output wire                beat_first,
  output wire                beat_last,
  output wire [1:0]          beat_format,
  output wire [LANES*32-1:0] beat_data,

  output wire [2:0]          error_pulse,
  output wire                stat_tile,
  output wire                stat_beat
);

  localparam SLICE_W = 274;
  localparam RECORD_W = 23;

  reg                ready_q;
  reg                head_valid_q;
  reg                skid_valid_q;
  reg  [SLICE_W-1:0] head_q;
  reg  [SLICE_W-1:0] skid_q;
  wire [SLICE_W-1:0] in_word;
  wire [SLICE_W-1:0] head_d;
  wire               in_fire;
  wire               head_ready;
  wire               head_take;
  wire               head_open;
  wire               head_valid_d;
  wire               skid_valid_d;
  wire               head_load;
  wire               skid_load;
  wire               head_clk;
  wire               skid_clk;
  wire               rate_ready;
  wire               ready_hold;

  wire [255:0]       head_data;
  wire               head_last;
  wire [2:0]         head_target;
  wire [5:0]         head_x;
  wire [5:0]         head_y;
  wire [1:0]         head_format;

  reg                in_tile_q;
  reg                discard_q;
  reg  [6:0]         count_q;
  reg                cur_rec_q;
  reg  [2:0]         cur_target_q;
  reg  [1:0]         cur_format_q;
  reg                next_rec_q;
  reg  [1:0]         busy_q;
  wire               start;
  wire               record_free;
  wire               admit;
  wire               tile_beat;
  wire               at_end;
  wire               end_beat;
  wire               tlast_error;
  wire [6:0]         index;
  wire               current_rec;
  wire [2:0]         current_target;
  wire [1:0]         current_format;

  wire [7:0]         target_seen;
  wire [7:0]         target_width_known;
  wire [8*6-1:0]     target_last_x;
  wire [8*6-1:0]     target_last_y;
  wire [8*6-1:0]     target_width_last;
  reg  [7:0]         xt_on_q;
  wire [7:0]         order_clk;
  wire [7:0]         order_enable;
  wire               sel_seen;
  wire               sel_width_known;
  wire [5:0]         sel_last_x;
  wire [5:0]         sel_last_y;
  wire [5:0]         sel_width_last;
  wire               sel_xt_on;
  wire               x_zero;
  wire               y_zero;
  wire [5:0]         x_minus;
  wire [5:0]         y_minus;
  wire               origin;
  wire               step;
  wire               wrap;
  wire               in_order;
  wire               order_error;
  wire               format_error;
  wire               tile_error;
  wire               learn;
  wire               admit_xt_on;

  reg  [1:0]          rec_error_q;
  wire [RECORD_W-1:0] record_d;
  wire [1:0]          record_clk;
  wire [1:0]          record_enable;

  reg                beat_valid_q;
  reg  [LANES*32+11:0] beat_q;
  wire [LANES*32+11:0] beat_d;
  wire                 beat_clk;

  reg  [2:0]         error_pulse_q;
  reg                stat_tile_q;
  reg                stat_beat_q;

  genvar t;
  genvar r;

  // west register slice
  assign tile_tready = ready_q & rst_sync_n & rst_n;
  assign in_fire = tile_tvalid & tile_tready;
  assign in_word = {tile_tlast, tile_tuser, tile_tdata};
  assign head_take = head_valid_q & head_ready;
  assign head_open = ~head_valid_q | head_take;
  assign head_valid_d = ~head_open | skid_valid_q | in_fire;
  assign skid_valid_d = ~head_open & (skid_valid_q | in_fire);
  assign head_load = head_open & (skid_valid_q | in_fire);
  assign skid_load = ~head_open & in_fire;
  assign head_d = skid_valid_q ? skid_q : in_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= cfg_configured & ~skid_valid_d & ~ready_hold;
      head_valid_q <= head_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  mipgen_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= head_d;
  end

  mipgen_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_q <= in_word;
  end

  assign head_data = head_q[255:0];
  assign head_target = head_q[258:256];
  assign head_x = head_q[264:259];
  assign head_y = head_q[270:265];
  assign head_format = head_q[272:271];
  assign head_last = head_q[273];

  // tile framing and admission
  // Records are taken strictly in turn, so tiles leave the block in the order they arrived.
  assign start = ~in_tile_q & ~discard_q;
  assign record_free = next_rec_q ? ~busy_q[1] : ~busy_q[0];
  assign head_ready = rate_ready & (~start | (cfg_configured & record_free));
  assign admit = head_take & start;
  assign tile_beat = head_take & ~discard_q;
  assign index = start ? 7'd0 : count_q;
  assign at_end = ~start & (count_q == 7'd127);
  assign end_beat = head_last | at_end;
  assign tlast_error = tile_beat & (head_last ^ at_end);
  assign current_rec = start ? next_rec_q : cur_rec_q;
  assign current_target = start ? head_target : cur_target_q;
  assign current_format = start ? head_format : cur_format_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_tile_q <= 1'b0;
      discard_q <= 1'b0;
      count_q <= 7'd0;
      cur_rec_q <= 1'b0;
      cur_target_q <= 3'd0;
      cur_format_q <= 2'd0;
      next_rec_q <= 1'b0;
    end else begin
      if (tile_beat) begin
        in_tile_q <= ~end_beat;
        count_q <= index + 7'd1;
      end
      if (tile_beat & at_end & ~head_last) begin
        discard_q <= 1'b1;
      end else if (head_take & discard_q & head_last) begin
        discard_q <= 1'b0;
      end
      if (admit) begin
        cur_rec_q <= next_rec_q;
        cur_target_q <= head_target;
        cur_format_q <= head_format;
        next_rec_q <= ~next_rec_q;
      end
    end
  end

  // record ownership
  generate
    for (r = 0; r < 2; r = r + 1) begin : g_busy
      always @(posedge clk) begin
        if (!rst_n) begin
          busy_q[r] <= 1'b0;
        end else if (admit && next_rec_q == r) begin
          busy_q[r] <= 1'b1;
        end else if (rec_release[r]) begin
          busy_q[r] <= 1'b0;
        end
      end
    end
  endgenerate

  // row-major order per target
  assign sel_seen = target_seen[head_target];
  assign sel_width_known = target_width_known[head_target];
  assign sel_last_x = target_last_x[head_target*6 +: 6];
  assign sel_last_y = target_last_y[head_target*6 +: 6];
  assign sel_width_last = target_width_last[head_target*6 +: 6];
  assign sel_xt_on = xt_on_q[head_target];

  assign x_zero = head_x == 6'd0;
  assign y_zero = head_y == 6'd0;
  assign x_minus = head_x - 6'd1;
  assign y_minus = head_y - 6'd1;
  assign origin = x_zero & y_zero;
  assign step = ~x_zero & (x_minus == sel_last_x) & (head_y == sel_last_y) & (~sel_width_known | (head_x <= sel_width_last));
  assign wrap = x_zero & ~y_zero & (y_minus == sel_last_y) & (~sel_width_known | (sel_last_x == sel_width_last));
  assign in_order = origin | (sel_seen & (step | wrap));
  assign order_error = ~in_order;
  assign format_error = head_format == 2'd3;
  assign tile_error = order_error | format_error;
  assign learn = sel_seen & wrap & ~sel_width_known;
  assign admit_xt_on = ~tile_error & (origin | sel_xt_on);

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_order
      assign order_enable[t] = (admit & (head_target == t)) | ~rst_n;

      mipgen_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (order_enable[t]),
        .test_enable (scan_en),
        .gclk        (order_clk[t])
      );

      reg       seen_q;
      reg       width_known_q;
      reg [5:0] last_x_q;
      reg [5:0] last_y_q;
      reg [5:0] width_last_q;

      always @(posedge order_clk[t]) begin
        if (!rst_n) begin
          seen_q <= 1'b0;
          width_known_q <= 1'b0;
        end else begin
          seen_q <= 1'b1;
          width_known_q <= ~origin & (sel_width_known | learn);
        end
        last_x_q <= head_x;
        last_y_q <= head_y;
        if (learn) begin
          width_last_q <= sel_last_x;
        end
      end

      assign target_seen[t] = seen_q;
      assign target_width_known[t] = width_known_q;
      assign target_last_x[t*6 +: 6] = last_x_q;
      assign target_last_y[t*6 +: 6] = last_y_q;
      assign target_width_last[t*6 +: 6] = width_last_q;

      // cross-tile levels of the target
      always @(posedge clk) begin
        if (!rst_n) begin
          xt_on_q[t] <= 1'b0;
        end else if (tlast_error && current_target == t) begin
          xt_on_q[t] <= 1'b0;
        end else if (admit && head_target == t) begin
          xt_on_q[t] <= admit_xt_on;
        end
      end
    end
  endgenerate

  // tile records
  assign record_d = {admit_xt_on, cfg_last_level[head_target*4 +: 4], cfg_enable[head_target], head_format, head_y, head_x, head_target};

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_record
      assign record_enable[r] = admit & (next_rec_q == r);

      mipgen_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_enable[r]),
        .test_enable (scan_en),
        .gclk        (record_clk[r])
      );

      reg [RECORD_W-1:0] record_q;

      always @(posedge record_clk[r]) begin
        record_q <= record_d;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          rec_error_q[r] <= 1'b0;
        end else if (record_enable[r]) begin
          rec_error_q[r] <= tile_error | tlast_error;
        end else if (tlast_error && current_rec == r) begin
          rec_error_q[r] <= 1'b1;
        end
      end

      assign rec_target[r*3 +: 3] = record_q[2:0];
      assign rec_x[r*6 +: 6] = record_q[8:3];
      assign rec_y[r*6 +: 6] = record_q[14:9];
      assign rec_format[r*2 +: 2] = record_q[16:15];
      assign rec_enable[r] = record_q[17];
      assign rec_last_level[r*4 +: 4] = record_q[21:18];
      assign rec_xt_on[r] = record_q[22];
    end
  endgenerate

  assign rec_error = rec_error_q;

  // beat to the lanes
  assign beat_d = {head_data[255:256-LANES*32], current_format, end_beat, start, index, current_rec};

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= tile_beat;
    end
  end

  mipgen_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (tile_beat),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_q <= beat_d;
  end

  assign beat_valid = beat_valid_q;
  assign beat_rec = beat_q[0];
  assign beat_index = beat_q[7:1];
  assign beat_first = beat_q[8];
  assign beat_last = beat_q[9];
  assign beat_format = beat_q[11:10];

  // half-rate beats
  // At four lanes every accepted transfer drops tile_tready for the next cycle, and the head is
  // never taken two cycles in a row, so each beat has two cycles in unpack. beat_q keeps texels
  // 4 to 7, and the lane register takes texels 0 to 3 with the beat and texels 4 to 7 in the next
  // cycle, so the decode tables start at a flop in both.
  generate
    if (LANES == 4) begin : g_half_rate
      reg          take_q;
      reg  [127:0] texel_q;
      wire         texel_load;
      wire         texel_clk;

      always @(posedge clk) begin
        if (!rst_n) begin
          take_q <= 1'b0;
        end else begin
          take_q <= head_take;
        end
      end

      assign rate_ready = ~take_q;
      assign ready_hold = in_fire;
      assign texel_load = tile_beat | take_q;

      mipgen_clock_gate u_texel_gate (
        .clk         (clk),
        .enable      (texel_load),
        .test_enable (scan_en),
        .gclk        (texel_clk)
      );

      always @(posedge texel_clk) begin
        texel_q <= take_q ? beat_q[139:12] : head_data[127:0];
      end

      assign beat_data = texel_q;
    end else begin : g_full_rate
      assign rate_ready = 1'b1;
      assign ready_hold = 1'b0;
      assign beat_data = beat_q[LANES*32+11:12];
    end
  endgenerate

  // status pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      error_pulse_q <= 3'd0;
      stat_tile_q <= 1'b0;
      stat_beat_q <= 1'b0;
    end else begin
      error_pulse_q[0] <= tlast_error;
      error_pulse_q[1] <= admit & format_error;
      error_pulse_q[2] <= admit & order_error;
      stat_tile_q <= admit;
      stat_beat_q <= head_take;
    end
  end

  assign error_pulse = error_pulse_q;
  assign stat_tile = stat_tile_q;
  assign stat_beat = stat_beat_q;

endmodule
