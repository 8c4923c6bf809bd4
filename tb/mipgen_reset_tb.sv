// control outputs of the gate-level netlist through reset, from an all-X start
module mipgen_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.889;
  localparam real APB_PERIOD = 5.0;
  localparam int RESET_APB_CYCLES = 20;
  localparam int CHECK_CORE_CYCLES = 512;

  `include "mipgen_ports.svh"

  bit running = 1'b1;
  bit checking = 1'b0;
  int samples = 0;
  int ready_edges = 0;

  // both clocks free-running, pclk started off the clk_core grid
  initial begin
    clk_core = 1'b0;
    while (running) begin
      #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    while (running) begin
      #(APB_PERIOD / 2) pclk = ~pclk;
    end
  end

  // sampled on the falling edge of each clock, away from the rising edges
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check_control($sformatf("%0.3f ns, clk_core", $realtime));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      check_control($sformatf("%0.3f ns, pclk", $realtime));
    end
  end

  always @(posedge tile_tready) begin
    if (checking) ready_edges++;
  end

  initial begin
    // functional mode, both resets asserted, no traffic
    rst_core_n = 1'b0;
    presetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_tvalid = 1'b0;
    tile_tlast = 1'b0;
    tile_tdata = '0;
    tile_tuser = '0;
    mip_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // the ports are gated by the synchronizers, so they are checked through the
    // second half of the reset as well
    #(RESET_APB_CYCLES * APB_PERIOD / 2);
    checking = 1'b1;
    #(RESET_APB_CYCLES * APB_PERIOD / 2);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    #(CHECK_CORE_CYCLES * CORE_PERIOD);
    checking = 1'b0;
    running = 1'b0;

    $display("checked outputs: %s", CONTROL_OUTPUTS);
    $display("%0d samples over %0.1f ns of reset and %0d clk_core cycles after release",
             samples, RESET_APB_CYCLES * APB_PERIOD / 2, CHECK_CORE_CYCLES);
    $display("tile_tready rose %0d times after release, and is %b at the end", ready_edges, tile_tready);
    foreach (unknown_samples[name])
      $display("%s: X or Z in %0d samples", name, unknown_samples[name]);
    if (samples == 0)
      $error("reset outputs: no sample taken");
    else if (control_faults)
      $error("reset outputs: %0d X or Z samples", control_faults);
    else
      $display("reset outputs: PASSED");
    $finish;
  end

endmodule
