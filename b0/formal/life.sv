// Life of a tile record, bound into the top, on the nets between the units.
//
// Each of the two records r goes round
//   FREE -ADM-> IN -L5-> XT -XE-> Q -EE-> SW -TD-> DR -REL-> FREE
// with the events
//   ADM  tile_in hands the first beat of a tile on r to unpack  (beat_valid & beat_first)
//   L5   reduce hands the tile's level-5 sum to crosstile       (l5_valid)
//   XE   crosstile sends the tile's end-of-tile marker          (xt_end)
//   EE   the marker leaves the shared encode lane               (es_end)
//   TD   stage_write reports the tile's words done              (tile_done)
//   REL  drain releases the staging SRAM and the record         (rec_release)
// and a core reset takes both records to FREE.
//
// Each unit's guarantee is that it raises its event only in the phase before
// it (G_ADM ... G_REL; G_XV: crosstile emits a cross-tile texel of r only
// while r is in XT; G_RD: drain reads the staging SRAM of r only while r is in DR;
// G_LV: reduce sends level-3 to level-5 sums of r only while r is in IN). A proof defines PROVE_<G> for the guarantees of the units
// it keeps; the units it cuts out (cutpoint: their outputs are free in every
// cycle) are held to theirs by assumptions, each of which another proof asserts.
// The beats that reach reduce (G_STREAM, from tile_in through lane_sum) belong
// to a record in IN, come in index order from 0 within a tile, one tile at a
// time, and a tile ends at its last beat.
// G_XT_EARLY (proof xt_early) is a property of the states, not of an event: it is
// assumed only by the proofs that come after xt_early (ASSUME_XT_EARLY).
// Every event is a register output, so a guarantee in a cycle depends on the
// others only in earlier cycles, and the proofs compose by induction on time.
// The core is reset in the first cycle (env.sv); everything is checked and
// assumed in the cycles with the core reset high.

`ifdef PROVE_ADM
  `define FV_ADM assert
`else
  `define FV_ADM assume
`endif
`ifdef PROVE_L5
  `define FV_L5 assert
`else
  `define FV_L5 assume
`endif
`ifdef PROVE_XE
  `define FV_XE assert
`else
  `define FV_XE assume
`endif
`ifdef PROVE_XV
  `define FV_XV assert
`else
  `define FV_XV assume
`endif
`ifdef PROVE_EE
  `define FV_EE assert
`else
  `define FV_EE assume
`endif
`ifdef PROVE_TD
  `define FV_TD assert
`else
  `define FV_TD assume
`endif
`ifdef PROVE_REL
  `define FV_REL assert
`else
  `define FV_REL assume
`endif
`ifdef PROVE_LV
  `define FV_LV assert
`else
  `define FV_LV assume
`endif
`ifdef PROVE_RD
  `define FV_RD assert
`else
  `define FV_RD assume
`endif
`ifdef PROVE_STREAM
  `define FV_STREAM assert
`else
  `define FV_STREAM assume
`endif
`ifdef PROVE_XT_EARLY
  `define FV_XT_EARLY assert
`elsif ASSUME_XT_EARLY
  `define FV_XT_EARLY assume
`else
  `define FV_XT_EARLY if (0) assert
