module mipgen_level_queue (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire [3:0] rec_format,
  input wire l3_valid,
  input wire l3_rec,
  input wire [1:0] l3_row,
  input wire [1:0] l3_col,
  input wire [4*22-1:0] l3_sum,
  input wire l4_valid,
  input wire l4_rec,
  input wire l4_row,
  input wire l4_col,
  input wire [4*24-1:0] l4_sum,
  input wire l5_valid,
  input wire l5_rec,
  input wire [4*26-1:0] l5_sum,
  input wire xt_valid,
  input wire xt_rec,
  input wire [3:0] xt_level,
  input wire [4*38-1:0] xt_sum,
  input wire xt_end,
  input wire xt_end_rec,
  output wire es_valid,
  output wire es_rec,
  output wire [3:0] es_level,
  output wire [1:0] es_row,
  output wire [1:0] es_col,
  output wire [31:0] es_texel,
  output wire es_end,
  output wire es_end_rec
);

// entries hold each channel shifted right by 2k-1 (17 bits), and the lane adds the rounding bit.
// eight entries cover the worst burst: row 15 brings six texels in four cycles, and a cross-tile texel
// in each of them plus the end marker fills all eight. row 31 never meets cross-tile traffic, since the
// previous tile's cascade ends within 70 cycles of its last beat.
localparam DEPTH = 8;
localparam SOURCES = 5;
localparam ENTRY_WIDTH = 78;

genvar c;
genvar e;
integer s;
integer slot;

// shift each source
wire [67:0] l3_shifted;
wire [67:0] l4_shifted;
wire [67:0] l5_shifted;
wire [67:0] xt_shifted;

generate
  for (c = 0; c < 4; c = c + 1) begin : g_normalize
    mipgen_normalize #(
      .SUM_WIDTH(22),
      .LEVEL(3)
    ) u_normalize_l3 (
      .sum(l3_sum[22 * c +: 22]),
      .level(4'd3),
      .shifted(l3_shifted[17 * c +: 17])
    );

    mipgen_normalize #(
      .SUM_WIDTH(24),
      .LEVEL(4)
    ) u_normalize_l4 (
      .sum(l4_sum[24 * c +: 24]),
      .level(4'd4),
      .shifted(l4_shifted[17 * c +: 17])
    );

    mipgen_normalize #(
      .SUM_WIDTH(26),
      .LEVEL(5)
    ) u_normalize_l5 (
      .sum(l5_sum[26 * c +: 26]),
      .level(4'd5),
      .shifted(l5_shifted[17 * c +: 17])
    );

    mipgen_normalize #(
      .SUM_WIDTH(38),
      .LEVEL(0)
    ) u_normalize_xt (
      .sum(xt_sum[38 * c +: 38]),
      .level(xt_level),
      .shifted(xt_shifted[17 * c +: 17])
    );
  end
endgenerate

// entry: end, rec, level, row, col, shifted channels
wire [SOURCES-1:0] source_valid;
wire [SOURCES*ENTRY_WIDTH-1:0] source_entry;

