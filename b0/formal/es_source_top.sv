// Where a closing word of the shared lane comes from, on the nets around the
// queue: es_source.sv's property, which proof es_source asserts inside the queue,
// assumed here by put_three, which cuts the queue and its lane out.
module fv_es_source_top (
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
  input       es_valid,
  input       es_rec,
  input [3:0] es_level,
  input [1:0] es_col
);
  wire       es_closes;


  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;

  genvar s;

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_rec
      wire        write_closes;
      reg  [10:0] written;

      // closing words of s written into the queue, bit k: k + 1 cycles ago
      assign write_closes = (l3_valid & (l3_rec == s) & (l3_col == 2'd3)) | (l4_valid & (l4_rec == s) & l4_col) |
                            (l5_valid & (l5_rec == s)) | (xt_valid & (xt_rec == s));

      always @(posedge clk) begin
        if (!rst_n) begin
          written <= 11'd0;
        end else begin
          written <= {written[9:0], write_closes};
        end
      end

      always @* begin
        if (rst_n) begin
          closing_source_in: assume (!(es_valid && es_rec == s && es_closes) || (written[10:3] != 8'd0));
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_es_source_top u_fv_es_source_top (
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
  .es_valid (es_valid),
  .es_rec   (es_rec),
  .es_level (es_level),
  .es_col   (es_col)
);
