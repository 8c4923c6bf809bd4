// B0's assertion on each staging write queue (four words, one written to the SRAM
// a cycle, none while drain reads that SRAM) never fails. In two steps, as for the
// shared encode queue (queue_fill.sv):
//
// sw_room (fv_sw_room, bound into the top): the words that close on each staging
// SRAM (level 1, level 2, shared lane), fed into a counter that loses one a cycle
// while it is not zero and drain does not read that SRAM, never need more than
// four places (room). Proved on reduce and encode with the shared queue, stage_write
// and drain cut out, from the lane's properties es_count, es_source and es_drained
// and the records' life (drain reads the SRAM of r only in DR, G_RD).
//
// sw_count: stage_write alone, with that room on its inputs assumed and no three
// words in one cycle (put_three's property, on the same nets), keeps the RTL's own
// assertion, which must hold.
`ifdef PROVE_SW_ROOM
  `define FV_SW_ROOM assert
`else
  `define FV_SW_ROOM assume
`endif

module fv_sw_closes (
  input       e1_valid,
  input       e1_rec,
  input [1:0] e1_quarter,
  input       e2_valid,
  input       e2_rec,
  input [1:0] e2_quarter,
  input       es_valid,
  input       es_rec,
  input [3:0] es_level,
  input [1:0] es_col,
  output [1:0] put_e1,
  output [1:0] put_e2,
  output [1:0] put_es
);
  wire es_closes;

  // as stage_write closes a word, for staging SRAM s = the record
  assign es_closes = (es_level == 4'd3) ? (es_col == 2'd3) : (es_level == 4'd4) ? es_col[0] : 1'b1;
  assign put_e1 = {e1_valid & e1_rec, e1_valid & ~e1_rec} & {2{e1_quarter[0]}};
  assign put_e2 = {e2_valid & e2_rec, e2_valid & ~e2_rec} & {2{e2_quarter == 2'd3}};
  assign put_es = {es_valid & es_rec, es_valid & ~es_rec} & {2{es_closes}};
endmodule

module fv_sw_room (
  input       clk,
  input       rst_n,
  input       e1_valid,
  input       e1_rec,
  input [1:0] e1_quarter,
  input       e2_valid,
  input       e2_rec,
  input [1:0] e2_quarter,
  input       es_valid,
  input       es_rec,
  input [3:0] es_level,
  input [1:0] es_col,
  input [1:0] rd_ce
);
  wire [1:0] put_e1;
  wire [1:0] put_e2;
  wire [1:0] put_es;

  fv_sw_closes u_closes (
    .e1_valid (e1_valid), .e1_rec (e1_rec), .e1_quarter (e1_quarter),
    .e2_valid (e2_valid), .e2_rec (e2_rec), .e2_quarter (e2_quarter),
    .es_valid (es_valid), .es_rec (es_rec), .es_level (es_level), .es_col (es_col),
    .put_e1 (put_e1), .put_e2 (put_e2), .put_es (put_es)
  );

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_side
      reg  [2:0] held;
      wire [1:0] puts;
      wire       pop;
      wire [3:0] after;

      assign puts = {1'b0, put_e1[s]} + {1'b0, put_e2[s]} + {1'b0, put_es[s]};
      assign pop = (held != 3'd0) & ~rd_ce[s];
      assign after = {1'b0, held} + {2'b00, puts} - {3'b000, pop};

      always @(posedge clk) begin
        if (!rst_n) begin
          held <= 3'd0;
        end else begin
          held <= (after > 4'd4) ? 3'd4 : after[2:0];
        end
      end

      always @* begin
        if (rst_n) begin
          // put_three's property, on the same nets (proof put_three)
          no_three: assume (!(put_e1[s] && put_e2[s] && put_es[s]));
          room: `FV_SW_ROOM (after <= 4'd4);
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_sw_room u_fv_sw_room (
  .clk        (clk_core),
  .rst_n      (core_rst_n),
  .e1_valid   (e1_valid),
  .e1_rec     (e1_rec),
  .e1_quarter (e1_quarter),
  .e2_valid   (e2_valid),
  .e2_rec     (e2_rec),
  .e2_quarter (e2_quarter),
  .es_valid   (es_valid),
  .es_rec     (es_rec),
  .es_level   (es_level),
  .es_col     (es_col),
  .rd_ce      (rd_ce)
);
