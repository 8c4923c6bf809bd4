// Environment of every proof, bound into the top: functional mode, as the
// specification's modes table gives it (scan_en and scan_mode low), and a core
// reset in the first cycle (the power-on reset; the proofs cut the reset
// synchronizer out, so the core reset is free in every later cycle). Every other
// input of the block is free in every cycle. The checkers check and assume only
// in cycles with the core reset high.
module fv_env (
  input clk,
  input rst_n,
  input scan_en,
  input scan_mode
);
  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    scan_en_low: assume (!scan_en);
    scan_mode_low: assume (!scan_mode);
    if (first) begin
      power_on_reset: assume (!rst_n);
    end
  end
endmodule

bind mipgen fv_env u_fv_env (
  .clk       (clk_core),
  .rst_n     (core_rst_n),
  .scan_en   (scan_en),
  .scan_mode (scan_mode)
);
