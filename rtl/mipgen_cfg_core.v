module mipgen_cfg_core (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          cfg_req,
  input  wire [7:0]    cfg_target_enable,
  input  wire [8*4-1:0] cfg_target_last_level,
  output wire          cfg_ack,
  output wire          need_config,
  output wire          configured,
  output wire [2:0]    error_level,
  output wire [31:0]   tile_count_gray,
  output wire [31:0]   beat_count_gray,

  output wire [7:0]    cfg_enable,
  output wire [8*4-1:0] cfg_last_level,
  input  wire          stat_tile,
  input  wire          stat_beat,
  input  wire [2:0]    error_pulse
);

  wire          req_sync;
  reg           req_seen_q;
  reg  [2:0]    confirm_count_q;
  reg           ack_q;
  reg           need_config_q;
  reg           configured_q;
  reg           released_q;
  reg  [7:0]    captured_enable_q;
  reg  [8*4-1:0] captured_last_level_q;
  reg  [7:0]    active_enable_q;
  reg  [8*4-1:0] active_last_level_q;
  wire          capture;
  wire          confirm;
  wire          capture_clk;
  wire          active_clk;

  reg           stat_tile_q;
  reg           stat_beat_q;
  reg  [2:0]    error_pulse_q;
  reg  [2:0]    error_pending_q;
  reg  [2:0]    error_level_q;
  reg  [4:0]    error_phase_q;
  reg  [31:0]   tile_count_q;
  reg  [31:0]   tile_gray_q;
  reg  [31:0]   beat_count_q;
  reg  [31:0]   beat_gray_q;
  wire [31:0]   tile_count_next;
  wire [31:0]   beat_count_next;
  wire          tile_count_clk;
  wire          beat_count_clk;

  // commit request from pclk
  mipgen_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  assign capture = req_sync & ~req_seen_q;
  assign confirm = req_sync & (confirm_count_q == 3'd4);

  // capture on the rise of req, confirm four cycles later while req stays high.
  // The new set then lands at least 5.3 ns after req rises, after the APB write
  // that raised req has completed, so a tile accepted before that keeps the old set.
  always @(posedge clk) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
      confirm_count_q <= 3'd0;
      ack_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      if (capture) begin
        confirm_count_q <= 3'd1;
      end else if (!req_sync || confirm_count_q == 3'd4) begin
        confirm_count_q <= 3'd0;
      end else if (confirm_count_q != 3'd0) begin
        confirm_count_q <= confirm_count_q + 3'd1;
      end
      if (confirm) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // need_config rises once after reset release
  always @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      need_config_q <= 1'b0;
      configured_q <= 1'b0;
    end else begin
      released_q <= 1'b1;
      if (confirm) begin
        need_config_q <= 1'b0;
      end else if (!released_q) begin
        need_config_q <= 1'b1;
      end
      if (confirm) begin
        configured_q <= 1'b1;
      end
    end
  end

  // no synchronizer here, the target registers hold still while req is high
  mipgen_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    captured_enable_q <= cfg_target_enable;
    captured_last_level_q <= cfg_target_last_level;
  end

  // active set, kept through a core reset
  mipgen_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (confirm),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always @(posedge active_clk) begin
    active_enable_q <= captured_enable_q;
    active_last_level_q <= captured_last_level_q;
  end

  assign cfg_ack = ack_q;
  assign need_config = need_config_q;
  assign configured = configured_q;
  assign cfg_enable = active_enable_q;
  assign cfg_last_level = active_last_level_q;

  // status events, registered once
  always @(posedge clk) begin
    if (!rst_n) begin
      stat_tile_q <= 1'b0;
      stat_beat_q <= 1'b0;
      error_pulse_q <= 3'd0;
    end else begin
      stat_tile_q <= stat_tile;
      stat_beat_q <= stat_beat;
      error_pulse_q <= error_pulse;
    end
  end

  // error levels
  // a class is held high for 16 cycles in every 32, so pclk sees each rise,
  // and a core reset can only lower a level, never fake an error
  always @(posedge clk) begin
    if (!rst_n) begin
      error_phase_q <= 5'd0;
      error_pending_q <= 3'd0;
      error_level_q <= 3'd0;
    end else begin
      error_phase_q <= error_phase_q + 5'd1;
      if (error_phase_q == 5'd0) begin
        error_level_q <= error_pending_q | error_pulse_q;
        error_pending_q <= 3'd0;
      end else begin
        if (error_phase_q == 5'd16) begin
          error_level_q <= 3'd0;
        end
        error_pending_q <= error_pending_q | error_pulse_q;
      end
    end
  end

  assign error_level = error_level_q;

  // tile counter
  assign tile_count_next = tile_count_q + 32'd1;

  mipgen_clock_gate u_gate_tile_count (
    .clk         (clk),
    .enable      (stat_tile_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tile_count_clk)
  );

  always @(posedge tile_count_clk) begin
    if (!rst_n) begin
      tile_count_q <= 32'd0;
      tile_gray_q <= 32'd0;
    end else begin
      tile_count_q <= tile_count_next;
      tile_gray_q <= tile_count_next ^ (tile_count_next >> 1);
    end
  end

  // beat counter
  assign beat_count_next = beat_count_q + 32'd1;

  mipgen_clock_gate u_gate_beat_count (
    .clk         (clk),
    .enable      (stat_beat_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beat_count_clk)
  );

  always @(posedge beat_count_clk) begin
    if (!rst_n) begin
      beat_count_q <= 32'd0;
      beat_gray_q <= 32'd0;
    end else begin
      beat_count_q <= beat_count_next;
      beat_gray_q <= beat_count_next ^ (beat_count_next >> 1);
    end
  end

  assign tile_count_gray = tile_gray_q;
  assign beat_count_gray = beat_gray_q;

endmodule