`endif

module fv_life (
  input       clk,
  input       rst_n,
  input       beat_valid,
  input       beat_first,
  input       beat_rec,
  input       l3_valid,
  input       l3_rec,
  input       l4_valid,
  input       l4_rec,
  input       l5_valid,
  input       l5_rec,
  input       xt_valid,
  input       xt_rec,
  input       xt_end,
  input       xt_end_rec,
  input       es_end,
  input       es_end_rec,
  input [1:0] tile_done,
  input [1:0] rec_release,
  input [1:0] rd_ce,
  input       sum_valid,
  input       sum_rec,
  input [6:0] sum_index,
  input       sum_first,
  input       sum_last
);
  localparam [2:0] FREE = 3'd0, IN = 3'd1, XT = 3'd2, Q = 3'd3, SW = 3'd4, DR = 3'd5;

  wire      live;

  wire [1:0] adm;
  wire [1:0] l5;
  wire [1:0] xv;
  wire [1:0] xe;
  wire [1:0] ee;
  wire [1:0] td;
  wire [1:0] rel;

  reg [1:0] open;
  reg [13:0] next_index;
  wire [1:0] sb;

  genvar r;


  assign live = rst_n;

  // the records with a tile in progress at reduce's input
  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 2'b00;
    end else begin
      if (sb[0]) open[0] <= ~sum_last;
      if (sb[1]) open[1] <= ~sum_last;
    end
  end

  // the next index of the tile in progress on each record at reduce's input
  always @(posedge clk) begin
    if (sb[0]) next_index[6:0] <= sum_index + 7'd1;
    if (sb[1]) next_index[13:7] <= sum_index + 7'd1;
  end

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_rec
      assign adm[r] = beat_valid & beat_first & (beat_rec == r);
      assign l5[r]  = l5_valid & (l5_rec == r);
      assign xv[r]  = xt_valid & (xt_rec == r);
      assign xe[r]  = xt_end & (xt_end_rec == r);
      assign ee[r]  = es_end & (es_end_rec == r);
      assign td[r]  = tile_done[r];
      assign rel[r] = rec_release[r];
      assign sb[r]  = sum_valid & (sum_rec == r);

      reg [2:0] phase;

      always @(posedge clk) begin
        if (!rst_n) begin
          phase <= FREE;
        end else if (adm[r]) begin
          phase <= IN;
        end else if (l5[r]) begin
          phase <= XT;
        end else if (xe[r]) begin
          phase <= Q;
        end else if (ee[r]) begin
          phase <= SW;
        end else if (td[r]) begin
          phase <= DR;
        end else if (rel[r]) begin
          phase <= FREE;
        end
      end

      always @* begin
        if (live) begin
          g_adm: `FV_ADM (!adm[r] || phase == FREE);
          g_l5:  `FV_L5  (!l5[r]  || phase == IN);
          g_lv:  `FV_LV  (!((l3_valid && l3_rec == r) || (l4_valid && l4_rec == r) || l5[r]) || phase == IN);
          g_xv:  `FV_XV  (!xv[r]  || phase == XT);
          g_xe:  `FV_XE  (!xe[r]  || phase == XT);
          g_ee:  `FV_EE  (!ee[r]  || phase == Q);
          g_td:  `FV_TD  (!td[r]  || phase == SW);
          g_rel: `FV_REL (!rel[r] || phase == DR);
          g_rd:  `FV_RD  (!rd_ce[r] || phase == DR);
          g_sum_phase: `FV_STREAM (!sb[r] || phase == IN);
          g_sum_first: `FV_STREAM (!sb[r] || (sum_first == (sum_index == 7'd0)));
          g_sum_open:  `FV_STREAM (!sb[r] || sum_first == !open[r]);
          g_sum_next:  `FV_STREAM (!sb[r] || sum_first || sum_index == next_index[r * 7 +: 7]);
          g_sum_alone: `FV_STREAM (!sb[r] || !open[1 - r]);
          // crosstile holds r (pending or in its cascade) only while the tile after r's,
          // on the other record, is in its first rows at reduce: none of its level-3
          // to level-5 sums (rows 7 and on, index 28 and on) meets r's cross-tile texels
          g_xt_early:  `FV_XT_EARLY (!(phase == XT && open[1 - r] && next_index[(1 - r) * 7 +: 7] >= 7'd24));
        end
        if (rst_n) begin
          g_phase: assert (phase <= DR);
        end
      end
    end
  endgenerate
endmodule

bind mipgen fv_life u_fv_life (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .beat_valid  (beat_valid),
  .beat_first  (beat_first),
  .beat_rec    (beat_rec),
  .l3_valid    (l3_valid),
  .l3_rec      (l3_rec),
  .l4_valid    (l4_valid),
  .l4_rec      (l4_rec),
  .l5_valid    (l5_valid),
  .l5_rec      (l5_rec),
  .xt_valid    (xt_valid),
  .xt_rec      (xt_rec),
  .xt_end      (xt_end),
  .xt_end_rec  (xt_end_rec),
  .es_end      (es_end),
  .es_end_rec  (es_end_rec),
  .tile_done   (tile_done),
  .rec_release (rec_release),
  .rd_ce       (rd_ce),
  .sum_valid   (sum_valid),
  .sum_rec     (sum_rec),
  .sum_index   (sum_index),
  .sum_first   (sum_first),
  .sum_last    (sum_last)
);
