=========================
RIME-MIPGEN specification
=========================

RIME-MIPGEN is the tile-writeback mipmap generator of the GPU. One instance sits in
each of the four tile store paths. It taps finished 32 x 32 color tiles on their way to
memory, reduces each tile to its in-tile mip levels 1 to 5, carries partial sums
across tiles for levels 6 to 11, and streams the encoded mip texels to the store unit
beside the tiles. The block is hardened on ASAP7 as one flat block, ``mipgen``,
closed at 889 ps (1,125 MHz) on clk_core at the SS corner (0.63 V, 100 C). Releases 1.0
to 1.2 are built with L = 4 filter lanes, so the block takes a tile in 256 cycles, which
is 18 GB/s of tile data. The level mipgen_l8, release 1.3, is built with
L = 8 and takes a tile in 128 cycles, 36 GB/s (section Eight-lane level).

What is seen at the ports and registers, including the texel arithmetic, the output
word map and every reset and concurrency rule, is specified in *RIME-MIPGEN
interface*. This document covers how the block is built and placed.


Function
========

Each tile arrives as 128 beats of eight texels in row order. Every channel is
expanded to 16-bit linear, with sRGB color going through a 256-entry decode table.
A level-k texel is the exact sum of its 2^k x 2^k base texels, normalized once with
rounding half up and then encoded to the nearest code with ties going to the lower
code. Because every level is rounded once from exact sums, the output is bit-exact
against the reference model (package mipgen_model_pkg), which also holds the tables.
The RTL tables are generated from that package.

Levels 1 to 5 are complete inside one tile. Levels 6 to 11 span tiles, so their sums
are kept in SRAM per render target, and a level-k texel is emitted with the tile that
completes its 2^(k-5) x 2^(k-5) block of tiles. A surface therefore needs no size
register. The chain of levels stops where the shorter side of the surface reaches one
texel, because every level is defined on square footprints.

Each tile's output is assembled in one of two staging SRAMs and drained as one burst
of at most 53 beats. The configuration (an enable and a last level for each of eight
targets) lives in an APB register file on its own clock and is copied into the core
as a whole by a commit.


Pipeline and units
==================

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Unit
     - Work
     - Clock
   * - tile_in
     - west register slice, beat and row counters, tile admission, tile records,
       error and order checks
     - clk_core
   * - unpack, decode
     - L lanes, each expanding every channel of one texel (of each half-beat at
       L = 4, of the beat at L = 8), with an sRGB table per color channel per lane,
       registered on both sides
     - clk_core
   * - lane_sum
     - pairwise, quad and beat sums of the lanes, joining the two half-beats into
       one beat, pipelined and free to retime
     - clk_core
   * - reduce
     - level-1 row buffer, level-2 and level-3 row partial sums, level-4 and
       level-5 running sums
     - clk_core
   * - normalize, encode
     - round, shift and encode per format over three stages (four for levels 1
       and 2 at L = 4), in dedicated lanes for levels 1 and 2 and one shared lane
       for levels 3 to 11
     - clk_core
   * - crosstile
     - read-add-write of the level 6 to 11 partial sums, emission of completed
       cross-tile texels, end-of-tile marker
     - clk_core
   * - stage_write
     - assembles output words and writes them to the staging SRAM named by each
       texel's tile record
     - clk_core
   * - drain, mip_out
     - reads a finished staging SRAM in word order, east register slice
     - clk_core
   * - apb_regs
     - register file, commit handshake, status synchronizers
     - pclk

At L = 4 a beat is taken every other cycle. tile_tready falls for one cycle after every
accepted transfer, and tile_in hands each beat to unpack over two cycles, texels 0 to 3
in the first and texels 4 to 7 in the second, so that the decode tables start at a flop
in both. The four decode lanes expand one half-beat a cycle. lane_sum keeps the pair
sums of the first half in a register of its own and moves the beat on with the second
half, so reduce sees whole beats, at most one every other cycle, and every level is
updated once a beat. At L = 8 a beat is taken in every cycle. tile_in hands the whole
beat to unpack, the eight decode lanes expand it in one cycle, and reduce can see a
beat in every cycle.

A tile is admitted at its first beat when the staging SRAM next in turn is free.
Admission writes a tile record with the target, the tile position, the format, the
staging index, the target's enable and last level, the target's cross-tile state and
the error state. There are two records, one per staging SRAM, and every beat, sum and
texel carries its record index down the pipe. No unit reads the configuration or
tile_tuser anywhere else, because the tail of one tile overlaps the head of the next
in every unit from decode to stage_write.

The two SRAMs are taken strictly in turn, so tiles leave in the order in which they
arrived. A tile that ends early at tile_tlast can therefore let the next tile reach an
SRAM that is still in use, and that tile then waits at its first beat even with
mip_tready high.

In reduce, each channel of level 1 stores the horizontal pair sums of even rows
(16 columns of 17 bits) and adds them on odd rows. Levels 2 and 3 keep row partial
sums for 8 and 4 columns over 4 and 8 rows. Level 4 keeps two running sums over 16
rows, and level 5 one running sum over the tile. A level-k sum is 16 + 2k bits wide,
so the running sums are 24 and 26 bits.

Each running sum is a single-cycle loop of accumulator, adder and restart/hold select.
Every beat of a tile adds into the same sums, and the beats arrive back to back, so
neither interleaving nor retiming can take a register into these loops. The select
comes straight from flops decoded one stage ahead. The operand is the registered beat
sum, placed next to the accumulator, so the lane adder tree, which spans the width of
the block, stays outside the loop. The cascade in crosstile keeps a running sum of its
own, 38 bits a channel with one add a cycle, and it is built the same way, with its
operand register beside the adder. None of the loops has a timing exception, and the
timing report lists each of them as a register-to-register path. At L = 4 a beat
reaches reduce at most every other cycle, but the loops are still timed as
single-cycle paths, with no multicycle exception, as they must be at L = 8.

Level-1 texels appear four a beat on odd rows, and level-2 texels two a beat on every
fourth row. At L = 4 encoding uses two dedicated lanes for level 1 and one for level 2,
which encode each beat's texels in two halves on consecutive cycles and reassemble them,
and one shared lane for levels 3 to 11 behind a queue of eight entries. At L = 8 there
are four dedicated lanes for level 1 and two for level 2, each encoding its texel of a
beat in one cycle. On the last beat of a tile the level-3, level-4 and level-5
texels and a cross-tile texel can arrive together, so the queue takes several writes a
cycle and never stalls reduce. The texels of levels 3 to 5 pass the shared lane for
every tile, whatever the target's last level, because the setting masks only emission.
The end-of-tile marker follows them through the queue, so it reaches stage_write after
the tile's last level-1 and level-2 words, whose lanes never stall. The margin is
small at L = 4, where the dedicated lanes take one stage more than the shared lane and
encode in two halves, so the testbench compares every word of every tile, and a word
written after its tile's drain has started shows as a stale word.


Choice of lane count
====================

The RTL takes L = 4 or L = 8, and a tile takes 1,024/L cycles. L was set from one
synthesis of the full RTL at each value, at 889 ps with the SS libraries of the LVT
and SLVT cells and the SRAMs as black boxes. The rule is to take the value that comes
nearest 50,000 placed cells.

.. list-table:: Trial synthesis at both lane counts
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - L
     - Cells
     - Cell area
     - With macros (7,326 um2)
     - Cycles a tile
   * - 8
     - 70,520
     - 9,733 um2
     - 17,059 um2
     - 128
   * - 4
     - 55,198
     - 8,136 um2
     - 15,462 um2
     - 256

Placement adds tap cells, repair buffers and the scan enable tree, so each placed
count lies above its synthesized count, and L = 4 is the nearer. Most of the
difference is in the sRGB decode tables, of which there is one per color channel per
decode lane (24 at L = 8, 12 at L = 4), and in the encode lanes. Releases 1.0 to 1.2
are built at L = 4. The level mipgen_l8 is built at L = 8 for twice the tile rate, with
its own cell limit and outline (section Eight-lane level).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 8 36

   * - Instance
     - Macro
     - Size
     - Count
     - Use
   * - u_psum_b{0,1}_s{0,1,2}
     - fakeram_256x64
     - 16.72 x 42.0 um
     - 6
     - partial sums of levels 6 to 11
   * - u_stage_{0,1}
     - fakeram7_64x256
     - 33.25 x 46.8 um
     - 2
     - staging ping-pong, one tile each

