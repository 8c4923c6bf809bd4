module mipgen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mipgen_model_pkg::*;
  import mipgen_tb_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_BEAT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TARGET = 12'h040;

  localparam logic [2:0] ERROR_TLAST = 3'b001;
  localparam logic [2:0] ERROR_FORMAT = 3'b010;
  localparam logic [2:0] ERROR_ORDER = 3'b100;

  localparam int STATUS_COMMIT_OPEN = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_CORE_RESET = 2;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  wire tile_tready;
  logic [255:0] tile_tdata = '0;
  logic [16:0] tile_tuser = '0;
  wire mip_tvalid;
  wire mip_tlast;
  logic mip_tready = 1'b0;
  wire [255:0] mip_tdata;
  wire [31:0] mip_tkeep;
  wire [26:0] mip_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  mipgen dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tile_tvalid (tile_tvalid),
    .tile_tlast  (tile_tlast),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tuser  (tile_tuser),
    .mip_tvalid  (mip_tvalid),
    .mip_tlast   (mip_tlast),
    .mip_tready  (mip_tready),
    .mip_tdata   (mip_tdata),
    .mip_tkeep   (mip_tkeep),
    .mip_tuser   (mip_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns = 0.889;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // failures and watchdog
  bit trace = '0;
  longint ready_low_cycle = -1;
  realtime presetn_rise_time = 0.0;
  realtime core_edge_time = 0.0;
  int failures = '0;
  longint cycle = '0;
  longint watchdog_cycles = 400000;
  int lanes = '0;
  string test_name;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    cycle <= cycle + 1;
    // a tile takes twice as long at four lanes
    if (cycle >= watchdog_cycles * ((lanes == 4) ? 2 : 1)) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // settings: the register file, the core's active set, and a commit in flight
  setting_t register_model [8];
  setting_t active_setting [8];
  setting_t next_setting [8];
  bit setting_ambiguous = '0;
  int window = '0;
  bit window_new_seen [int];
  int window_result [int];

  function automatic setting_t default_setting();
    setting_t setting;
    setting.enable = 1'b1;
    setting.last_level = 11;
    return setting;
  endfunction

  initial begin
    for (int t = 0; t < 8; t++) begin
      register_model[t] = default_setting();
      active_setting[t] = default_setting();
      next_setting[t] = default_setting();
      seen_origin[t] = 1'b0;
      width_known[t] = 1'b0;
      width[t] = 0;
      last_x[t] = 0;
      last_y[t] = 0;
      xt_on[t] = 1'b0;
    end
  end

  // per-target order and cross-tile state, as the core keeps it
  bit seen_origin [8];
  bit width_known [8];
  int width [8];
  int last_x [8];
  int last_y [8];
  bit xt_on [8];
  logic [151:0] surface [8][64][64];

  // counts
  longint beats_since_reset = '0;
  longint tiles_since_reset = '0;
  longint tiles_total = '0;
  longint tiles_in_run = '0;
  longint first_accept = -1;
  longint last_accept = '0;
  logic [2:0] errors_expected = '0;
  longint beats_checked = '0;
  longint tiles_checked = '0;

  random_c stimulus;
  random_c sink;

  expect_c expect_queue [$];

  // tile admission and prediction
  function automatic void admit(tile_c t);
    bit origin;
    bit in_order;
    expect_c entry;
    bit any_beats;

    t.id = int'(tiles_total);
    tiles_total++;
    if (trace) begin
      $display("bench: trace cycle %0d admits tile %0d target %0d x %0d y %0d format %0d beats %0d missing tlast %0d",
               cycle, t.id, t.target, t.x, t.y, t.format, t.beats_to_send(), t.tlast_missing);
    end
    tiles_since_reset++;
    tiles_in_run++;

    origin = (t.x == 0) && (t.y == 0);
    if (origin) begin
      in_order = 1'b1;
    end else if (!seen_origin[t.target]) begin
      in_order = 1'b0;
    end else if (t.y == last_y[t.target] && t.x == last_x[t.target] + 1) begin
      in_order = !width_known[t.target] || (t.x < width[t.target]);
    end else if (t.x == 0 && t.y == last_y[t.target] + 1) begin
      in_order = !width_known[t.target] || (last_x[t.target] + 1 == width[t.target]);
    end else begin
      in_order = 1'b0;
    end

    t.error_bits = '0;
    if (t.tlast_error()) begin
      t.error_bits |= ERROR_TLAST;
    end
    if (t.format == FORMAT_RESERVED) begin
      t.error_bits |= ERROR_FORMAT;
    end
    if (!in_order) begin
      t.error_bits |= ERROR_ORDER;
    end
    t.error = |t.error_bits;
    errors_expected |= t.error_bits;

    seen_origin[t.target] = 1'b1;
    if (origin) begin
      width_known[t.target] = 1'b0;
    end else if (in_order && t.x == 0 && !width_known[t.target]) begin
      width_known[t.target] = 1'b1;
      width[t.target] = last_x[t.target] + 1;
    end
    last_x[t.target] = t.x;
    last_y[t.target] = t.y;

    if (t.error_bits[1] || t.error_bits[2]) begin
      xt_on[t.target] = 1'b0;
    end else if (origin) begin
      xt_on[t.target] = 1'b1;
    end
    t.xt_on = xt_on[t.target];
    if (t.error_bits[0]) begin
      xt_on[t.target] = 1'b0;
    end

    surface[t.target][t.y][t.x] = t.sum5;
    t.xt_top = 5;
    for (int level = 6; level <= 11; level++) begin
      int span;
      logic [151:0] total;
      span = 1 << (level - 5);
      if ((t.x % span) != span - 1 || (t.y % span) != span - 1) begin
        break;
      end
      total = '0;
      for (int y = t.y - span + 1; y <= t.y; y++) begin
        for (int x = t.x - span + 1; x <= t.x; x++) begin
          for (int c = 0; c < 4; c++) begin
            total[38 * c +: 38] += surface[t.target][y][x][38 * c +: 38];
          end
        end
      end
      t.xt_out[level] = level_texel(t.format, level, total);
      t.xt_top = level;
    end

    entry = new();
    entry.tile = t;
    entry.count = setting_ambiguous ? 2 : 1;
    entry.window = setting_ambiguous ? window : 0;
    entry.setting[0] = active_setting[t.target];
    entry.setting[1] = next_setting[t.target];
    any_beats = 1'b0;
    for (int i = 0; i < entry.count; i++) begin
      entry.beats[i] = expected_beats(t, entry.setting[i]);
      entry.alive[i] = 1'b1;
      entry.position[i] = 0;
      if (entry.beats[i].size() > 0) begin
        any_beats = 1'b1;
      end
    end
    if (any_beats) begin
      expect_queue.push_back(entry);
    end
  endfunction

  // tile driver
  tile_c tile_queue [$];
  tile_c current;
  int beat_index = '0;
  int gap_percent = '0;
  int tile_stalls = '0;
  int rate_lows = '0;
  bit accepted_last = '0;
  longint short_tile_cycle = -1;
  int stalled_tiles = '0;
  tile_c finished_tile;

  function automatic void accept_beat();
    if (first_accept < 0) begin
      first_accept = cycle;
    end
    last_accept = cycle;
    beats_since_reset++;
    if (beat_index == 0) begin
      current.first_cycle = cycle;
      current.first_time = $realtime;
      admit(current);
    end
    if (beat_index == (current.tlast_missing ? 127 : current.tlast_beat)) begin
      current.last_cycle = cycle;
      if (lanes == 0 && beat_index == 127) begin
        lanes = (rate_lows >= 64) ? 4 : 8;
      end
    end
    beat_index++;
    if (beat_index == current.beats_to_send() && tile_stalls > 0 && lanes == 8) begin
      stalled_tiles++;
      if (stalled_tiles <= 5) begin
        $display("bench: note: tile_tready low on %0d cycles inside tile %0d (target %0d x %0d y %0d, %0d beats)",
                 tile_stalls, current.id, current.target, current.x, current.y, current.beats_to_send());
      end
    end
    if (beat_index == current.beats_to_send() && beat_index != 128) begin
      short_tile_cycle = cycle;
    end
    if (beat_index == current.beats_to_send()) begin
      finished_tile = current;
      current = null;
    end
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    bit holding;
    accepted = tile_tvalid && tile_tready;
    // at four lanes tile_tready is low in the cycle after every accepted beat, and high otherwise
    if (lanes == 4 && accepted_last && tile_tready && rst_core_n) begin
      fail("tile_tready high in the cycle after an accepted beat at four lanes");
    end
    // with mip_tready high for long, and no short tile just before that lets a tile
    // reach a staging memory still in use, tile_tready stays high once the core is configured
    if (tile_tvalid && !tile_tready && rst_core_n && current != null && accepted_last) begin
      if (beat_index > 0) begin
        rate_lows++;
      end
    end else if (tile_tvalid && !tile_tready && rst_core_n && current != null) begin
      if (beat_index > 0) begin
        tile_stalls++;
      end
      if (!current.stall_reported && short_tile_cycle < cycle - 300 &&
          ((beat_index > 0 && ready_low_cycle < current.first_cycle - 200) ||
           (beat_index == 0 && tiles_since_reset > 0 && ready_low_cycle < cycle - 300))) begin
        current.stall_reported = 1'b1;
        fail($sformatf("tile_tready low before beat %0d of target %0d x %0d y %0d with mip_tready high",
                       beat_index, current.target, current.x, current.y));
      end
    end
    if (accepted) begin
      if (!rst_core_n) begin
        fail("tile beat accepted while rst_core_n is low");
      end
      accept_beat();
    end
    accepted_last = accepted;
    if (!rst_core_n && current != null && beat_index > 0) begin
      current = null;
    end
    if (current == null && tile_queue.size() > 0) begin
      current = tile_queue.pop_front();
      beat_index = 0;
      tile_stalls = 0;
      rate_lows = 0;
    end
    holding = tile_tvalid && !accepted && rst_core_n;
    if (current == null) begin
      tile_tvalid <= 1'b0;
      tile_tlast <= 1'b0;
    end else if (!holding && gap_percent > 0 && stimulus.chance(gap_percent)) begin
      tile_tvalid <= 1'b0;
      tile_tlast <= 1'b0;
      tile_tdata <= {8{stimulus.next()}};
    end else begin
      tile_tvalid <= 1'b1;
      tile_tuser <= current.tuser();
      if (beat_index < 128) begin
        tile_tdata <= current.beat_data(beat_index);
        tile_tlast <= !current.tlast_missing && (beat_index == current.tlast_beat);
      end else begin
        tile_tdata <= {8{stimulus.next()}};
        tile_tlast <= (beat_index == current.beats_to_send() - 1);
      end
    end
  end

  // mip sink and scoreboard
  int ready_percent = 100;
  bit mip_was_stalled = '0;
  beat_t mip_stalled_beat;

  function automatic string texel_difference(beat_t expected, beat_t seen);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 8 && shown < 3; i++) begin
      if (expected.data[32 * i +: 32] !== seen.data[32 * i +: 32]) begin
        text = {text, $sformatf(" texel %0d expected %08h seen %08h", i,
                                expected.data[32 * i +: 32], seen.data[32 * i +: 32])};
        shown++;
      end
    end
    return text;
  endfunction

  bit in_tile_trace = '0;

  // a first beat from another tile than the head one is a tile the bench did not expect
  function automatic bit first_user_matches(expect_c entry, beat_t seen);
    for (int i = 0; i < entry.count; i++) begin
      if (entry.beats[i].size() > 0 && entry.beats[i][0].user === seen.user) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void resolve(expect_c entry);
    if (entry.window == 0 || entry.count < 2) begin
      return;
    end
    if (entry.alive[1] && !entry.alive[0]) begin
      window_new_seen[entry.window] = 1'b1;
      window_result[entry.window] = 2;
    end else if (entry.alive[0] && !entry.alive[1] && !window_result.exists(entry.window)) begin
      window_result[entry.window] = 1;
    end
  endfunction

  // a later tile whose first beat this is, when the head tile sent nothing
  function automatic int later_match(beat_t seen);
    for (int j = 1; j < expect_queue.size() && j < 8; j++) begin
      for (int i = 0; i < expect_queue[j].count; i++) begin
        if (expect_queue[j].beats[i].size() > 0 && expect_queue[j].beats[i][0] === seen) begin
          return j;
        end
      end
    end
    return 0;
  endfunction

  bit in_stray_tile = '0;

  function automatic void check_beat(beat_t seen);
    if (trace) begin
      if (!in_tile_trace) begin
        $display("bench: trace cycle %0d mip tile starts: %s", cycle, describe_user(seen.user));
      end
      in_tile_trace = !seen.last;
    end
    if (in_stray_tile) begin
      in_stray_tile = !seen.last;
      return;
    end
    forever begin
      expect_c entry;
      bit matched;
      bit empty_allowed;
      int shown;
      int later;
      if (expect_queue.size() == 0 || (!expect_queue[0].started && seen.user[6:3] == 4'd1 &&
                                       later_match(seen) == 0 && !first_user_matches(expect_queue[0], seen))) begin
        fail($sformatf("unexpected mip tile, first beat %s keep %08h last %0d", describe_user(seen.user), seen.keep, seen.last));
        in_stray_tile = !seen.last;
        return;
      end
      entry = expect_queue[0];
      if (!entry.started && entry.window != 0 && entry.count == 2 && window_new_seen.exists(entry.window)) begin
        entry.alive[0] = 1'b0;
      end
      matched = 1'b0;
      empty_allowed = 1'b0;
      for (int i = 0; i < entry.count; i++) begin
        if (entry.alive[i]) begin
          if (entry.position[i] < entry.beats[i].size() && entry.beats[i][entry.position[i]] === seen) begin
            matched = 1'b1;
          end
          if (entry.beats[i].size() == 0) begin
            empty_allowed = 1'b1;
          end
        end
      end
      if (!matched && !entry.started && empty_allowed) begin
        for (int i = 0; i < entry.count; i++) begin
          entry.alive[i] = entry.alive[i] && (entry.beats[i].size() == 0);
        end
        resolve(entry);
        void'(expect_queue.pop_front());
        continue;
      end
      later = entry.started ? 0 : later_match(seen);
      if (!matched && later > 0) begin
        for (int j = 0; j < later; j++) begin
          expect_c skipped;
          skipped = expect_queue.pop_front();
          fail($sformatf("tile %0d (target %0d x %0d y %0d format %0d) sent no beat, %0d expected",
                         skipped.tile.id, skipped.tile.target, skipped.tile.x, skipped.tile.y, skipped.tile.format,
                         skipped.beats[0].size()));
        end
        continue;
      end
      if (!matched) begin
        shown = 0;
        for (int i = 0; i < entry.count; i++) begin
          if (entry.alive[i] && entry.position[i] < entry.beats[i].size()) begin
            beat_t expected;
            expected = entry.beats[i][entry.position[i]];
            fail($sformatf("mip beat %0d of tile %0d (target %0d x %0d y %0d format %0d, enable %0d last level %0d): expected %s keep %08h last %0d, seen %s keep %08h last %0d%s",
                           entry.position[i], entry.tile.id, entry.tile.target, entry.tile.x, entry.tile.y, entry.tile.format,
                           entry.setting[i].enable, entry.setting[i].last_level,
                           describe_user(expected.user), expected.keep, expected.last,
                           describe_user(seen.user), seen.keep, seen.last, texel_difference(expected, seen)));
            shown++;
          end
        end
        if (shown == 0) begin
          fail($sformatf("mip beat past the end of tile %0d: %s", entry.tile.id, describe_user(seen.user)));
        end
        for (int i = 0; i < entry.count; i++) begin
          entry.position[i]++;
        end
        entry.started = 1'b1;
        if (seen.last) begin
          void'(expect_queue.pop_front());
        end
        return;
      end
      entry.started = 1'b1;
      for (int i = 0; i < entry.count; i++) begin
        if (entry.alive[i]) begin
          if (entry.position[i] < entry.beats[i].size() && entry.beats[i][entry.position[i]] === seen) begin
            entry.position[i]++;
          end else begin
            entry.alive[i] = 1'b0;
          end
        end
      end
      beats_checked++;
      if (seen.last) begin
        if (ready_low_cycle < entry.tile.first_cycle && cycle - entry.tile.last_cycle > 160) begin
          fail($sformatf("tile %0d (target %0d x %0d y %0d) sent its last beat %0d cycles after its last input beat",
                         entry.tile.id, entry.tile.target, entry.tile.x, entry.tile.y, cycle - entry.tile.last_cycle));
        end
        resolve(entry);
        tiles_checked++;
        void'(expect_queue.pop_front());
      end
      return;
    end
  endfunction

  always @(posedge clk_core) begin
    beat_t seen;
    seen = {mip_tdata, mip_tkeep, mip_tuser, mip_tlast};
    if (cycle > 2 && !rst_core_n) begin
      if (tile_tready !== 1'b0) begin
        fail("tile_tready is not low while rst_core_n is low");
      end
      if (mip_tvalid !== 1'b0) begin
        fail("mip_tvalid is not low while rst_core_n is low");
      end
    end
    if (mip_was_stalled && rst_core_n) begin
      if (mip_tvalid !== 1'b1) begin
        fail("mip_tvalid fell before its beat was taken");
      end else if (seen !== mip_stalled_beat) begin
        fail($sformatf("mip beat changed while stalled: %s to %s", describe_user(mip_stalled_beat.user), describe_user(seen.user)));
      end
    end
    if (mip_tvalid === 1'b1 && mip_tready) begin
      if (!rst_core_n) begin
        fail("mip beat taken while rst_core_n is low");
      end
      check_beat(seen);
    end
    if (!mip_tready) begin
      ready_low_cycle = cycle;
    end
    mip_was_stalled = (mip_tvalid === 1'b1) && !mip_tready && rst_core_n;
    mip_stalled_beat = seen;
    if (ready_percent >= 100) begin
      mip_tready <= 1'b1;
    end else begin
      mip_tready <= sink.chance(ready_percent);
    end
  end

  // core reset: the bench forgets what the core forgets
  always @(negedge rst_core_n) begin
    expect_queue.delete();
    for (int t = 0; t < 8; t++) begin
      seen_origin[t] = 1'b0;
      width_known[t] = 1'b0;
      xt_on[t] = 1'b0;
    end
    beats_since_reset = 0;
    tiles_since_reset = 0;
    mip_was_stalled = 1'b0;
    #0.05;
    if (tile_tready !== 1'b0 || mip_tvalid !== 1'b0) begin
      fail("tile_tready or mip_tvalid not low just after rst_core_n fell");
    end
  end

  always @(posedge presetn) begin
    presetn_rise_time = $realtime;
  end

  // tile_tready rises within 12 pclk cycles of the core's release, when the apb side is long out of reset
  always @(posedge clk_core) begin
    if (core_release_timed && tile_tready === 1'b1) begin
      core_release_timed = 1'b0;
      if ($realtime - core_release_time > 60.0) begin
        fail($sformatf("tile_tready rose %0.1f ns after rst_core_n", $realtime - core_release_time));
      end
    end
  end

  // the automatic commit restores the register file's setting
  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
    core_release_timed = presetn && ($realtime - presetn_rise_time > 60.0);
    if (!setting_ambiguous) begin
      for (int t = 0; t < 8; t++) begin
        active_setting[t] = register_model[t];
      end
    end
  end

  realtime core_release_time = 0.0;
  bit core_release_timed = '0;

  always @(negedge presetn) begin
    for (int t = 0; t < 8; t++) begin
      register_model[t] = default_setting();
    end
    errors_expected = '0;
    #0.05;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready not low just after presetn fell");
    end
  end

  always @(posedge pclk) begin
    if (cycle > 2 && !presetn && apb_pready !== 1'b0) begin
      fail("apb_pready is not low while presetn is low");
    end
  end

  // apb master: one process drives the bus, tests queue requests and wait for their turn
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = '0;
  int apb_completed = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = '0;
  bit apb_result_aborted = '0;
  realtime apb_result_time = 0.0;
  int apb_phase = '0;
  realtime apb_setup_time = 0.0;
  int apb_setups = '0;
  int apb_waited = '0;
  logic [11:0] apb_address = '0;

  always @(posedge pclk) begin
    case (apb_phase)
      0: begin
        if (apb_requests.size() > 0 && presetn) begin
          apb_request_t request;
          request = apb_requests.pop_front();
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= request.write;
          apb_paddr <= request.address;
          apb_pwdata <= request.write ? request.data : 32'h0;
          apb_address = request.address;
          apb_setup_time = $realtime;
          apb_setups++;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_phase = 2;
      end
      default: begin
        if (!presetn || apb_pready === 1'b1 || apb_waited > 100) begin
          apb_result_aborted = !presetn || apb_pready !== 1'b1;
          if (presetn && apb_pready !== 1'b1) begin
            fail($sformatf("apb access to %03h got no pready", apb_address));
          end
          if (!apb_result_aborted && apb_waited != 1 && $realtime - presetn_rise_time > 60.0) begin
            fail($sformatf("apb access to %03h took %0d wait states", apb_address, apb_waited));
          end
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_result_time = $realtime;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = 0;
          apb_completed++;
        end else begin
          apb_waited++;
        end
      end
    endcase
  end

  task automatic apb_queue(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = write_data;
    apb_requests.push_back(request);
    apb_issued++;
  endtask

  task automatic apb_wait(output logic [31:0] read_data, output bit slave_error, output bit aborted);
    while (apb_completed < apb_issued) begin
      @(posedge pclk);
    end
    read_data = apb_result_data;
    slave_error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error);
    bit aborted;
    apb_queue(write, address, write_data);
    apb_wait(read_data, slave_error, aborted);
    if (aborted) begin
      fail($sformatf("apb access to %03h aborted", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    bit slave_error;
    apb_access(1'b1, address, data, ignored, slave_error);
    if (slave_error !== expect_error) begin
      fail($sformatf("apb write %08h to %03h: pslverr %0d, expected %0d", data, address, slave_error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error);
    if (slave_error) begin
      fail($sformatf("apb read of %03h: unexpected pslverr", address));
    end
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input bit expect_error);
    logic [31:0] data;
    bit slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error);
    if (slave_error !== expect_error) begin
      fail($sformatf("apb read of %03h: pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("apb read of %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] target_word(setting_t setting);
    return {24'd0, 4'(setting.last_level), 3'd0, setting.enable};
  endfunction

  task automatic program_target(int target, bit enable, int last_level);
    setting_t setting;
    setting.enable = enable;
    setting.last_level = last_level;
    apb_write(ADDR_TARGET + 12'(4 * target), target_word(setting), 1'b0);
    register_model[target] = setting;
  endtask

  task automatic check_targets();
    for (int t = 0; t < 8; t++) begin
      apb_read_expect(ADDR_TARGET + 12'(4 * t), target_word(register_model[t]), 32'hFFFF_FFFF, 1'b0);
    end
  endtask

  task automatic wait_commit_closed(input bit timed = 1'b0);
    logic [31:0] data;
    realtime opened;
    opened = $realtime;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_CTRL, data);
      if (data[31:1] !== '0) begin
        fail($sformatf("CTRL reads %08h", data));
      end
      if (!data[0]) begin
        return;
      end
      if (timed && $realtime - opened > 60.0 + 1.0) begin
        fail($sformatf("commit still open %0.1f ns after its write", $realtime - opened));
        timed = 1'b0;
      end
    end
    fail("commit stays open");
  endtask

  // a commit under way makes tiles admitted meanwhile take either setting
  task automatic open_window();
    window++;
    for (int t = 0; t < 8; t++) begin
      next_setting[t] = register_model[t];
    end
    setting_ambiguous = 1'b1;
  endtask

  task automatic close_window(bit landed);
    if (landed) begin
      for (int t = 0; t < 8; t++) begin
        active_setting[t] = next_setting[t];
      end
    end
    setting_ambiguous = 1'b0;
  endtask

  task automatic commit();
    open_window();
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    wait_commit_closed(1'b1);
    close_window(1'b1);
  endtask

  task automatic wait_configured();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[STATUS_CONFIGURED] && !data[STATUS_COMMIT_OPEN]) begin
        return;
      end
    end
    fail("core never reports configured");
  endtask

  task automatic check_errors();
    apb_read_expect(ADDR_ERROR, {29'd0, errors_expected}, 32'h7, 1'b0);
    apb_write(ADDR_ERROR, 32'h7, 1'b0);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h7, 1'b0);
    errors_expected = '0;
  endtask

  task automatic check_counters();
    apb_read_expect(ADDR_TILE_COUNT, 32'(tiles_since_reset), 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_BEAT_COUNT, 32'(beats_since_reset), 32'hFFFF_FFFF, 1'b0);
  endtask

  // counters read under traffic: never ahead of the bench, never far behind, never backwards
  task automatic read_counters_live(input int reads);
    logic [31:0] tiles_read;
    logic [31:0] beats_read;
    longint tiles_before;
    longint beats_before;
    logic [31:0] last_tiles;
    logic [31:0] last_beats;
    last_tiles = 0;
    last_beats = 0;
    for (int i = 0; i < reads; i++) begin
      tiles_before = tiles_since_reset;
      beats_before = beats_since_reset;
      apb_read(ADDR_TILE_COUNT, tiles_read);
      if (tiles_read > tiles_since_reset || tiles_read + 2 < tiles_before || tiles_read < last_tiles) begin
        fail($sformatf("TILE_COUNT read %0d, bench counted %0d to %0d, last read %0d",
                       tiles_read, tiles_before, tiles_since_reset, last_tiles));
      end
      beats_before = beats_since_reset;
      apb_read(ADDR_BEAT_COUNT, beats_read);
      if (beats_read > beats_since_reset || beats_read + 64 < beats_before || beats_read < last_beats) begin
        fail($sformatf("BEAT_COUNT read %0d, bench counted %0d to %0d, last read %0d",
                       beats_read, beats_before, beats_since_reset, last_beats));
      end
      last_tiles = tiles_read;
      last_beats = beats_read;
      repeat (stimulus.range(0, 7)) @(posedge pclk);
    end
  endtask

  // stimulus
  typedef struct {
    int target;
    int wide;
    int high;
    int format;
    int x;
    int y;
    int passes;
  } surface_t;

  surface_t surfaces [$];
  int format_turn = '0;
  maker_c maker;

  function automatic void add_surface(int target, int wide, int high, int format);
    surface_t s;
    s.target = target;
    s.wide = wide;
    s.high = high;
    s.format = format;
    s.x = 0;
    s.y = 0;
    s.passes = 0;
    surfaces.push_back(s);
  endfunction

  // next tile of a surface in row-major order; a finished surface starts again at (0,0)
  function automatic tile_c surface_tile(int index);
    tile_c t;
    int format;
    if (surfaces[index].format < 0) begin
      format = format_turn % 3;
      format_turn++;
    end else begin
      format = surfaces[index].format;
    end
    t = maker.make_tile(surfaces[index].target, surfaces[index].x, surfaces[index].y, format, maker.random_pattern());
    surfaces[index].x++;
    if (surfaces[index].x == surfaces[index].wide) begin
      surfaces[index].x = 0;
      surfaces[index].y++;
      if (surfaces[index].y == surfaces[index].high) begin
        surfaces[index].y = 0;
        surfaces[index].passes++;
      end
    end
    return t;
  endfunction

  task automatic push_tile(tile_c t);
    while (tile_queue.size() >= 4) begin
      @(posedge clk_core);
    end
    tile_queue.push_back(t);
  endtask

  // round robin over the surfaces, one tile each in turn
  task automatic stream_tiles(int count);
    int turn;
    turn = 0;
    for (int i = 0; i < count; i++) begin
      push_tile(surface_tile(turn));
      turn = (turn + 1) % surfaces.size();
    end
  endtask

  task automatic stream_passes(int passes);
    bit more;
    int turn;
    turn = 0;
    forever begin
      more = 1'b0;
      for (int i = 0; i < surfaces.size(); i++) begin
        if (surfaces[i].passes < passes) begin
          more = 1'b1;
        end
      end
      if (!more) begin
        break;
      end
      if (surfaces[turn].passes < passes) begin
        push_tile(surface_tile(turn));
      end
      turn = (turn + 1) % surfaces.size();
    end
  endtask

  task automatic wait_sent();
    while (tile_queue.size() > 0 || current != null) begin
      @(posedge clk_core);
    end
  endtask

  // wait for the scoreboard to empty, then for a quiet spell with no stray beat
  task automatic wait_drained();
    int idle;
    longint checked;
    wait_sent();
    idle = 0;
    checked = beats_checked;
    while (expect_queue.size() > 0 && idle < 3000) begin
      @(posedge clk_core);
      if (beats_checked != checked) begin
        idle = 0;
        checked = beats_checked;
      end else begin
        idle++;
      end
    end
    while (expect_queue.size() > 0) begin
      expect_c entry;
      entry = expect_queue.pop_front();
      if (!entry.started && ((entry.alive[0] && entry.beats[0].size() == 0) ||
                             (entry.count == 2 && entry.alive[1] && entry.beats[1].size() == 0))) begin
        for (int i = 0; i < entry.count; i++) begin
          entry.alive[i] = entry.alive[i] && (entry.beats[i].size() == 0);
        end
        resolve(entry);
      end else begin
        fail($sformatf("tile %0d (target %0d x %0d y %0d) is missing mip beats from beat %0d of %0d",
                       entry.tile.id, entry.tile.target, entry.tile.x, entry.tile.y, entry.position[0],
                       entry.beats[0].size()));
      end
    end
    repeat (200) @(posedge clk_core);
  endtask

  task automatic bring_up();
    #0.2;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (6) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
  endtask

  task automatic print_figures();
    real tile_cycles;
    tile_cycles = real'(last_accept - first_accept + 1) / real'(tiles_in_run);
    $display("FIGURE tile_cycles %0.6f", tile_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic finish_test();
    wait_drained();
    $display("bench: test %s, %0d tiles admitted, %0d mip beats and %0d tiles checked, %0d cycles",
             test_name, tiles_total, beats_checked, tiles_checked, cycle);
    if (lanes == 0) begin
      fail("no complete tile was seen, so the lane count is unknown");
    end
    if (stalled_tiles > 0) begin
      $display("bench: note: tile_tready was low inside %0d tiles", stalled_tiles);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // stream control for tests that stop or reset the source
  bit stream_stop = '0;
  bit stream_busy = '0;

  task automatic stream_until_stopped();
    int turn;
    stream_busy = 1'b1;
    turn = 0;
    while (!stream_stop) begin
      push_tile(surface_tile(turn));
      turn = (turn + 1) % surfaces.size();
    end
    stream_busy = 1'b0;
  endtask

  task automatic start_stream();
    stream_stop = 1'b0;
    fork
      stream_until_stopped();
    join_none
    @(posedge clk_core);
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_busy) begin
      @(posedge clk_core);
    end
    stream_stop = 1'b0;
  endtask

  // only while rst_core_n is low, when no beat can be taken
  task automatic flush_source();
    tile_queue.delete();
    if (current != null && beat_index == 0) begin
      current = null;
    end
    for (int i = 0; i < surfaces.size(); i++) begin
      surfaces[i].x = 0;
      surfaces[i].y = 0;
    end
  endtask

  task automatic send_tile(int target, int x, int y, int format);
    push_tile(maker.make_tile(target, x, y, format, maker.random_pattern()));
  endtask

  task automatic wait_tiles(int count);
    longint goal;
    goal = tiles_total + count;
    while (tiles_total < goal) begin
      @(posedge clk_core);
    end
  endtask

  function automatic bit finished_is(int target, int x, int y);
    if (finished_tile == null) begin
      return 1'b0;
    end
    return finished_tile.target == target && finished_tile.x == x && finished_tile.y == y;
  endfunction

  task automatic wait_mid_tile();
    while (current == null || beat_index < 20 || beat_index > 100 || !rst_core_n) begin
      @(posedge clk_core);
    end
  endtask

  task automatic test_workload();
    watchdog_cycles = 200000;
    add_surface(0, 8, 8, FORMAT_RGBA8_UNORM);
    add_surface(1, 8, 4, FORMAT_RGBA8_SRGB);
    add_surface(2, 4, 4, FORMAT_RGB10A2_UNORM);
    add_surface(3, 16, 8, FORMAT_RGBA8_SRGB);
    add_surface(4, 2, 2, FORMAT_RGB10A2_UNORM);
    add_surface(5, 4, 2, FORMAT_RGBA8_UNORM);
    fork
      bring_up();
    join_none
    stream_tiles(768);
    wait_drained();
    print_figures();
  endtask

  task automatic test_full_surface();
    watchdog_cycles = 700000;
    maker.force_opaque = 1'b1;
    add_surface(6, 64, 64, FORMAT_RGB10A2_UNORM);
    fork
      bring_up();
    join_none
    stream_passes(1);
    wait_drained();
    print_figures();
  endtask

  task automatic test_nonsquare();
    watchdog_cycles = 200000;
    add_surface(1, 8, 2, FORMAT_RGBA8_UNORM);
    add_surface(2, 2, 16, FORMAT_RGBA8_SRGB);
    add_surface(3, 16, 4, FORMAT_RGB10A2_UNORM);
    add_surface(4, 1, 8, FORMAT_RGBA8_UNORM);
    add_surface(5, 64, 1, FORMAT_RGBA8_SRGB);
    add_surface(6, 4, 16, FORMAT_RGB10A2_UNORM);
    add_surface(7, 32, 2, FORMAT_RGBA8_SRGB);
    fork
      bring_up();
    join_none
    stream_passes(1);
  endtask

  task automatic test_formats();
    watchdog_cycles = 200000;
    add_surface(0, 4, 4, -1);
    add_surface(1, 8, 8, -1);
    add_surface(2, 2, 2, -1);
    add_surface(3, 4, 8, -1);
    fork
      bring_up();
    join_none
    stream_passes(2);
  endtask

  task automatic vary_sink();
    forever begin
      case (stimulus.range(0, 4))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        3: ready_percent = 5;
        default: ready_percent = 0;
      endcase
      repeat (stimulus.range(20, 400)) @(posedge clk_core);
    end
  endtask

  task automatic test_stalls();
    watchdog_cycles = 300000;
    gap_percent = 10 + stimulus.range(0, 25);
    add_surface(0, 8, 8, FORMAT_RGBA8_UNORM);
    add_surface(1, 4, 4, FORMAT_RGBA8_SRGB);
    add_surface(2, 16, 2, FORMAT_RGB10A2_UNORM);
    add_surface(3, 2, 2, -1);
    bring_up();
    wait_configured();
    program_target(1, 1'b1, 6);
    program_target(2, 1'b1, 3);
    commit();
    fork
      vary_sink();
    join_none
    fork
      read_counters_live(40);
    join_none
    stream_tiles(220);
    ready_percent = 100;
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    watchdog_cycles = 250000;
    add_surface(0, 8, 8, FORMAT_RGBA8_UNORM);
    add_surface(1, 4, 4, FORMAT_RGBA8_SRGB);
    add_surface(2, 8, 8, FORMAT_RGB10A2_UNORM);
    add_surface(3, 4, 4, FORMAT_RGBA8_SRGB);
    bring_up();
    wait_configured();
    program_target(0, 1'b1, 7);
    program_target(1, 1'b0, 11);
    program_target(2, 1'b1, 3);
    program_target(3, 1'b1, 9);
    commit();

    // long reset while the east port is stalled with a beat
    ready_percent = 60;
    start_stream();
    wait_tiles(40);
    wait_mid_tile();
    ready_percent = 0;
    while (mip_tvalid !== 1'b1) begin
      @(posedge clk_core);
    end
    #0.3;
    rst_core_n = 1'b0;
    stop_stream();
    flush_source();
    repeat (8) @(posedge pclk);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_RESET] || status[STATUS_CONFIGURED]) begin
      fail($sformatf("STATUS %08h while the core is held in reset", status));
    end
    ready_percent = 60;
    start_stream();
    repeat (20) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    wait_tiles(30);

    // reset of four core cycles
    wait_mid_tile();
    #0.3;
    rst_core_n = 1'b0;
    stop_stream();
    flush_source();
    start_stream();
    #(4.0 * period_ns);
    rst_core_n = 1'b1;
    wait_tiles(30);
    stop_stream();
    wait_drained();
    check_targets();
    check_counters();
    apb_read_expect(ADDR_STATUS, 32'h2, 32'hF, 1'b0);

    // reset inside the cascade of a tile that completes levels 6 and 7, then a mid-surface resume
    ready_percent = 100;
    foreach (surfaces[i]) begin
      surfaces[i].x = 0;
      surfaces[i].y = 0;
    end
    for (int round = 0; round < 4; round++) begin
      int offset;
      offset = 3 + 6 * round;
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 8; x++) begin
          if (y < 3 || x <= 3) begin
            send_tile(3, x, y, FORMAT_RGBA8_SRGB);
          end
        end
      end
      send_tile(3, 4, 3, FORMAT_RGBA8_SRGB);
      send_tile(3, 5, 3, FORMAT_RGBA8_SRGB);
      while (!finished_is(3, 3, 3)) begin
        @(posedge clk_core);
      end
      finished_tile = null;
      repeat (offset) @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b0;
      repeat (10) @(posedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
      send_tile(3, 6, 3, FORMAT_RGBA8_SRGB);
      send_tile(3, 7, 3, FORMAT_RGBA8_SRGB);
      send_tile(3, 0, 4, FORMAT_RGBA8_SRGB);
      wait_drained();
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        send_tile(3, x, y, FORMAT_RGBA8_SRGB);
      end
    end
    wait_drained();
    check_errors();
    check_targets();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    watchdog_cycles = 300000;
    add_surface(0, 8, 8, FORMAT_RGBA8_UNORM);
    add_surface(1, 4, 4, FORMAT_RGBA8_SRGB);
    add_surface(2, 4, 4, FORMAT_RGB10A2_UNORM);
    add_surface(3, 8, 8, FORMAT_RGBA8_SRGB);
    bring_up();
    wait_configured();
    program_target(0, 1'b1, 6);
    program_target(1, 1'b1, 8);
    program_target(2, 1'b0, 11);
    program_target(3, 1'b1, 11);
    commit();
    start_stream();
    wait_tiles(20);

    // apb reset in the middle of an access, then an access in the first cycle after it
    apb_queue(1'b0, ADDR_STATUS, 32'h0);
    while (!(apb_psel && apb_penable)) begin
      @(posedge pclk);
    end
    #1.0;
    presetn = 1'b0;
    apb_wait(data, slave_error, aborted);
    if (!aborted) begin
      fail("an apb access completed across presetn");
    end
    apb_queue(1'b0, ADDR_TARGET, 32'h0);
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_wait(data, slave_error, aborted);
    if (aborted || slave_error || data !== 32'hB1) begin
      fail($sformatf("first access after the apb reset: TARGET_0 %08h pslverr %0d", data, slave_error));
    end
    if (apb_result_time - presetn_rise_time > 7 * 5.0) begin
      fail($sformatf("first access after the apb reset completed %0.1f ns after presetn rose",
                     apb_result_time - presetn_rise_time));
    end
    check_targets();
    wait_tiles(20);

    // apb reset at several points of a commit: in its write's setup, wait and last cycles,
    // 0 to 6 pclk cycles after the write, and after the commit closed
    for (int point = 0; point < 8; point++) begin
      int w;
      string point_name;
      stop_stream();
      wait_drained();
      program_target(0, 1'b1, (point % 2 == 0) ? 4 : 9);
      program_target(1, 1'b1, (point % 2 == 0) ? 10 : 5);
      program_target(2, 1'b0, 11);
      program_target(3, 1'b1, 11);
      start_stream();
      wait_tiles(4);
      open_window();
      w = window;
      apb_queue(1'b1, ADDR_CTRL, 32'h1);
      if (point < 3) begin
        point_name = $sformatf("in cycle %0d of the commit write", point + 1);
        while (!apb_psel) begin
          @(posedge pclk);
        end
        repeat (point) @(posedge pclk);
      end else begin
        apb_wait(data, slave_error, aborted);
        if (point < 7) begin
          point_name = $sformatf("%0d pclk cycles after the commit write", 2 * (point - 3));
          repeat (2 * (point - 3)) @(posedge pclk);
        end else begin
          point_name = "after the commit closed";
          wait_commit_closed(1'b1);
          close_window(1'b1);
        end
      end
      #(0.3 + 0.6 * point);
      presetn = 1'b0;
      if (point < 3) begin
        apb_wait(data, slave_error, aborted);
      end
      repeat (3) @(posedge pclk);
      #1.0;
      presetn = 1'b1;
      check_targets();
      wait_commit_closed();
      repeat (40) @(posedge pclk);
      wait_tiles(8);
      stop_stream();
      wait_drained();
      if (point < 7) begin
        if (!window_result.exists(w)) begin
          send_tile(0, 0, 0, FORMAT_RGBA8_UNORM);
          wait_drained();
        end
        if (!window_result.exists(w)) begin
          fail($sformatf("apb reset %s: outcome not seen", point_name));
          close_window(1'b0);
        end else begin
          $display("bench: apb reset %s: commit %0s", point_name, (window_result[w] == 2) ? "landed" : "dropped");
          close_window(window_result[w] == 2);
        end
      end
      foreach (surfaces[i]) begin
        surfaces[i].x = 0;
        surfaces[i].y = 0;
      end
      start_stream();
    end
    stop_stream();
    wait_drained();
    program_target(0, 1'b1, 5);
    program_target(1, 1'b1, 11);
    commit();
    foreach (surfaces[i]) begin
      surfaces[i].x = 0;
      surfaces[i].y = 0;
    end
    stream_tiles(24);
    wait_drained();
    check_targets();
  endtask

  task automatic test_commits();
    logic [31:0] data;
    watchdog_cycles = 250000;
    add_surface(0, 8, 8, FORMAT_RGBA8_SRGB);
    add_surface(1, 8, 8, FORMAT_RGBA8_UNORM);
    add_surface(2, 4, 4, FORMAT_RGB10A2_UNORM);
    add_surface(3, 4, 4, FORMAT_RGBA8_UNORM);
    add_surface(4, 2, 2, FORMAT_RGBA8_SRGB);

    // bring-up: software programs the targets while the core is held in reset
    #0.2;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    apb_read(ADDR_STATUS, data);
    if (!data[STATUS_CORE_RESET] || data[STATUS_CONFIGURED] || data[STATUS_COMMIT_OPEN]) begin
      fail($sformatf("STATUS %08h with the core held in reset", data));
    end
    check_targets();
    program_target(0, 1'b1, 5);
    program_target(1, 1'b1, 11);
    program_target(2, 1'b1, 7);
    program_target(3, 1'b0, 11);
    program_target(4, 1'b1, 2);
    apb_write(ADDR_TARGET + 12'h8, 32'h0000_0001, 1'b1);
    apb_write(ADDR_TARGET + 12'h8, 32'h0000_00C1, 1'b1);
    apb_write(ADDR_TARGET + 12'h8, 32'h0000_00F1, 1'b1);
    apb_read_expect(12'h020, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read_expect(12'h7FC, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h024, 32'h1, 1'b1);
    apb_read_expect(ADDR_TARGET + 12'h1, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_TARGET + 12'h2, 32'h0000_0030, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_TILE_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_BEAT_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_BEAT_COUNT, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_targets();

    // a commit opened while the core is in reset stays open, and target writes bounce
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    repeat (4) @(posedge pclk);
    apb_read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_TARGET + 12'h4, 32'h0000_0030, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    check_targets();

    start_stream();
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    wait_commit_closed();
    apb_read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, 1'b0);
    wait_tiles(30);

    // raise and lower last levels, toggle enables, all mid-surface
    program_target(0, 1'b1, 9);
    program_target(1, 1'b1, 6);
    program_target(2, 1'b0, 7);
    program_target(3, 1'b1, 11);
    open_window();
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    write_during_commit(4, 1'b1, 8);
    wait_commit_closed(1'b1);
    close_window(1'b1);
    wait_tiles(25);

    program_target(0, 1'b1, 3);
    program_target(1, 1'b1, 11);
    program_target(2, 1'b1, 11);
    program_target(3, 1'b0, 11);
    commit();
    wait_tiles(25);

    commit();
    wait_tiles(10);

    program_target(0, 1'b1, 1);
    program_target(2, 1'b1, 6);
    program_target(4, 1'b1, 11);
    commit();
    wait_tiles(30);

    stop_stream();
    wait_drained();
    for (int turn = 0; turn < 8; turn++) begin
      commit_beside_tile(turn, 8);
    end
    check_targets();
    check_counters();
    check_errors();
  endtask

  // a tile whose first beat is taken in the last clk_core cycle before the commit write
  // completes must use the old set. The setup edge of the write is picked so that the
  // turns spread the beat evenly over that cycle.
  task automatic commit_beside_tile(int turn, int turns);
    tile_c t;
    realtime finish;
    realtime lead;
    realtime low;
    realtime high;
    int w;
    int setups;
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    program_target(5, 1'b1, (turn % 2 == 0) ? 2 : 4);
    t = maker.make_tile(5, 0, 0, turn % 3, maker.random_pattern());

    // the setup cycle starts at the next pclk edge, and the write completes three pclk periods later
    low = (turn + 0.2) * period_ns / turns;
    high = (turn + 0.8) * period_ns / turns;
    forever begin
      @(posedge pclk);
      finish = $realtime + 4.0 * 5.0;
      lead = finish - core_edge_time;
      lead = lead - $floor(lead / period_ns) * period_ns;
      if (lead > low && lead < high) begin
        break;
      end
    end
    #0.1;
    open_window();
    w = window;
    setups = apb_setups;
    apb_queue(1'b1, ADDR_CTRL, 32'h1);
    wait (apb_setups != setups);
    finish = apb_setup_time + 3.0 * 5.0;

    // the driver raises tile_tvalid at the next clk_core edge and the beat is taken at the one after
    forever begin
      @(posedge clk_core);
      if ($realtime + 3.0 * period_ns > finish - 0.001) begin
        break;
      end
    end
    #0.1;
    push_tile(t);
    apb_wait(data, slave_error, aborted);
    if (aborted || slave_error) begin
      fail($sformatf("commit write %0d: aborted %0d pslverr %0d", turn, aborted, slave_error));
    end
    lead = apb_result_time - t.first_time;
    $display("bench: commit %0d: tile first beat taken %0.3f ns before the commit write completed", turn, lead);
    if (lead < low - 0.002 || lead > high + 0.002) begin
      fail($sformatf("commit %0d: the tile's first beat was taken %0.3f ns before the write completed, not %0.3f to %0.3f ns",
                     turn, lead, low, high));
    end
    wait_commit_closed(1'b1);
    wait_drained();
    if (!window_result.exists(w)) begin
      fail($sformatf("commit %0d: the set used by the tile was not seen", turn));
    end else if (window_result[w] != 1) begin
      fail($sformatf("commit %0d: the tile taken %0.3f ns before the commit write completed used the new set (last level %0d, not %0d)",
                     turn, lead, next_setting[5].last_level, active_setting[5].last_level));
    end
    close_window(1'b1);
    send_tile(5, 0, 0, FORMAT_RGBA8_UNORM);
    wait_drained();
  endtask

  // a target write right after a commit write: refused while the commit is open, taken once it closed
  task automatic write_during_commit(int target, bit enable, int last_level);
    setting_t setting;
    logic [31:0] ignored;
    bit slave_error;
    setting.enable = enable;
    setting.last_level = last_level;
    apb_access(1'b1, ADDR_TARGET + 12'(4 * target), target_word(setting), ignored, slave_error);
    if (!slave_error) begin
      $display("bench: target write after the commit write found the commit closed");
      register_model[target] = setting;
    end
    apb_read_expect(ADDR_TARGET + 12'(4 * target), target_word(register_model[target]), 32'hF1, 1'b0);
  endtask

  task automatic send_framed(int target, int x, int y, int format, int tlast_beat, bit missing, int extra);
    tile_c t;
    t = maker.make_tile(target, x, y, format, maker.random_pattern());
    t.tlast_beat = tlast_beat;
    t.tlast_missing = missing;
    t.extra_beats = extra;
    push_tile(t);
  endtask

  task automatic send_row(int target, int y, int first, int last, int format);
    for (int x = first; x <= last; x++) begin
      send_tile(target, x, y, format);
    end
  endtask

  task automatic test_errors();
    watchdog_cycles = 200000;
    bring_up();
    wait_configured();

    // early tlast
    send_row(0, 0, 0, 1, FORMAT_RGBA8_UNORM);
    send_tile(1, 0, 0, FORMAT_RGBA8_SRGB);
    send_framed(0, 2, 0, FORMAT_RGBA8_UNORM, 50, 1'b0, 0);
    send_tile(0, 3, 0, FORMAT_RGBA8_UNORM);
    send_framed(1, 1, 0, FORMAT_RGBA8_SRGB, 0, 1'b0, 0);
    send_tile(1, 2, 0, FORMAT_RGBA8_SRGB);
    send_framed(1, 3, 0, FORMAT_RGBA8_SRGB, 126, 1'b0, 0);
    wait_drained();
    check_errors();

    // missing tlast, with the discard up to the next tlast
    send_framed(0, 0, 1, FORMAT_RGBA8_UNORM, 127, 1'b1, 5);
    send_tile(0, 1, 1, FORMAT_RGBA8_UNORM);
    send_framed(0, 2, 1, FORMAT_RGBA8_UNORM, 127, 1'b1, 1);
    send_tile(0, 3, 1, FORMAT_RGBA8_UNORM);
    wait_drained();
    check_errors();

    // reserved format
    send_row(2, 0, 0, 3, FORMAT_RGB10A2_UNORM);
    send_tile(2, 0, 1, FORMAT_RGB10A2_UNORM);
    send_tile(2, 1, 1, FORMAT_RESERVED);
    send_row(2, 1, 2, 3, FORMAT_RGB10A2_UNORM);
    send_row(2, 2, 0, 3, FORMAT_RGB10A2_UNORM);
    wait_drained();
    check_errors();

    // out of order: a skipped tile, a dropped last tile of a row, a tile past the width, a first tile not at (0,0)
    send_row(3, 0, 0, 1, FORMAT_RGBA8_SRGB);
    send_row(3, 0, 3, 3, FORMAT_RGBA8_SRGB);
    send_row(3, 1, 0, 3, FORMAT_RGBA8_SRGB);
    send_row(3, 2, 0, 2, FORMAT_RGBA8_SRGB);
    send_row(3, 3, 0, 3, FORMAT_RGBA8_SRGB);
    send_row(3, 3, 4, 4, FORMAT_RGBA8_SRGB);
    send_row(5, 1, 0, 1, FORMAT_RGBA8_UNORM);
    wait_drained();
    check_errors();

    // several classes before one read
    send_framed(6, 0, 0, FORMAT_RGBA8_UNORM, 10, 1'b0, 0);
    send_tile(6, 1, 0, FORMAT_RESERVED);
    send_tile(6, 3, 0, FORMAT_RGBA8_UNORM);
    wait_drained();
    check_errors();

    check_counters();

    // recovery at the next (0,0) of each target
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        send_tile(0, x, y, FORMAT_RGBA8_UNORM);
        send_tile(1, x, y, FORMAT_RGBA8_SRGB);
        send_tile(3, x, y, FORMAT_RGBA8_SRGB);
        send_tile(6, x, y, FORMAT_RGB10A2_UNORM);
      end
    end
    wait_drained();
    check_errors();

    // tlast errors after the first beat on targets 4 to 7, among error-free surfaces of
    // targets 0 to 3: only the target of the bad tile loses levels 6 and up, until its next (0,0)
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 4; x++) begin
        for (int target = 0; target < 8; target++) begin
          int format;
          format = (target + x) % 3;
          if (target == 4 && x == 1 && y == 0) begin
            send_framed(target, x, y, format, 40, 1'b0, 0);
          end else if (target == 5 && x == 2 && y == 0) begin
            send_framed(target, x, y, format, 127, 1'b1, 3);
          end else if (target == 6 && x == 1 && y == 0) begin
            send_framed(target, x, y, format, 1, 1'b0, 0);
          end else if (target == 7 && x == 0 && y == 1) begin
            send_framed(target, x, y, format, 100, 1'b0, 0);
          end else begin
            send_tile(target, x, y, format);
          end
        end
      end
    end
    wait_drained();
    check_errors();
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        for (int target = 0; target < 8; target++) begin
          send_tile(target, x, y, FORMAT_RGBA8_SRGB);
        end
      end
    end
    wait_drained();

    // one-beat error tiles right behind error-free tiles, whose cross-tile update is still
    // running when the short tile ends; the extra full tile puts them on either staging memory
    for (int i = 0; i < 8; i++) begin
      send_tile(2, i % 4, i / 4, FORMAT_RGBA8_UNORM);
      if (i == 3) begin
        continue;
      end
      send_framed(3, 0, 0, FORMAT_RGBA8_SRGB, 0, 1'b0, 0);
    end
    wait_drained();
    check_errors();
    check_counters();
  endtask

  task automatic test_encode();
    int formats [3] = '{FORMAT_RGBA8_UNORM, FORMAT_RGBA8_SRGB, FORMAT_RGB10A2_UNORM};
    int levels [4];
    watchdog_cycles = 150000;
    $display("bench: %0d sRGB code pairs have an exact midpoint", maker.srgb_pairs.size());
    bring_up();
    wait_configured();

    // RGB10A2 tie: codes 48, 48, 49, 49 give 48 at every level
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        tile_c t;
        t = maker.directed_tile(0, x, y, FORMAT_RGB10A2_UNORM, 0);
        for (int i = 0; i < 341; i++) begin
          if (t.level_out[i][9:0] != 10'd48 || t.level_out[i][19:10] != 10'd48 || t.level_out[i][29:20] != 10'd48) begin
            fail($sformatf("model gives %08h for the RGB10A2 tie at level-texel %0d", t.level_out[i], i));
            break;
          end
        end
        push_tile(t);
      end
    end

    // sRGB pairs with an exact midpoint go to the lower code
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        tile_c t;
        t = maker.directed_tile(1, x, y, FORMAT_RGBA8_SRGB, 1);
        for (int i = 0; i < 256; i++) begin
          for (int c = 0; c < 3; c++) begin
            if (t.level_out[i][8 * c +: 8] != t.texel[(i / 16) * 64 + (i % 16) * 2][8 * c +: 8]) begin
              fail($sformatf("model breaks an sRGB tie upward at level-1 texel %0d", i));
            end
          end
        end
        push_tile(t);
      end
    end

    // every sRGB code boundary from both sides, on every color channel at levels 1 to 3,
    // on a surface big enough for levels 6 and 7
    maker.prepare_boundaries();
    levels = '{0, 0, 0, 0};
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) begin
        tile_c t;
        t = maker.boundary_tile(7, x, y, 16 * (8 * y + x));
        for (int block = 0; block < 16; block++) begin
          for (int c = 0; c < 3; c++) begin
            int slot;
            int level;
            int code;
            slot = (16 * (8 * y + x) + block + 170 * c) % maker.boundary_values.size();
            level = maker.boundary_level[block][c];
            levels[level]++;
            code = (slot + 1) / 2;
            if (level == 0) begin
              fail($sformatf("no sRGB texels found for the linear value %0d", maker.boundary_values[slot]));
            end else if (t.level_out[level_base(3) + (block / 4) * 4 + block % 4][8 * c +: 8] != 8'(code) ||
                         (level <= 2 && t.level_out[level_base(2) + (block / 4) * 16 + (block % 4) * 2][8 * c +: 8] != 8'(code)) ||
                         (level == 1 && t.level_out[level_base(1) + (block / 4) * 64 + (block % 4) * 4 + 1][8 * c +: 8] != 8'(code))) begin
              fail($sformatf("boundary tile %0d,%0d block %0d channel %0d: the model does not give code %0d for value %0d",
                             x, y, block, c, code, maker.boundary_values[slot]));
            end
          end
        end
        push_tile(t);
      end
    end
    $display("bench: boundary sweep, %0d channel values from level 1, %0d from level 2, %0d from level 3 only",
             levels[1], levels[2], levels[3]);

    // full scale, zero, a single spike and a ramp, in every format, with level 6 and 7
    for (int kind = 2; kind <= 5; kind++) begin
      foreach (formats[f]) begin
        int target;
        target = 2 + f;
        for (int y = 0; y < 4; y++) begin
          for (int x = 0; x < 4; x++) begin
            push_tile(maker.directed_tile(target, x, y, formats[f], kind));
          end
        end
      end
    end
    wait_drained();
    check_errors();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus = new(seed);
    sink = new(seed + 1000);
    maker = new(seed + 2000);
    $display("bench: test %s seed %0d clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "full_surface": test_full_surface();
      "nonsquare": test_nonsquare();
      "formats": test_formats();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "commits": test_commits();
      "errors": test_errors();
      "encode": test_encode();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
