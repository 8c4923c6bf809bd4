// The shared lane sends no closing word of record s after the end-of-tile marker
// of s, until reduce or crosstile writes a closing word of s again (drained):
// since is set by a closing word of s written into the queue and cleared by the
// marker of s leaving the lane. The marker enters the queue behind every closing
// word of s written before it, in order, and no closing word of s is written
// while a marker of s is in flight (assumed: closing words of r come only while r
// is in IN or XT, G_LV and G_XV, and a marker of r is in flight only in Q, G_XE
// and G_EE). Asserted by proof es_drained on the queue, with its room and order
// assumed (queue_fill.sv); es_drained_top.sv states it on the nets around the
// queue for sw_room. The helpers place the markers and the closing words.
module fv_es_drained #(
  parameter DEPTH = 8,
  parameter ENTRY_WIDTH = 78
) (
  input                         clk,
  input                         rst_n,
  input                         l3_valid,
  input                         l3_rec,
  input [1:0]                   l3_col,
  input                         l4_valid,
  input                         l4_rec,
  input                         l4_col,
  input                         l5_valid,
  input                         l5_rec,
  input                         xt_valid,
  input                         xt_rec,
  input [3:0]                   xt_level,
  input                         xt_end,
  input                         xt_end_rec,
  input                         es_valid,
  input                         es_rec,
  input [3:0]                   es_level,
  input [1:0]                   es_col,
  input                         es_end,
  input                         es_end_rec,
  input [DEPTH-1:0]             occupied,
  input [DEPTH-1:0]             read_slot,
  input [DEPTH*ENTRY_WIDTH-1:0] entry,
  input [2:0]                   tag_valid,
  input [9:0]                   tag_1,
  input [9:0]                   tag_2,
  input [9:0]                   tag_3
);
  wire       es_closes;
  wire [2:0] read_index;

  function automatic closes(input [9:0] tag);
    closes = !tag[9] && ((tag[7:4] == 4'd3) ? (tag[1:0] == 2'd3) : (tag[7:4] == 4'd4) ? tag[0] : 1'b1);
  endfunction

  function automatic [3:0] ones(input [DEPTH-1:0] v);
    integer i;
    ones = 4'd0;
    for (i = 0; i < DEPTH; i = i + 1) ones = ones + {3'd0, v[i]};
  endfunction

  function automatic [2:0] index(input [DEPTH-1:0] v);
    integer i;
    index = 3'd0;
    for (i = 0; i < DEPTH; i = i + 1) if (v[i]) index = i[2:0];
  endfunction

  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;
  assign read_index = index(read_slot);

  genvar s;
  genvar e;
  genvar f;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire             write_closes;
      reg              since;
      reg              held;
      wire [DEPTH-1:0] word_at;
      wire [DEPTH-1:0] marker_at;
      wire [2:0]       word_in_lane;
      wire [2:0]       marker_in_lane;

      assign write_closes = (l3_valid & (l3_rec == s) & (l3_col == 2'd3)) | (l4_valid & (l4_rec == s) & l4_col) |
                            (l5_valid & (l5_rec == s)) |
                            (xt_valid & (xt_rec == s) & (xt_level != 4'd3) & (xt_level != 4'd4));

      always @(posedge clk) begin
        if (!rst_n) begin
          since <= 1'b0;
          held <= 1'b0;
        end else begin
          if (es_end && es_end_rec == s) since <= 1'b0;
          if (write_closes) since <= 1'b1;
          if (xt_end && xt_end_rec == s) held <= 1'b1;
          if (es_end && es_end_rec == s) held <= 1'b0;
        end
      end

      for (e = 0; e < DEPTH; e = e + 1) begin : g_slot
        assign word_at[e] = occupied[e] && entry[e * ENTRY_WIDTH + 76] == s && closes(entry[e * ENTRY_WIDTH + 68 +: 10]);
        assign marker_at[e] = occupied[e] && entry[e * ENTRY_WIDTH + 77] && entry[e * ENTRY_WIDTH + 76] == s;
      end

      assign word_in_lane[0] = tag_valid[0] && tag_1[8] == s && closes(tag_1);
      assign word_in_lane[1] = tag_valid[1] && tag_2[8] == s && closes(tag_2);
      assign word_in_lane[2] = tag_valid[2] && tag_3[8] == s && closes(tag_3);
      assign marker_in_lane[0] = tag_valid[0] && tag_1[9] && tag_1[8] == s;
      assign marker_in_lane[1] = tag_valid[1] && tag_2[9] && tag_2[8] == s;
      assign marker_in_lane[2] = tag_valid[2] && tag_3[9] && tag_3[8] == s;

      always @* begin
        if (rst_n) begin
          marker_alone: assume (!(xt_end && xt_end_rec == s && held));
          no_word_in_q: assume (!(write_closes && held));
          drained: assert (!(es_valid && es_rec == s && es_closes) || since);
          // helpers
          none_since: assert (since || (word_at == 0 && word_in_lane == 0));
          marker_held: assert ((marker_at == 0 && marker_in_lane == 0) || held);
          marker_once: assert (ones(marker_at) + {2'd0, marker_in_lane[0]} + {2'd0, marker_in_lane[1]} +
                               {2'd0, marker_in_lane[2]} <= 4'd1);
          lane_order_1: assert (!marker_in_lane[0] || word_at == 0);
          lane_order_2: assert (!marker_in_lane[1] || (word_at == 0 && !word_in_lane[0]));
          lane_order_3: assert (!marker_in_lane[2] || (word_at == 0 && word_in_lane[1:0] == 0));
        end
      end

      // a marker in a slot has no closing word of s behind it
      for (e = 0; e < DEPTH; e = e + 1) begin : g_order
        for (f = 0; f < DEPTH; f = f + 1) begin : g_behind
          wire [2:0] marker_distance;
          wire [2:0] word_distance;
          assign marker_distance = e[2:0] - read_index;
          assign word_distance = f[2:0] - read_index;
          always @* begin
            if (rst_n) begin
              slot_order: assert (!(marker_at[e] && word_at[f] && word_distance > marker_distance));
            end
          end
        end
      end
    end
  endgenerate
endmodule

bind mipgen_level_queue fv_es_drained u_fv_es_drained (
  .clk        (clk),
  .rst_n      (rst_n),
  .l3_valid   (l3_valid),
  .l3_rec     (l3_rec),
  .l3_col     (l3_col),
  .l4_valid   (l4_valid),
  .l4_rec     (l4_rec),
  .l4_col     (l4_col),
  .l5_valid   (l5_valid),
  .l5_rec     (l5_rec),
  .xt_valid   (xt_valid),
  .xt_rec     (xt_rec),
  .xt_level   (xt_level),
  .xt_end     (xt_end),
  .xt_end_rec (xt_end_rec),
  .es_valid   (es_valid),
  .es_rec     (es_rec),
  .es_level   (es_level),
  .es_col     (es_col),
  .es_end     (es_end),
  .es_end_rec (es_end_rec),
  .occupied   (occupied),
  .read_slot  (read_slot),
  .entry      (entry),
  .tag_valid  (tag_valid),
  .tag_1      (tag_1),
  .tag_2      (tag_2),
  .tag_3      (tag_3)
);