A partial-sum word holds four channels of 38 bits (152 bits) across slices s0 to s2,
which use 64, 64 and 24 bits. The bank is target bit 2, and the address within a bank
is {target[1:0], entry}. Each target owns 64 entries, of which 63 are used.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Entries
     - Entry of tile column x
   * - 6
     - 0 to 31
     - x >> 1
   * - 7
     - 32 to 47
     - 32 + (x >> 2)
   * - 8
     - 48 to 55
     - 48 + (x >> 3)
   * - 9
     - 56 to 59
     - 56 + (x >> 4)
   * - 10
     - 60, 61
     - 60 + (x >> 5)
   * - 11
     - 62
     - 62

The tile at the top left of a level-6 block writes its level-5 sum without reading,
and a completed block of level k-1 that lies at the top left of its level-k block does
the same. Stale entries therefore never need clearing. The cascade of read-add-write
steps runs for every error-free tile, whatever its target's enable and last level,
which only mask emission. Skipping it for a disabled target would leave stale sums
that later tiles add to.

A staging word is one output beat, laid out as *RIME-MIPGEN interface* (section Mip
stream) gives it. stage_write keeps one assembly context and one write queue of
four words for each staging SRAM, so both SRAMs can take a word in the same
cycle. Words that finish together (a level-1 and a level-2 word on every fourth row,
and a level-3 word on rows 7 and 23) wait in the queue, because each SRAM takes one
write a cycle. A staging SRAM is drained once the tile's end-of-tile marker has passed
and its write queue is empty, at one beat a cycle, over the words that the tile record
lists as complete and enabled. stage_write and drain never use one SRAM in the same
cycle.

Every SRAM sits behind a wrapper (mipgen_sram_psum, mipgen_sram_stage) with its own
simulation model, because fakeram7_64x256 ships no model and the kit's model of
fakeram_256x64 ORs writes into the array. Both macros have a typical Liberty view only.
Their timing figures below are estimates and carry a 10% derate.


Cascade and ping-pong budget
----------------------------

A tile's staging SRAM is needed again two tiles later. At L = 4 with the input
unthrottled, tile N's beats are accepted on every other cycle from 0 to 254, and tile
N + 2 needs the same SRAM at cycle 512. The tail of tile N (from its last beat to its
last staging write) plus its drain of up to 53 beats must therefore fit in the 256
cycles between.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends by cycle
   * - last beat of tile N
     -
     - 254
   * - tail and drain, up to the last output beat
     - 160 at most
     - 414
   * - release of the SRAM and admission of tile N + 2
     - 97 left
     - 511
   * - first beat of tile N + 2
     -
     - 512

The bound of 160 cycles from a tile's last input beat to its last output beat is the
one that *RIME-MIPGEN interface* (section Mip stream) gives with mip_tready high, and
the testbench checks it on every tile of such a run. The tail holds the pipeline from
the port to the level-5 sum, the cascade of levels 6 to 11, the shared encode lane and
the staging write. crosstile issues the read of one level a cycle and keeps the steps
of a cascade in flight together, so a cascade of six levels ends about 12 cycles after
it starts, where six plain read-add-write steps would take 72 to 78.

At L = 8, in mipgen_l8, the window is 128 cycles, from a last beat at cycle 127 to
tile N + 2 at cycle 256. After 53 drain beats and about 5 cycles for the drain start,
the read latency, the release and the admission, that leaves 70 cycles for the tail,
and a longer tail would stall the input at the tile that completes level 11. The
measured tail of that tile is 25 cycles against the budget of 70. The bound from a
tile's last input beat to its last output beat at L = 8, and its derivation from the
RTL, are given in *RIME-MIPGEN interface* (section Lane count). The level's testbench
checks it on every tile that saw mip_tready high from its first beat, and fails a low
tile_tready with tile_tvalid high except after a reset, a short tile or a low
mip_tready.

The next tile of the same target reads the partial sums at least one tile time after
this tile's last beat (256 cycles at L = 4, 128 at L = 8), long after this tile's
cascade has ended. crosstile also runs one cascade at a time and holds one pending
level-5 sum for each tile record, so the partial-sum SRAMs serve one cascade at a time.


SRAM timing
-----------

