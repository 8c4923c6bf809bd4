// How many closing words of each record the shared lane may send. For record s,
// let W(t) be the closing words of s written into the queue up to cycle t (level 3
// column 3, level 4 column 1, level 5, a cross-tile level; up to four a cycle) and
// E(t) those the lane has sent up to t (one a cycle at most). A word leaves the
// lane at least four cycles after its write, so E(t) <= W(t-4) (after_write): the
// counter pend is W(t-1) - E(t-1), recent the writes of the last three cycles.
// Asserted by proof es_count on the queue, with its room and order assumed
// (queue_fill.sv); es_count_top.sv states it on the nets around the queue for
// sw_room. The helpers count the words in flight and those of the last three
// cycles, by the cycles since their write. (A cross-tile word at level 3 or 4,
// which crosstile never sends, counts as the lane treats it.)
module fv_es_count #(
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
  input                         es_valid,
  input                         es_rec,
  input [3:0]                   es_level,
  input [1:0]                   es_col,
  input [DEPTH-1:0]             occupied,
  input [DEPTH-1:0]             entry_write,
  input [DEPTH-1:0]             read_slot,
  input [DEPTH*ENTRY_WIDTH-1:0] entry,
  input [2:0]                   tag_valid,
  input [9:0]                   tag_1,
  input [9:0]                   tag_2,
  input [9:0]                   tag_3
);
  wire       es_closes;
  reg  [2*DEPTH-1:0] young;
  reg  [1:0] head_young;
  reg  [1:0] tag_young_1;
  reg  [1:0] tag_young_2;
  wire [2:0] read_index;
  integer    k;

  function automatic closes(input [9:0] tag);
    closes = !tag[9] && ((tag[7:4] == 4'd3) ? (tag[1:0] == 2'd3) : (tag[7:4] == 4'd4) ? tag[0] : 1'b1);
  endfunction

  function automatic [2:0] index(input [DEPTH-1:0] v);
    integer i;
    index = 3'd0;
    for (i = 0; i < DEPTH; i = i + 1) if (v[i]) index = i[2:0];
  endfunction

  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;
  assign read_index = index(read_slot);

  // cycles since each slot's write, counted up to 3 (3: three or more), and of the
  // word in lane stages 1 and 2; a word in stage 3 is at least three cycles old
  always @(posedge clk) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      young[2 * k +: 2] <= entry_write[k] ? 2'd0 : (young[2 * k +: 2] == 2'd3) ? 2'd3 : young[2 * k +: 2] + 2'd1;
    end
  end

  always @* begin
    head_young = young[2 * read_index +: 2];
  end

  always @(posedge clk) begin
    tag_young_1 <= (head_young == 2'd3) ? 2'd3 : head_young + 2'd1;
    tag_young_2 <= (tag_young_1 == 2'd3) ? 2'd3 : tag_young_1 + 2'd1;
  end

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire [2:0] written_now;
      wire       sent_now;
      reg  [8:0] hist;
      reg  [5:0] pend;
      wire [3:0] recent;

      assign written_now = {2'd0, l3_valid & (l3_rec == s) & (l3_col == 2'd3)} + {2'd0, l4_valid & (l4_rec == s) & l4_col} +
                           {2'd0, l5_valid & (l5_rec == s)} +
                           {2'd0, xt_valid & (xt_rec == s) & (xt_level != 4'd3) & (xt_level != 4'd4)};
      assign sent_now = es_valid & (es_rec == s) & es_closes;

      always @(posedge clk) begin
        if (!rst_n) begin
          hist <= 9'd0;
          pend <= 6'd0;
        end else begin
          hist <= {hist[5:0], written_now};
          pend <= pend + {3'd0, written_now} - {5'd0, sent_now};
        end
      end

      assign recent = {1'd0, hist[2:0]} + {1'd0, hist[5:3]} + {1'd0, hist[8:6]};

      always @* begin
        if (rst_n) begin
          after_write: assert (pend >= {2'd0, recent} + {5'd0, sent_now});
        end
      end

      // helpers: the closing words of s in flight, all of them and those written one,
      // two and three cycles ago
      integer e;
      reg [3:0] total;
      reg [3:0] fresh [0:2];
      integer a;
      always @* begin
        total = 4'd0;
        for (a = 0; a < 3; a = a + 1) fresh[a] = 4'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
          if (occupied[e] && entry[e * ENTRY_WIDTH + 76] == s && closes(entry[e * ENTRY_WIDTH + 68 +: 10])) begin
            total = total + 4'd1;
            for (a = 0; a < 3; a = a + 1) if (young[2 * e +: 2] == a) fresh[a] = fresh[a] + 4'd1;
          end
        end
        if (tag_valid[0] && tag_1[8] == s && closes(tag_1)) begin
          total = total + 4'd1;
          for (a = 0; a < 3; a = a + 1) if (tag_young_1 == a) fresh[a] = fresh[a] + 4'd1;
        end
        if (tag_valid[1] && tag_2[8] == s && closes(tag_2)) begin
          total = total + 4'd1;
          for (a = 0; a < 3; a = a + 1) if (tag_young_2 == a) fresh[a] = fresh[a] + 4'd1;
        end
        if (tag_valid[2] && tag_3[8] == s && closes(tag_3)) begin
          total = total + 4'd1;
        end
        if (rst_n) begin
          in_flight: assert ({2'd0, total} == pend);
          fresh_0: assert (fresh[0] == {1'd0, hist[2:0]});
          fresh_1: assert (fresh[1] == {1'd0, hist[5:3]});
          fresh_2: assert (fresh[2] == {1'd0, hist[8:6]});
        end
      end
    end
  endgenerate

  always @* begin
    if (rst_n) begin
      lane_young_1: assert (!tag_valid[0] || tag_young_1 != 2'd0);
      lane_young_2: assert (!tag_valid[1] || (tag_young_2 != 2'd0 && tag_young_2 != 2'd1));
    end
  end
endmodule

bind mipgen_level_queue fv_es_count u_fv_es_count (
  .clk         (clk),
  .rst_n       (rst_n),
  .l3_valid    (l3_valid),
  .l3_rec      (l3_rec),
  .l3_col      (l3_col),
  .l4_valid    (l4_valid),
  .l4_rec      (l4_rec),
  .l4_col      (l4_col),
  .l5_valid    (l5_valid),
  .l5_rec      (l5_rec),
  .xt_valid    (xt_valid),
  .xt_rec      (xt_rec),
  .xt_level    (xt_level),
  .es_valid    (es_valid),
  .es_rec      (es_rec),
  .es_level    (es_level),
  .es_col      (es_col),
  .occupied    (occupied),
  .entry_write (entry_write),
  .read_slot   (read_slot),
  .entry       (entry),
  .tag_valid   (tag_valid),
  .tag_1       (tag_1),
  .tag_2       (tag_2),
  .tag_3       (tag_3)
);
