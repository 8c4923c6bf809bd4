module mipgen_stage_write (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             e1_valid,
  input  wire             e1_rec,
  input  wire [3:0]       e1_row,
  input  wire [1:0]       e1_quarter,
  input  wire [4*32-1:0]  e1_texel,

  input  wire             e2_valid,
  input  wire             e2_rec,
  input  wire [2:0]       e2_row,
  input  wire [1:0]       e2_quarter,
  input  wire [2*32-1:0]  e2_texel,

  input  wire             es_valid,
  input  wire             es_rec,
  input  wire [3:0]       es_level,
  input  wire [1:0]       es_row,
  input  wire [1:0]       es_col,
  input  wire [31:0]      es_texel,
  input  wire             es_end,
  input  wire             es_end_rec,

  input  wire [1:0]       rd_ce,
  input  wire [5:0]       rd_addr,
  output wire [2*256-1:0] rd_data,

  output wire [1:0]       tile_done,
  output wire [2*53-1:0]  words_done
);

  wire [5:0]       e1_addr;
  wire             e1_closes;
  wire [5:0]       e2_addr;
  wire             e2_closes;
  reg  [5:0]       es_addr;
  reg              es_closes;
  wire             es_level3;
  wire             es_level4;

  wire [1:0]       sram_ce;
  wire [1:0]       sram_we;
  wire [2*6-1:0]   sram_addr;
  wire [2*256-1:0] sram_wd;

  genvar s;
  genvar k;

  // word address and closing texel of each stream
  assign e1_addr = {1'b0, e1_row, e1_quarter[1]};
  assign e1_closes = e1_quarter[0];
  assign e2_addr = {3'b100, e2_row};
  assign e2_closes = (e2_quarter == 2'd3);
  assign es_level3 = (es_level == 4'd3);
  assign es_level4 = (es_level == 4'd4);

  always @(*) begin
    if (es_level3) begin
      es_addr = {4'b1010, es_row};
      es_closes = (es_col == 2'd3);
    end else if (es_level4) begin
      es_addr = {5'b10110, es_row[0]};
      es_closes = es_col[0];
    end else begin
      es_addr = {2'b00, es_level} + 6'd41;
      es_closes = 1'b1;
    end
  end

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_sram
      localparam [0:0] SIDE = s;

      wire             e1_here;
      wire             e2_here;
      wire             es_here;
      wire             put_e1;
      wire             put_e2;
      wire             put_es;

      reg  [127:0]     l1_low_q;
      reg  [191:0]     l2_low_q;
      reg  [95:0]      l3_low_q;
      reg  [31:0]      l4_low_q;
      wire             l1_enable;
      wire             l2_enable;
      wire             l3_enable;
      wire             l4_enable;
      wire             l1_clk;
      wire             l2_clk;
      wire             l3_clk;
      wire             l4_clk;

      wire [261:0]     word_e1;
      wire [261:0]     word_e2;
      reg  [255:0]     es_data;
      wire [261:0]     word_es;

      reg  [2:0]       head_q;
      reg  [2:0]       tail_q;
      wire [2:0]       tail_1;
      wire [2:0]       tail_2;
      wire [2:0]       tail_3;
      wire             put_two;
      wire             put_three;
      wire             put_odd;
      wire [1:0]       pos_e1;
      wire [1:0]       pos_e2;
      wire [1:0]       pos_es;
      wire             empty;
      wire             pop;
      wire [261:0]     entry [0:3];
      wire [261:0]     head;

      reg              ce_q;
      reg              we_q;
      reg  [5:0]       addr_q;
      reg  [255:0]     wd_q;
      wire             wd_clk;

      reg  [52:0]      mask_q;
      wire [52:0]      mask_set;
      wire             mask_enable;
      wire             mask_clk;

      reg              end_seen_q;
      reg              done_q;
      wire             end_here;

      assign e1_here = e1_valid & (e1_rec == SIDE);
      assign e2_here = e2_valid & (e2_rec == SIDE);
      assign es_here = es_valid & (es_rec == SIDE);
      assign put_e1 = e1_here & e1_closes;
      assign put_e2 = e2_here & e2_closes;
      assign put_es = es_here & es_closes;

      // assembly context: the texels that precede the closing one
      assign l1_enable = e1_here & ~e1_closes;
      assign l2_enable = e2_here & ~e2_closes;
      assign l3_enable = es_here & es_level3 & ~es_closes;
      assign l4_enable = es_here & es_level4 & ~es_closes;

      mipgen_clock_gate u_cg_l1 (
        .clk         (clk),
        .enable      (l1_enable),
        .test_enable (scan_en),
        .gclk        (l1_clk)
      );

      mipgen_clock_gate u_cg_l2 (
        .clk         (clk),
        .enable      (l2_enable),
        .test_enable (scan_en),
        .gclk        (l2_clk)
      );

      mipgen_clock_gate u_cg_l3 (
        .clk         (clk),
        .enable      (l3_enable),
        .test_enable (scan_en),
        .gclk        (l3_clk)
      );

      mipgen_clock_gate u_cg_l4 (
        .clk         (clk),
        .enable      (l4_enable),
        .test_enable (scan_en),
        .gclk        (l4_clk)
      );

      always @(posedge l1_clk) begin
        l1_low_q <= e1_texel;
      end

      // rows arrive in column order, so the low texels shift in from the top
      always @(posedge l2_clk) begin
        l2_low_q <= {e2_texel, l2_low_q[191:64]};
      end

      always @(posedge l3_clk) begin
        l3_low_q <= {es_texel, l3_low_q[95:32]};
      end

      always @(posedge l4_clk) begin
        l4_low_q <= es_texel;
      end

      // completed words
      assign word_e1 = {e1_addr, e1_texel, l1_low_q};
      assign word_e2 = {e2_addr, e2_texel, l2_low_q};

      always @(*) begin
        if (es_level3) begin
          es_data = {128'd0, es_texel, l3_low_q};
        end else if (es_level4) begin
          es_data = {192'd0, es_texel, l4_low_q};
        end else begin
          es_data = {224'd0, es_texel};
        end
      end

      assign word_es = {es_addr, es_data};

      // write queue, one word out a cycle; e1, e2 and es can each close a
      // word in the last cycle of row 4j+3, after which only es closes words
      // for five cycles, one a cycle at most, so no more than three wait
      assign tail_1 = tail_q + 3'd1;
      assign tail_2 = tail_q + 3'd2;
      assign tail_3 = tail_q + 3'd3;
      assign put_two = (put_e1 & put_e2) | (put_e1 & put_es) | (put_e2 & put_es);
      assign put_three = put_e1 & put_e2 & put_es;
      assign put_odd = put_e1 ^ put_e2 ^ put_es;
      assign pos_e1 = tail_q[1:0];
      assign pos_e2 = put_e1 ? tail_1[1:0] : tail_q[1:0];
      assign pos_es = (put_e1 & put_e2) ? tail_2[1:0] : (put_e1 | put_e2) ? tail_1[1:0] : tail_q[1:0];
      assign empty = (head_q == tail_q);
      assign pop = ~empty & ~rd_ce[s];

      for (k = 0; k < 4; k = k + 1) begin : g_entry
        localparam [1:0] SLOT = k;

        reg  [261:0] entry_q;
        wire         load_e1;
        wire         load_e2;
        wire         load_es;
        wire         entry_clk;

        assign load_e1 = put_e1 & (pos_e1 == SLOT);
        assign load_e2 = put_e2 & (pos_e2 == SLOT);
        assign load_es = put_es & (pos_es == SLOT);

        mipgen_clock_gate u_cg_entry (
          .clk         (clk),
          .enable      (load_e1 | load_e2 | load_es),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_q <= ({262{load_e1}} & word_e1) | ({262{load_e2}} & word_e2) | ({262{load_es}} & word_es);
        end

        assign entry[k] = entry_q;
      end

      assign head = entry[head_q[1:0]];

      always @(posedge clk) begin
        if (!rst_n) begin
          head_q <= 3'd0;
          tail_q <= 3'd0;
        end else begin
          if (pop) begin
            head_q <= head_q + 3'd1;
          end
          if (put_three) begin
            tail_q <= tail_3;
          end else if (put_two) begin
            tail_q <= tail_2;
          end else if (put_odd) begin
            tail_q <= tail_1;
          end
        end
      end

      // macro inputs; a drain read takes the port, the queue waits
      always @(posedge clk) begin
        if (!rst_n) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= pop | rd_ce[s];
          we_q <= pop;
        end
      end

      always @(posedge clk) begin
        addr_q <= pop ? head[261:256] : rd_addr;
      end

      mipgen_clock_gate u_cg_wd (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gclk        (wd_clk)
      );

      always @(posedge wd_clk) begin
        wd_q <= head[255:0];
      end

      assign sram_ce[s] = ce_q;
      assign sram_we[s] = we_q;
      assign sram_addr[s*6 +: 6] = addr_q;
      assign sram_wd[s*256 +: 256] = wd_q;

      // words written for the tile, handed to drain with tile_done
      assign mask_set = {52'd0, pop} << head[261:256];
      assign mask_enable = pop | done_q | ~rst_n;

      mipgen_clock_gate u_cg_mask (
        .clk         (clk),
        .enable      (mask_enable),
        .test_enable (scan_en),
        .gclk        (mask_clk)
      );

      always @(posedge mask_clk) begin
        if (!rst_n || done_q) begin
          mask_q <= 53'd0;
        end else begin
          mask_q <= mask_q | mask_set;
        end
      end

      // tile end: marker seen and queue empty
      assign end_here = es_end & (es_end_rec == SIDE);

      always @(posedge clk) begin
        if (!rst_n) begin
          end_seen_q <= 1'b0;
          done_q <= 1'b0;
        end else begin
          end_seen_q <= end_here | (end_seen_q & ~empty);
          done_q <= end_seen_q & empty;
        end
      end

      assign tile_done[s] = done_q;
      assign words_done[s*53 +: 53] = mask_q;
    end
  endgenerate

  // staging macros
  mipgen_sram_stage u_stage_0 (
    .clk     (clk),
    .ce_in   (sram_ce[0]),
    .we_in   (sram_we[0]),
    .addr_in (sram_addr[5:0]),
    .wd_in   (sram_wd[255:0]),
    .rd_out  (rd_data[255:0])
  );

  mipgen_sram_stage u_stage_1 (
    .clk     (clk),
    .ce_in   (sram_ce[1]),
    .we_in   (sram_we[1]),
    .addr_in (sram_addr[11:6]),
    .wd_in   (sram_wd[511:256]),
    .rd_out  (rd_data[511:256])
  );

endmodule
