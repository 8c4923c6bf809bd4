// Mutant 94 of release 1.3's eight-lane draw: e2_closes stuck at 0 in
// '~e2_closes' in the logic of u_stage_write.g_sram[1].l2_enable, so that
// l2_low_q of staging SRAM 1 shifts on every level-2 beat of that SRAM, the
// closing one too. shadow_q is that register of the mutant, fed the same beats.
// l2_low_q is read only into word_e2, which enters the write queue only on a
// closing beat (put_e2). Asserted: on every closing beat of SRAM 1 the mutant's
// register equals the design's, so the mutant writes the same words and every
// output of stage_write is the same. Assumes e2_window.sv's property.
module fv_e2_mutant (
  input          clk,
  input          rst_n,
  input          e2_valid,
  input          e2_rec,
  input [1:0]    e2_quarter,
  input [63:0]   e2_texel,
  input [191:0]  l2_low_q
);
  reg [191:0] shadow_q;
  wire        here;

  assign here = e2_valid & e2_rec;


  always @(posedge clk) begin
    if (here) begin
      shadow_q <= {e2_texel, shadow_q[191:64]};
    end
  end

  always @* begin
    if (rst_n) begin
      same_word: assert (!(here && e2_quarter == 2'd3) || shadow_q == l2_low_q);
    end
  end
endmodule

bind mipgen_stage_write fv_e2_mutant u_fv_e2_mutant (
  .clk        (clk),
  .rst_n      (rst_n),
  .e2_valid   (e2_valid),
  .e2_rec     (e2_rec),
  .e2_quarter (e2_quarter),
  .e2_texel   (e2_texel),
  .l2_low_q   (g_sram[1].l2_low_q)
);
