diff -ru a/rtl/mipgen.v b/rtl/mipgen.v
--- a/rtl/mipgen.v
+++ b/rtl/mipgen.v
@@ -47,6 +47,7 @@
   wire                  cfg_req;
   wire [7:0]            cfg_target_enable;
   wire [8*4-1:0]        cfg_target_last_level;
+  wire [7:0]            cfg_target_gamma;
   wire                  cfg_ack;
   wire                  need_config;
   wire                  configured;
@@ -57,6 +58,7 @@
   // active configuration and status events
   wire [7:0]            cfg_enable;
   wire [8*4-1:0]        cfg_last_level;
+  wire [7:0]            cfg_gamma;
   wire                  stat_tile;
   wire                  stat_beat;
   wire [2:0]            error_pulse;
@@ -200,6 +202,7 @@
     .cfg_req               (cfg_req),
     .cfg_target_enable     (cfg_target_enable),
     .cfg_target_last_level (cfg_target_last_level),
+    .cfg_target_gamma      (cfg_target_gamma),
     .cfg_ack               (cfg_ack),
     .need_config           (need_config),
     .configured            (configured),
@@ -216,6 +219,7 @@
     .cfg_req               (cfg_req),
     .cfg_target_enable     (cfg_target_enable),
     .cfg_target_last_level (cfg_target_last_level),
+    .cfg_target_gamma      (cfg_target_gamma),
     .cfg_ack               (cfg_ack),
     .need_config           (need_config),
     .configured            (configured),
@@ -224,6 +228,7 @@
     .beat_count_gray       (beat_count_gray),
     .cfg_enable            (cfg_enable),
     .cfg_last_level        (cfg_last_level),
+    .cfg_gamma             (cfg_gamma),
     .stat_tile             (stat_tile),
     .stat_beat             (stat_beat),
     .error_pulse           (error_pulse)
@@ -244,6 +249,7 @@
     .cfg_configured (configured),
     .cfg_enable     (cfg_enable),
     .cfg_last_level (cfg_last_level),
+    .cfg_gamma      (cfg_gamma),
     .rec_release    (rec_release),
     .rec_target     (rec_target),
     .rec_x          (rec_x),
diff -ru a/rtl/mipgen_apb_regs.v b/rtl/mipgen_apb_regs.v
--- a/rtl/mipgen_apb_regs.v
+++ b/rtl/mipgen_apb_regs.v
@@ -18,6 +18,7 @@
   output wire          cfg_req,
   output wire [7:0]    cfg_target_enable,
   output wire [8*4-1:0] cfg_target_last_level,
+  output wire [7:0]    cfg_target_gamma,
   input  wire          cfg_ack,
   input  wire          need_config,
   input  wire          configured,
@@ -49,6 +50,7 @@
   reg           auto_q;
   reg  [7:0]    target_enable_q;
   reg  [8*4-1:0] target_last_level_q;
+  reg  [7:0]    target_gamma_q;
   reg  [2:0]    error_q;
   reg  [2:0]    error_seen_q;
 
@@ -193,15 +195,18 @@
       if (!rst_n) begin
         target_enable_q[t] <= 1'b1;
         target_last_level_q[t*4 +: 4] <= 4'd11;
+        target_gamma_q[t] <= 1'b0;
       end else if (target_index == t[2:0]) begin
         target_enable_q[t] <= apb_pwdata[0];
         target_last_level_q[t*4 +: 4] <= write_level;
+        target_gamma_q[t] <= apb_pwdata[1];
       end
     end
   end
 
   assign cfg_target_enable = target_enable_q;
   assign cfg_target_last_level = target_last_level_q;
+  assign cfg_target_gamma = target_gamma_q;
 
   // sticky errors, write one to clear
   // the previous level resets high, so a level still up across an apb reset
@@ -243,6 +248,7 @@
       end
       if (sel_target) begin
         rdata_next[0] = target_enable_q[target_index];
+        rdata_next[1] = target_gamma_q[target_index];
         rdata_next[7:4] = target_last_level_q[target_index*4 +: 4];
       end
     end
diff -ru a/rtl/mipgen_cfg_core.v b/rtl/mipgen_cfg_core.v
--- a/rtl/mipgen_cfg_core.v
+++ b/rtl/mipgen_cfg_core.v
@@ -6,6 +6,7 @@
   input  wire          cfg_req,
   input  wire [7:0]    cfg_target_enable,
   input  wire [8*4-1:0] cfg_target_last_level,
