=====================
RIME-MIPGEN interface
=====================

The block ``mipgen`` takes finished 32 x 32 color tiles from the tile buffer on a
256-bit AXI4-Stream at its west edge and sends the encoded texels of their mip levels
to the store unit on a 256-bit AXI4-Stream at its east edge. An APB3 register file on
its own clock holds an enable, a last level and a GAMMA bit for each of the eight
render targets. The block is built with L = 4 filter lanes, so it takes one tile beat in
every second clk_core cycle. The level mipgen_l8 builds the same function with L = 8 and
takes a beat in every cycle (see Lane count). Its stepping mipgen_l8_b1 also takes format
code 3 as RGBX8 UNORM (see Texel formats). Both streams follow AXI4-Stream and the
register port follows APB3.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - clk_core
     - in
     - 1
     -
     - south, centre
     - core clock, 1,125 MHz (889 ps)
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - south
     - APB clock, 200 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - tile_tvalid
     - in
     - 1
     - clk_core
     - west
     - tile stream valid
   * - tile_tready
     - out
     - 1
     - clk_core
     - west
     - tile stream ready
   * - tile_tlast
     - in
     - 1
     - clk_core
     - west
     - last beat of a tile
   * - tile_tdata
     - in
     - 256
     - clk_core
     - west
     - eight texels of one row
   * - tile_tuser
     - in
     - 17
     - clk_core
     - west
     - target, tile x and y, format
   * - mip_tvalid
     - out
     - 1
     - clk_core
     - east
     - mip stream valid
   * - mip_tready
     - in
     - 1
     - clk_core
     - east
     - mip stream ready
   * - mip_tlast
     - out
     - 1
     - clk_core
     - east
     - last output beat of a tile
   * - mip_tdata
     - out
     - 256
     - clk_core
     - east
     - up to eight texels of one row of one level
   * - mip_tkeep
     - out
     - 32
     - clk_core
     - east
     - byte enables, four for each texel
   * - mip_tuser
     - out
     - 27
     - clk_core
     - east
     - target, level, texel x and y
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - south
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - south
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - south
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - south
     - read data
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - south
     - transfer done, transfer error
   * - scan_en
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - south
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 17
     - see use
     - south
     - chain inputs, chains 0 to 15 on clk_core, chain 16 on pclk
   * - scan_out
     - out
     - 17
     - see use
     - south
     - chain outputs, 0 in the RTL

Every stream port is a full register slice. Data, valid and ready enter and leave
through flops (apart from the reset gating described under Resets), and no
combinational path runs from one port to another. apb_prdata, apb_pready and
apb_pslverr also come from flops. scan_out is tied to 0 in the RTL and carries the
last flop of its chain in the netlist.


Tile stream
===========

A tile is 128 beats in row order, four beats to a row. Beat b (counted from 0) carries
row b / 4 (integer division) of the tile, and its texel i (tile_tdata bits 32i+31 to
32i) is column 8 (b mod 4) + i. tile_tlast is set on beat 127 and on no other beat of
a tile.

.. list-table:: tile_tuser fields
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - target
     - 2:0
     - render target, 0 to 7
   * - tile x
     - 8:3
     - tile column in the surface, 0 to 63
   * - tile y
     - 14:9
     - tile row in the surface, 0 to 63
   * - format
     - 16:15
     - texel format, see Texel formats

The block reads tile_tuser with the first beat of a tile only. The source must hold it
constant over the tile, and the values on later beats are ignored.

A surface is a power of two from 32 to 2048 texels on each side, square or not. Tiles
of one target arrive in row-major order starting at tile (0,0), and tiles of
different targets may interleave tile by tile. The block is never told the size of a
surface.


Texel formats
=============

.. list-table::
   :header-rows: 1
   :widths: 10 22 17 17 17 17

   * - Code
     - Format
     - R
     - G
     - B
     - A
   * - 0
     - RGBA8 UNORM
     - 7:0
     - 15:8
     - 23:16
     - 31:24
   * - 1
     - RGBA8 sRGB
     - 7:0
     - 15:8
     - 23:16
     - 31:24
   * - 2
     - RGB10A2 UNORM
     - 9:0
     - 19:10
     - 29:20
     - 31:30
   * - 3
     - RGBX8 UNORM (mipgen_l8_b1); reserved on earlier levels
     - 7:0
     - 15:8
     - 23:16
     - 31:24 (X)

