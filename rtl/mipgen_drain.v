module mipgen_drain (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire [1:0]       tile_done,
  input  wire [2*53-1:0]  words_done,

  input  wire [2*3-1:0]   rec_target,
  input  wire [2*6-1:0]   rec_x,
  input  wire [2*6-1:0]   rec_y,
  input  wire [1:0]       rec_enable,
  input  wire [2*4-1:0]   rec_last_level,
  input  wire [1:0]       rec_error,
  output wire [1:0]       rec_release,

  output wire [1:0]       rd_ce,
  output wire [5:0]       rd_addr,
  input  wire [2*256-1:0] rd_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [255:0]     out_data,
  output wire [31:0]      out_keep,
  output wire [26:0]      out_user,
  output wire             out_last
);

  reg  [2*3-1:0]  target_q;
  reg  [2*6-1:0]  x_q;
  reg  [2*6-1:0]  y_q;
  reg  [2*12-1:0] allow_q;
  wire [2*12-1:0] allow;
  wire [2*53-1:0] send;
  wire [1:0]      release_now;

  reg  [1:0]      pend_q;
  reg             cur_q;
  reg  [52:0]     pmask0_q;
  reg  [52:0]     pmask1_q;
  wire [1:0]      pmask_enable;
  wire [1:0]      pmask_clk;
  wire [52:0]     cur_mask;
  wire [52:0]     below0;
  wire [52:0]     below1;
  wire [52:0]     below2;
  wire [52:0]     below3;
  wire [52:0]     below4;
  wire [52:0]     below5;
  wire [52:0]     below6;
  wire [52:0]     first;
  wire [52:0]     rest;
  wire            is_last;
  reg  [5:0]      first_addr;
  wire            issue;
  wire [1:0]      issue_here;
  wire [1:0]      finish_here;
  reg  [2:0]      credit_q;

  reg             p1_valid_q;
  reg             p1_sram_q;
  reg             p1_last_q;
  reg  [5:0]      p1_word_q;
  reg             p2_valid_q;
  reg             p2_sram_q;
  reg             p2_last_q;
  reg  [5:0]      p2_word_q;
  reg             land_valid_q;
  reg             land_sram_q;
  reg             land_last_q;
  reg  [5:0]      land_word_q;
  reg  [255:0]    land0_q;
  reg  [255:0]    land1_q;
  wire [1:0]      land_enable;
  wire [1:0]      land_clk;
  wire [263:0]    land_entry;

  reg  [1:0]      fifo_head_q;
  reg  [1:0]      fifo_tail_q;
  reg  [2:0]      fifo_count_q;
  wire            fifo_empty;
  wire            push;
  wire            pop;
  wire            take;
  wire [263:0]    fifo_entry [0:3];
  wire [263:0]    beat;

  wire            beat_sram;
  wire [5:0]      beat_word;
  wire [2:0]      beat_target;
  wire [5:0]      beat_x;
  wire [5:0]      beat_y;
  reg  [3:0]      beat_level;
  reg  [9:0]      texel_x;
  reg  [9:0]      texel_y;
  reg  [7:0]      texel_keep;

  reg  [1:0]      release_q;

  genvar s;
  genvar k;
  genvar t;
  integer i;

  // record copies, one cycle behind; a record is stable from admission to
  // release, so the copy is exact whenever drain reads it, and the long
  // wires from the west edge end in flops
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_record
      for (t = 1; t <= 11; t = t + 1) begin : g_level
        assign allow[s*12 + t] = (rec_last_level[s*4 +: 4] >= t);
      end
      assign allow[s*12] = rec_enable[s] & ~rec_error[s];
    end
  endgenerate

  always @(posedge clk) begin
    target_q <= rec_target;
    x_q <= rec_x;
    y_q <= rec_y;
    allow_q <= allow;
  end

  // words to send: written, enabled and within the record's last level
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_select
      wire [11:0] ok;
      wire [52:0] word_ok;

      assign ok = allow_q[s*12 +: 12];
      assign word_ok = {ok[11:6], ok[5], {2{ok[4]}}, {4{ok[3]}}, {8{ok[2]}}, {32{ok[1]}}};
      assign send[s*53 +: 53] = words_done[s*53 +: 53] & word_ok & {53{ok[0]}};
      assign release_now[s] = tile_done[s] & ~(|send[s*53 +: 53]);
    end
  endgenerate

  // next word of the tile in drain, lowest address first
  assign cur_mask = cur_q ? pmask1_q : pmask0_q;
  assign below0 = {cur_mask[51:0], 1'b0};
  assign below1 = below0 | {below0[51:0], 1'b0};
  assign below2 = below1 | {below1[50:0], 2'b0};
  assign below3 = below2 | {below2[48:0], 4'b0};
  assign below4 = below3 | {below3[44:0], 8'b0};
  assign below5 = below4 | {below4[36:0], 16'b0};
  assign below6 = below5 | {below5[20:0], 32'b0};
  assign first = cur_mask & ~below6;
  assign rest = cur_mask & below6;
  assign is_last = ~(|rest);

  always @(*) begin
    first_addr = 6'd0;
    for (i = 0; i < 53; i = i + 1) begin
      if (first[i]) begin
        first_addr = first_addr | i[5:0];
      end
    end
  end

  // four credits cover the read latency: request, macro, landing, hand-off
  assign issue = pend_q[cur_q] & ~credit_q[2];
  assign issue_here[0] = issue & ~cur_q;
  assign issue_here[1] = issue & cur_q;
  assign finish_here = issue_here & {2{is_last}};

  assign rd_ce = issue_here;
  assign rd_addr = first_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_q <= 2'b00;
      cur_q <= 1'b0;
      credit_q <= 3'd0;
    end else begin
      pend_q <= (pend_q & ~finish_here) | (tile_done & ~release_now);
      if (issue & is_last) begin
        cur_q <= ~cur_q;
      end else if (~pend_q[cur_q] & pend_q[~cur_q]) begin
        cur_q <= ~cur_q;
      end
      credit_q <= credit_q + {2'b00, issue} - {2'b00, take};
    end
  end

  assign pmask_enable = tile_done | issue_here;

  mipgen_clock_gate u_cg_pmask0 (
    .clk         (clk),
    .enable      (pmask_enable[0]),
    .test_enable (scan_en),
    .gclk        (pmask_clk[0])
  );

  mipgen_clock_gate u_cg_pmask1 (
    .clk         (clk),
    .enable      (pmask_enable[1]),
    .test_enable (scan_en),
    .gclk        (pmask_clk[1])
  );

  always @(posedge pmask_clk[0]) begin
    pmask0_q <= tile_done[0] ? send[52:0] : rest;
  end

  always @(posedge pmask_clk[1]) begin
    pmask1_q <= tile_done[1] ? send[105:53] : rest;
  end

  // read pipeline: staging port register, macro, landing register
  always @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      land_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= issue;
      p2_valid_q <= p1_valid_q;
      land_valid_q <= p2_valid_q;
    end
  end

  always @(posedge clk) begin
    p1_sram_q <= cur_q;
    p1_last_q <= is_last;
    p1_word_q <= first_addr;
    p2_sram_q <= p1_sram_q;
    p2_last_q <= p1_last_q;
    p2_word_q <= p1_word_q;
    land_sram_q <= p2_sram_q;
    land_last_q <= p2_last_q;
    land_word_q <= p2_word_q;
  end

  assign land_enable[0] = p2_valid_q & ~p2_sram_q;
  assign land_enable[1] = p2_valid_q & p2_sram_q;

  mipgen_clock_gate u_cg_land0 (
    .clk         (clk),
    .enable      (land_enable[0]),
    .test_enable (scan_en),
    .gclk        (land_clk[0])
  );

  mipgen_clock_gate u_cg_land1 (
    .clk         (clk),
    .enable      (land_enable[1]),
    .test_enable (scan_en),
    .gclk        (land_clk[1])
  );

  always @(posedge land_clk[0]) begin
    land0_q <= rd_data[255:0];
  end

  always @(posedge land_clk[1]) begin
    land1_q <= rd_data[511:256];
  end

  assign land_entry = {land_sram_q, land_last_q, land_word_q, land_sram_q ? land1_q : land0_q};

  // output queue, bypassed while empty
  assign fifo_empty = (fifo_count_q == 3'd0);
  assign take = out_valid & out_ready;
  assign push = land_valid_q & ~(fifo_empty & out_ready);
  assign pop = ~fifo_empty & out_ready;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_fifo
      localparam [1:0] SLOT = k;

      reg  [263:0] entry_q;
      wire         entry_clk;

      mipgen_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (push & (fifo_tail_q == SLOT)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= land_entry;
      end

      assign fifo_entry[k] = entry_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_q <= 2'd0;
      fifo_tail_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      fifo_head_q <= fifo_head_q + {1'b0, pop};
      fifo_tail_q <= fifo_tail_q + {1'b0, push};
      fifo_count_q <= fifo_count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  assign beat = fifo_empty ? land_entry : fifo_entry[fifo_head_q];
  assign out_valid = ~fifo_empty | land_valid_q;

  // beat position from the word address and the tile record
  assign beat_sram = beat[263];
  assign beat_word = beat[261:256];
  assign beat_target = beat_sram ? target_q[5:3] : target_q[2:0];
  assign beat_x = beat_sram ? x_q[11:6] : x_q[5:0];
  assign beat_y = beat_sram ? y_q[11:6] : y_q[5:0];

  always @(*) begin
    if (beat_word < 6'd32) begin
      beat_level = 4'd1;
      texel_x = {beat_x, beat_word[0], 3'b000};
      texel_y = {beat_y, beat_word[4:1]};
      texel_keep = 8'hff;
    end else if (beat_word < 6'd40) begin
      beat_level = 4'd2;
      texel_x = {1'b0, beat_x, 3'b000};
      texel_y = {1'b0, beat_y, beat_word[2:0]};
      texel_keep = 8'hff;
    end else if (beat_word < 6'd44) begin
      beat_level = 4'd3;
      texel_x = {2'b00, beat_x, 2'b00};
      texel_y = {2'b00, beat_y, beat_word[1:0]};
      texel_keep = 8'h0f;
    end else if (beat_word < 6'd46) begin
      beat_level = 4'd4;
      texel_x = {3'b000, beat_x, 1'b0};
      texel_y = {3'b000, beat_y, beat_word[0]};
      texel_keep = 8'h03;
    end else begin
      beat_level = beat_word[3:0] - 4'd9;
      texel_x = {4'b0000, beat_x} >> (beat_word[2:0] - 3'd6);
      texel_y = {4'b0000, beat_y} >> (beat_word[2:0] - 3'd6);
      texel_keep = 8'h01;
    end
  end

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_keep
      assign out_keep[t*4 +: 4] = {4{texel_keep[t]}};
    end
  endgenerate

  assign out_data = beat[255:0];
  assign out_user = {texel_y, texel_x, beat_level, beat_target};
  assign out_last = beat[262];

  // records free again: after the last beat, or at once with nothing to send
  always @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= release_now | ({beat_sram, ~beat_sram} & {2{take & out_last}});
    end
  end

  assign rec_release = release_q;

endmodule
