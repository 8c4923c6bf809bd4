module mipgen_apb_regs (
  input  wire          pclk,
  input  wire          rst_sync_n,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,

  output wire          cfg_req,
  output wire [7:0]    cfg_target_enable,
  output wire [8*4-1:0] cfg_target_last_level,
  input  wire          cfg_ack,
  input  wire          need_config,
  input  wire          configured,
  input  wire          core_rst_n,
  input  wire [2:0]    error_level,
  input  wire [31:0]   tile_count_gray,
  input  wire [31:0]   beat_count_gray
);

  localparam [9:0] WORD_CTRL       = 10'h000;
  localparam [9:0] WORD_STATUS     = 10'h001;
  localparam [9:0] WORD_ERROR      = 10'h002;
  localparam [9:0] WORD_TILE_COUNT = 10'h003;
  localparam [9:0] WORD_BEAT_COUNT = 10'h004;
  localparam [6:0] WORD_TARGET     = 7'h02;

  wire          ack_sync;
  wire          need_config_sync;
  wire          configured_sync;
  wire          core_rst_sync_n;
  wire [2:0]    error_sync;
  wire [31:0]   tile_gray_sync;
  wire [31:0]   beat_gray_sync;

  reg           ready_q;
  reg           slverr_q;
  reg  [31:0]   rdata_q;
  reg           req_q;
  reg           auto_q;
  reg  [7:0]    target_enable_q;
  reg  [8*4-1:0] target_last_level_q;
  reg  [2:0]    error_q;
  reg  [2:0]    error_seen_q;

  wire          access;
  wire [9:0]    word;
  wire [2:0]    target_index;
  wire          sel_ctrl;
  wire          sel_status;
  wire          sel_error;
  wire          sel_tile_count;
  wire          sel_beat_count;
  wire          sel_target;
  wire          aligned;
  wire          mapped;
  wire [3:0]    write_level;
  wire          level_ok;
  wire          commit_open;
  wire          commit_write;
  wire          start_commit;
  wire          target_write;
  wire          target_refused;
  wire          slverr_next;
  wire [2:0]    error_rise;
  wire [2:0]    error_clear;
  wire [31:0]   tile_count;
  wire [31:0]   beat_count;
  reg  [31:0]   rdata_next;
  wire          target_clk;
  wire          rdata_clk;

  integer       t;

  // core status into pclk
  mipgen_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  mipgen_sync #(
    .WIDTH (3)
  ) u_sync_status (
    .clk (pclk),
    .d   ({core_rst_n, configured, need_config}),
    .q   ({core_rst_sync_n, configured_sync, need_config_sync})
  );

  mipgen_sync #(
    .WIDTH (3)
  ) u_sync_error (
    .clk (pclk),
    .d   (error_level),
    .q   (error_sync)
  );

  mipgen_sync #(
    .WIDTH (32)
  ) u_sync_tile_count (
    .clk (pclk),
    .d   (tile_count_gray),
    .q   (tile_gray_sync)
  );

  mipgen_sync #(
    .WIDTH (32)
  ) u_sync_beat_count (
    .clk (pclk),
    .d   (beat_count_gray),
    .q   (beat_gray_sync)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign target_index = word[2:0];
  assign sel_ctrl = (word == WORD_CTRL);
  assign sel_status = (word == WORD_STATUS);
  assign sel_error = (word == WORD_ERROR);
  assign sel_tile_count = (word == WORD_TILE_COUNT);
  assign sel_beat_count = (word == WORD_BEAT_COUNT);
  assign sel_target = (word[9:3] == WORD_TARGET);
  assign aligned = (apb_paddr[1:0] == 2'd0);
  assign mapped = aligned & (sel_ctrl | sel_status | sel_error | sel_tile_count | sel_beat_count | sel_target);

  // first access cycle, nothing happens while the synchronizer holds reset
  assign access = apb_psel & apb_penable & ~ready_q & rst_sync_n;

  assign write_level = apb_pwdata[7:4];
  assign level_ok = (write_level >= 4'd1) & (write_level <= 4'd11);
  assign commit_open = req_q | ack_sync;
  assign target_refused = commit_open | ~level_ok;
  assign slverr_next = ~mapped | (apb_pwrite & sel_target & target_refused);
  assign target_write = access & apb_pwrite & mapped & sel_target & ~target_refused;
  assign commit_write = access & apb_pwrite & mapped & sel_ctrl & apb_pwdata[0];
  assign error_clear = (access & apb_pwrite & mapped & sel_error) ? apb_pwdata[2:0] : 3'd0;

  // one wait state on every transfer
  always @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
    end else begin
      ready_q <= access;
      if (access) begin
        slverr_q <= slverr_next;
      end
    end
  end

  assign apb_pready = ready_q & rst_sync_n & rst_n;
  assign apb_pslverr = slverr_q;
  assign apb_prdata = rdata_q;

  // commit handshake
  assign start_commit = ~commit_open & rst_sync_n & (commit_write | need_config_sync);

  always @(posedge pclk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      auto_q <= 1'b0;
    end else if (start_commit) begin
      req_q <= 1'b1;
      auto_q <= ~commit_write;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  assign cfg_req = req_q;

  // target registers
  mipgen_clock_gate u_gate_target (
    .clk         (pclk),
    .enable      (target_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (target_clk)
  );

  always @(posedge target_clk) begin
    for (t = 0; t < 8; t = t + 1) begin
      if (!rst_n) begin
        target_enable_q[t] <= 1'b1;
        target_last_level_q[t*4 +: 4] <= 4'd11;
      end else if (target_index == t[2:0]) begin
        target_enable_q[t] <= apb_pwdata[0];
        target_last_level_q[t*4 +: 4] <= write_level;
      end
    end
  end

  assign cfg_target_enable = target_enable_q;
  assign cfg_target_last_level = target_last_level_q;

  // sticky errors, write one to clear
  // the previous level resets high, so a level still up across an apb reset
  // is not reported a second time
  assign error_rise = error_sync & ~error_seen_q;

  always @(posedge pclk) begin
    if (!rst_n) begin
      error_seen_q <= 3'b111;
      error_q <= 3'd0;
    end else begin
      error_seen_q <= error_sync;
      error_q <= (error_q & ~error_clear) | error_rise;
    end
  end

  // counters back to binary
  assign tile_count = gray_to_binary(tile_gray_sync);
  assign beat_count = gray_to_binary(beat_gray_sync);

  // read data
  always @(*) begin
    rdata_next = 32'd0;
    if (!apb_pwrite && aligned) begin
      if (sel_ctrl) begin
        rdata_next[0] = commit_open;
      end
      if (sel_status) begin
        rdata_next[3:0] = {commit_open & auto_q, ~core_rst_sync_n, configured_sync, commit_open};
      end
      if (sel_error) begin
        rdata_next[2:0] = error_q;
      end
      if (sel_tile_count) begin
        rdata_next = tile_count;
      end
      if (sel_beat_count) begin
        rdata_next = beat_count;
      end
      if (sel_target) begin
        rdata_next[0] = target_enable_q[target_index];
        rdata_next[7:4] = target_last_level_q[target_index*4 +: 4];
      end
    end
  end

  mipgen_clock_gate u_gate_rdata (
    .clk         (pclk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= rdata_next;
    end
  end

  function [31:0] gray_to_binary;
    input [31:0] gray;
    integer i;
    begin
      gray_to_binary[31] = gray[31];
      for (i = 30; i >= 0; i = i - 1) begin
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
      end
    end
  endfunction

endmodule
