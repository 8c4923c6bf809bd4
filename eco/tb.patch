diff -ruN a/tb/mipgen_tb.sv b/tb/mipgen_tb.sv
--- a/tb/mipgen_tb.sv
+++ b/tb/mipgen_tb.sv
@@ -145,6 +145,7 @@
     setting_t setting;
     setting.enable = 1'b1;
     setting.last_level = 11;
+    setting.gamma = 1'b0;
     return setting;
   endfunction
 
@@ -169,7 +170,14 @@
   int last_x [8];
   int last_y [8];
   bit xt_on [8];
-  logic [151:0] surface [8][64][64];
+
+  // level-5 sums of each tile in both variants; the variant is -1 until the tile's output has shown it
+  logic [151:0] surface [8][64][64][2];
+  int surface_variant [8][64][64];
+  int surface_id [8][64][64];
+  int gamma_open = '0;
+  int gamma_settled [2] = '{0, 0};
+  int gamma_waits = '0;
 
   // counts
   longint beats_since_reset = '0;
@@ -187,6 +195,68 @@
 
   expect_c expect_queue [$];
 
+  // cross-tile texels and output beats of each candidate; 0 while a tile of one of the
+  // blocks has not yet shown which variant it used, and the beats are then provisional
+  function automatic bit predict_entry(expect_c entry);
+    tile_c t;
+    bit known;
+    t = entry.tile;
+    known = 1'b1;
+    for (int i = 0; i < entry.count; i++) begin
+      int v;
+      v = t.variant_of(entry.setting[i]);
+      for (int level = 6; level <= t.xt_top && t.xt_on; level++) begin
+        int span;
+        logic [151:0] total;
+        span = 1 << (level - 5);
+        total = '0;
+        for (int y = t.y - span + 1; y <= t.y; y++) begin
+          for (int x = t.x - span + 1; x <= t.x; x++) begin
+            logic [151:0] part;
+            if (x == t.x && y == t.y) begin
+              part = t.sum5[v];
+            end else if (surface_variant[t.target][y][x] < 0) begin
+              known = 1'b0;
+              part = '0;
+            end else begin
+              part = surface[t.target][y][x][surface_variant[t.target][y][x]];
+            end
+            for (int c = 0; c < 4; c++) begin
+              total[38 * c +: 38] += part[38 * c +: 38];
+            end
+          end
+        end
+        t.xt_out[v][level] = level_texel(effective_format(t.format, v == 1), level, total);
+      end
+      entry.beats[i] = expected_beats(t, entry.setting[i]);
+    end
+    return known;
+  endfunction
+
+  // the variant of a tile admitted during a GAMMA change, from the candidates that its output matched
+  function automatic void settle(expect_c entry);
+    tile_c t;
+    int v;
+    t = entry.tile;
+    if (surface_id[t.target][t.y][t.x] != t.id || surface_variant[t.target][t.y][t.x] >= 0) begin
+      return;
+    end
+    v = -1;
+    for (int i = 0; i < entry.count; i++) begin
+      if (entry.alive[i]) begin
+        if (v == -1) begin
+          v = t.variant_of(entry.setting[i]);
+        end else if (v != t.variant_of(entry.setting[i])) begin
+          v = (t.sum5[0] == t.sum5[1]) ? 0 : -1;
+        end
+      end
+    end
+    surface_variant[t.target][t.y][t.x] = v;
+    if (v >= 0) begin
+      gamma_settled[v]++;
+    end
+  endfunction
+
   // tile admission and prediction
   function automatic void admit(tile_c t);
     bit origin;
@@ -249,24 +319,13 @@
       xt_on[t.target] = 1'b0;
     end
 
-    surface[t.target][t.y][t.x] = t.sum5;
     t.xt_top = 5;
     for (int level = 6; level <= 11; level++) begin
       int span;
-      logic [151:0] total;
       span = 1 << (level - 5);
       if ((t.x % span) != span - 1 || (t.y % span) != span - 1) begin
         break;
       end
