============================================
Stepping B0 (mipgen_l8_b0): bench and proofs
============================================

The verification of mipgen_l8_b0, the respin of release 1.3's eight-lane level with the
ID register at 0x014 and an overflow assertion on each staging write queue
(``b0/rtl.patch``), on commit b674268 and the files of this record. The bench covers
the ID register and, independently of the seed, the tracking of GAMMA variants.
Formal proofs on the B0 RTL cover the points that release 1.3's bench never reached
(two tiles pending in crosstile at once, three staging writes in one cycle), its two
control survivors (mutants 94 and 107) and B0's own overflow assertion, which a
failing copy also shows firing. Coverage and mutants close the record.

Sources and patches
===================

B0's sources are release 1.3's (``eco/*.patch``, ``l8/rtl.patch``, ``l8/tb.patch``)
with ``b0/rtl.patch``, ``b0/tb_cases.patch`` and ``b0/tb_id.patch``, in that order
(``B0_PATCHES`` of ``tools/b0.mk``). The testbench change is in two parts:

``b0/tb_cases.patch``
   the cases that release 1.3's bench takes too: the GAMMA variant tracking and the
   three-seed gamma run (below). On top of ``l8/tb.patch``.
``b0/tb_id.patch``
   the ID register checks of B0 alone. On top of ``b0/tb_cases.patch``.

The runs below were made while ``b0/tb.patch`` held the two in turn as one patch, which
gives the same sources. The make targets are in ``b0/verify.mk``: ``b0-proofs``,
``b0-proofs-bad``, ``b0-bench-queue-overflow`` and ``l8-bench-b0-cases``.

The bench
=========

ID register
-----------

The commits run (the register run) reads ID while the core is held in reset after an
APB reset, writes 0xFFFFFFFF and 0 to it, reads it back, and reads it again after the
core's release: each read returns 0x4D470100 with apb_pslverr low, each write completes
with apb_pslverr low. The errors run reads it beside the sticky errors, writes its
inverse and 0x7 there and reads it back unchanged. The gamma run writes the three words
of ``write_elsewhere`` to it without apb_pslverr and checks that no TARGET_t changed;
0x014 left its list of unmapped addresses, which release 1.3 still refuses
(``doc/interface.rst``, Registers). The same bench on release 1.3's RTL, which does not
decode 0x014, fails the commits and errors runs at their first ID read::

   BENCH FAIL cycle 578: apb read of 014: pslverr 1, expected 0
   BENCH FAIL cycle 578: apb read of 014: 00000000, expected 4d470100 under mask ffffffff

GAMMA variant tracking
----------------------

The ECO bench gives a tile admitted during a GAMMA change both candidate settings and
learns from the tile's output which way it was filtered. A tile whose output cannot
tell the two ways apart (its target disabled under both settings, so it sends nothing)
kept the variant -1, and a later tile whose cross-tile blocks contain it failed with
"the variant of a tile in its cross-tile blocks is unknown". Whether such a tile occurs
depends on the seed: release 1.3's bench fails the gamma run with seeds 5 and 12 of 1 to
24 (tile 359, target 7 x 5 y 3, and tile 363, target 7 x 1 y 5, both after round 7,
which disables target 7 across its GAMMA flip), and passes with the others.

With ``b0/tb_cases.patch`` a tile of unknown variant doubles the candidates of each
tile whose blocks contain it, one candidate for each way (at most 6 such tiles, 64
candidates a setting), the output of the later tile picks the way, and every candidate
left that agrees on a tile's way settles that tile. The scoreboard's candidate arrays
became dynamic, each candidate naming its setting and its ways. The gamma run now runs
its traffic three times, with the bench's random streams from seeds 1, 2 and 3, each
from a core reset with the first settings, in one run, and each turn ends with a
directed case: target 7 is disabled across a GAMMA flip so that the sRGB tile admitted
while the commit is under way sends nothing either way, then enabled again; the run
fails if no later tile was checked both ways. In run b0-bench-1::

   bench: gamma traffic with seed 1
   bench: gamma traffic with seed 2
   bench: gamma traffic with seed 3
   bench: test gamma, 2267 tiles admitted, 104407 mip beats and 2214 tiles checked, 311508 cycles
   bench: 51 sRGB tiles admitted during a GAMMA change, 30 seen filtered as sRGB and 18 as UNORM, 27 cross-tile predictions had tiles of an unknown variant (up to 1), 3 tiles checked both ways, 3 variants found from a later block
   BENCH PASS

With the new tracking alone (the gamma run's traffic once, before the loop was added),
release 1.3's bench passed the gamma run with each seed from 1 to 24, seeds 5 and 12
finding the way of the silent tile from a later block.

Run b0-bench-1
--------------

``signoff run signoff/mipgen_l8_b0.toml --only lock,design,bench -j 4 --out
build/b0/signoff-bench-1``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 79 s
   figures: bench_tile_cycles=128 bench_lanes=8 bench_tile_latency=78

The twelve runs took 15.96 s of simulation together (Verilator's wall times: workload
0.97, full_surface 4.07, nonsquare 0.48, formats 0.31, stalls 0.31, core_reset 0.47,
apb_reset 0.48, commits 0.26, errors 0.37, encode 0.36, gamma 2.68, gamma_surface
5.21), against the budget of 40 s; the gamma run grew from 1.1 s to 2.7 s with its
three seeds. The 79 s of the bench check are mostly the build. Run b0-bench-2, the same
command on the sources from ``b0/tb_cases.patch`` and ``b0/tb_id.patch``
(``build/b0/signoff-bench-2``), passed the same way in 15.09 s of simulation.

Release 1.3 with the new cases
------------------------------

``make l8-bench-b0-cases`` builds release 1.3's sources with ``b0/tb_cases.patch`` into
``build/l8/b0-cases`` and runs its bench there: it passed (bench 16 of 16 items), the
gamma run with 2215 tiles checked, 28 of the 51 sRGB tiles of a GAMMA change seen
filtered as sRGB and 20 as UNORM, 3 tiles checked both ways and 3 variants found from a
later block (release 1.3 has no ID register, so its register traffic and timing differ
slightly from B0's).

The overflow assertion on a failing copy
----------------------------------------

``make b0-bench-queue-overflow`` builds B0's sources with
``tests/cases/b0_queue_overflow.patch``, which lets each staging write queue write one
word to its SRAM only every fourth cycle, and requires the bench to fail with the
assertion's message. Every one of the twelve runs stops on it ($error, then $stop),
for instance::

   %Error: mipgen_stage_write.v:242: Assertion failed in mipgen_tb.dut.u_stage_write.g_sram[0]: stage_write: write queue 0 overflows, 4 words waiting, 1 put, 0 popped
   b0-bench-queue-overflow: the bench failed on the queue overflow, as it must

Formal proofs
=============

The proofs run sby (abc pdr; smtbmc with yices, k-induction, for life_q, es_source,
es_count and es_drained) on the B0 RTL of ``build/b0/src``. ``make b0-proofs`` writes a
single-clock copy of it (``b0/formal/fv_src.py``), the sby files of the proofs
(``b0/formal/gen_sby.py``) and runs them (``b0/formal/run_proofs.py``); each must end in
PASS, and an unknown result or a time-out (300 s) counts as a failure. ``make
b0-proofs-bad`` runs each proof on a copy with its bad input
(``b0/formal/bad/NAME.patch``), where it must fail on the assertions named (the
k-induction proofs there with a base case of 24 cycles, so that it reaches the failure).

How the RTL is read
-------------------

* Every register behind a clock gate (the ICG cell behind mipgen_clock_gate, whose
  enable is latched while the clock is low) becomes a register on clk with the gate's
  enable, test enable ORed in: the gated clock rises exactly at the rising edges of clk
  where the enable is high. ``fv_src.py`` does this to the text and checks that no
  gated clock is used otherwise (49 always blocks). The RTL is otherwise as built.
* The APB register file, the only logic on pclk, is reduced to its ports, so that every
  output it sends into the core is free in every cycle: any APB traffic, and any
  commit, is covered.
* The SRAM macros are read without their models, so every read is free in every cycle:
  the properties are on control, which no read data reaches.
* ``b0/formal/cells.sv`` models the kit cells of the RTL (INV, AO22, TIE).
* The RTL's own assertions are left out, except in sw_count, whose subject they are.

Environment, and how the proofs compose
---------------------------------------

The only assumptions on the block's ports are the specification's functional mode
(scan_en and scan_mode low, ``doc/spec.rst``, Clocks, resets and modes) and a core
reset in the first cycle (``doc/interface.rst``, the bring-up from reset). The reset
synchronizers are cut out, so the core reset is free in every later cycle as well, and
every checker checks and assumes only in cycles with the core reset high.

Each proof keeps some units and replaces the others by cut points (their outputs free
in every cycle). The units it cuts are held to their guarantees by assumptions that
other proofs assert. The guarantees are of two kinds:

* The life of a tile record (``life.sv``): each record goes round FREE, IN, XT, Q, SW,
  DR by the events ADM (tile_in's first beat of a tile), L5 (reduce's level-5 sum), XE
  (crosstile's end-of-tile marker), EE (the marker leaving the shared lane), TD
  (stage_write's tile done) and REL (drain's release), and each unit raises its event
  only in the phase before it (G_ADM to G_REL); reduce sends level-3 to level-5 sums of r
  only in IN (G_LV), crosstile a cross-tile texel of r only in XT (G_XV), and drain reads
  the SRAM of r only in DR (G_RD). Each is asserted by the proof of its unit and assumed
  by the others on a free input of theirs: every event is a function of its unit's
  registers, so a unit's guarantee in a cycle rests on the others' in earlier cycles
  only, and the guarantees hold together by induction on time. The beats into reduce
  (G_STREAM: index order within a tile, one tile at a time, beats of a record only while
  it is IN) are asserted by life_in on the same terms. life_q, es_count and es_drained
  state theirs on the queue's own monitors (a marker of r held from XE to EE, which the
  life makes phase Q) and assume on its inputs what the life gives there: a marker of r
  enters only while none is held, and no closing word of r is written while one is.
* Properties of states (xt_early, the queues' room and order, the shared lane's
  timing, put_three, the staging queues' room): each is asserted by one proof and
  assumed only by proofs after it, so they form a chain without a cycle: the life
  proofs and xt_early; queue_room; queue_count; es_source, es_count, es_drained;
  put_three; sw_room; sw_count.

.. list-table:: Run b0-proofs-3 (``make b0-proofs``, 6 at once, 103 s in all, beside other sessions' runs)
   :header-rows: 1
   :widths: 12 40 16 22 10

   * - proof
     - asserted
     - units kept
     - assumed besides the records' life
     - result
   * - life_in
     - G_ADM, G_L5, G_LV, G_STREAM
     - tile_in, unpack, lane_sum, reduce
     -
     - PASS, 14 s
   * - life_xt
     - G_XE, G_XV; no two pending level-5 sums (two_pending), with only record 1
       pending the older is record 1 (older_of_one), no level-5 sum arriving while the
       other record waits (other_waits_at_l5)
     - crosstile
     -
     - PASS, 10 s
   * - life_q
     - G_EE, on the queue's monitor: a marker of r leaves only while one is held
     - encode
     - (its own, above)
     - PASS, 18 s
   * - life_sw
     - G_TD
     - stage_write
     -
     - PASS, 9 s
   * - life_dr
     - G_REL, G_RD
     - drain
     -
     - PASS, 65 s
   * - e2_window
     - every level-2 word closed on an SRAM has three beats before it that do not
       close one there, since the last word closed there or the reset
     - reduce, encode
     - G_STREAM
     - PASS, 14 s
   * - e2_mutant
     - mutant 94's l2_low_q of SRAM 1 equals the design's at every closing beat
     - stage_write
     - e2_window
     - PASS, 11 s
   * - xt_early
     - while crosstile holds r, the tile in progress on the other record is below beat 24
     - reduce, crosstile
     - G_STREAM
     - PASS, 18 s
   * - queue_room
     - the words sent to the shared encode queue never need more than its eight slots
     - reduce, crosstile
     - G_STREAM, xt_early
     - PASS, 16 s
   * - queue_count
     - the queue holds those words in the slots from its read pointer on and never
       overwrites a waiting word
     - encode
     - queue_room
     - PASS, 13 s
   * - es_source
     - a shared-lane word that closes a staging word of r was written into the queue
       4 to 11 cycles before
     - encode
     - queue_room, queue_count
     - PASS, 22 s
   * - put_three
     - no staging SRAM gets three words in one cycle
     - reduce, encode without its queue, stage_write
     - G_STREAM, es_source
     - PASS, 22 s
   * - es_count
     - the lane sends no more closing words of r than were written four or more cycles
       before
     - encode
     - queue_room, queue_count
     - PASS, 75 s
   * - es_drained
     - no closing word of r leaves the lane after r's end-of-tile marker until one of r
       is written again
     - encode
     - queue_room, queue_count (and its own, above)
     - PASS, 18 s
   * - sw_room
     - the words closed on each staging SRAM never need more than its queue's four places
     - reduce, encode without its queue
     - G_STREAM, es_source, es_count, es_drained, put_three
     - PASS, 42 s
   * - sw_count
     - B0's assertion on the staging write queues, the RTL's own
     - stage_write
     - sw_room, put_three
     - PASS, 8 s

.. list-table:: Run b0-proofs-bad-3 (``make b0-proofs-bad``, 75 s in all): each proof on its bad input
   :header-rows: 1
   :widths: 12 58 30

   * - proof
     - bad input
     - failed assertions
   * - life_in
     - tile_in admits a tile without waiting for its record's release
     - g_adm, g_l5, g_lv, g_sum_phase
   * - life_xt
     - crosstile does not take a pending sum in a cycle with a level-5 sum arriving
     - two_pending, older_of_one, other_waits_at_l5
   * - life_q
     - a read of the shared queue leaves its slot occupied
     - marker_once
   * - life_sw
     - stage_write never clears the end-of-tile marker
     - g_td
   * - life_dr
     - drain releases a record at every beat of its burst
     - g_rel, g_rd
   * - e2_window
     - the level-2 quarters lose bit 0 on their way to stage_write
     - three_before_close
   * - e2_mutant
     - stage_write does not keep the second level-2 beat of a word
     - same_word
   * - xt_early
     - no level of a cascade is its last, so crosstile stays busy
     - g_xt_early
   * - queue_room
     - reduce sends level-3 and level-4 sums on every beat
     - room
   * - queue_count
     - a read leaves its slot occupied
     - no_overwrite, occupied_run, same_count, write_after_run
   * - es_source
     - the shared lane's tags leave a cycle early
     - closing_source
   * - put_three
     - a level-3 word closes on its third texel
     - no_put_three_0, no_put_three_1
   * - es_count
     - the shared lane's texel tags leave two cycles early
     - after_write
   * - es_drained
     - the end-of-tile marker leaves the lane a cycle early
     - marker_held
   * - sw_room
     - reduce sends level-1 sums on every row and every level-1 beat closes a word
     - room
   * - sw_count
     - the staging queue writes one word every other cycle
     - B0's assertion (both SRAMs)

What they cover
---------------

Two tiles pending in crosstile at once (crosstile.v:177 and :191, cond_then), mutant 107
   two_pending and other_waits_at_l5 are the two branches' conditions, proved never
   true from a reset on: the plan's reading holds. Mutant 107 turns start_rec into
   ``pend_q[1] ? older_q : pend_q[1]``, which differs from the design's only when
   pend_q is 2'b10 and older_q is 0, the state that older_of_one proves unreachable; the
   mutant's runs are therefore the design's, cycle for cycle, and no output changes.
Three staging writes in one cycle (stage_write.v:271, put_three)
   put_three proves it never true. A closing shared-lane word of record r leaves its
   lane 4 to 11 cycles after it entered the queue (es_source, which rests on the queue
   never overflowing: queue_room, queue_count, xt_early), while a level-1 and a level-2
   word close together only 5 cycles after the beat that ends a row 4j+3 and a closing
   level-3, level-4 or level-5 word comes from such a beat too (or from the tile's last
   one), so the two would be 16 beats apart; cross-tile words of r come only after the
   tile's last beat.
Mutant 94 (stage_write.v:144 in B0, :142 in release 1.3)
   e2_window and e2_mutant: l2_low_q of SRAM 1 is read only into the word that a
   closing level-2 beat writes, and there it holds the same three texels with the
   mutant as without it, so the mutant writes the same words and changes no output.
B0's overflow assertion
   sw_room and sw_count prove that it never fails. The words closing on a staging SRAM
   come at most two a cycle (put_three), the level-1 and level-2 ones at set beats of a
   row, the shared lane's no faster than they were written four cycles before
   (es_count), and none after the tile's end-of-tile marker (es_drained), so none is
   left when drain, which alone can hold the queue, reads that SRAM (G_RD).

Coverage and mutants
====================

Run b0-coverage-1, ``signoff run signoff/mipgen_l8_b0.toml --only coverage -j 4 --out
build/b0/signoff-coverage-1`` (101 s): lines 99.85%, 1304 of 1306; branches 99.64%, 826
of 829. The ID register's read line is covered. Not covered, the three points above:
stage_write.v:271-272 (the put_three branch), crosstile.v:177 (cond_then) and
crosstile.v:191 (cond_then), each now proved unreachable.

Run b0-mutants-1, ``--only mutants -j 4 --out build/b0/signoff-mutants-1`` (568 s):
27 of 30 caught over all modules (1 set aside by rule: an inverted address bit of a
partial-sum SRAM), 18 of 20 in control logic (1 proved equivalent by the sign-off
command: 'put_e2 & put_es' stuck at 0 in stage_write's put_two, mutant 103). B0's draw
gave the same numbers as release 1.3's eight-lane draw, since the draw comes from each
expression's own text:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - B0
     - draw
     - survivor
   * - 18
     - all
     - mipgen_sync.v:12, u_apb_regs.u_sync_beat_count.sync_stage1_q[24] stuck at 0;
       a survivor of that number in release 1.3's run l8-function-1 too, released logic
   * - 20
     - all
     - mipgen_normalize.v:19, u_crosstile.xt_level_q[2] stuck at 1 in the level-7
       shift of the shared lane; as release 1.3's 20, released logic
   * - 30
     - all
     - mipgen_tile_in.v:295, u_tile_in.g_order[4].seen_q stuck at 1; as release 1.3's 30,
       released logic
   * - 94
     - control
     - mipgen_stage_write.v:144 (142 in release 1.3), e2_closes stuck at 0 in
       '~e2_closes' of g_sram[1].l2_enable; release 1.3's 94, proved to change no output
       (e2_window, e2_mutant)
   * - 107
     - control
     - mipgen_crosstile.v:177, pend_q[0] stuck at 1 in 'pend_q[0] & pend_q[1]' of
       start_rec; release 1.3's 107, proved to change no output (life_xt)

The sign-off command keeps 94 and 107 as survivors, since its own proof of each did not
finish within its minute.

Open
====

* The three uncovered points stay in the coverage report, which passes with them. No
  ``[[coverage.exclude]]`` names them, so the report keeps showing what the bench does
  not reach. The sign-off command keeps 94 and 107 as survivors, since its own proof of
  each did not finish within its minute.
* The survivors 18, 20 and 30 are in released logic and have no better test.
* The proofs rest on ``fv_src.py``'s reading of the clock gates and on the APB side and
  the SRAM data being free, as above; none of them covers data.