Output texels use the layout of the format of the tile that produced them.

Code 3 is RGBX8 UNORM from stepping B1 (mipgen_l8_b1) on. On every earlier level,
stepping A0 (mipgen_l8) and stepping B0 (mipgen_l8_b0) included, code 3 is reserved
and a tile that carries it is a format error (see Errors and tile order).

A tile is processed in its effective format, which is its format code except for an
RGBA8 sRGB tile admitted with GAMMA set for its target (see Registers) and, on
mipgen_l8_b1, an RGBX8 UNORM tile. The effective format of both is RGBA8 UNORM, and
such a tile is processed exactly as RGBA8 UNORM at every level, 1 to 11. The codes of
an sRGB tile with GAMMA set do not go through the sRGB decode table, and every level is
encoded as RGBA8 UNORM. The fourth byte of an RGBX8 tile is filtered as alpha and
written in bits 31:24 of each output texel. The output layout of all three is that of
RGBA8. GAMMA acts on RGBA8 sRGB tiles only and has no effect on RGBA8 UNORM, RGB10A2
or RGBX8 UNORM. On the levels where code 3 is reserved, GAMMA does not change its
format error.


Texel arithmetic
================

Every channel of an input texel is first expanded to a 16-bit linear value, by the
tile's effective format.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Channel
     - Linear value
   * - RGBA8 UNORM, every channel
     - ``c * 257``
   * - RGBA8 sRGB, R, G and B
     - the 256-entry decode table of the reference model (package mipgen_model_pkg),
       which holds ``round(65535 * EOTF(c / 255))`` for the sRGB transfer function
   * - RGBA8 sRGB, A
     - ``c * 257``
   * - RGB10A2, R, G and B
     - ``{c, c[9:4]}``, the 10-bit code followed by its top six bits
   * - RGB10A2, A
     - ``a * 21845``

A texel of level k covers 2^k x 2^k texels of level 0. Its value in each channel is
computed from the exact sum S of the linear values of those texels, which is 16 + 2k
bits wide, as ``v = (S + 2^(2k-1)) >> 2k``. v is then encoded to the code whose linear
value, by the table above, is nearest to v. When v lies exactly halfway between two
codes, the lower code is taken. Every level is rounded once from its exact sum, never
from a rounded level.

As an example, a 2 x 2 block of RGB10A2 red codes 48, 48, 49 and 49 has linear values
3075, 3075, 3139 and 3139. The sum is 12428 and v = 3107, which lies halfway between
3075 and 3139, so the level-1 code is 48. Rounding ``v * 1023 / 65535`` would give 49.

A texel of level 6 or above covers tiles that may have different formats. Its sum is
formed from linear values, so the mix of formats does not matter, and it is encoded in
the effective format of the tile that completes its block. When GAMMA of a target
changes in the middle of a surface, its blocks can therefore sum tiles processed in
both ways, and the result is defined by these rules. Software changes GAMMA only
between surfaces, with the commit closed before the first beat of the surface's tile
(0,0).


Levels
======

A surface of W x H tiles has levels 1 to 5 + log2(min(W, H)). Levels 1 to 5 lie inside
one tile and are computed for every tile. A level-k block for k of 6 or more covers
2^(k-5) x 2^(k-5) tiles, and its texel is produced with the tile whose x and y both
have their low k - 5 bits all ones. That tile never arrives on a surface too small for
level k, so the block needs no surface size.

A tile sends the words of its levels only when its target is enabled, the tile has no
error, and the level is no higher than the target's last level. A texel of level 6 or
above also needs the target's cross-tile levels to be on (see Errors and tile order).
The enable, last level and GAMMA are those of the active set when the tile was
admitted, which is at or after the acceptance of its first beat. For a texel of level 6
or above the enable and last level are those of the tile that completes the block.
Each tile's own GAMMA decides how it enters the block's sum, and that of the tile that
completes the block decides its encoding.


Mip stream
==========

