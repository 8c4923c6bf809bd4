// No staging SRAM gets three words in one cycle: stage_write's put_three
// (level-1, level-2 and shared-lane words closing together) is never true, so
// its branch in the write queue's tail update cannot be reached. Asserted by
// proof put_three; sw_room and sw_count assume the same on the nets into
// stage_write (sw_queue.sv).
module fv_put_three (
  input clk,
  input rst_n,
  input put_three_0,
  input put_three_1
);

  always @* begin
    if (rst_n) begin
      no_put_three_0: assert (!put_three_0);
      no_put_three_1: assert (!put_three_1);
    end
  end
endmodule

bind mipgen_stage_write fv_put_three u_fv_put_three (
  .clk         (clk),
  .rst_n       (rst_n),
  .put_three_0 (g_sram[0].put_three),
  .put_three_1 (g_sram[1].put_three)
);
