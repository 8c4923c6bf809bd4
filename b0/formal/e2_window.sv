// Every level-2 word that stage_write closes on a staging SRAM is preceded, on
// that SRAM and since the last word it closed there (or since the core reset),
// by at least three level-2 beats that do not close a word. stage_write keeps
// the last three such beats (l2_low_q) and writes them with the closing one, so
// what l2_low_q holds after a closing beat is never used: mutant 94, which also
// shifts it on the closing beat of SRAM 1, writes the same words (e2_mutant.sv).
// Asserted by proof e2_window on the pipe into stage_write, assumed by e2_mutant.
`ifdef PROVE_WINDOW
  `define FV_WINDOW assert
`else
  `define FV_WINDOW assume
`endif

module fv_e2_window (
  input       clk,
  input       rst_n,
  input       e2_valid,
  input       e2_rec,
  input [1:0] e2_quarter
);


  genvar s;

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_side
      wire      here;
      wire      closes;
      reg [1:0] open_beats;

      assign here = e2_valid & (e2_rec == s);
      assign closes = (e2_quarter == 2'd3);

      // level-2 beats since the last closing one, up to three
      always @(posedge clk) begin
        if (!rst_n) begin
          open_beats <= 2'd0;
        end else if (here) begin
          open_beats <= closes ? 2'd0 : (open_beats == 2'd3) ? 2'd3 : open_beats + 2'd1;
        end
      end

      always @* begin
        if (rst_n) begin
          three_before_close: `FV_WINDOW (!(here && closes) || open_beats == 2'd3);
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_e2_window u_fv_e2_window (
  .clk        (clk_core),
  .rst_n      (core_rst_n),
  .e2_valid   (e2_valid),
  .e2_rec     (e2_rec),
  .e2_quarter (e2_quarter)
);