Each output beat is one word of the tile's staging memory. The word map is fixed.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 12 16 20

   * - Word
     - Level
     - Content
     - Texels
     - mip_tkeep
     - First column
   * - 0 to 31
     - 1
     - row (word / 2), half h = word mod 2 holds columns 8h to 8h + 7
     - 8
     - 0xFFFFFFFF
     - 8h
   * - 32 to 39
     - 2
     - row word - 32
     - 8
     - 0xFFFFFFFF
     - 0
   * - 40 to 43
     - 3
     - row word - 40
     - 4
     - 0x0000FFFF
     - 0
   * - 44, 45
     - 4
     - row word - 44
     - 2
     - 0x000000FF
     - 0
   * - 46
     - 5
     - the tile's one texel
     - 1
     - 0x0000000F
     - 0
   * - 47 to 52
     - 6 to 11
     - one texel of level word - 41
     - 1
     - 0x0000000F
     - 0

Texel i of a word is in mip_tdata bits 32i+31 to 32i and holds column
(first column + i) of its row. mip_tkeep bits 4i+3 to 4i are set when texel i is
present. Texel slots that are not present carry 0.

.. list-table:: mip_tuser fields
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - target
     - 2:0
     - render target of the tile
   * - level
     - 6:3
     - level of the beat, 1 to 11
   * - texel x
     - 16:7
     - level-k column of the beat's first texel
   * - texel y
     - 26:17
     - level-k row of the beat

For a word of level k of 5 or less, texel x is ``tile_x * (32 >> k)`` plus the word's
first column, and texel y is ``tile_y * (32 >> k)`` plus the word's row. For a word of
level k of 6 or more, texel x is ``tile_x >> (k - 5)`` and texel y is
``tile_y >> (k - 5)``, taken from the tile that completes the block.

A tile sends its words in increasing word order. The in-tile words are those of levels
1 to the last level, and the cross-tile words are those of the levels that the tile
completed and was allowed to send. A tile sends at most 53 beats. mip_tlast is set on
the tile's last beat. A tile with nothing to send, such as a tile of a disabled target
or a tile with an error, sends no beat at all. Tiles leave in the order in which
their first beats were accepted, and the beats of two tiles never interleave.

At L = 4, with mip_tready held high since a tile's first beat, the tile's last output
beat is offered no later than 160 clk_core cycles after its last input beat. The bound
at L = 8 is given under Lane count.


Throughput
==========

At L = 4 tile_tready is low in the cycle after every accepted transfer, which
includes the first beat of a tile and the beats that are discarded after a missing
tile_tlast. With tile_tvalid and mip_tready held high and the block configured, it is
high again in the cycle after that, so it is high in every second cycle. A tile
therefore takes 256 cycles back to back, and the input carries 18 GB/s. At L = 8 tile_tready
stays high in every cycle under the same conditions, a tile takes 128 cycles back to
back, and the input carries 36 GB/s.

Outside reset and after the first commit, tile_tready is also low while the first beat
of a tile waits for its staging memory. Tiles take the two staging memories strictly
in turn, so a tile needs the memory of the tile two before it and waits until that
tile has left it. This follows a low mip_tready, or a tile that ended early
at tile_tlast. A tile that ends early can let the next tile reach a staging memory
still in use, so tile_tready can then be low with mip_tready high. Because the west
slice holds two beats, such a wait can show at the port after the first one or two
beats of the waiting tile have been accepted. The testbench must accept tile_tready
low in any cycle.

The throughput figure is measured on a run with tile_tvalid and mip_tready held high.
tile_cycles is the number of cycles from the run's first accepted beat to its last,
plus one, divided by the number of tiles in the run, and is not rounded. The bench
prints ``FIGURE tile_cycles X`` and ``FIGURE lanes L``. The goal is
tile_cycles x lanes of 1,024 or less. Every run of the bench also prints
``FIGURE tile_latency N``, the largest number of cycles from a tile's last input beat
to its last output beat among the tiles that saw mip_tready high from their first beat.


Registers
=========