.. list-table:: Macro timing at every corner (estimate, typical view with 10% derate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - clock to rd_out
     - 218 ps, 240 ps with derate
   * - setup of every input
     - 50 ps
   * - hold of every input
     - 50 ps
   * - signal inputs, six fakeram_256x64
     - 6 x 74 = 444
   * - signal inputs, two fakeram7_64x256
     - 2 x 264 = 528

The 50 ps hold applies at every corner. If the SRAM clock pins sat on the same tree
level as the registers that drive them, each of the 972 inputs would need about 58 ps
(hold plus 8 ps uncertainty) less the driving flop's clock-to-output of extra delay at
the fast corner, which is several hold buffers an input. The SRAM clock pins are
instead taken from an earlier tap of the clock tree, about 50 ps ahead of the registers
that drive them. The hold check then needs only the 8 ps of uncertainty, which the
flop's own clock-to-output covers. The offset is smallest at the fast corner, so the tap
is chosen there.

The offset is paid on the write side. A path into an SRAM has about 889 - 27 - 50 - 50 =
762 ps for the driving flop, the wire and any logic, and the registers that drive
SRAM inputs are placed beside the macro pins. A path out of an SRAM gains the offset and
has about 889 - 27 + 50 - 240 = 672 ps, less the capturing flop's setup. At the slow
corner the offset grows with the tree's own delay, and the write side loses the same
amount.


Configuration and status
========================

The register map, the commit handshake and its outcomes are given in *RIME-MIPGEN
interface* (sections Registers and Configuration commit). The implementation is as
follows.

A commit is a four-phase handshake. req is synchronized into clk_core, and the core
captures all target registers when it sees req rise. It confirms the capture only if
req is still high four cycles later, because an APB reset drops req and the registers
on the same pclk edge, and four cycles cover the two-flop synchronizer and the edge
uncertainty. The new set then lands at least 5.33 ns after req rises, on the sixth
clk_core edge after the first synchronizer edge, after the completion of the APB write
that raised req (one pclk period, 5 ns, after req rises). A tile copies the active set
when it is admitted, and its first beat can wait in the west slice for up to three
edges after it is accepted. A first beat accepted at least two clk_core cycles before
the write completes is accepted no later than the third edge after the first
synchronizer edge, so its tile is admitted no later than the edge on which the new set
lands and keeps the old set. With three cycles the new set would land one edge
earlier, and such a tile could take it. The target registers do not change while req
is high. A confirmed capture
becomes the active set for tiles admitted afterwards, sets the configured flag, and
raises ack, which is synchronized back.

The automatic commit request is a core flop that rises in the first cycle after
release and clears when a commit is confirmed. It crosses to pclk as a level. In
mipgen_1250 and mipgen_l8_b1 it is gated where it leaves the core by the core's
rst_sync_n and rst_n, as ack and the configured flag are, and is therefore 0 while
the core is in reset, with or without clk_core. A core held in reset opens no commit,
and software can program the target registers during bring-up. tile_tready stays low
until the configured flag is set.

Status holds sticky error bits, tile and beat counters, and commit and reset state.
The counters cross to pclk in Gray code. A pclk edge may sample a Gray bus at any
time, and it reads a valid value as long as at most one bit is in flight, so the
crossing's delay spread is bounded to one clk_core period. A core reset clears every
bit at one edge, so a read that meets it can return any value.

Each error class crosses to pclk as a level, not as a toggle. The core collects the
errors of a class over a window of 32 clk_core cycles, raises the level for the first
16 cycles of the next window and holds it low for the other 16. At 889 ps each phase
lasts 14.2 ns, nearly three pclk periods, so pclk sees every rise and every fall, and
the ERROR bit is set on each rise. A core reset can only lower a level, so it never
reports an error that did not happen. The APB side keeps the previous level in a flop
that resets high, so a level that is still high across an APB reset is not reported
a second time.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16

   * - Mode
     - clk_core
     - pclk
     - scan_en
     - scan_mode
   * - func
     - 889 ps
     - 5 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

Setup uncertainty is 27 ps on clk_core and 150 ps on pclk, hold uncertainty is 8 ps on
both, and on-chip variation is 5% early and late on cells and nets. The two clocks are
asynchronous. Every crossing is a two-flop synchronizer (mipgen_sync) or data held
under a synchronized qualifier, and is bounded by ``set_max_delay
-ignore_clock_latency`` of one clk_core period with ``set_false_path -hold``. No
multicycle or false path lies inside one clock.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Kind
   * - commit req
     - pclk to clk_core
     - two-flop synchronizer, gated by the APB reset state in mipgen_1250 and
       mipgen_l8_b1
   * - target registers
     - pclk to clk_core
     - held while req is high, captured on the synchronized rise
   * - ack, automatic commit request, configured
     - clk_core to pclk
     - two-flop synchronizer each, gated by the core's reset state in mipgen_1250
       and mipgen_l8_b1
   * - core in reset
     - clk_core to pclk
     - two-flop synchronizer
   * - error levels, 3 bits
     - clk_core to pclk
     - two-flop synchronizer, level high for 16 of every 32 cycles
   * - tile and beat counters, 32 bits each
     - clk_core to pclk
     - Gray code, two-flop synchronizer

Each domain resets as follows. The port reset is asynchronous and goes through a reset
synchronizer (mipgen_reset_sync, asynchronous assertion, synchronous release), which
scan_mode bypasses. Its output rst_sync_n passes through two more flops to rst_n, and
every synchronous reset in the domain uses rst_n. Sampling rst_sync_n directly would
let flops of one domain see an asynchronous assertion on different edges, so an APB
reset could clear the target registers one pclk edge before req and the core could
confirm a capture of cleared registers. The ports are gated by both rst_sync_n and
rst_n, so they close at once on assertion and open only after the logic behind them
has left reset. In test mode both rst_sync_n and rst_n follow the port reset.

In mipgen_1250 and mipgen_l8_b1 the handshake levels are gated the same way where
they leave their domain (crossing/rtl.patch): req by rst_sync_n and rst_n of pclk,
and ack, the automatic request and the configured flag by those of clk_core. Their
flops are cleared only at clock edges, so with its clock stopped a domain in reset
would otherwise keep sending their power-up or earlier values, and the other domain
would act on them, as it does in the earlier levels. With the gating, a domain whose
port reset is asserted sends no commit request, acknowledge or configured flag,
whether or not its clock runs. On an APB reset req falls at once, two pclk edges before the
target registers are cleared, so the core never captures cleared registers. The rst_n
term covers the first cycles after a release without a clock, in which the flops can
still hold their power-up values.

The core_reset and apb_reset runs of the testbench start with power-ups in which one
clock does not run, and apb_reset also resets the APB side with pclk stopped and a
commit open. The signed-off bench starts every register at 0, so ``make
crossing-powerup`` runs those two runs from all ones in the simulator, and ``make
crossing-powerup-unmended`` and ``make crossing-bench-unmended`` show them failing
without the gating. The rst_n term matters only in the cycle after a release without a
clock, which those runs do not reach for the acknowledge; ``make
crossing-survivor-ack`` runs a case for it (tests/cases/crossing_ack_case.patch), and
``make crossing-survivor-ack-mutant`` shows that case failing without the term.

Every flop other than those of the synchronizers resets synchronously, because ASAP7
has no scan flop with an asynchronous reset. Clock gates are the ICG cell behind
mipgen_clock_gate, with the test enable on scan_en. They gate every register group of
16 bits or more that has one enable. A group with a synchronous reset ORs the inverse
of rst_n into its enable, so the reset reaches gated flops.

Scan replaces every flop except the four reset-synchronizer flops. The chains are
stitched by placement, 16 on clk_core and one on pclk, and never cross domains, so no
lockup latch is needed. The SDFH cell has only QN, so the chains invert at every flop.


Floorplan
=========

The outline is a rectangle of 1.6:1, sized for 54% utilization. The outline is the
die, margins included: the top reserves a 1.6:1 slot for the block and floorplans it
by the die boundary of its LEF and DEF. Utilization is the standard-cell area of the
scan netlist plus the macro area, over the core area. The core lies 1.08 um inside
the die on every side.

.. list-table:: Outline derived from the synthesis at L = 4
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells, 55,198 synthesized
     - 8,136 um2
   * - macros, 6 x 702.2 + 2 x 1,556.1
     - 7,326 um2
   * - core area, (8,136 + 7,326) / 0.54
     - 28,633 um2
   * - core width and height near 1.6:1
     - 214.0 x 133.8 um
   * - macro share of the core
     - 25.6%
   * - cell density in the area outside the macros
     - 38.2%

The floorplan script computes the final outline itself from the netlist that it is
given, and it counts every plain flop at the area of its scan replacement. The SDFH
cell is 0.073 um2 larger than the DFFHQN cell of the same drive, and the synthesis at
L = 4 has 15,045 flops, so the final outline is larger than the derivation above. The
script solves for the die height H with the margin m = 1.08 um and the aspect a = 1.6:

   (a H - 2m) (H - 2m) = (cells + macros) / 0.54

It then rounds the core height up to whole rows of 0.270 um, which keeps utilization
at or below 54%, sets the die height to the core height plus 2m, and takes the core
width as the whole number of 0.054 um sites nearest to a times the die height less 2m.
It stops if the die is then more than one site from 1.6:1.

.. list-table:: Final outline, from the scan netlist of the RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells of the scan netlist, flops as SDFH
     - 9,406.8 um2
   * - macros
     - 7,325.6 um2
   * - core area at 54%
     - 30,985.6 um2
   * - die height solved, core height rounded up to rows
     - 140.92 um, 514 rows, 138.780 um
   * - core width, 1.6 x 140.940 - 2.16 um in sites
     - 4,136 sites, 223.344 um
   * - core
     - 223.344 x 138.780 um, 30,995.7 um2, 53.98%
   * - die
     - 225.504 x 140.940 um, 31,782.5 um2, 1.6000:1

The outline is fixed with the RTL freeze (RTL of commit 47c4634): a die of
225.504 x 140.940 um and a core of 223.344 x 138.780 um, within the outline goal of at
most 31,813 um2 of die. An earlier revision applied 1.6:1 to the core and then added
the margin, which gave a die of 224.856 x 141.480 um, 1.589:1. The layout checks hold
the die to 1.6:1 within one site's width and fail on that earlier outline.

.. figure:: images/mipgen_units.png
   :width: 100%

   The placed block (stage 3, the layout of run signoff-5), each unit in its own color
   (``make images``, ``scripts/unit_image.py``). Synthesis is flat, so only registers
   keep their unit's name; every other cell takes the unit of the nearest register
   through the nets, and nets of more than 16 pins (clocks, resets, enables) are not
   followed. Clock tree and scan-enable buffers are gray, and fill and tap cells are
   left out.

Data flows from west to east. tile_in, unpack and decode fill the west third, with the
lanes ordered along the edge as tile_tdata is. lane_sum and reduce sit in the middle,
with the running-sum accumulators at the centre of the lanes. normalize, encode and
stage_write follow toward the east. The two staging SRAMs are stacked in the south-east
corner against the east edge, u_stage_0 lowest, with their pins facing west, and drain
and mip_out sit just west of them. The six partial-sum SRAMs form one row against the
north edge as three mirrored pairs, centred in the width left west of the staging
column. Bank 0 and bank 1 of a slice face each other across a channel of at least
14 um that holds that slice's registers, and crosstile lies below the row. apb_regs,
the synchronizers and all south pins sit near the middle of the south edge.

::

   +------------------------------------------------------------+
   |  [psum s0 pair]   [psum s1 pair]   [psum s2 pair]          |
   |        crosstile                                  |---------|
   | tile_in   lane_sum, reduce   normalize, encode    | stage 1 |
   | unpack                       stage_write   drain  |---------|
   | decode                                    mip_out | stage 0 |
   |                     apb_regs, sync                |         |
   +------------------------------------------------------------+
    west: tile_*          south: apb_*, clocks, scan      east: mip_*

Every macro has a 2 um halo. The channel in a pair is at least 14 um because narrower
rows beside a macro get no tap cells. The staging column needs
2 x (46.8 + 2 x 2) = 101.6 um of height, and the partial-sum row with its halos 46 um,
so the two do not fit above each other in a core of 133.8 um (138.78 um in the final
outline) and must sit side by side.
The core width must then hold both.

.. list-table:: Minimum core width
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width
   * - one pair, 2 x 16.72 + 14 + 2 x 2
     - 51.44 um
   * - three pairs
     - 154.32 um
   * - staging column, 33.25 + 2 x 2
     - 37.25 um
   * - total
     - 191.57 um, so 192 um

The derived outline of 214.0 um leaves 22 um. If the outline of the placed run comes
out narrower than 192 um, the floorplan script widens the core to 192 um and warns.
Each macro's signal pins are M4 shapes at a 0.048 um pitch, and M4 wires may only run
on tracks (y = 0.012 + 0.048j), so each macro's y is snapped to put its pin centres on
M4 tracks. That is a y that is a multiple of 0.048 um in R0 or MY, and 0.024 um off
that in MX or R180. The floorplan, macro and pin placement are scripts that find
objects by query.

.. list-table:: Pins by edge, spans from the derived outline
   :header-rows: 1
   :widths: 14 30 8 12 12 12 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
     - Pitch
     - Tracks a pin
   * - west
     - tile_*
     - 276
     - M4
     - 129.8 um
     - 0.470 um
     - 9.8
   * - east
     - mip_*
     - 318
     - M6
     - 93.6 um
     - 0.294 um
     - 4.6
   * - south
     - clocks, resets, apb_*, scan_*
     - 121
     - M5
     - 46.5 um
     - 0.384 um
     - 8
   * - north
     - none
     - 0
     -
     -
     -
     -

The west pins are spread over the core height less 2 um at each end, in tile_tdata bit
order, with tile_tvalid, tile_tlast, tile_tready and tile_tuser between bits 127 and
128. The east pins run on M6 along the staging column, over the SRAMs, which block
only M1 to M4. They are ordered the same way, with mip_tvalid, mip_tlast, mip_tready,
mip_tkeep and mip_tuser between bits 127 and 128 of mip_tdata. At one pin every other
track they would need 40.7 um, well within the column's 93.6 um. The south pins are
grouped around the middle of the edge next to apb_regs, with clk_core at the centre,
the scan pins and rst_core_n west of it and pclk, presetn and the APB pins east of it.
At eight M5 tracks a pin they take 46.5 um of the 214 um edge. In all there are 715
signal pins.

The 256-bit datapath runs west to east on the horizontal layers, and the 152-bit
partial-sum paths run north into the macro row on M5 and M7. The core height of
133.8 um gives 2,090 M6 tracks, and its width gives 3,344 M7 tracks, of which two
thirds (2,229) are the block's own. On the final die of 225.504 um, 1,175 of the M7
tracks are reserved (``make checks``, ``scripts/check_m7.py``).


Power grid and layers
=====================

Signals use M1 to M7, and power uses M8 and M9 above the M1 and M2 followpins. No power
strap lies on M3 to M7. M9 straps (vertical) and M8 straps (horizontal) form a mesh,
and the M9 straps are the block's supply pins. Via stacks from M9 reach the M2
followpins and the M4 supply pins of the SRAMs.

M7 tracks lie at x = 0.016 + 0.064n um from the block's left edge. Every track with n
divisible by 3 is reserved for the shader-to-L2 buses that the top routes over the
block, a period of 0.192 um. On M7 only shapes of the minimum width (0.032 um)
centred on free tracks may appear, and this includes the pads of the power via
stacks. No block shape may come closer than 0.048 um to a reserved centre line. The
width rule matters as much as the distance, because M7 needs 0.032 um of spacing to a
narrow shape but 0.072 um to a wide one. A power via pad whose centre sits on a free
track but which is wider than 0.032 um counts as a wide shape, so it needs 0.072 um to
a top wire on the neighbouring reserved track and cannot have it. The router is kept
off the reserved tracks by blockages exactly one minimum wire (0.032 um) wide on each
reserved centre line. A blockage as wide as the 0.048 um keep-out on either side would
leave no legal spacing to the neighbouring
tracks and take all of M7. The top places the block at an x that is a multiple of
0.192 um. A project script checks the final DEF for the width and the distance of
every M7 shape.

The static drop limit is 2% of the supply on each rail. The drop is analysed at the
typical corner, where the supply is 0.7 V, so each rail may lose 14 mV.

.. list-table:: Static IR budget (estimate, via resistances from the flow's RC table)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - six fakeram_256x64 at 3 mW
     - 18 mW, 4.3 mA each
   * - two fakeram7_64x256 at 4 mW
     - 8 mW, 5.7 mA each
   * - macro current per rail
     - 37.1 mA
   * - standard cells
     - to be measured from the workload run
   * - one single-cut stack, M9 to M4 (V4 to V8)
     - 46.3 ohm
   * - stacks per rail for a staging SRAM at 7 mV
     - 38 or more
   * - stacks per rail for a partial-sum SRAM at 7 mV
     - 29 or more

The macros draw through their own M4 supply pins, so the via stacks above them carry
their whole current. Half of the 14 mV is given to those stacks, which leaves 7 mV for
the mesh and the followpins. A staging SRAM then needs its stacks in parallel to stay
below 7 mV / 5.7 mA = 1.23 ohm, which is 38 single-cut stacks a rail. Its M4 supply
pins are 62 rails of each net across its height, so a few M9 straps over the macro
give room for that many.


Clock tree
==========

clk_core enters at the middle of the south edge, and its tree is balanced over the
whole die, because the port registers on the west and east edges must lie within
5% of the period or 30 ps of the mean arrival. The tree is built to the tighter 30 ps.
The SRAM clock pins come from the earlier tap described under SRAM timing. pclk has
its own small tree at the south.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - cells
     - about 50,000 placed (estimate), 55,198 in the synthesis at L = 4. The limit
       of 100,000 is a ceiling of twice the estimate, because synthesis settings
       alone move the count by half.
   * - SLVT share
     - at most 35% of cells, LVT unrestricted
   * - setup at SS
     - 889 ps less 27 ps uncertainty, with 5% OCV on cells and nets
   * - tile_* ports
     - 400 ps outside, minimum 0, driver BUFx4_ASAP7_75t_L, load 4 fF
   * - mip_* ports
     - 445 ps outside, minimum 0, load 10 fF
   * - apb_* ports
     - 2.5 ns outside at 5 ns
   * - scan_* ports, and every port in shift
     - half the period of the port's clock
   * - IR drop
     - 2% of the supply on each rail
   * - throughput
     - 256 cycles a tile at L = 4, 128 at L = 8 (mipgen_l8), unthrottled

Port delays count from the mean clock arrival at the registers. The share left inside
the block is as follows.

.. list-table:: Inside share of the port budgets
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Inside
     - Covers
   * - tile_* inputs
     - 462 ps
     - 889 - 400 - 27, port to slice flop, less its setup and 5% OCV
   * - tile_tready
     - 462 ps
     - flop, reset gating and wire to the pin
   * - mip_*
     - 417 ps
     - 889 - 445 - 27, including about 37 um of M6 over the staging SRAMs
   * - apb_*
     - 2,350 ps
     - 5,000 - 2,500 - 150
   * - scan_in, scan_out in shift
     - 4,973 ps
     - 10,000 - 5,000 - 27 on clk_core (4,850 ps on pclk)

For hold, the inputs have a minimum delay of 0, so every input path must exceed the
8 ps uncertainty plus its register's offset from the mean arrival (at most 30 ps).


Verification
============

The reference model and this specification come before the RTL. The self-checking
testbench is written from *RIME-MIPGEN interface* by someone other than the RTL's
author, and runs in at most twelve runs under 40 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - +test=workload
     - 768 tiles of interleaved targets in all three formats with tile_tvalid and
       mip_tready held high, throughput figure and activity for power
   * - +test=full_surface
     - a 2048 x 2048 surface to level 11, throughput figure
   * - +test=nonsquare
     - non-square surfaces
   * - +test=formats
     - the format changing on every tile
   * - +test=stalls
     - random gaps on tile_tvalid, random low mip_tready, counter reads under
       traffic
   * - +test=core_reset
     - core reset alone in mid-traffic with mip_tready low, a reset of four clk_core
       cycles, a reset during a cascade with the stream resuming mid-surface, a beat
       presented in the first cycle after release
   * - +test=apb_reset
     - APB reset alone in mid-traffic, in an access and at several points of a
       commit, an access in the first cycle after release
   * - +test=commits
     - bring-up with the targets programmed while the core is held in reset, a
       commit opened during a core reset, commits under traffic that change enables
       and last levels, writes during an open commit, refused and unmapped accesses
   * - +test=errors
     - early and missing tile_tlast, the reserved format, tiles out of order (a
       skipped tile, a dropped last tile of a row, a tile past the width, a first
       tile other than (0,0)), then recovery at the next (0,0)
   * - +test=encode
     - the RGB10A2 tie of codes 48, 48, 49 and 49, sRGB pairs with an exact
       midpoint, and full scale, zero, a single spike and a ramp in every format up
       to level 7

At L = 4 all ten runs pass, in about 27 s in all. The workload run prints
``FIGURE tile_cycles 255.998698`` and the full_surface run
``FIGURE tile_cycles 255.999756``, both with ``FIGURE lanes 4``. These are exactly
256 - 1/N for their N tiles (768 and 4,096), because the count ends at the run's last
accepted beat, one cycle before the end of its two-cycle slot. No cycle is lost, and
tile_cycles x lanes is below 1,024.

Sign-off is ``signoff run signoff/mipgen.toml``. Project scripts cover what it does
not: a scan shift simulation through every chain, a four-state simulation with no
unknown control output after reset, the M7 reservation in the final DEF, utilization,
skew and insertion delay, the SLVT share, and the floorplan and scan targets.

The RTL is frozen at commit 47c4634, the RTL of the first layout to pass the whole
sign-off run. A later RTL change needs a reason from a report, a review or a failing
test, and its commit gives that reason.


ECO 1: gamma-space filtering
============================

Release 1.1 adds GAMMA, bit 1 of each TARGET_t register. A tile of RGBA8 sRGB
admitted for a target with GAMMA set is filtered as RGBA8 UNORM, so driver software
can reproduce the mip chains of an earlier GPU generation that averaged sRGB codes
in gamma space. The register, its commit and the format rule are specified in
*RIME-MIPGEN interface* (sections Registers, Configuration commit and Formats).
The change arrived after release 1.0 was signed off and handed off, so it is made as
a functional ECO on the routed 1.0 database, and the top takes the block unchanged
with the same LEF, outline, pins and power grid.

Implementation
--------------

GAMMA is part of the active set, and its three copies sit beside those of ENABLE.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Flops
     - Clock and place
   * - u_apb_regs.target_gamma_q
     - 8
     - target clock gate (pclk), beside target_enable_q
   * - u_cfg_core.captured_gamma_q
     - 8
     - capture clock gate (clk_core), beside captured_enable_q
   * - u_cfg_core.active_gamma_q
     - 8
     - active clock gate (clk_core), beside active_enable_q

At admission tile_in turns format code 1 into code 0 when the head tile's target has
GAMMA set in the active set. The effective code goes into the tile record, into the
current-format register and into the beat, so every level of the tile, the cross-tile
levels included, sees RGBA8 UNORM. The format error still reads the code as it
arrived. The read-data flop for bit 1 existed in 1.0 and now reads target_gamma_q
of the addressed target. Besides the 24 new flops, five released registers change
their next state: the format bit 0 of both tile records, cur_format_q[0],
beat_q[10] and rdata_q[1].

The qualified commit crossing of the ECO's sign-off configuration names
target_gamma_q with target_enable_q and target_last_level_q, since all three are held
while req is high and captured behind the same clock gate.

ECO procedure
-------------

The released design stays as it was signed off. rtl/, model/, tb/, constraints/,
flow/, tools/synth.tcl and design.json keep their release contents, and make rebuilds
the 1.0 database from them. A make target compares the rebuilt 1.0 netlist and final
DEF with checksums taken from a clean build of the release (runs/release_1_0.sha256).

The change to the RTL, the reference model and the testbench is a set of patches in
eco/, which make applies to a copy in build/eco1/src. The ECO has its own design
description (eco/mipgen_eco1.json), its own synthesis folder (build/eco1/synth) and
its own layout folder (build/eco1/flow), so nothing of it is written over the 1.0
netlist or database. The patched RTL is synthesized with the release's synthesis
script, and the layout stages below map the difference into the routed 1.0 database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - eco_0_start
     - a copy of the 1.0 final database and its constraints
   * - eco_patch.tcl
     - scripts/eco_cones.py takes, from the patched netlist, the fan-in cone of every
       new register and of every register listed as changed in eco/registers.txt.
       A cone ends at a register, a memory, a clock gate or an input port, which are
       found in the released layout by name. Gate and net names are new.
   * - eco_1_edit
     - fill removed, the cones and the new scan flops added, the changed registers
       reconnected to their new next state, and the cells that fed only the old next
       states swept. Each new flop joins the clock leaf net, the scan enable net and
       the scan chain of its sibling, just ahead of the sibling, and is placed beside
       it. The new cells are legalized with every released cell locked.
   * - eco_2_repair
     - design rules and hold repaired by new buffers on the nets that the edit
       touched and by sizing of new cells, with released cells and all other nets
       held
   * - eco_3_route
     - the wires of changed nets removed, global route, and detailed route around
       the released wires, which also cures antenna violations
   * - 6_1_fill, 6_final
     - fill placed again, then the stock flow's final report, DEF, netlist, SPEF and
       GDS merge

Findings E1 and E2 of *RIME-MIPGEN design review results* set two rules of the
edit. A new flop on the nearest clock buffer would lose its clock gate, and a flop
stitched into a chain by distance alone could cross clock domains, so the clock leaf
and the chain position of a new flop come from its sibling, not from the layout.

The ECO's targets are goals in signoff/mipgen_eco1.toml on the figures of the frozen
check. The cone copy needs 200 cells (176 gates and 24 flops), repair was expected to
need a few hold buffers on the new short scan hops, and the sweep removes the cells
that fed only the five old next states (7 in the 1.0 layout). The goals allow twice
that: at most 404 cells added and 14 removed, and no released cell moved or resized.

Scan chains
-----------

The eight pclk flops join the pclk chain, which grows from 226 to 234 flops. The
captured and active flops join the clk_core chain of their siblings, chain 8, which
grows from 926 to 942. The chains still invert an even number of times. The shift
simulation of the project checks follows the chains through the ECO netlist and
takes its lengths from there.

Verification of the ECO
-----------------------

The ECO's testbench is the released one with the patch of eco/, written from
*RIME-MIPGEN interface*, and runs twelve runs. Two are new. +test=gamma covers the
register (reset value, read-back, refused writes, and writes to every other address,
0x2 to ERROR among them, that must leave GAMMA alone), interleaved targets with and
without GAMMA in all formats and code 3, and commits that change GAMMA between
surfaces and under traffic. +test=gamma_surface runs a 2048 x 2048 sRGB surface with
GAMMA set to level 11 against the model. +test=apb_reset now resets during commits
that carry GAMMA, and +test=commits checks that a tile accepted before the commit
write completed keeps the old GAMMA. Across a commit that changes GAMMA, a tile may
use either set, so the bench keeps both predictions until the tile's output shows
which one the block used, and checks that no tile uses the old set after one has used
the new.

On the patched RTL all twelve runs pass, in 19 s in all. The patched bench fails four
runs on the 1.0 RTL (gamma, gamma_surface, apb_reset and commits), as it must.


Speed grade 1,250 MHz
=====================

Release 1.2 is the same block in a faster bin, mipgen_1250: clk_core at 800 ps
(1,250 MHz) at SS, 0.63 V and 100 C, with every other limit of mipgen unchanged. At
L = 4 a tile still takes 256 cycles, so the input carries 20 GB/s. It is a new
implementation of release 1.1's function, not an ECO, and a drop-in for the top: the
outline, pins, pin order, SRAM places, M7 reservation and the M8 and M9 grid with its
supply pins are those of release 1.0. Its timing views and clock insertion delay are
its own.

Sources and build
-----------------

The level's sources are the released ones with ECO 1's patches, then the level's own
(grade1250/rtl.patch, grade1250/tb.patch), then the reset gating of the handshake and
its bench cases (crossing/rtl.patch, crossing/tb.patch), copied into
build/grade1250/src. Its design description, constraints, layout settings and hooks
are in grade1250/, and its synthesis and layout write into build/grade1250 only, so
releases 1.0 and 1.1 rebuild from their own sources unchanged. Release 1.2 was laid
out without the reset gating, and rebuilds at commit b9142fd. The functional constraints are mipgen's with the
800 ps period; the shift constraints are mipgen's own.

Clock and budgets
-----------------

The port budgets keep their absolute values, measured from the mean clock arrival as
in mipgen, because they are the neighbours' own delays. The paths inside lose the whole
89 ps.

.. list-table:: Inside share of the port budgets at 800 ps
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Inside
     - Covers
   * - tile_* inputs and tile_tready
     - 373 ps
     - 800 - 400 - 27
   * - mip_*
     - 328 ps
     - 800 - 445 - 27
   * - apb_*
     - 2,350 ps
     - 5,000 - 2,500 - 150, as in mipgen
   * - scan_* in func
     - 373 ps
     - half of 800, less 27
   * - every port in shift
     - 4,973 ps
     - as in mipgen

Commit confirm
--------------

The confirm of a configuration commit is counted in clk_core cycles. At 889 ps the new
set lands 6 edges after the first synchronizer edge, at least 5.33 ns after req rises
and so after the APB write that raised req completes, 5 ns after the rise. At 800 ps
the same count gives 4.8 ns, and a tile taken at the last edge before the write
completes would get the new set. In the level's RTL the confirm waits one cycle more
(confirm_count_q reaches 5), so the new set lands 7 edges after the first synchronizer
edge, at least 5.6 ns after req rises. The rule and its dependence on the period are
given in *RIME-MIPGEN interface*, section Configuration commit. A commit closes 5 pclk
cycles after its write, within the 12 that the interface allows. Throughput is
unchanged.

Outline and area
----------------

The die (225.504 x 140.940 um) and core (223.344 x 138.780 um) are taken from release
1.0 as given, not derived from the netlist (grade1250/floorplan.tcl). The SRAMs are
placed by mipgen's macro script in the same core, so they land at their 1.0 places and
orientations, and their supply via stacks and the M8 and M9 layers repeat exactly.
Utilization by the plan's definition (every flop as its scan replacement, plus the
SRAMs, over the core) is held at or below 62%.

.. list-table:: Area against release 1.0
   :header-rows: 1

   * - Figure
     - 1.0 at 889 ps
     - mipgen_1250 at 800 ps
   * - synthesized cells
     - 55,222
     - 55,538 (+0.6%)
   * - scan netlist cell area
     - 9,406.8 um2
     - 9,442.1 um2 (+0.4%)
   * - utilization, plan's definition
     - 53.98%
     - 54.10%
   * - placed and routed cell area with SRAMs
     - 17,588 um2
     - 17,678 um2 (+0.5%)

The mipgen_1250 column is the layout with the reset gating (run gating-grade-signoff).
The 62% cap left room for 26% more cell area. Synthesis at the real period used 0.4%.

Where the time came from
------------------------

On the 1.0 layout moved to 800 ps the worst setup path, a level-2 encode lane, needed
839 ps, the level-4 running-sum loop stood at -10 ps and the level-5 loop at +3 ps.
The plan ordered the fixes by cost: synthesis and repair at the real period, a clock
tree steered away from the loops and the encode lanes, SLVT on critical paths,
placement of the datapaths by their flow, and RTL last. The first fix closed the level:
synthesized and repaired at 800 ps from the start, every path class met the period
with the flow's own tree (runs/grade1250_closure.rst). Repair aims 20 ps past the
period and 15 ps past the hold limit, which gave release 1.2's routed block 33.7 ps
of setup slack at SS where repair to the limit gave 22.0 ps, and the layout with the
reset gating 29.6 ps. A buffer ahead of each encode
lane's last clock gate, as useful skew for the worst class, gained nothing after repair
and was not kept. The running sums stay single-cycle loops with no exception.

Clock tree
----------

The tree is mipgen's: built by the flow with 25 ps of skew allowed, the SRAM clock pins
on the earlier tap, and the port registers within 30 ps of the mean arrival. Its mean
arrival at the registers is held at or below release 1.0's at SS, so the top's
balancing to the block does not lengthen its own tree.

Expected and measured figures
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Expected by the plan
     - Measured (run gating-grade-signoff and its checks)
   * - worst setup path at SS
     - encode lane, 39 ps to find
     - encode lane, +29.6 ps
   * - level-4 running-sum loop
     - -10 ps on the 1.0 layout
     - +76.2 ps
   * - level-5 running-sum loop
     - +3 ps on the 1.0 layout
     - +86.2 ps
   * - core reset's delay flop to mip_tvalid
     - loses the full 89 ps
     - +84.7 ps at SS, with the 445 ps budget counted from the mean arrival
   * - mean clk_core arrival at SS
     - at or below 251.3 ps
     - 238.7 ps (TT 178.1 ps, FF 144.2 ps)
   * - utilization
     - at most 62%, about 26% more cell area allowed
     - 54.10%
   * - SLVT share
     - at most 35%, from 2% in 1.1
     - 2.99%
   * - power on the workload at TT
     - reported against 1.1's 68.68 mW
     - 73.64 mW, 1.14 mW of it leakage
   * - static IR drop
     - at most 2% per rail
     - VDD 0.58%, VSS 0.59%


Eight-lane level
================

The level mipgen_l8, release 1.3, builds release 1.1's function, ECO 1
included, with L = 8. clk_core stays at 889 ps (1,125 MHz) at SS, 0.63 V and 100 C. A
tile takes 128 cycles, so the input carries 36 GB/s. It is a new implementation with an
outline of its own, not a drop-in for the 1.0 slot: the top takes a new abstract, with
the pins on the same edges and in the same order as in 1.0. Its sign-off configuration
(signoff/mipgen_l8.toml) keeps mipgen's limits apart from the cell limit, and its timing
views and clock insertion delay are its own. The ping-pong budget at L = 8 is given
under Cascade and ping-pong budget, and the latency bound in *RIME-MIPGEN interface*
(section Lane count).

Sources and build
-----------------

The level's sources are the released ones with ECO 1's patches and then the level's
own, copied into build/l8/src. l8/rtl.patch sets the default of LANES in rtl/mipgen.v
to 8, so the bench, the gate-level simulations and the handed-off RTL run at eight
lanes as synthesis does. l8/tb.patch adapts the testbench, as described under
Verification of the eight-lane level. The RTL has carried the L = 8 branches of
tile_in, unpack, lane_sum and encode since the trial synthesis, and ECO 1's logic does
not depend on the lane count. The design description and layout settings are in l8/,
and the level's synthesis and layout write into build/l8 only, so releases 1.0 to 1.2
rebuild from their own sources unchanged. The constraints are mipgen's.

Size and outline
----------------

Synthesis of mipgen_l8 gives 69,569 cells, 15,666 of them registers, against the
plan's estimate of 70,700 and a cell limit of 141,400, twice that estimate.

The outline is a rectangle of 1.6:1 sized for 54% utilization by the plan's definition
(every flop as its scan replacement, plus the SRAMs, over the core), with the core
1.08 um inside the die, and the floorplan script derives it as described under
Floorplan. It follows the level's netlist until the level's RTL freeze, because a
timing patch of the RTL could add a register stage, and one stage on 512 bits takes
about 0.6% of the core. At the freeze it is fixed in l8/config.mk. From then on the
speed grade's floorplan hook (grade1250/floorplan.tcl) takes the die and core as given,
and the floorplan check holds 1.6:1 and 54% within 0.5%. The RTL at the freeze is the
released RTL with ECO 1 and the LANES patch only.

.. list-table:: Outline of mipgen_l8, from the scan netlist of the RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells of the scan netlist, flops as SDFH
     - 10,978.3 um2
   * - macros
     - 7,325.6 um2
   * - core
     - 233.712 x 145.260 um, 53.92%
   * - die
     - 235.872 x 147.420 um, 34,772.3 um2, 1.6000:1

The die lies within the goal of at most 36,400 um2, which leaves room for about 5% more
cell area than the estimate.

Floorplan and clock tree
------------------------

The floorplan is 1.0's arrangement by data flow in the larger outline, placed by
mipgen's own macro, pin, power grid and scan hooks. tile_in and the eight decode lanes
lie along the west edge in tile_tdata's order, lane_sum and reduce in the middle with
the running-sum accumulators at the centre of the lanes, and normalize, encode and
stage_write toward the east. The staging SRAMs are stacked at the east edge with drain
and mip_out beside them, the partial-sum SRAMs form three mirrored pairs along the
north edge with crosstile below, and apb_regs sits with the south pins near the middle
of the south edge. The pins are spread by query over the longer edges.

The clock tree is designed as 1.0's. It is balanced over the die from the middle of the
south edge, the SRAM clock pins take the earlier tap, the port registers lie within
30 ps of the mean arrival, and the running-sum loops get no useful skew. The mean
arrival per corner goes into the integration notes.

Verification of the eight-lane level
------------------------------------

The level's testbench is the released one with ECO 1's patch and l8/tb.patch, at
0.889 ns. At eight lanes it fails a low tile_tready with tile_tvalid high except after
a reset, a short tile or a low mip_tready, checks the latency bound of *RIME-MIPGEN
interface* (section Lane count) on every tile, and prints the largest latency as
``FIGURE tile_latency N``. +test=full_surface follows the tile that completes level 11
with three more tiles at full rate, so the second tile behind it needs its staging
SRAM at once. ``make l8-bench-long-tail`` runs the bench on a copy whose tail is
47 cycles longer (tests/cases/l8_long_tail.patch), and succeeds only if the bench fails
there on both the latency bound and tile_tready.

On the level's RTL all twelve runs pass, in 28.1 s of simulation, and the bench prints
``FIGURE tile_cycles 128`` and ``FIGURE lanes 8`` (run l8-bench-1). The largest
latency, 83 cycles, comes in +test=full_surface and +test=gamma_surface. Coverage is
99.85% of lines (1,302 of 1,304) and 99.64% of branches (824 of 827), and the bench
kills 27 of 30 mutants, 18 of the 20 in control logic (run l8-function-1).

Sign-off is ``signoff run signoff/mipgen_l8.toml``, with the project checks on the
level's final layout and its floorplan check (``make l8-checks``) and the floorplan
check on the placed layout (``make l8-check-floorplan``).

Stepping B0 with spare cells
============================

Release 1.3's eight-lane block is stepping A0. Its respin on all layers is stepping
B0, the level mipgen_l8_b0, release 1.4. B0 adds spare cells, so that later changes
can be made in metal alone, and an ID register whose metal revision can be changed in
metal. It is a drop-in for A0 at the top: the same outline, pins and pin order, M8
and M9 grid, open M7 tracks, and a mean clk_core arrival within 10 ps of A0's. B0
brings its own views, with which the top times it again. A metal-only change on B0
(B1 and later) fits only B0's base layers, so B0's netlists and final DEF carry
release checksums of their own.

Sources and build
-----------------

The level's sources are release 1.3's, the released ones with ECO 1's and mipgen_l8's
patches, with the level's own patches after them, copied into build/b0/src.
b0/rtl.patch adds the ID register to apb_regs, the tie wrapper rtl/mipgen_tie.v, and
an overflow assertion on each staging SRAM's write queue. The bench patches are
described under Verification of B0. The design description, the layout settings and
hooks, and the level's checks are in b0/, and the sign-off configuration is
signoff/mipgen_l8_b0.toml, which includes the locked limits (mipgen_l8's, with the
die-area goal at A0's die of 34,773 um2) and a frozen table against A0's final DEF
(ports, pins, pin order, outline, M8 and M9). The constraints are mipgen's.

ID register
-----------

ID at 0x014 reads 0x4D470100 in B0: part number 0x4D47, layer revision 0x01, metal
revision 0x00 (*RIME-MIPGEN interface*, section Registers). The part number and
layer revision are constants. Each metal-revision bit is driven by its own tie cell,
an instance of mipgen_tie that synthesis keeps as instantiated and the layout keeps
by name and dont_touch. Beside each, the layout places an unused tie of the opposite
value in the next site, so that moving one net from one tie to the other flips the
bit. ``make b0-check-metal-revision`` shows on the final netlist and DEF that each
bit's read path into u_apb_regs.rdata_q starts at its own tie with the opposite tie
beside it.

Spare cells
-----------

A spare cluster holds 15 cells, all LVT: INVx2, INVx4, BUFx2, BUFx4, NAND2x1,
NAND2x2, NOR2x1, NOR2x2, AOI22x1, OAI22x1, XOR2x2, AO22x1, one scan flop SDFHx1, and
a TIEHI and a TIELO of its own. Every input is tied to the cluster's ties, at the
value that turns the gate's series stack off, and every output is open. The gates and
ties are dont_touch. The flop is not, because a dont_touch flop stops the tree
builder. It is held by its FIRM placement and by the spare check. Its CLK, D, SI and
SE are tied, so it is neither a sink of the clock tree nor on a scan chain.

b0/spares.tcl places the clusters after scan stitching and before detailed placement,
in the hook that runs the stitching (b0/post_global_place.tcl). Clusters stand on an
11 x 7 grid of 21.25 x 20.75 um over the core, outside the SRAM halos and outside
the box of the running-sum accumulators with 5 um around it. Five more clusters stand
beside the placed logic of tile_in's header, tile_in's order check, apb_regs,
cfg_core and drain, where control changes land. Where the grid leaves a point of the
core more than 16.5 um from every cluster (the channels between the partial-sum
SRAMs, the rows above them and the accumulators' box), a cluster is added as close to
that point as the sites allow. Each cluster goes within a few um of its target where
it covers the least placed-cell area, because clusters dropped onto the grid points
pushed lane_sum's pair-sum adders aside by up to 13 um and cost that path 130 ps.

.. list-table:: Spare cells of B0 (layout of run b0-signoff-layout-3)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - clusters
     - 73: 51 on the grid, 5 beside units, 17 for reach
   * - spare cells
     - 1,095, 73 of each of 15 types, 1.37% of 80,217 placed cells, 133.4 um2
   * - metal-revision ties and opposites
     - 8 TIELO kept from synthesis, 8 TIEHI placed beside them
   * - farthest point of the core from a spare of each type
     - 16.96 um (SDFHx1), limit 18.56 um

The spare check (``make b0-check-spares``) takes the final DEF. It gives the
inventory by type, the farthest point of the core outside the macros and their halos
from the nearest spare of each type, sampled every 0.5 um, and it fails if that
distance exceeds 1.25 times the half diagonal of the grid (18.56 um), if an input is
not tied or an output is not open, if a spare is on a chain or a clock net, or if a
cluster is missing. The limit catches a single lost cluster in the open, which leaves
about 21 um. Spares are not scan-tested and draw leakage only.

A later ECO that uses a spare flop joins its CLK to a gated leaf of the clock domain
of the logic it serves and puts the flop on a chain of that domain, both in metal, and
lists both under its frozen table's exceptions (the tree's sinks and the chains).

Floorplan and clock tree
------------------------

Die, core, pins, pin order, macro places, power grid and tree plan are A0's, built by
the same hooks. Utilization by the plan's definition rises from 53.92% to 54.23% with
the ID register and the spares, and the level's floorplan check caps it at 55% and
gives the spares' share.

The tree is built anew among the spares. The tree builder's insertion moved by more
than 20 ps with small changes of placement: the layout with the reach clusters gave
a mean clk_core arrival of 233.9 ps at SS by sign-off against A0's 255.7. The top
balances its clock to A0's figure, so b0/post_cts.tcl measures the mean register
arrival after the tree with the flow's placement parasitics and puts buffers ahead
of the root until it lacks no more than half a buffer's delay of A0's, measured the
same way on A0's tree (291.8 ps). One BUFx4 was placed. The arrival check (``make
b0-check-arrival``) holds the mean clk_core arrival of B0's sign-off clocks within
10 ps of A0's at SS, TT and FF.

Verification of B0
------------------

B0's bench is release 1.3's with b0/tb_cases.patch and b0/tb_id.patch, and
runs/b0_bench.rst records the cases, the proofs, their runs, the bench's time,
coverage and mutants. ``make b0-bench-queue-overflow`` runs the bench on a copy whose
staging write queue overflows (tests/cases/b0_queue_overflow.patch) and succeeds only
if the bench fails there with the assertion's message.

The bench never reaches two tiles pending in crosstile at once or three staging writes
in one cycle, and ``make b0-proofs`` proves on the RTL that neither can happen, that
the two mutants in that logic change no output, and that the overflow assertion never
fires. Each proof is seen to fail on a bad input of its own (``make b0-proofs-bad``).

Sign-off is ``signoff run signoff/mipgen_l8_b0.toml`` with the release bars, then
``make b0-checks`` (the eight-lane level's project checks, the floorplan check, and
the spare, tie and arrival checks) and ``make b0-checks-selftest``.

Metal-only changes
------------------

A change on B0 in metal only (stepping B1 and later) keeps every cell, fill included,
in B0's place, and keeps B0's base layers and its metal from V4 up. Its RTL, model and
testbench changes are patches applied to a copy of release 1.4's sources. The patched
RTL is synthesized as the reference for equivalence, with a keep attribute on any
register that the change leaves constant but the layout still holds, so that the two
netlists pair register by register.

The edit is a script on B0's final DEF, taken only after B0's release checksums have
been checked. It connects spare gates from the cluster nearest to the logic that
changes, leaves the old drivers in place, and moves a metal-revision bit's net to its
opposite tie. It stops unless the nets that it touches are exactly those listed for the
change. The changed nets are then routed in a scratch session from the edited DEF, in
which every other net is held as special wiring, on M2 to M4 with pin access on M1.
``scripts/def_splice.py`` replaces only the changed nets' statements in B0's DEF, so
that the clock trunks and every other net keep their wires. A changed net whose wiring
in B0 reaches V4 or above keeps every shape from V4 up, loses only its cut branches
below V4 and gains new branches on M1 to M4.

The frozen table of such a level holds, against B0's final DEF, the ports, pins, pin
order, outline, clock tree and base layers, and V4 and M5 to M9. A rule-check marker
that turns out to be a real violation is fixed on M1 to M4 through the same scratch
route and splice, with its nets added to the change's list and to the nets-rerouted
goal with the reason. A real violation on V4 or above needs a named frozen exception,
and its layers join the masks cut again.

ECO 2 was first made this way on a copy of B0 as a trial (``make b0-eco2``,
``runs/b0_eco2_trial.rst``), and was released in metal only as stepping B1 in release
1.5 (section Stepping B1).


Stepping B1
===========

Stepping B1, the level mipgen_l8_b1, is ECO 2 with the reset gating of the handshake
(section Clocks, resets and modes). Format code 3, reserved since release 1.0 and a
format error up to B0, becomes RGBX8 UNORM. A code-3 tile is processed as an RGBA8
UNORM tile, with its fourth byte filtered as alpha, whatever the GAMMA bit of its
target, and ERROR.FORMAT is no longer set. The view from the ports and registers,
including a code-3 tile that has a tlast or order error, is given in *RIME-MIPGEN
interface* (sections Texel formats, Errors and tile order, Registers and Resets).

Release 1.5 made ECO 2 in metal only on B0's routed layout, with ID 0x4D470101. The
reset gating adds four gates on nets of both clock domains, and B1 is now laid out
anew on all layers with B0's flow, settings, spare plan and hooks, so that it is
timed, checked and signed off as a whole, as mipgen_1250 is. ID therefore
reads 0x4D470200, layer revision 0x02 and metal revision 0x00. B1 keeps A0's outline,
pins, pin order, power grid and open M7 tracks, and with them B0's abstract, so it
stays a drop-in for A0 and B0 at the top. Its cells, clock tree, signal wiring and
timing views are its own.

Sources and build
-----------------

The level's sources are release 1.4's (the patch chain through b0/tb_id.patch) with
the level's own patches after them, copied into build/b1/src by ``make b1-src``.
b1/rtl.patch is ECO 2's RTL. In tile_in, admit_format is 0 for code 3 as it is for an
sRGB tile with GAMMA set, and format_error is tied low. The format-error pulse
registers (error_pulse_q of tile_in and of cfg_core) carry a keep attribute, as in
release 1.5, so that the level's netlist keeps the registers that B0 has.
b1/model.patch and b1/tb.patch adapt the model and the testbench. crossing/id.patch
sets the ID's layer revision to 0x02 and its metal revision to 0x00, in the RTL and in
the bench, and crossing/rtl.patch and crossing/tb.patch add the reset gating and its
cases, as for mipgen_1250.

``make b1-synth`` synthesizes the patched RTL into build/b1/synth, and ``make
b1-finish`` lays it out in build/b1/flow with layout/b1.mk, which includes B0's
configuration (b0/config.mk) and changes two of its settings (section Checks of B1's
layout), and with B0's constraints. The design description is
b1/mipgen_l8_b1.json and the sign-off configuration signoff/mipgen_l8_b1.toml, whose
frozen table holds A0's ports, pins, pin order, outline and M8 and M9 as B0's does.

The scripts of release 1.5's metal-only change (tools/b1_eco.mk, tools/b1_checks.mk,
b1/checks.mk, b1/edit.tcl, b1/route.tcl, b1/netlist.tcl, b1/drc.tcl, b1/paths.tcl,
b1/nets.txt and scripts/def_splice.py) stay in the tree outside the build. They run at
commit b9142fd, where ``make b1-finish`` rebuilds release 1.5, and runs/b1_change.rst
records that change.

