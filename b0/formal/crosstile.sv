// crosstile never holds two pending level-5 sums (two_pending: line 177's
// cond_then), no level-5 sum arrives while the other record waits (line 191's
// cond_then), and with only record 1 pending the older one is record 1
// (older_of_one: the only state where mutant 107's start_rec differs from the
// design's). Checked in every cycle with the core reset high (env.sv). Asserted by
// proof life_xt; proofs after it may assume them (ASSUME_XT_TARGETS).
`ifdef ASSUME_XT_TARGETS
  `define FV_XT_TARGET assume
`else
  `define FV_XT_TARGET assert
`endif

module fv_crosstile_chk (
  input       clk,
  input       rst_n,
  input [1:0] pend_q,
  input       older_q,
  input       l5_valid,
  input       other_waits
);


  always @* begin
    if (rst_n) begin
      two_pending: `FV_XT_TARGET (pend_q != 2'b11);
      older_of_one: `FV_XT_TARGET (!(pend_q == 2'b10 && !older_q));
      other_waits_at_l5: `FV_XT_TARGET (!(rst_n && l5_valid && other_waits));
    end
  end
endmodule

bind mipgen_crosstile fv_crosstile_chk u_fv_crosstile (
  .clk         (clk),
  .rst_n       (rst_n),
  .pend_q      (pend_q),
  .older_q     (older_q),
  .l5_valid    (l5_valid),
  .other_waits (other_waits)
);
