module mipgen_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  input  wire scan_mode,
  output wire rst_sync_n,
  output wire rst_n
);

  reg reset_stage1_n;
  reg reset_stage2_n;
  reg delay_stage1_n;
  reg delay_stage2_n;

  // asynchronous assertion, synchronous release
  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_stage1_n <= 1'b0;
      reset_stage2_n <= 1'b0;
    end else begin
      reset_stage1_n <= 1'b1;
      reset_stage2_n <= reset_stage1_n;
    end
  end

  // scan mode hands every reset to the port
  assign rst_sync_n = scan_mode ? rst_async_n : reset_stage2_n;

  // delayed reset for the synchronous resets
  always @(posedge clk) begin
    delay_stage1_n <= rst_sync_n;
    delay_stage2_n <= delay_stage1_n;
  end

  assign rst_n = scan_mode ? rst_async_n : delay_stage2_n;

endmodule
