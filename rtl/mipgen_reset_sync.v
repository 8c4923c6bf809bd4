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

  // scan mode hands every reset to the port. The bypass is built from library
  // cells that synthesis keeps: written as logic, it was merged with the
  // synchronizer into one gate in which the port still reached the registers
  // with scan_mode held at 0, so that case analysis could not cut the port's
  // path in functional mode.
  wire scan_mode_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_bypass_sync (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (scan_mode_n),
    .B2 (reset_stage2_n),
    .Y  (rst_sync_n)
  );

  // delayed reset for the synchronous resets
  always @(posedge clk) begin
    delay_stage1_n <= rst_sync_n;
    delay_stage2_n <= delay_stage1_n;
  end

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_bypass_delay (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (scan_mode_n),
    .B2 (delay_stage2_n),
    .Y  (rst_n)
  );

endmodule
