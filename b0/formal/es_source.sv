// Where a closing word of the shared lane comes from. A word of the shared lane
// that closes a staging word of record s (level 3 column 3, level 4 column 1,
// level 5, a cross-tile level) leaves the lane three cycles after it is read from
// the queue, and the queue reads every word within eight cycles of its write, so
// such a word of s was written into the queue 4 to 11 cycles before
// (closing_source). Asserted by proof es_source on the queue, with its room and
// order assumed (queue_fill.sv, proved by queue_room and queue_count); the same
// property on the nets around the queue is es_source_top.sv, which put_three
// assumes. The helpers give each slot and lane stage the age of its word.
module fv_es_source #(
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
  input                         es_valid,
  input                         es_rec,
  input [3:0]                   es_level,
  input [1:0]                   es_col,
  input [DEPTH-1:0]             occupied,
  input [DEPTH-1:0]             entry_write,
  input [DEPTH-1:0]             read_slot,
  input                         pop,
  input [DEPTH*ENTRY_WIDTH-1:0] entry,
  input [2:0]                   tag_valid,
  input [9:0]                   tag_1,
  input [9:0]                   tag_2,
  input [9:0]                   tag_3
);
  wire       es_closes;
  reg  [4*DEPTH-1:0] ages;
  reg  [3:0] head_age;
  reg  [3:0] tag_age_1;
  reg  [3:0] tag_age_2;
  reg  [3:0] tag_age_3;
  wire [2:0] read_index;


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

  // cycles since each slot was written, and of the word in each lane stage
  integer k;
  always @(posedge clk) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      ages[4 * k +: 4] <= entry_write[k] ? 4'd0 : (ages[4 * k +: 4] == 4'd15) ? 4'd15 : ages[4 * k +: 4] + 4'd1;
    end
  end

  always @* begin
    head_age = ages[4 * read_index +: 4];
  end

  genvar e;

  always @(posedge clk) begin
    tag_age_1 <= (head_age == 4'd15) ? 4'd15 : head_age + 4'd1;
    tag_age_2 <= (tag_age_1 == 4'd15) ? 4'd15 : tag_age_1 + 4'd1;
    tag_age_3 <= (tag_age_2 == 4'd15) ? 4'd15 : tag_age_2 + 4'd1;
  end

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire        write_closes;
      reg  [15:0] written;

      // closing words of s written into the queue, bit k: k + 1 cycles ago
      assign write_closes = (l3_valid & (l3_rec == s) & (l3_col == 2'd3)) | (l4_valid & (l4_rec == s) & l4_col) |
                            (l5_valid & (l5_rec == s)) | (xt_valid & (xt_rec == s));

      always @(posedge clk) begin
        if (!rst_n) begin
          written <= 16'd0;
        end else begin
          written <= {written[14:0], write_closes};
        end
      end

      always @* begin
        if (rst_n) begin
          closing_source: assert (!(es_valid && es_rec == s && es_closes) || (written[10:3] != 8'd0));
        end
      end

      for (e = 0; e < DEPTH; e = e + 1) begin : g_slot
        wire [9:0] tag;
        assign tag = entry[e * ENTRY_WIDTH + 68 +: 10];
        always @* begin
          if (rst_n) begin
            slot_source: assert (!(occupied[e] && tag[8] == s && closes(tag)) || written[ages[4 * e +: 4]]);
          end
        end
      end

      always @* begin
        if (rst_n) begin
          tag_source_1: assert (!(tag_valid[0] && tag_1[8] == s && closes(tag_1)) || written[tag_age_1]);
          tag_source_2: assert (!(tag_valid[1] && tag_2[8] == s && closes(tag_2)) || written[tag_age_2]);
          tag_source_3: assert (!(tag_valid[2] && tag_3[8] == s && closes(tag_3)) || written[tag_age_3]);
        end
      end
    end
  endgenerate

  // a word d slots past the read pointer was written at most 7 - d cycles ago
  genvar d;
  generate
    for (d = 0; d < DEPTH; d = d + 1) begin : g_distance
      wire [2:0] slot;
      assign slot = read_index + d[2:0];
      always @* begin
        if (rst_n) begin
          slot_age: assert (!occupied[slot] || {1'b0, ages[4 * slot +: 4]} + d <= 7);
        end
      end
    end
  endgenerate

  always @* begin
    if (rst_n) begin
      lane_age_1: assert (!tag_valid[0] || tag_age_1 <= 4'd8);
      lane_age_2: assert (!tag_valid[1] || tag_age_2 <= 4'd9);
      lane_age_3: assert (!tag_valid[2] || tag_age_3 <= 4'd10);
    end
  end
endmodule

bind mipgen_level_queue fv_es_source u_fv_es_source (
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
  .es_valid    (es_valid),
  .es_rec      (es_rec),
  .es_level    (es_level),
  .es_col      (es_col),
  .occupied    (occupied),
  .entry_write (entry_write),
  .read_slot   (read_slot),
  .pop         (pop),
  .entry       (entry),
  .tag_valid   (tag_valid),
  .tag_1       (tag_1),
  .tag_2       (tag_2),
  .tag_3       (tag_3)
);