The registers sit on a 12-bit byte address. Every register is 32 bits wide and word
aligned. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] COMMIT. Writing 1 opens a commit, writing 0 has no effect. Reads 1 while
       a commit is open.
   * - 0x004
     - STATUS
     - RO
     - see text
     - [0] COMMIT_OPEN, the same as CTRL.COMMIT. [1] CONFIGURED, the core has
       confirmed a commit since its last reset. [2] CORE_RESET, the core is held in
       reset. [3] AUTO_COMMIT, the open commit was requested by the core (0 while no
       commit is open).
   * - 0x008
     - ERROR
     - RW1C
     - 0x0
     - [0] TLAST, [1] FORMAT, [2] ORDER. Sticky, cleared by writing 1. FORMAT is
       never set on mipgen_l8_b1.
   * - 0x00C
     - TILE_COUNT
     - RO
     - 0 at core reset
     - [31:0] tiles admitted since the core reset, wrapping
   * - 0x010
     - BEAT_COUNT
     - RO
     - 0 at core reset
     - [31:0] beats that have left the west slice since the core reset, wrapping
   * - 0x014
     - ID
     - RO
     - see text
     - [31:16] PART, 0x4D47. [15:8] LAYER_REVISION. [7:0] METAL_REVISION. In
       mipgen_l8_b0 and mipgen_l8_b1 only.
   * - 0x040 + 4t
     - TARGET_t, t = 0 to 7
     - RW
     - 0x000000B1
     - [0] ENABLE, reset 1. [1] GAMMA, reset 0. [7:4] LAST_LEVEL, 1 to 11, reset
       11.

GAMMA set makes the target's RGBA8 sRGB tiles filter in gamma space, as RGBA8 UNORM
(see Texel formats). In release 1.0 bit 1 of TARGET_t read 0 and ignored writes, so
software that wrote 1 there now changes the filtering of its sRGB tiles.

ID names the part and its stepping and is not changed by any reset. A stepping made
in metal only raises the metal revision. A stepping laid out anew on all layers raises
the layer revision and sets the metal revision to 0. The levels before stepping B0 do not decode
0x014, so a read there ends with apb_pslverr and read data 0.

.. list-table:: ID by level
   :header-rows: 1
   :widths: 36 16 48

   * - Level
     - Stepping
     - Read of 0x014
   * - mipgen, mipgen_eco1, mipgen_1250
     -
     - apb_pslverr, read data 0
   * - mipgen_l8
     - A0
     - apb_pslverr, read data 0
   * - mipgen_l8_b0
     - B0
     - 0x4D470100 (layer revision 0x01, metal revision 0x00)
   * - mipgen_l8_b1
     - B1 with the reset gating of the handshake, on all layers
     - 0x4D470200 (layer revision 0x02, metal revision 0x00)

STATUS[1] and STATUS[2] follow the core through a two-flop synchronizer and are not
reset by presetn. CTRL.COMMIT, STATUS[0] and STATUS[3] read 0 after an APB reset,
except that CTRL.COMMIT and COMMIT_OPEN stay 1 while an acknowledge from before the
reset is still high.

TILE_COUNT counts every admitted tile, error tiles included. BEAT_COUNT counts beats
as they leave the west slice, including beats that are discarded after a missing
tile_tlast. The one or two beats of a tile that waits in the slice for its staging
memory are therefore counted when the tile is admitted, not when they are accepted.
Both counters cross to pclk in Gray code, so a read returns a value that the counter
held a few cycles earlier. A core reset clears every bit of a counter at one clock
edge, so a read that meets a core reset can return any value. The value read is exact
when the tile stream has been idle for the 4 pclk cycles before the read's setup cycle
and no tile waits for a staging memory. Neither counter is changed by presetn.

.. list-table:: Transfers that complete with apb_pslverr
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Effect
   * - address not in the map, or apb_paddr[1:0] not 0 (0x014 is in the map of
       mipgen_l8_b0 and mipgen_l8_b1 only)
     - no register changes, read data 0
   * - write to TARGET_t while a commit is open
     - no effect
   * - write to TARGET_t with LAST_LEVEL of 0 or 12 to 15
     - no effect, ENABLE and GAMMA are not written either

