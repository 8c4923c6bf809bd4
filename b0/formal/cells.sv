// Models for the formal proofs of the kit cells that the B0 RTL instantiates,
// and the staging and partial-sum macros with free read data: the proofs are
// about control, which no read data reaches, so any read data is allowed.

module INVx1_ASAP7_75t_L (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule

// read data left undriven: free in every cycle
module fakeram7_64x256 (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule
