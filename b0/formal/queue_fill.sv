// The shared encode queue (eight slots, one read a cycle) never takes more words
// than it has room for. In two steps:
//
// queue_room (fv_queue_room, bound into the top): the words that reduce and
// crosstile send to the queue (levels 3 to 5, cross-tile texels, end-of-tile
// markers), fed into a counter that loses one a cycle while it is not zero,
// which is what the queue holds as long as nothing is overwritten, never need
// more than eight slots. Proved on reduce and crosstile with the queue cut out.
//
// queue_count (fv_queue_count, bound into the queue): with that room on its
// inputs (assumed), the queue holds exactly those words, in the slots from the
// read pointer on, and never overwrites one that is waiting (no_overwrite).
// Proved on the queue alone; the proofs after it assume all of it.
`ifdef PROVE_QUEUE_ROOM
  `define FV_QUEUE_ROOM assert
`else
  `define FV_QUEUE_ROOM assume
`endif

module fv_queue_room (
  input clk,
  input rst_n,
  input l3_valid,
  input l4_valid,
  input l5_valid,
  input xt_valid,
  input xt_end
);
  reg [3:0] held;
  wire [2:0] words;
  wire [4:0] after;


  assign words = {2'd0, l3_valid} + {2'd0, l4_valid} + {2'd0, l5_valid} + {2'd0, xt_valid} + {2'd0, xt_end};
  assign after = {1'b0, held} + {2'd0, words} - {4'd0, held != 4'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= (after > 5'd8) ? 4'd8 : after[3:0];
    end
  end

  always @* begin
    if (rst_n) begin
      room: `FV_QUEUE_ROOM (after <= 5'd8);
    end
  end
endmodule

bind mipgen fv_queue_room u_fv_queue_room (
  .clk      (clk_core),
  .rst_n    (core_rst_n),
  .l3_valid (l3_valid),
  .l4_valid (l4_valid),
  .l5_valid (l5_valid),
  .xt_valid (xt_valid),
  .xt_end   (xt_end)
);

`ifdef PROVE_QUEUE_FILL
  `define FV_QUEUE_FILL assert
`else
  `define FV_QUEUE_FILL assume
`endif

module fv_queue_count #(
  parameter DEPTH = 8
) (
  input             clk,
  input             rst_n,
  input             l3_valid,
  input             l4_valid,
  input             l5_valid,
  input             xt_valid,
  input             xt_end,
  input [DEPTH-1:0] occupied,
  input [DEPTH-1:0] entry_write,
  input [DEPTH-1:0] read_slot,
  input [DEPTH-1:0] write_slot,
  input             pop
);
  reg [3:0] held;
  wire [2:0] words;
  wire [4:0] after;


  assign words = {2'd0, l3_valid} + {2'd0, l4_valid} + {2'd0, l5_valid} + {2'd0, xt_valid} + {2'd0, xt_end};
  assign after = {1'b0, held} + {2'd0, words} - {4'd0, held != 4'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= (after > 5'd8) ? 4'd8 : after[3:0];
    end
  end

  function automatic [3:0] ones(input [DEPTH-1:0] v);
    integer i;
    ones = 4'd0;
    for (i = 0; i < DEPTH; i = i + 1) ones = ones + {3'd0, v[i]};
  endfunction

  function automatic [2:0] index(input [DEPTH-1:0] v);
    integer i;
    index = 3'd0;
    for (i = 0; i < DEPTH; i = i + 1) if (v[i]) index = i[2:0];
  endfunction

  wire [3:0]         count;
  wire [2:0]         read_index;
  wire [DEPTH-1:0]   run;
  wire [2*DEPTH-1:0] run_twice;

  assign count = ones(occupied);
  assign read_index = index(read_slot);
  assign run = (count == 4'd8) ? {DEPTH{1'b1}} : ((8'd1 << count) - 8'd1);
  assign run_twice = {run, run} << read_index;

  always @* begin
    if (rst_n) begin
      room_in: assume (after <= 5'd8);
      no_overwrite: `FV_QUEUE_FILL ((entry_write & occupied & ~({DEPTH{pop}} & read_slot)) == {DEPTH{1'b0}});
      same_count: `FV_QUEUE_FILL (count == held);
      read_one: `FV_QUEUE_FILL (ones(read_slot) == 4'd1);
      write_one: `FV_QUEUE_FILL (ones(write_slot) == 4'd1);
      occupied_run: `FV_QUEUE_FILL (occupied == run_twice[2*DEPTH-1:DEPTH]);
      write_after_run: `FV_QUEUE_FILL (write_slot == (8'd1 << ((read_index + count[2:0]) & 3'd7)));
    end
  end
endmodule

bind mipgen_level_queue fv_queue_count u_fv_queue_count (
  .clk         (clk),
  .rst_n       (rst_n),
  .l3_valid    (l3_valid),
  .l4_valid    (l4_valid),
  .l5_valid    (l5_valid),
  .xt_valid    (xt_valid),
  .xt_end      (xt_end),
  .occupied    (occupied),
  .entry_write (entry_write),
  .read_slot   (read_slot),
  .write_slot  (write_slot),
  .pop         (pop)
);