Every other transfer completes with apb_pslverr low. A write to STATUS, TILE_COUNT,
BEAT_COUNT or ID has no effect. A write of COMMIT = 1 while a commit is open has no effect.
A write to any address other than TARGET_t leaves every TARGET_t unchanged, also where
address bits 4:2 equal a target's index (a write of 0x2 to ERROR does not change
TARGET_2).


APB timing
==========

Every transfer has exactly one wait state. After the setup cycle (apb_psel high,
apb_penable low), the access phase lasts two cycles, with apb_pready low in the first
and high in the second. apb_prdata and apb_pslverr are valid in the cycle in which
apb_pready is high. A write takes effect at the end of the first access cycle, so a
read that follows it returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 40

   * - pclk cycle
     - apb_psel
     - apb_penable
     - apb_pready
     - Note
   * - 1
     - 1
     - 0
     - 0
     - setup, address and write data valid
   * - 2
     - 1
     - 1
     - 0
     - wait state
   * - 3
     - 1
     - 1
     - 1
     - transfer completes at the end of the cycle

A new setup cycle may follow in cycle 4.


Configuration commit
====================

The core works from an active set of enables, last levels and GAMMA bits, which it
holds apart from the registers. A commit copies all eight TARGET_t registers into the
active set at once, and the three fields are captured and confirmed together, so the
active set never holds a field of one commit beside a field of another. Software opens
a commit by writing CTRL.COMMIT = 1. While it is open, CTRL.COMMIT and
STATUS.COMMIT_OPEN read 1 and writes to TARGET_t are refused with apb_pslverr. The
core captures the registers, confirms the capture, sets CONFIGURED and acknowledges,
and the commit then closes. With the core out of reset and both clocks
running, a commit closes no later than 12 pclk cycles after the write that opened it.

The new set applies to every tile whose first beat is accepted after the commit has
closed. A tile whose first beat was accepted earlier uses either set. With mip_tready
held high, a tile whose first beat was accepted at least two clk_core cycles before the
write that opened the commit completed uses the old set, unless the tile before it ended early at tile_tlast, which
can hold its admission (see Throughput). Every tile uses one set for all of its levels,
because the enable, last level and GAMMA are copied into the tile's record when the
tile is admitted.

The old-set rule rests on the time from req's rise at the core to the new set. req
rises at the pclk edge that ends the write's first access cycle, and the write
completes 5 ns later, at the end of its second access cycle. The core counts its
confirmation in clk_core cycles from the first edge of req's synchronizer, and the
count depends on the period. A tile takes the set that is active when it is admitted,
and its first beat can wait in the west slice for up to three clk_core edges after it
is accepted, because at L = 4 both slice registers stay full while tile_tvalid is
high.

.. list-table::
   :header-rows: 1

   * - Release
     - clk_core period
     - New set after the first synchronizer edge
     - Earliest after req rises
   * - 1.0, 1.1
     - 889 ps
     - 6 edges
     - 5.33 ns
   * - 1.2 (mipgen_1250)
     - 800 ps
     - 7 edges
     - 5.6 ns

Both lie after the write completes. A tile admitted at or before the edge on which the
new set lands copies the old set. A first beat accepted at least two clk_core cycles
before the write completes was accepted less than 5 ns minus two periods after req
rose, which is no later than the third edge after the first synchronizer edge at
889 ps and the fourth at 800 ps. Three edges in the west slice then bring its
admission no later than the edge on which the new set lands. Six edges at 800 ps would
land the new set one edge before that admission. The extra cycle leaves a commit well
inside its 12 pclk cycles: at 800 ps a commit closes 5 pclk cycles after its write.

The core also requests a commit by itself. Its request is a core flop that is 0 while
the core is in reset, rises in the first cycle after the core reset ends, and clears
when a commit is confirmed. The APB side opens a commit whenever it sees that request
with no commit open, and STATUS.AUTO_COMMIT then reads 1. A core reset therefore
keeps the programmed registers, however short the reset.


Start-up
========

tile_tready stays low until the core has confirmed a commit after its reset. The usual
bring-up is as follows:

1. Release presetn with rst_core_n held low. STATUS.CORE_RESET reads 1, and no commit
   is requested while the core is held in reset.