-      total = '0;
-      for (int y = t.y - span + 1; y <= t.y; y++) begin
-        for (int x = t.x - span + 1; x <= t.x; x++) begin
-          for (int c = 0; c < 4; c++) begin
-            total[38 * c +: 38] += surface[t.target][y][x][38 * c +: 38];
-          end
-        end
-      end
-      t.xt_out[level] = level_texel(t.format, level, total);
       t.xt_top = level;
     end
 
@@ -276,9 +335,28 @@
     entry.window = setting_ambiguous ? window : 0;
     entry.setting[0] = active_setting[t.target];
     entry.setting[1] = next_setting[t.target];
+    for (int i = 0; i < entry.count; i++) begin
+      t.predict_levels(t.variant_of(entry.setting[i]));
+    end
+
+    surface_id[t.target][t.y][t.x] = t.id;
+    surface_variant[t.target][t.y][t.x] = t.variant_of(entry.setting[0]);
+    if (entry.count == 2 && t.variant_of(entry.setting[1]) != t.variant_of(entry.setting[0])) begin
+      surface_variant[t.target][t.y][t.x] = -1;
+      gamma_open++;
+    end
+    for (int v = 0; v < 2; v++) begin
+      if (t.predicted[v]) begin
+        surface[t.target][t.y][t.x][v] = t.sum5[v];
+      end
+    end
+
+    entry.deferred = !predict_entry(entry);
+    if (entry.deferred) begin
+      gamma_waits++;
+    end
     any_beats = 1'b0;
     for (int i = 0; i < entry.count; i++) begin
-      entry.beats[i] = expected_beats(t, entry.setting[i]);
       entry.alive[i] = 1'b1;
       entry.position[i] = 0;
       if (entry.beats[i].size() > 0) begin
@@ -432,6 +510,7 @@
   endfunction
 
   function automatic void resolve(expect_c entry);
+    settle(entry);
     if (entry.window == 0 || entry.count < 2) begin
       return;
     end
@@ -484,6 +563,13 @@
       if (!entry.started && entry.window != 0 && entry.count == 2 && window_new_seen.exists(entry.window)) begin
         entry.alive[0] = 1'b0;
       end
+      if (!entry.started && entry.deferred) begin
+        entry.deferred = !predict_entry(entry);
+        if (entry.deferred) begin
+          fail($sformatf("tile %0d (target %0d x %0d y %0d): the variant of a tile in its cross-tile blocks is unknown",
+                         entry.tile.id, entry.tile.target, entry.tile.x, entry.tile.y));
+        end
+      end
       matched = 1'b0;
       empty_allowed = 1'b0;
       for (int i = 0; i < entry.count; i++) begin
@@ -787,13 +873,14 @@
   endtask
 
   function automatic logic [31:0] target_word(setting_t setting);
