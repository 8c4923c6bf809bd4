// Survivor 20 of the B1 draw: u_crosstile.xt_level_q[2] stuck at 1 in the level-7
// arm of u_normalize_xt, so that arm matches level 3 as well as level 7. The
// mutant's shift is rebuilt here from the same level and sums and must equal the
// design's xt_shifted in every cycle. xt_shifted is all that the arm drives, so
// the mutant then changes no output. From a start of zeros, as the mutant rules
// take it, xt_level is 0 before the first edge.
module fv_xt_shift (
  input         clk,
  input [3:0]   xt_level,
  input [151:0] xt_sum,
  input [67:0]  xt_shifted
);
  reg        started = 1'b0;
  reg [67:0] mutant;
  integer    c;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      if ({xt_level[3], 1'b1, xt_level[1:0]} == 4'd7) begin
        mutant[17 * c +: 17] = xt_sum[38 * c + 13 +: 17];
      end else begin
        case (xt_level)
          4'd8: mutant[17 * c +: 17] = xt_sum[38 * c + 15 +: 17];
          4'd9: mutant[17 * c +: 17] = xt_sum[38 * c + 17 +: 17];
          4'd10: mutant[17 * c +: 17] = xt_sum[38 * c + 19 +: 17];
          4'd11: mutant[17 * c +: 17] = xt_sum[38 * c + 21 +: 17];
          default: mutant[17 * c +: 17] = xt_sum[38 * c + 11 +: 17];
        endcase
      end
    end
  end

  always @* begin
    if (!started) begin
      zero_start: assume (xt_level == 4'd0);
    end
    same_shift: assert (mutant == xt_shifted);
  end
endmodule

bind mipgen_level_queue fv_xt_shift u_fv_xt_shift (
  .clk        (clk),
  .xt_level   (xt_level),
  .xt_sum     (xt_sum),
  .xt_shifted (xt_shifted)
);