assign source_valid = {xt_end, xt_valid, l5_valid, l4_valid, l3_valid};
assign source_entry[0 * ENTRY_WIDTH +: ENTRY_WIDTH] = {1'b0, l3_rec, 4'd3, l3_row, l3_col, l3_shifted};
assign source_entry[1 * ENTRY_WIDTH +: ENTRY_WIDTH] = {1'b0, l4_rec, 4'd4, 1'b0, l4_row, 1'b0, l4_col, l4_shifted};
assign source_entry[2 * ENTRY_WIDTH +: ENTRY_WIDTH] = {1'b0, l5_rec, 4'd5, 4'd0, l5_shifted};
assign source_entry[3 * ENTRY_WIDTH +: ENTRY_WIDTH] = {1'b0, xt_rec, xt_level, 4'd0, xt_shifted};
assign source_entry[4 * ENTRY_WIDTH +: ENTRY_WIDTH] = {1'b1, xt_end_rec, 4'd0, 4'd0, 68'd0};

// one-hot pointers, a slot for each source in source order
reg [DEPTH-1:0] write_slot;
reg [DEPTH-1:0] read_slot;
reg [DEPTH-1:0] occupied;
reg [SOURCES*DEPTH-1:0] source_slot;
reg [2*DEPTH-1:0] write_twice;
reg [DEPTH-1:0] write_slot_next;
reg [SOURCES:0] ahead;
integer k;

// ahead is a one-hot count of the valid sources before s
always @* begin
  write_twice = {write_slot, write_slot};
  ahead = {{SOURCES{1'b0}}, 1'b1};
  for (s = 0; s < SOURCES; s = s + 1) begin
    source_slot[s * DEPTH +: DEPTH] = {DEPTH{1'b0}};
    for (k = 0; k <= SOURCES; k = k + 1) begin
      source_slot[s * DEPTH +: DEPTH] = source_slot[s * DEPTH +: DEPTH] | ({DEPTH{ahead[k]}} & write_twice[DEPTH - k +: DEPTH]);
    end
    ahead = source_valid[s] ? {ahead[SOURCES-1:0], 1'b0} : ahead;
  end
  write_slot_next = {DEPTH{1'b0}};
  for (k = 0; k <= SOURCES; k = k + 1) begin
    write_slot_next = write_slot_next | ({DEPTH{ahead[k]}} & write_twice[DEPTH - k +: DEPTH]);
  end
end

reg [DEPTH-1:0] entry_write;
reg [DEPTH*ENTRY_WIDTH-1:0] entry_next;

always @* begin
  for (slot = 0; slot < DEPTH; slot = slot + 1) begin
    entry_write[slot] = 1'b0;
    entry_next[slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {ENTRY_WIDTH{1'b0}};
    for (s = 0; s < SOURCES; s = s + 1) begin
      entry_write[slot] = entry_write[slot] | (source_valid[s] & source_slot[s * DEPTH + slot]);
      entry_next[slot * ENTRY_WIDTH +: ENTRY_WIDTH] = entry_next[slot * ENTRY_WIDTH +: ENTRY_WIDTH] | ({ENTRY_WIDTH{source_valid[s] & source_slot[s * DEPTH + slot]}} & source_entry[s * ENTRY_WIDTH +: ENTRY_WIDTH]);
    end
  end
end

// entry registers
wire [DEPTH*ENTRY_WIDTH-1:0] entry;

generate
  for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
    wire gclk;
    reg [ENTRY_WIDTH-1:0] data;

    mipgen_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always @(posedge gclk) begin
      data <= entry_next[e * ENTRY_WIDTH +: ENTRY_WIDTH];
    end

    assign entry[e * ENTRY_WIDTH +: ENTRY_WIDTH] = data;
  end
endgenerate

// one pop a cycle while the head entry is occupied
wire pop;

assign pop = |(occupied & read_slot);

always @(posedge clk) begin
  if (!rst_n) begin
    write_slot <= {{DEPTH-1{1'b0}}, 1'b1};
    read_slot <= {{DEPTH-1{1'b0}}, 1'b1};
    occupied <= {DEPTH{1'b0}};
  end
  else begin
    write_slot <= write_slot_next;
    read_slot <= pop ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
    occupied <= (occupied & ~({DEPTH{pop}} & read_slot)) | entry_write;
  end
end

// head into the shared lane
reg [ENTRY_WIDTH-1:0] head;
wire head_end;
wire head_rec;
wire [1:0] head_format;

always @* begin
  head = {ENTRY_WIDTH{1'b0}};
  for (slot = 0; slot < DEPTH; slot = slot + 1) begin
    head = head | ({ENTRY_WIDTH{read_slot[slot]}} & entry[slot * ENTRY_WIDTH +: ENTRY_WIDTH]);
  end
end

assign head_end = head[77];
assign head_rec = head[76];
assign head_format = head_rec ? rec_format[3:2] : rec_format[1:0];

mipgen_encode_lane #(
  .SUM_WIDTH(17),
  .LEVEL(0)
) u_lane (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .in_valid(pop & ~head_end),
  .in_format(head_format),
  .in_sum(head[67:0]),
  .out_texel(es_texel)
);

// tags alongside the lane
reg [2:0] tag_valid;
reg [9:0] tag_1;
reg [9:0] tag_2;
reg [9:0] tag_3;

always @(posedge clk) begin
  if (!rst_n) begin
    tag_valid <= 3'd0;
  end
  else begin
    tag_valid <= {tag_valid[1:0], pop};
  end
end

always @(posedge clk) begin
  tag_1 <= head[77:68];
  tag_2 <= tag_1;
  tag_3 <= tag_2;
end

assign es_valid = tag_valid[2] & ~tag_3[9];
assign es_end = tag_valid[2] & tag_3[9];
assign es_rec = tag_3[8];
assign es_end_rec = tag_3[8];
assign es_level = tag_3[7:4];
assign es_row = tag_3[3:2];
assign es_col = tag_3[1:0];

endmodule