Checks of B1's layout
---------------------

``make b1-checks`` runs B0's checks with B1's inputs: the eight-lane level's project
checks and the floorplan check on B1's final layout, then the spare, metal-revision
and arrival checks, with B0's spare plan and bounds. B1's placement adds 16 clusters
for reach where B0's added 17, so the check expects 72 clusters on the 21 um pitch.
Spares keep 2.5 um from the running-sum accumulators in B1 (layout/b1.mk), where B0
kept 5 um: B1's accumulators reach higher, and with 5 um the box that spares avoid
reached into the halo of the partial-sum SRAMs, which left the box's upper part
without a cluster in reach. One BUFx12f ahead of the clk_core root holds the mean
arrival within 10 ps of A0's, where B0's BUFx4 added 25 ps.
The tie check reads the metal revision 0x00 that the RTL sets. These checks were seen
to fail on faulty copies of B0's layout (``make b0-checks-selftest``) and are not
tested again on B1's.

Verification of B1
------------------

B1's bench is B0's with b1/model.patch, b1/tb.patch, the ID of crossing/id.patch and
the reset cases of crossing/tb.patch. The model and the bench take code 3 as RGBA8
UNORM. Each survivor of the level's mutant draw gets a directed case or a proof that
it changes no output. Mutant 18 of release 1.5's draw holds bit 24 of the synchronized
beat count at 0 and first changes an output after 2^24 beats, far beyond the
signed-off runs, so its case runs as ``make b1-survivor-18`` outside the bench.
``make b1-survivor-18-mutant`` runs the same case on a copy with the mutant
(tests/cases/b1_mutant_18.patch), where it must fail.

Equivalence compares the placed netlist (in CI) and the final netlist with the
synthesized patched RTL, with scan_en held at 0. Sign-off is ``signoff run
signoff/mipgen_l8_b1.toml``, then ``make b1-checks`` and, with the views,
``make check-lef-b1``.
