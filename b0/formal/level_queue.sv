// The shared encode queue passes each end-of-tile marker once (G_EE), stated on
// the queue's own ports: held[r] is set by a marker of record r coming in
// (xt_end) and cleared by it going out (es_end); a marker of r comes in only
// while held[r] is clear (assumption: crosstile's G_XE, XE(r) only in phase XT,
// not Q, and held[r] is phase Q), and one goes out only while it is set.
// The helper invariants place every marker in flight: in an occupied slot or in
// the lane's tag stages, at most one per record, and only while it is held.
module fv_level_queue_chk #(
  parameter DEPTH = 8,
  parameter ENTRY_WIDTH = 78
) (
  input                         clk,
  input                         rst_n,
  input                         xt_end,
  input                         xt_end_rec,
  input                         es_end,
  input                         es_end_rec,
  input [DEPTH-1:0]             write_slot,
  input [DEPTH-1:0]             read_slot,
  input [DEPTH-1:0]             occupied,
  input [DEPTH*ENTRY_WIDTH-1:0] entry,
  input [2:0]                   tag_valid,
  input [9:0]                   tag_1,
  input [9:0]                   tag_2,
  input [9:0]                   tag_3
);
  reg [1:0] held;
  wire      live;

  genvar r;
  genvar e;


  assign live = rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
    end else begin
      if (xt_end) held[xt_end_rec] <= 1'b1;
      if (es_end) held[es_end_rec] <= 1'b0;
    end
  end

  function automatic integer ones(input [DEPTH-1:0] v);
    integer i;
    ones = 0;
    for (i = 0; i < DEPTH; i = i + 1) ones = ones + v[i];
  endfunction

  always @* begin
    if (live) begin
      xe_not_held: assume (!xt_end || !held[xt_end_rec]);
    end
    if (rst_n) begin
      ee_held: assert (!(rst_n && es_end) || held[es_end_rec]);
      write_one_hot: assert (ones(write_slot) == 1);
      read_one_hot: assert (ones(read_slot) == 1);
    end
  end

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_rec
      wire [DEPTH-1:0] in_slot;
      wire [2:0]       in_tag;

      for (e = 0; e < DEPTH; e = e + 1) begin : g_slot
        assign in_slot[e] = occupied[e] & entry[e * ENTRY_WIDTH + 77] & (entry[e * ENTRY_WIDTH + 76] == r);
      end

      assign in_tag[0] = tag_valid[0] & tag_1[9] & (tag_1[8] == r);
      assign in_tag[1] = tag_valid[1] & tag_2[9] & (tag_2[8] == r);
      assign in_tag[2] = tag_valid[2] & tag_3[9] & (tag_3[8] == r);

      always @* begin
        if (rst_n) begin
          marker_held: assert ((in_slot == 0 && in_tag == 0) || held[r]);
          marker_once: assert (ones(in_slot) + in_tag[0] + in_tag[1] + in_tag[2] <= 1);
        end
      end
    end
  endgenerate
endmodule

bind mipgen_level_queue fv_level_queue_chk u_fv_level_queue (
  .clk        (clk),
  .rst_n      (rst_n),
  .xt_end     (xt_end),
  .xt_end_rec (xt_end_rec),
  .es_end     (es_end),
  .es_end_rec (es_end_rec),
  .write_slot (write_slot),
  .read_slot  (read_slot),
  .occupied   (occupied),
  .entry      (entry),
  .tag_valid  (tag_valid),
  .tag_1      (tag_1),
  .tag_2      (tag_2),
  .tag_3      (tag_3)
);