2. Write the TARGET_t registers. They are accepted without error.
3. Release rst_core_n. The core requests a commit, which copies the programmed values,
   and tile_tready rises no later than 12 pclk cycles after rst_core_n rises.

On mipgen_1250 and mipgen_l8_b1 steps 1 and 2 hold whether or not clk_core runs, and
STATUS reads 0x4 in them (see Resets for the earlier levels). With both clocks
running, the automatic commit closes no later than 16 pclk cycles after the later of
rst_core_n and presetn rises.

When both resets are released together, the automatic commit carries the register
defaults (every target enabled with all levels and GAMMA 0). Writes to TARGET_t made
while that commit is open are refused, so software that changes the setting then waits
for COMMIT_OPEN to read 0, writes the registers and commits.

A COMMIT written while the core is held in reset stays open until the core leaves
reset, and is then completed by the core. Writes to TARGET_t in that time are refused.

Tiles are accepted only after a commit, so after a core reset the tile stream waits
for pclk to run and for presetn to be released (on mipgen_1250 and mipgen_l8_b1; see
Resets for the earlier levels).


Errors and tile order
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Class
     - Cause
     - ERROR bit
     - Found at
   * - tlast
     - tile_tlast before beat 127, or beat 127 without tile_tlast
     - 0
     - that beat
   * - format
     - format code 3, on the levels before mipgen_l8_b1 only
     - 1
     - first beat
   * - order
     - tile out of row-major order for its target
     - 2
     - first beat

A tile ends at tile_tlast or at beat 127, whichever comes first. When tile_tlast comes
early, the tile ends there with a tlast error, and the next beat starts a new tile.
When beat 127 has no tile_tlast, the tile ends at beat 127 with a tlast error, and the
beats after it up to and including the next beat with tile_tlast are accepted and
discarded, at the same rate as the beats of a tile (see Throughput). Discarded beats
do not form a tile.

The order check keeps for each target the last admitted tile and, once learnt, the
surface width in tiles. A tile (x,y) is in order in any of these cases:

* It is (0,0), which also forgets the width.
* x = last x + 1 and y = last y, and x is below the width when the width is known.
* x = 0 and y = last y + 1, and last x + 1 equals the width when the width is known.
  The first such row wrap learns the width as last x + 1.

Every admitted tile, with or without an error, becomes the target's last tile, so one
lost tile costs one error and the tiles that follow it in order are accepted. After a
core reset only the first tile of each target must be (0,0). Any other first tile is
an order error, but it still becomes the target's last tile, so the tiles that follow
it in order are accepted. Their levels 1 to 5 are sent, and their cross-tile levels
stay off until the target's next error-free tile (0,0).

A tile with an error of any class is consumed in full, sends no beat and makes no
update of the cross-tile sums. Its target's cross-tile levels (6 to 11) stay off
until the target's next error-free tile (0,0), which turns them on again. Levels 1 to 5
of later error-free tiles are sent as usual. A core reset turns off the cross-tile
levels of every target in the same way. Errors never stall or stop the block.

On mipgen_l8_b1 a code-3 tile is no format error. It is checked for tlast and order
errors like any other tile and, when it has one, reports it and is consumed as an
error tile. An error-free code-3 tile sends its levels and updates the cross-tile sums,
and when it completes a cross-tile block, that block's texel is encoded as RGBA8
UNORM. Software sees the difference from A0 and B0, which consumed every code-3 tile
as a format error and wrote nothing for it. From B1 on, its pyramid is written, and it
no longer turns off its target's cross-tile levels.

An error is visible in ERROR no later than 16 pclk cycles after the beat at which it
is found. A beat is checked as it leaves the west slice, so for a beat that waits there
for its tile's staging memory the bound counts from the tile's admission. Every error
sets its bit, even when errors of one class follow on consecutive cycles, except near
an APB reset as given under Resets, or when it is found within 48 clk_core cycles
before rst_core_n falls.


Resets
======

