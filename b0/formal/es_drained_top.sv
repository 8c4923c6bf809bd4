// es_drained.sv's property on the nets around the shared queue, assumed by sw_room:
// no closing word of record s leaves the lane after the end-of-tile marker of s
// until a closing word of s is written into the queue again.
module fv_es_drained_top (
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
  input [1:0] es_col,
  input       es_end,
  input       es_end_rec
);
  wire es_closes;

  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire write_closes;
      reg  since;

      assign write_closes = (l3_valid & (l3_rec == s) & (l3_col == 2'd3)) | (l4_valid & (l4_rec == s) & l4_col) |
                            (l5_valid & (l5_rec == s)) |
                            (xt_valid & (xt_rec == s) & (xt_level != 4'd3) & (xt_level != 4'd4));

      always @(posedge clk) begin
        if (!rst_n) begin
          since <= 1'b0;
        end else begin
          if (es_end && es_end_rec == s) since <= 1'b0;
          if (write_closes) since <= 1'b1;
        end
      end

      always @* begin
        if (rst_n) begin
          drained_in: assume (!(es_valid && es_rec == s && es_closes) || since);
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_es_drained_top u_fv_es_drained_top (
  .clk        (clk_core),
  .rst_n      (core_rst_n),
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
  .es_valid   (es_valid),
  .es_rec     (es_rec),
  .es_level   (es_level),
  .es_col     (es_col),
  .es_end     (es_end),
  .es_end_rec (es_end_rec)
);
