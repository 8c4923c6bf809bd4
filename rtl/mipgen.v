module mipgen #(
  // filter lanes, 4 or 8
  parameter LANES = 4
) (
  input  wire           clk_core,
  input  wire           rst_core_n,
  input  wire           pclk,
  input  wire           presetn,

  input  wire           tile_tvalid,
  input  wire           tile_tlast,
  output wire           tile_tready,
  input  wire [255:0]   tile_tdata,
  input  wire [16:0]    tile_tuser,

  output wire           mip_tvalid,
  output wire           mip_tlast,
  input  wire           mip_tready,
  output wire [255:0]   mip_tdata,
  output wire [31:0]    mip_tkeep,
  output wire [26:0]    mip_tuser,

  input  wire           apb_psel,
  input  wire           apb_penable,
  input  wire           apb_pwrite,
  input  wire [11:0]    apb_paddr,
  input  wire [31:0]    apb_pwdata,
  output wire [31:0]    apb_prdata,
  output wire           apb_pready,
  output wire           apb_pslverr,

  input  wire           scan_en,
  input  wire           scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]    scan_out
);

  // resets
  wire                  core_rst_sync_n;
  wire                  core_rst_n;
  wire                  apb_rst_sync_n;
  wire                  apb_rst_n;

  // configuration crossing
  wire                  cfg_req;
  wire [7:0]            cfg_target_enable;
  wire [8*4-1:0]        cfg_target_last_level;
  wire                  cfg_ack;
  wire                  need_config;
  wire                  configured;
  wire [2:0]            error_level;
  wire [31:0]           tile_count_gray;
  wire [31:0]           beat_count_gray;

  // active configuration and status events
  wire [7:0]            cfg_enable;
  wire [8*4-1:0]        cfg_last_level;
  wire                  stat_tile;
  wire                  stat_beat;
  wire [2:0]            error_pulse;

  // tile records
  wire [1:0]            rec_release;
  wire [2*3-1:0]        rec_target;
  wire [2*6-1:0]        rec_x;
  wire [2*6-1:0]        rec_y;
  wire [2*2-1:0]        rec_format;
  wire [1:0]            rec_enable;
  wire [2*4-1:0]        rec_last_level;
  wire [1:0]            rec_xt_on;
  wire [1:0]            rec_error;

  // beats
  wire                  beat_valid;
  wire                  beat_rec;
  wire [6:0]            beat_index;
  wire                  beat_first;
  wire                  beat_last;
  wire [1:0]            beat_format;
  wire [LANES*32-1:0]   beat_data;

  // linear texels
  wire                  lin_valid;
  wire                  lin_half;
  wire                  lin_rec;
  wire [6:0]            lin_index;
  wire                  lin_first;
  wire                  lin_last;
  wire [LANES*64-1:0]   lin_data;

  // lane sums
  wire                  sum_valid;
  wire                  sum_rec;
  wire [6:0]            sum_index;
  wire                  sum_first;
  wire                  sum_last;
  wire [271:0]          sum_pair;
  wire [143:0]          sum_quad;
  wire [75:0]           sum_beat;

  // level sums
  wire                  l1_valid;
  wire                  l1_rec;
  wire [3:0]            l1_row;
  wire [1:0]            l1_quarter;
  wire [4*4*18-1:0]     l1_sum;
  wire                  l2_valid;
  wire                  l2_rec;
  wire [2:0]            l2_row;
  wire [1:0]            l2_quarter;
  wire [2*4*20-1:0]     l2_sum;
  wire                  l3_valid;
  wire                  l3_rec;
  wire [1:0]            l3_row;
  wire [1:0]            l3_col;
  wire [4*22-1:0]       l3_sum;
  wire                  l4_valid;
  wire                  l4_rec;
  wire                  l4_row;
  wire                  l4_col;
  wire [4*24-1:0]       l4_sum;
  wire                  l5_valid;
  wire                  l5_rec;
  wire [4*26-1:0]       l5_sum;

  // cross-tile texels
  wire                  xt_valid;
  wire                  xt_rec;
  wire [3:0]            xt_level;
  wire [4*38-1:0]       xt_sum;
  wire                  xt_end;
  wire                  xt_end_rec;

  // encoded texels
  wire                  e1_valid;
  wire                  e1_rec;
  wire [3:0]            e1_row;
  wire [1:0]            e1_quarter;
  wire [4*32-1:0]       e1_texel;
  wire                  e2_valid;
  wire                  e2_rec;
  wire [2:0]            e2_row;
  wire [1:0]            e2_quarter;
  wire [2*32-1:0]       e2_texel;
  wire                  es_valid;
  wire                  es_rec;
  wire [3:0]            es_level;
  wire [1:0]            es_row;
  wire [1:0]            es_col;
  wire [31:0]           es_texel;
  wire                  es_end;
  wire                  es_end_rec;

  // staging reads
  wire [1:0]            rd_ce;
  wire [5:0]            rd_addr;
  wire [2*256-1:0]      rd_data;
  wire [1:0]            tile_done;
  wire [2*53-1:0]       words_done;

  // output beats
  wire                  out_valid;
  wire                  out_ready;
  wire                  out_last;
  wire [255:0]          out_data;
  wire [31:0]           out_keep;
  wire [26:0]           out_user;

  mipgen_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_sync_n),
    .rst_n       (core_rst_n)
  );

  mipgen_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_sync_n),
    .rst_n       (apb_rst_n)
  );

  mipgen_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .rst_sync_n            (apb_rst_sync_n),
    .rst_n                 (apb_rst_n),
    .scan_en               (scan_en),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .cfg_req               (cfg_req),
    .cfg_target_enable     (cfg_target_enable),
    .cfg_target_last_level (cfg_target_last_level),
    .cfg_ack               (cfg_ack),
    .need_config           (need_config),
    .configured            (configured),
    .core_rst_n            (core_rst_sync_n),
    .error_level           (error_level),
    .tile_count_gray       (tile_count_gray),
    .beat_count_gray       (beat_count_gray)
  );

  mipgen_cfg_core u_cfg_core (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_req               (cfg_req),
    .cfg_target_enable     (cfg_target_enable),
    .cfg_target_last_level (cfg_target_last_level),
    .cfg_ack               (cfg_ack),
    .need_config           (need_config),
    .configured            (configured),
    .error_level           (error_level),
    .tile_count_gray       (tile_count_gray),
    .beat_count_gray       (beat_count_gray),
    .cfg_enable            (cfg_enable),
    .cfg_last_level        (cfg_last_level),
    .stat_tile             (stat_tile),
    .stat_beat             (stat_beat),
    .error_pulse           (error_pulse)
  );

  mipgen_tile_in #(
    .LANES (LANES)
  ) u_tile_in (
    .clk            (clk_core),
    .rst_sync_n     (core_rst_sync_n),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_tvalid    (tile_tvalid),
    .tile_tlast     (tile_tlast),
    .tile_tready    (tile_tready),
    .tile_tdata     (tile_tdata),
    .tile_tuser     (tile_tuser),
    .cfg_configured (configured),
    .cfg_enable     (cfg_enable),
    .cfg_last_level (cfg_last_level),
    .rec_release    (rec_release),
    .rec_target     (rec_target),
    .rec_x          (rec_x),
    .rec_y          (rec_y),
    .rec_format     (rec_format),
    .rec_enable     (rec_enable),
    .rec_last_level (rec_last_level),
    .rec_xt_on      (rec_xt_on),
    .rec_error      (rec_error),
    .beat_valid     (beat_valid),
    .beat_rec       (beat_rec),
    .beat_index     (beat_index),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_format    (beat_format),
    .beat_data      (beat_data),
    .error_pulse    (error_pulse),
    .stat_tile      (stat_tile),
    .stat_beat      (stat_beat)
  );

  mipgen_unpack #(
    .LANES (LANES)
  ) u_unpack (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_rec    (beat_rec),
    .beat_index  (beat_index),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_format (beat_format),
    .beat_data   (beat_data),
    .lin_valid   (lin_valid),
    .lin_half    (lin_half),
    .lin_rec     (lin_rec),
    .lin_index   (lin_index),
    .lin_first   (lin_first),
    .lin_last    (lin_last),
    .lin_data    (lin_data)
  );

  mipgen_lane_sum #(
    .LANES (LANES)
  ) u_lane_sum (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .lin_valid (lin_valid),
    .lin_half  (lin_half),
    .lin_rec   (lin_rec),
    .lin_index (lin_index),
    .lin_first (lin_first),
    .lin_last  (lin_last),
    .lin_data  (lin_data),
    .sum_valid (sum_valid),
    .sum_rec   (sum_rec),
    .sum_index (sum_index),
    .sum_first (sum_first),
    .sum_last  (sum_last),
    .sum_pair  (sum_pair),
    .sum_quad  (sum_quad),
    .sum_beat  (sum_beat)
  );

  mipgen_reduce u_reduce (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid),
    .sum_rec    (sum_rec),
    .sum_index  (sum_index),
    .sum_first  (sum_first),
    .sum_last   (sum_last),
    .sum_pair   (sum_pair),
    .sum_quad   (sum_quad),
    .sum_beat   (sum_beat),
    .l1_valid   (l1_valid),
    .l1_rec     (l1_rec),
    .l1_row     (l1_row),
    .l1_quarter (l1_quarter),
    .l1_sum     (l1_sum),
    .l2_valid   (l2_valid),
    .l2_rec     (l2_rec),
    .l2_row     (l2_row),
    .l2_quarter (l2_quarter),
    .l2_sum     (l2_sum),
    .l3_valid   (l3_valid),
    .l3_rec     (l3_rec),
    .l3_row     (l3_row),
    .l3_col     (l3_col),
    .l3_sum     (l3_sum),
    .l4_valid   (l4_valid),
    .l4_rec     (l4_rec),
    .l4_row     (l4_row),
    .l4_col     (l4_col),
    .l4_sum     (l4_sum),
    .l5_valid   (l5_valid),
    .l5_rec     (l5_rec),
    .l5_sum     (l5_sum)
  );

  mipgen_encode #(
    .LANES (LANES)
  ) u_encode (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rec_format (rec_format),
    .l1_valid   (l1_valid),
    .l1_rec     (l1_rec),
    .l1_row     (l1_row),
    .l1_quarter (l1_quarter),
    .l1_sum     (l1_sum),
    .l2_valid   (l2_valid),
    .l2_rec     (l2_rec),
    .l2_row     (l2_row),
    .l2_quarter (l2_quarter),
    .l2_sum     (l2_sum),
    .l3_valid   (l3_valid),
    .l3_rec     (l3_rec),
    .l3_row     (l3_row),
    .l3_col     (l3_col),
    .l3_sum     (l3_sum),
    .l4_valid   (l4_valid),
    .l4_rec     (l4_rec),
    .l4_row     (l4_row),
    .l4_col     (l4_col),
    .l4_sum     (l4_sum),
    .l5_valid   (l5_valid),
    .l5_rec     (l5_rec),
    .l5_sum     (l5_sum),
    .xt_valid   (xt_valid),
    .xt_rec     (xt_rec),
    .xt_level   (xt_level),
    .xt_sum     (xt_sum),
    .xt_end     (xt_end),
    .xt_end_rec (xt_end_rec),
    .e1_valid   (e1_valid),
    .e1_rec     (e1_rec),
    .e1_row     (e1_row),
    .e1_quarter (e1_quarter),
    .e1_texel   (e1_texel),
    .e2_valid   (e2_valid),
    .e2_rec     (e2_rec),
    .e2_row     (e2_row),
    .e2_quarter (e2_quarter),
    .e2_texel   (e2_texel),
    .es_valid   (es_valid),
    .es_rec     (es_rec),
    .es_level   (es_level),
    .es_row     (es_row),
    .es_col     (es_col),
    .es_texel   (es_texel),
    .es_end     (es_end),
    .es_end_rec (es_end_rec)
  );

  mipgen_crosstile u_crosstile (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .l5_valid       (l5_valid),
    .l5_rec         (l5_rec),
    .l5_sum         (l5_sum),
    .rec_target     (rec_target),
    .rec_x          (rec_x),
    .rec_y          (rec_y),
    .rec_enable     (rec_enable),
    .rec_last_level (rec_last_level),
    .rec_xt_on      (rec_xt_on),
    .rec_error      (rec_error),
    .xt_valid       (xt_valid),
    .xt_rec         (xt_rec),
    .xt_level       (xt_level),
    .xt_sum         (xt_sum),
    .xt_end         (xt_end),
    .xt_end_rec     (xt_end_rec)
  );

  mipgen_stage_write u_stage_write (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .e1_valid   (e1_valid),
    .e1_rec     (e1_rec),
    .e1_row     (e1_row),
    .e1_quarter (e1_quarter),
    .e1_texel   (e1_texel),
    .e2_valid   (e2_valid),
    .e2_rec     (e2_rec),
    .e2_row     (e2_row),
    .e2_quarter (e2_quarter),
    .e2_texel   (e2_texel),
    .es_valid   (es_valid),
    .es_rec     (es_rec),
    .es_level   (es_level),
    .es_row     (es_row),
    .es_col     (es_col),
    .es_texel   (es_texel),
    .es_end     (es_end),
    .es_end_rec (es_end_rec),
    .rd_ce      (rd_ce),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .tile_done  (tile_done),
    .words_done (words_done)
  );

  mipgen_drain u_drain (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rec_target     (rec_target),
    .rec_x          (rec_x),
    .rec_y          (rec_y),
    .rec_enable     (rec_enable),
    .rec_last_level (rec_last_level),
    .rec_error      (rec_error),
    .tile_done      (tile_done),
    .words_done     (words_done),
    .rd_ce          (rd_ce),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rec_release    (rec_release),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_user       (out_user)
  );

  mipgen_mip_out u_mip_out (
    .clk        (clk_core),
    .rst_sync_n (core_rst_sync_n),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_last    (out_last),
    .in_data    (out_data),
    .in_keep    (out_keep),
    .in_user    (out_user),
    .mip_tvalid (mip_tvalid),
    .mip_tready (mip_tready),
    .mip_tlast  (mip_tlast),
    .mip_tdata  (mip_tdata),
    .mip_tkeep  (mip_tkeep),
    .mip_tuser  (mip_tuser)
  );

  // scan stitching drives these
  assign scan_out = 17'd0;

endmodule