Each clock domain has its own reset path. The port reset is asserted asynchronously
and released through a two-flop reset synchronizer, whose output rst_sync_n falls at
once and rises at the second rising clock edge after the release (the third when the
release meets that edge's setup window). Two further flops delay it to rst_n, which
rises two edges after rst_sync_n. Every synchronous reset in the domain uses rst_n.
In test mode (scan_mode = 1) both rst_sync_n and rst_n follow the port reset
directly.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Domain
     - Gated by
   * - tile_tready
     - clk_core
     - rst_sync_n and rst_n of clk_core
   * - mip_tvalid
     - clk_core
     - rst_sync_n and rst_n of clk_core
   * - apb_pready
     - pclk
     - rst_sync_n and rst_n of pclk
   * - commit request into clk_core (mipgen_1250, mipgen_l8_b1)
     - pclk
     - rst_sync_n and rst_n of pclk
   * - acknowledge, the core's own request and CONFIGURED into pclk (mipgen_1250,
       mipgen_l8_b1)
     - clk_core
     - rst_sync_n and rst_n of clk_core

The gating by rst_sync_n makes these signals fall as soon as the port reset is
asserted, with or without a running clock. The gating by rst_n keeps them low after
release until the logic behind them has left reset. No port accepts or offers a
transfer while the logic behind it is in reset, and on mipgen_1250 and mipgen_l8_b1 the
other domain sees no commit request, acknowledge or CONFIGURED from a domain whose port
reset is asserted. The tile and beat counters and the error levels are not gated: they
are cleared by rst_n, and while the core is held in reset without clk_core they keep
their last values.

The earlier levels (mipgen, mipgen_eco1, mipgen_l8, mipgen_l8_b0) lack the gating of
the handshake. There a domain held in reset without its clock drives the other domain
with its power-up or earlier state: with pclk stopped the core can confirm a commit of
the registers' power-up values and accept tiles, and with clk_core stopped STATUS can
read a commit open and writes to TARGET_t can be refused.

A core reset alone (rst_core_n low, presetn high) does the following:

* tile_tready and mip_tvalid fall at once. A tile that was being received, tiles in
  the pipeline and output that was not yet accepted are lost, and an output tile may
  end without mip_tlast.
* CONFIGURED clears, and the active set is kept but not used until the next commit.
* Every target's order state and cross-tile levels are cleared. The first tile of
  each target must then be (0,0). When it is not, the tiles that follow it in order
  are accepted with their cross-tile levels off, as given under Errors and tile
  order.
* TILE_COUNT and BEAT_COUNT return to 0. ERROR and the registers are kept.
* A commit that is open is completed by the core once it leaves reset.

After release, the automatic commit copies the programmed registers and tile_tready
rises as described under Start-up.

An APB reset alone (presetn low, rst_core_n high) does the following:

* apb_pready falls at once, and the registers return to their reset values.
* The core keeps its active set, and tiles flow on without a pause.
* A commit that the core has not yet confirmed is dropped. A commit that the core has
  confirmed stays in force. The active set is then either the old set or the complete
  new set, never a mix.
* No commit is opened after the release, unless the core is still requesting one.
* ERROR returns to 0. An error found while presetn is low, or within 64 clk_core
  cycles before or after presetn rises, may not be recorded.

