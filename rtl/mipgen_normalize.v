module mipgen_normalize #(
  parameter SUM_WIDTH = 18,
  parameter LEVEL = 1
) (
  // the sum bits below 2k-1 never reach the result, and a fixed LEVEL leaves level unread
  /* verilator lint_off UNUSEDSIGNAL */
  input wire [SUM_WIDTH-1:0] sum,
  input wire [3:0] level,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [16:0] shifted
);

// the normalized value (sum + 2^(2k-1)) >> 2k equals shifted[16:1] + shifted[0] with
// shifted = sum >> (2k-1). the lane adds the rounding bit later, so this step is wiring or a mux.
generate
  if (LEVEL == 0) begin : g_variable
    always @* begin
      case (level)
        4'd7: shifted = sum[13 +: 17];
        4'd8: shifted = sum[15 +: 17];
        4'd9: shifted = sum[17 +: 17];
        4'd10: shifted = sum[19 +: 17];
        4'd11: shifted = sum[21 +: 17];
        default: shifted = sum[11 +: 17];
      endcase
    end
  end
  else begin : g_fixed
    always @* begin
      shifted = sum[2 * LEVEL - 1 +: 17];
    end
  end
endgenerate

endmodule