-    return {24'd0, 4'(setting.last_level), 3'd0, setting.enable};
+    return {24'd0, 4'(setting.last_level), 2'd0, setting.gamma, setting.enable};
   endfunction
 
-  task automatic program_target(int target, bit enable, int last_level);
+  task automatic program_target(int target, bit enable, int last_level, bit gamma = 1'b0);
     setting_t setting;
     setting.enable = enable;
     setting.last_level = last_level;
+    setting.gamma = gamma;
     apb_write(ADDR_TARGET + 12'(4 * target), target_word(setting), 1'b0);
     register_model[target] = setting;
   endtask
@@ -1059,6 +1146,10 @@
     if (stalled_tiles > 0) begin
       $display("bench: note: tile_tready was low inside %0d tiles", stalled_tiles);
     end
+    if (gamma_open > 0) begin
+      $display("bench: %0d sRGB tiles admitted during a GAMMA change, %0d seen filtered as sRGB and %0d as UNORM, %0d cross-tile predictions waited for them",
+               gamma_open, gamma_settled[0], gamma_settled[1], gamma_waits);
+    end
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1336,7 +1427,7 @@
     bring_up();
     wait_configured();
     program_target(0, 1'b1, 6);
-    program_target(1, 1'b1, 8);
+    program_target(1, 1'b1, 8, 1'b1);
     program_target(2, 1'b0, 11);
     program_target(3, 1'b1, 11);
     commit();
@@ -1376,10 +1467,10 @@
       string point_name;
       stop_stream();
       wait_drained();
-      program_target(0, 1'b1, (point % 2 == 0) ? 4 : 9);
-      program_target(1, 1'b1, (point % 2 == 0) ? 10 : 5);
+      program_target(0, 1'b1, (point % 2 == 0) ? 4 : 9, 1'b1);
+      program_target(1, 1'b1, (point % 2 == 0) ? 10 : 5, 1'b1);
       program_target(2, 1'b0, 11);
-      program_target(3, 1'b1, 11);
+      program_target(3, 1'b1, (active_setting[3].last_level == 11) ? 6 : 11, !active_setting[3].gamma);
       start_stream();
       wait_tiles(4);
       open_window();
@@ -1563,7 +1654,7 @@
     logic [31:0] data;
     bit slave_error;
     bit aborted;
-    program_target(5, 1'b1, (turn % 2 == 0) ? 2 : 4);
+    program_target(5, 1'b1, (turn % 2 == 0) ? 2 : 4, turn % 2 == 1);
     t = maker.make_tile(5, 0, 0, turn % 3, maker.random_pattern());
 
     // the setup cycle starts at the next pclk edge, and the write completes three pclk periods later
@@ -1610,8 +1701,8 @@
     if (!window_result.exists(w)) begin
       fail($sformatf("commit %0d: the set used by the tile was not seen", turn));
     end else if (window_result[w] != 1) begin
-      fail($sformatf("commit %0d: the tile taken %0.3f ns before the commit write completed used the new set (last level %0d, not %0d)",
-                     turn, lead, next_setting[5].last_level, active_setting[5].last_level));
+      fail($sformatf("commit %0d: the tile taken %0.3f ns before the commit write completed used the new set (last level %0d GAMMA %0d, not %0d GAMMA %0d)",
+                     turn, lead, next_setting[5].last_level, next_setting[5].gamma, active_setting[5].last_level, active_setting[5].gamma));
     end
     close_window(1'b1);
     send_tile(5, 0, 0, FORMAT_RGBA8_UNORM);
@@ -1625,12 +1716,13 @@
     bit slave_error;
     setting.enable = enable;
     setting.last_level = last_level;
+    setting.gamma = 1'b0;
     apb_access(1'b1, ADDR_TARGET + 12'(4 * target), target_word(setting), ignored, slave_error);
     if (!slave_error) begin
       $display("bench: target write after the commit write found the commit closed");
       register_model[target] = setting;
     end
-    apb_read_expect(ADDR_TARGET + 12'(4 * target), target_word(register_model[target]), 32'hF1, 1'b0);
+    apb_read_expect(ADDR_TARGET + 12'(4 * target), target_word(register_model[target]), 32'hF3, 1'b0);
   endtask
 
   task automatic send_framed(int target, int x, int y, int format, int tlast_beat, bit missing, int extra);
@@ -1773,8 +1865,8 @@
         tile_c t;
         t = maker.directed_tile(0, x, y, FORMAT_RGB10A2_UNORM, 0);
         for (int i = 0; i < 341; i++) begin
-          if (t.level_out[i][9:0] != 10'd48 || t.level_out[i][19:10] != 10'd48 || t.level_out[i][29:20] != 10'd48) begin
-            fail($sformatf("model gives %08h for the RGB10A2 tie at level-texel %0d", t.level_out[i], i));
+          if (t.level_out[0][i][9:0] != 10'd48 || t.level_out[0][i][19:10] != 10'd48 || t.level_out[0][i][29:20] != 10'd48) begin
+            fail($sformatf("model gives %08h for the RGB10A2 tie at level-texel %0d", t.level_out[0][i], i));
             break;
           end
         end
@@ -1789,7 +1881,7 @@
         t = maker.directed_tile(1, x, y, FORMAT_RGBA8_SRGB, 1);
         for (int i = 0; i < 256; i++) begin
           for (int c = 0; c < 3; c++) begin
-            if (t.level_out[i][8 * c +: 8] != t.texel[(i / 16) * 64 + (i % 16) * 2][8 * c +: 8]) begin
+            if (t.level_out[0][i][8 * c +: 8] != t.texel[(i / 16) * 64 + (i % 16) * 2][8 * c +: 8]) begin
               fail($sformatf("model breaks an sRGB tie upward at level-1 texel %0d", i));
             end
           end
@@ -1817,9 +1909,9 @@
             code = (slot + 1) / 2;
             if (level == 0) begin
               fail($sformatf("no sRGB texels found for the linear value %0d", maker.boundary_values[slot]));
-            end else if (t.level_out[level_base(3) + (block / 4) * 4 + block % 4][8 * c +: 8] != 8'(code) ||
-                         (level <= 2 && t.level_out[level_base(2) + (block / 4) * 16 + (block % 4) * 2][8 * c +: 8] != 8'(code)) ||
-                         (level == 1 && t.level_out[level_base(1) + (block / 4) * 64 + (block % 4) * 4 + 1][8 * c +: 8] != 8'(code))) begin
+            end else if (t.level_out[0][level_base(3) + (block / 4) * 4 + block % 4][8 * c +: 8] != 8'(code) ||
+                         (level <= 2 && t.level_out[0][level_base(2) + (block / 4) * 16 + (block % 4) * 2][8 * c +: 8] != 8'(code)) ||
+                         (level == 1 && t.level_out[0][level_base(1) + (block / 4) * 64 + (block % 4) * 4 + 1][8 * c +: 8] != 8'(code))) begin
               fail($sformatf("boundary tile %0d,%0d block %0d channel %0d: the model does not give code %0d for value %0d",
                              x, y, block, c, code, maker.boundary_values[slot]));
             end
@@ -1847,6 +1939,227 @@
     check_errors();
   endtask
 
+  bit pushing = '0;
+
+  // a commit whose write is queued lead beats before the end of a full tile that an sRGB tile
+  // follows; with before_block, that sRGB tile is followed by one that completes a level-6 block
+  task automatic commit_before_srgb(int lead, bit before_block = 1'b0);
+    while (current == null || current.tlast_missing || current.tlast_beat != 127 || beat_index != 128 - lead ||
+           tile_queue.size() < 2 || tile_queue[0].format != FORMAT_RGBA8_SRGB ||
+           (before_block && (tile_queue[1].target != tile_queue[0].target || tile_queue[1].x % 2 == 0 ||
+                             tile_queue[1].y % 2 == 0))) begin
+      @(posedge clk_core);
+    end
+    commit();
+  endtask
+
+  task automatic flip_gamma(int target);
+    program_target(target, register_model[target].enable, register_model[target].last_level, !register_model[target].gamma);
+  endtask
+
+  // writes that must leave every TARGET_t as it is, one word setting GAMMA and two clearing it
+  task automatic write_elsewhere(input logic [11:0] address, input bit expect_error);
+    apb_write(address, 32'h0000_0032, expect_error);
+    check_targets();
+    apb_write(address, 32'h0000_0050, expect_error);
+    apb_write(address, 32'h0000_0002, expect_error);
+    check_targets();
+  endtask
+
+  task automatic test_gamma();
+    logic [11:0] elsewhere [12] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h03C, 12'h041, 12'h042,
+                                    12'h04B, 12'h060, 12'h068, 12'h448, 12'h848};
+    watchdog_cycles = 250000;
+    add_surface(0, 4, 4, FORMAT_RGBA8_SRGB);
+    add_surface(1, 4, 4, FORMAT_RGBA8_SRGB);
+    add_surface(2, 4, 2, FORMAT_RGBA8_UNORM);
+    add_surface(3, 2, 4, FORMAT_RGB10A2_UNORM);
+    add_surface(4, 4, 4, -1);
+    add_surface(5, 2, 2, FORMAT_RGBA8_SRGB);
+    add_surface(6, 2, 1, FORMAT_RESERVED);
+    add_surface(7, 8, 8, FORMAT_RGBA8_SRGB);
+
+    // registers, core held in reset
+    #0.2;
+    rst_core_n = 1'b0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #1.0;
+    presetn = 1'b1;
+    repeat (8) @(posedge pclk);
+    check_targets();
+
+    // GAMMA set and cleared per target
+    for (int t = 0; t < 8; t++) begin
+      apb_write(ADDR_TARGET + 12'(4 * t), 32'hFFFF_FF7F, 1'b0);
+      register_model[t].gamma = 1'b1;
+      register_model[t].last_level = 7;
+      check_targets();
+      apb_write(ADDR_TARGET + 12'(4 * t), 32'hFFFF_FFBD, 1'b0);
+      register_model[t].gamma = 1'b0;
+      register_model[t].last_level = 11;
+      check_targets();
+    end
+
+    program_target(0, 1'b1, 11, 1'b1);
+    program_target(1, 1'b1, 11, 1'b0);
+    program_target(2, 1'b1, 11, 1'b1);
+    program_target(3, 1'b1, 9, 1'b1);
+    program_target(4, 1'b1, 11, 1'b1);
+    program_target(5, 1'b1, 3, 1'b1);
+    program_target(6, 1'b1, 11, 1'b1);
+    program_target(7, 1'b1, 11, 1'b1);
+
+    // refused last levels
+    for (int t = 0; t < 2; t++) begin
+      for (int level = 0; level < 16; level++) begin
+        if (level == 0 || level >= 12) begin
+          apb_write(ADDR_TARGET + 12'(4 * t), {24'd0, 4'(level), 2'd0, !register_model[t].gamma, !register_model[t].enable}, 1'b1);
+        end
+      end
+    end
+    check_targets();
+
+    // writes to other addresses
+    write_elsewhere(ADDR_CTRL, 1'b0);
+    write_elsewhere(ADDR_STATUS, 1'b0);
+    write_elsewhere(ADDR_ERROR, 1'b0);
+    write_elsewhere(ADDR_TILE_COUNT, 1'b0);
+    write_elsewhere(ADDR_BEAT_COUNT, 1'b0);
+    foreach (elsewhere[i]) begin
+      write_elsewhere(elsewhere[i], 1'b1);
+    end
+    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+
+    // writes during an open commit
+    apb_write(ADDR_CTRL, 32'h1, 1'b0);
+    for (int t = 0; t < 8; t++) begin
+      apb_write(ADDR_TARGET + 12'(4 * t), {24'd0, 4'(register_model[t].last_level), 2'd0, !register_model[t].gamma, register_model[t].enable}, 1'b1);
+    end
+    check_targets();
+    @(posedge clk_core);
+    #0.3;
+    rst_core_n = 1'b1;
+    wait_commit_closed();
+
+    // first pass, change while idle
+    stream_passes(1);
+    wait_drained();
+    check_errors();
+    for (int t = 0; t < 8; t++) begin
+      flip_gamma(t);
+    end
+    commit();
+
+    // second pass, change behind its last tiles
+    stream_passes(2);
+    for (int t = 0; t < 8; t += 2) begin
+      flip_gamma(t);
+    end
+    flip_gamma(1);
+    commit();
+
+    // sRGB tiles on every target
+    surfaces[2].format = FORMAT_RGBA8_SRGB;
+    surfaces[3].format = -1;
+    surfaces[6].format = FORMAT_RGBA8_SRGB;
+
+    // changes under traffic, with enables and a last level. The first beat of the next
+    // sRGB tile moves through the commit from round to round.
+    start_stream();
+    for (int round = 0; round < 8; round++) begin
+      for (int t = 0; t < 8; t++) begin
+        flip_gamma(t);
+      end
+      program_target(round, 1'b0, register_model[round].last_level, register_model[round].gamma);
+      if (round > 0) begin
+        program_target(round - 1, 1'b1, register_model[round - 1].last_level, register_model[round - 1].gamma);
+      end
+      if (round == 3) begin
+        program_target(7, 1'b1, 7, register_model[7].gamma);
+      end
+      commit_before_srgb(2 + 4 * round);
+      wait_tiles(stimulus.range(2, 8));
+    end
+    stop_stream();
+    wait_drained();
+    program_target(7, 1'b1, register_model[7].last_level, register_model[7].gamma);
+
+    // one target alone, so that a tile completing a block follows one of either variant
+    pushing = 1'b1;
+    fork
+      begin
+        for (int i = 0; i < 192; i++) begin
+          push_tile(surface_tile(7));
+        end
+        pushing = 1'b0;
+      end
+    join_none
+    for (int round = 0; round < 8; round++) begin
+      flip_gamma(7);
+      commit_before_srgb(2 + 4 * round, 1'b1);
+      wait_tiles(stimulus.range(1, 4));
+    end
+    while (pushing) begin
+      @(posedge clk_core);
+    end
+    wait_drained();
+
+    // mid-surface change while idle
+    flip_gamma(0);
+    flip_gamma(4);
+    flip_gamma(7);
+    program_target(7, 1'b1, 11, register_model[7].gamma);
+    commit();
+    stream_tiles(48);
+    wait_drained();
+
+    // core reset and automatic commit
+    flip_gamma(1);
+    flip_gamma(5);
+    #0.3;
+    rst_core_n = 1'b0;
+    repeat (10) @(posedge clk_core);
+    foreach (surfaces[i]) begin
+      surfaces[i].x = 0;
+      surfaces[i].y = 0;
+    end
+    #0.3;
+    rst_core_n = 1'b1;
+    wait_configured();
+    stream_tiles(60);
+    wait_drained();
+    check_errors();
+    check_targets();
+    check_counters();
+  endtask
+
+  // sRGB under GAMMA to level 11, with a small surface without GAMMA among its tiles
+  task automatic test_gamma_surface();
+    watchdog_cycles = 750000;
+    add_surface(7, 64, 64, FORMAT_RGBA8_SRGB);
+    add_surface(1, 4, 4, FORMAT_RGBA8_SRGB);
+    #0.2;
+    rst_core_n = 1'b0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #1.0;
+    presetn = 1'b1;
+    repeat (8) @(posedge pclk);
+    program_target(7, 1'b1, 11, 1'b1);
+    #0.3;
+    rst_core_n = 1'b1;
+    for (int i = 0; i < 64 * 64; i++) begin
+      push_tile(surface_tile(0));
+      if (i % 64 == 63) begin
+        push_tile(surface_tile(1));
+      end
+    end
+    wait_drained();
+    check_targets();
+    check_errors();
+  endtask
+
   initial begin
     int seed;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1871,6 +2184,8 @@
       "commits": test_commits();
       "errors": test_errors();
       "encode": test_encode();
+      "gamma": test_gamma();
+      "gamma_surface": test_gamma_surface();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff -ruN a/tb/mipgen_tb_pkg.sv b/tb/mipgen_tb_pkg.sv
--- a/tb/mipgen_tb_pkg.sv
+++ b/tb/mipgen_tb_pkg.sv
@@ -14,6 +14,7 @@
   typedef struct {
     bit enable;
     int last_level;
+    bit gamma;
   } setting_t;
 
   // tile patterns
@@ -79,14 +80,15 @@
     bit tlast_missing;
     int extra_beats;
 
-    // prediction
-    bit [31:0] level_out [341];
-    logic [151:0] sum5;
+    // prediction; variant 1 is an sRGB tile filtered as UNORM under GAMMA
+    bit [31:0] level_out [2][341];
+    logic [151:0] sum5 [2];
+    bit predicted [2];
     bit error;
     bit [2:0] error_bits;
     bit xt_on;
     int xt_top;
-    bit [31:0] xt_out [6:11];
+    bit [31:0] xt_out [2][6:11];
 
     function int beats_to_send();
       if (tlast_missing) begin
@@ -111,15 +113,24 @@
       return data;
     endfunction
 
+    function int variant_of(setting_t setting);
+      return (effective_format(format, setting.gamma) != format) ? 1 : 0;
+    endfunction
+
     // level 1 to 5 texels and the level-5 sums, from the model
-    function void predict_levels();
+    function void predict_levels(int variant = 0);
       logic [151:0] sums [1024];
       logic [151:0] next_sums [256];
       logic [63:0] values;
+      logic [1:0] processed;
       int size;
       int level;
+      if (predicted[variant]) begin
+        return;
+      end
+      processed = effective_format(format, variant == 1);
       for (int i = 0; i < 1024; i++) begin
-        values = decode_texel(format, texel[i]);
+        values = decode_texel(processed, texel[i]);
         for (int c = 0; c < 4; c++) begin
           sums[i][38 * c +: 38] = 38'(values[16 * c +: 16]);
         end
@@ -139,14 +150,15 @@
                                   + sums[(2 * row + 1) * 2 * size + 2 * column + 1][38 * c +: 38];
             end
             next_sums[row * size + column] = total;
-            level_out[level_base(level) + row * size + column] = level_texel(format, level, total);
+            level_out[variant][level_base(level) + row * size + column] = level_texel(processed, level, total);
           end
         end
         for (int i = 0; i < size * size; i++) begin
           sums[i] = next_sums[i];
         end
       end
-      sum5 = sums[0];
+      sum5[variant] = sums[0];
+      predicted[variant] = 1'b1;
     endfunction
   endclass
 
@@ -168,7 +180,7 @@
     return pack_texel(2'(layout), packed_codes);
   endfunction
 
-  // builds tiles and predicts their in-tile levels
+  // builds tiles; the in-tile levels of surface tiles are predicted at admission
   class maker_c;
     random_c random;
     bit force_opaque;
@@ -265,7 +277,6 @@
       t.y = y;
       t.format = 2'(format);
       fill(t, pattern);
-      t.predict_levels();
       return t;
     endfunction
 
@@ -448,9 +459,11 @@
   function automatic beat_queue_t expected_beats(tile_c t, setting_t setting);
     beat_queue_t beats;
     int top;
+    int v;
     if (t.error || !setting.enable) begin
       return beats;
     end
+    v = t.variant_of(setting);
     top = (setting.last_level < 5) ? setting.last_level : 5;
     for (int level = 1; level <= top; level++) begin
       int size = 32 >> level;
@@ -460,7 +473,7 @@
           beat_t beat;
           beat = '0;
           for (int i = 0; i < per_beat; i++) begin
-            beat.data[32 * i +: 32] = t.level_out[level_base(level) + row * size + first + i];
+            beat.data[32 * i +: 32] = t.level_out[v][level_base(level) + row * size + first + i];
             beat.keep[4 * i +: 4] = 4'hF;
           end
           beat.user = mip_user(t.target, level, t.x * size + first, t.y * size + row);
@@ -472,7 +485,7 @@
       for (int level = 6; level <= t.xt_top && level <= setting.last_level; level++) begin
         beat_t beat;
         beat = '0;
-        beat.data[31:0] = t.xt_out[level];
+        beat.data[31:0] = t.xt_out[v][level];
         beat.keep[3:0] = 4'hF;
         beat.user = mip_user(t.target, level, t.x >> (level - 5), t.y >> (level - 5));
         beats.push_back(beat);
@@ -494,6 +507,7 @@
     int position [2];
     bit alive [2];
     bit started;
+    bit deferred;
   endclass
 
   function automatic string describe_user(logic [26:0] user);
