// shift through every scan chain of the gate-level netlist
module mipgen_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;

  `include "scan_chains.svh"
  `include "mipgen_ports.svh"

  function automatic int longest_chain();
    int length = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // an alternating flush that fills the longest chain, then a pseudo-random
  // pattern of the same length, then enough cycles to bring both out
  localparam int LONGEST = longest_chain();
  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = 2 * FLUSH + LONGEST + 1;

  bit sent [CHAINS][CYCLES];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain, int cycle);
    if (cycle < FLUSH)
      return cycle[0];
    // xorshift32, a different start on each chain
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  // scan_out after a number of shift edges: X until the chain is full, then the
  // bit sent that many edges earlier, inverted when the chain inverts
  task automatic check_output(int chain, int edges);
    logic out = scan_out[chain];
    int length = CHAIN_LENGTH[chain];
    logic expected;
    if (first_known[chain] < 0 && !$isunknown(out))
      first_known[chain] = edges;
    if (edges < length)
      return;
    expected = sent[chain][edges - length] ^ CHAIN_INVERTS[chain];
    compared[chain]++;
    if (out !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges, out, expected);
    end
  endtask

  initial begin
    automatic int failed = 0;

    // shift mode
    clk_core = 1'b0;
    pclk = 1'b0;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    tile_tvalid = 1'b0;
    tile_tlast = 1'b0;
    tile_tdata = '0;
    tile_tuser = '0;
    mip_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      lfsr[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle);
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2);
      clk_core = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      pclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string verdict = "ok";
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] || compared[chain] < 2 * FLUSH) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %2d: %4d flops, scan_out known after %4d edges, %s, %0d of %0d bits wrong  %s",
               chain, CHAIN_LENGTH[chain], first_known[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
               mismatches[chain], compared[chain], verdict);
    end
    if (failed)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: PASSED, %0d chains", CHAINS);
    $finish;
  end

endmodule