In the first cycle after a reset ends, a port that belongs to that domain behaves as
follows. A tile beat presented on tile_tvalid is held (tile_tready low) until the
commit described under Start-up has been confirmed, and is then accepted. mip_tvalid
stays low until a new tile has been processed. An APB transfer whose setup cycle ends
at the first or second rising edge of pclk after presetn rises is held with apb_pready low until rst_n
of pclk is high, and then completes normally with its outcome as in Registers. It
completes no later than the seventh rising edge of pclk after presetn rises.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - commit while tiles flow
     - Each tile uses exactly one set, as given under Configuration commit. For a
       tile whose first beat was accepted before the commit closed, the choice is free
       within the rules given there.
   * - APB reset during a commit
     - Before the core confirms, the commit is dropped and the old set stays. After
       it, the new set stays. Which of the two applies near the confirmation is free,
       but never a mix of both.
   * - GAMMA changed by a commit while tiles flow
     - Each tile uses the old or the new GAMMA for all of its levels, together with
       the enable and last level of the same set, as for any commit. A change in the
       middle of a surface gives blocks that mix both ways of processing, as given
       under Texel arithmetic.
   * - APB reset during a commit that carries GAMMA
     - The old set or the complete new set, as for any commit, GAMMA included. GAMMA
       of one set never goes with the enable or last level of the other, and the
       value that the register takes at the APB reset is never captured.
   * - core reset during a commit
     - The commit completes after the core leaves reset.
   * - write to TARGET_t in the cycle in which a commit opens
     - The write takes effect and the commit carries the new value.
   * - COMMIT write in the cycle in which the core's request opens a commit
     - One commit opens, and AUTO_COMMIT reads 0.
   * - error in the cycle in which software clears its ERROR bit
     - An error found in the pclk cycle at whose end the clearing write takes effect,
       or later, keeps its bit set.
   * - counter read while the counter changes
     - The old or the new value is returned. A read that meets a core reset can
       return any value (see Registers).
   * - error tile among tiles that build a cross-tile block
     - The error tile adds nothing to the sums, and its target's cross-tile levels
       stay off until its next error-free (0,0). No texel of level 6 or above is sent
       for that target in between.
   * - two tiles' texels at the staging writer
     - The last rows and cross-tile texels of one tile are still being written when
       the first texels of the next tile arrive. Each texel carries its tile's record
       and each staging memory has its own assembly and write queue, so every tile's
       output is complete and the tiles never mix.
   * - mip_tready low over several tiles
     - The staging memories fill, and the first beat of the next tile waits at the
       input. Nothing is lost.
   * - tile that ends early at tile_tlast, followed by more tiles
     - The tile after it can wait at its first beat for the staging memory of the
       tile before the short one, with mip_tready high. Nothing is lost.
   * - core reset while a beat waits on a low mip_tready
     - mip_tvalid falls at once and the beat is lost.
   * - reset of one domain while the other carries traffic
     - The other domain runs on as described under Resets.


Lane count
==========

The block mipgen is built and tested with L = 4. The level mipgen_l8 builds the same
function, ECO 1 included, with L = 8. At L = 8 a beat is accepted in every cycle, so
with the block configured and mip_tready high, tile_tready stays high inside and
between tiles, unless a tile that ended early at tile_tlast came shortly before. A tile
takes 128 cycles, the input carries 36 GB/s, and tile_cycles x lanes stays at 1,024.
Every other rule in this document is the same at both lane counts, apart from the
latency bound below.

A tile's record and staging memory are used again two tiles later. If tile N's first
beat is accepted in cycle 0, its last beat is accepted in cycle 127 and the first beat
of tile N + 2 in cycle 256. That beat must be admitted in the next cycle, or the west
slice fills with the second beat and tile_tready falls. Tile N's record is free again
from the clock edge at which the store unit takes its last output beat, which must
therefore come no more than 129 cycles after tile N's last input beat. With mip_tready
held high since a tile's first beat, the tile's last output beat at L = 8 is offered no
later than 128 clk_core cycles after its last input beat, one cycle inside that limit.

The table follows a tile that completes level 11 and sends all 53 beats through the
pipeline, counting clk_core edges from the one that accepts its last input beat.

.. list-table:: Last input beat to last output beat at L = 8
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Cycles
     - Done at edge
   * - tile_in, west slice and beat register
     - 1
     - 1
   * - unpack and decode
     - 1
     - 2
   * - lane_sum, pair and beat sums
     - 2
     - 4
   * - reduce, select flops and running sums, level-5 sum
     - 2
     - 6
   * - crosstile, pending sum, start, six read-add steps one a cycle, each through
       the port register, macro, landing and operand registers to the accumulator
     - 12
     - 18
   * - level queue
     - 1
     - 19
   * - shared encode lane
     - 3
     - 22
   * - stage_write, write queue, macro port register and write
     - 3
     - 25
   * - drain start, from tile_done to the first read
     - 1
     - 26
   * - 52 more reads, one a cycle
     - 52
     - 78
   * - last read through the port register, macro, landing register and east slice,
       taken by the store unit
     - 5
     - 83

The tail, from the last input beat to the last staging write, is 25 cycles. The drain
takes 58 cycles, one to start, 52 for the further reads and 5 of read latency. Against
the bound of 128 cycles the tail may grow to 70 cycles. A tile that sends fewer beats
or completes fewer levels finishes earlier.