+  input  wire [7:0]    cfg_target_gamma,
   output wire          cfg_ack,
   output wire          need_config,
   output wire          configured,
@@ -15,6 +16,7 @@
 
   output wire [7:0]    cfg_enable,
   output wire [8*4-1:0] cfg_last_level,
+  output wire [7:0]    cfg_gamma,
   input  wire          stat_tile,
   input  wire          stat_beat,
   input  wire [2:0]    error_pulse
@@ -29,8 +31,10 @@
   reg           released_q;
   reg  [7:0]    captured_enable_q;
   reg  [8*4-1:0] captured_last_level_q;
+  reg  [7:0]    captured_gamma_q;
   reg  [7:0]    active_enable_q;
   reg  [8*4-1:0] active_last_level_q;
+  reg  [7:0]    active_gamma_q;
   wire          capture;
   wire          confirm;
   wire          capture_clk;
@@ -118,6 +122,7 @@
   always @(posedge capture_clk) begin
     captured_enable_q <= cfg_target_enable;
     captured_last_level_q <= cfg_target_last_level;
+    captured_gamma_q <= cfg_target_gamma;
   end
 
   // active set, kept through a core reset
@@ -131,6 +136,7 @@
   always @(posedge active_clk) begin
     active_enable_q <= captured_enable_q;
     active_last_level_q <= captured_last_level_q;
+    active_gamma_q <= captured_gamma_q;
   end
 
   assign cfg_ack = ack_q;
@@ -138,6 +144,7 @@
   assign configured = configured_q;
   assign cfg_enable = active_enable_q;
   assign cfg_last_level = active_last_level_q;
+  assign cfg_gamma = active_gamma_q;
 
   // status events, registered once
   always @(posedge clk) begin
diff -ru a/rtl/mipgen_tile_in.v b/rtl/mipgen_tile_in.v
--- a/rtl/mipgen_tile_in.v
+++ b/rtl/mipgen_tile_in.v
@@ -15,6 +15,7 @@
   input  wire                cfg_configured,
   input  wire [7:0]          cfg_enable,
   input  wire [8*4-1:0]      cfg_last_level,
+  input  wire [7:0]          cfg_gamma,
 
   input  wire [1:0]          rec_release,
   output wire [2*3-1:0]      rec_target,
@@ -68,6 +69,8 @@
   wire [5:0]         head_x;
   wire [5:0]         head_y;
   wire [1:0]         head_format;
+  wire               gamma_unorm;
+  wire [1:0]         admit_format;
 
   reg                in_tile_q;
   reg                discard_q;
@@ -185,6 +188,11 @@
   assign head_x = head_q[264:259];
   assign head_y = head_q[270:265];
   assign head_format = head_q[272:271];
+
+  // an sRGB tile of a target with GAMMA set is filtered as UNORM from admission on;
+  // the format error still sees the code as it arrived
+  assign gamma_unorm = cfg_gamma[head_target] & (head_format == 2'd1);
+  assign admit_format = gamma_unorm ? 2'd0 : head_format;
   assign head_last = head_q[273];
 
   // tile framing and admission
@@ -200,7 +208,7 @@
   assign tlast_error = tile_beat & (head_last ^ at_end);
   assign current_rec = start ? next_rec_q : cur_rec_q;
   assign current_target = start ? head_target : cur_target_q;
-  assign current_format = start ? head_format : cur_format_q;
+  assign current_format = start ? admit_format : cur_format_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -224,7 +232,7 @@
       if (admit) begin
         cur_rec_q <= next_rec_q;
         cur_target_q <= head_target;
-        cur_format_q <= head_format;
+        cur_format_q <= admit_format;
         next_rec_q <= ~next_rec_q;
       end
     end
@@ -319,7 +327,7 @@
   endgenerate
 
   // tile records
-  assign record_d = {admit_xt_on, cfg_last_level[head_target*4 +: 4], cfg_enable[head_target], head_format, head_y, head_x, head_target};
+  assign record_d = {admit_xt_on, cfg_last_level[head_target*4 +: 4], cfg_enable[head_target], admit_format, head_y, head_x, head_target};
 
   generate
     for (r = 0; r < 2; r = r + 1) begin : g_record
