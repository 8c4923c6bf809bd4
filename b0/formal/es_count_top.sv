// es_count.sv's property on the nets around the shared queue, assumed by sw_room,
// which cuts the queue and its lane out: the lane sends no more closing words of
// each record than were written into the queue four or more cycles before.
module fv_es_count_top (
  input       clk,
  input       rst_n,
  input       l3_valid,
  input       l3_rec,
  input [1:0] l3_col,
  input       l4_valid,
  input       l4_rec,
  input       l4_col,
  input       l5_valid,
  input       l5_rec,
  input       xt_valid,
  input       xt_rec,
  input [3:0] xt_level,
  input       es_valid,
  input       es_rec,
  input [3:0] es_level,
  input [1:0] es_col
);
  wire es_closes;

  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire [2:0]  written_now;
      wire        sent_now;
      reg  [8:0]  hist;
      reg  [5:0]  pend;
      wire [5:0]  recent;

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

      assign recent = {3'd0, hist[2:0]} + {3'd0, hist[5:3]} + {3'd0, hist[8:6]};

      always @* begin
        if (rst_n) begin
          after_write_in: assume (pend >= recent + {5'd0, sent_now});
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_es_count_top u_fv_es_count_top (
  .clk      (clk_core),
  .rst_n    (core_rst_n),
  .l3_valid (l3_valid),
  .l3_rec   (l3_rec),
  .l3_col   (l3_col),
  .l4_valid (l4_valid),
  .l4_rec   (l4_rec),
  .l4_col   (l4_col),
  .l5_valid (l5_valid),
  .l5_rec   (l5_rec),
  .xt_valid (xt_valid),
  .xt_rec   (xt_rec),
  .xt_level (xt_level),
  .es_valid (es_valid),
  .es_rec   (es_rec),
  .es_level (es_level),
  .es_col   (es_col)
);
