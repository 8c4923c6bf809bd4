====
Runs
====

Every layout run that decided something, newest last. WNS and TNS are setup at SS in
the functional mode, hold is the worst hold slack at FF; ps. Area is the standard-cell
area placed, without macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area, um2
     - record
   * - synth-l8
     - 06d3085
     - synthesis
     - -103
     - 
     - 
     - 
     - 
     - 70,520
     - 9,733
     - lanes.rst
   * - synth-l4
     - 828c9d4
     - synthesis
     - -69
     - 
     - 
     - 
     - 
     - 55,198
     - 8,136
     - lanes.rst
   * - place-l8
     - b47804f
     - placement
     - -38
     - -94
     - 
     - 0 (trial)
     - 
     - 76,262
     - 
     - trial_place_l8.rst
   * - place-l4-rvt
     - 828c9d4
     - placement
     - -99
     - -202
     - 
     - 
     - 
     - 
     - 
     - place_l4.rst
   * - place-l4
     - 828c9d4
     - placement
     - +45
     - 0
     - 
     - 
     - 
     - 61,835
     - 9,737
     - place_l4.rst
   * - route-l4
     - 828c9d4
     - GDS
     - +24.8
     - 0
     - +8.4
     - 5 tracks after repair
     - 0 judged
     - 
     - 10,179
     - route_l4.rst
   * - signoff-1
     - 2d6dd88
     - GDS, whole sign-off
     - +16.6
     - 0
     - +6.9
     - 
     - 0 judged
     - 
     - 10,133
     - signoff_l4.rst
   * - signoff-2
     - bc08701
     - GDS, whole sign-off
     - +39.3
     - 0
     - +7.7
     - 
     - 0 judged
     - 
     - 10,230
     - signoff_l4.rst
   * - signoff-3
     - 47c4634
     - GDS, SIGNOFF PASS
     - +25.9
     - 0
     - +7.2
     - 
     - 0 judged
     - 62,232
     - 10,082
     - signoff_l4.rst
   * - signoff-4
     - 47c4634
     - GDS, whole sign-off, release bars, 1.6:1 die
     - +49.9
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,799
     - 10,154
     - signoff_outline.rst
   * - signoff-5
     - 47c4634
     - GDS, SIGNOFF PASS, recorded, 1.6:1 die
     - +49.9
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,799
     - 10,154
     - signoff_outline.rst
   * - release-1.0
     - 47c4634
     - GDS, SIGNOFF PASS, release bars, from a clean clone
     - +49.9
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,799
     - 10,154
     - release_1_0.rst
   * - eco-1
     - ECO 1 on 47c4634
     - ECO on the 1.0 database to GDS; sign-off without bench: parasitics and ir fail on new register names
     - +50.1
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,994
     - 10,181
     - eco1.rst
   * - eco-2
     - ECO 1 on 47c4634
     - same ECO, new registers named as released ones; parasitics, ir, slack, frozen pass
     - +50.1
     - 0
     - +7.6
     - 
     - 
     - 62,994
     - 10,181
     - eco1.rst
   * - signoff-eco-1
     - ECO 1 on 47c4634
     - GDS, whole sign-off of mipgen_eco1: 29 passed, record without a row
     - +50.1
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,994
     - 10,181
     - eco1.rst
   * - signoff-eco-2
     - ECO 1 on 47c4634
     - GDS, SIGNOFF PASS of mipgen_eco1, recorded
     - +50.1
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,994
     - 10,181
     - eco1.rst
   * - release-1.1
     - ECO 1 on 47c4634
     - GDS, SIGNOFF PASS of both levels, release bars, from a clean clone
     - +50.1
     - 0
     - +7.6
     - 
     - 0 judged
     - 62,994
     - 10,181
     - release_1_1.rst
   * - grade-t1
     - mipgen_1250 on 47c4634
     - GDS; sign-off slack, clocks, frozen, placement, macros
     - +22.0
     - 0
     - +8.6
     - 
     - 
     - 63,492
     - 10,216
     - grade1250_closure.rst
   * - grade-steer
     - mipgen_1250 on 47c4634
     - GDS, flow report only; not kept
     - +14.1 (flow)
     - 0
     - +3.2 (flow)
     - 
     - 
     - 
     - 
     - grade1250_closure.rst
   * - grade-margin-1
     - mipgen_1250 on 47c4634
     - GDS; sign-off slack, clocks, electrical; not kept
     - +33.5
     - 0
     - +4.5
     - 
     - 
     - 
     - 
     - grade1250_closure.rst
   * - grade-margin-2
     - mipgen_1250 on 47c4634
     - GDS; sign-off slack
     - +33.7
     - 0
     - +7.3
     - 
     - 
     - 64,786
     - 10,310
     - grade1250_closure.rst
   * - signoff-1250-1
     - mipgen_1250 on 47c4634
     - GDS, SIGNOFF PASS of mipgen_1250, recorded
     - +33.7
     - 0
     - +7.3
     - 
     - 0 judged
     - 64,786
     - 10,310
     - grade1250_closure.rst
   * - release-1.2
     - mipgen_1250 on 47c4634; mipgen and ECO 1 as released
     - GDS, SIGNOFF PASS of the three levels, release bars, from a clean clone of 783e937
     - +33.7
     - 0
     - +7.3
     - 
     - 0 judged
     - 64,786
     - 10,310
     - release_1_2.rst
   * - ci-serial
     - as released (commit eb17191)
     - CI's 18 steps one after another, each timed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - ci-steps-1
     - as released (commit 6ba54c1)
     - CI's 20 steps side by side, 20 passed in 14 min 1 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - ci-steps-2
     - as released, with mipgen_l8 (commit d2af658)
     - CI's 24 steps side by side, mipgen_l8 placed, 24 passed in 22 min 3 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - release-steps-1
     - mipgen, ECO 1 and mipgen_1250 as released
     - GDS, SIGNOFF PASS of the three levels, release bars, from a clean clone of 6ba54c1, 2 h 7 min
     - +33.7
     - 0
     - +7.3
     - 
     - 0 judged
     - 64,786
     - 10,310
     - build_time.rst
   * - l8-bench-1
     - mipgen_l8 (47c4634 with ECO 1 and LANES = 8)
     - bench, 12 runs: tile_cycles 128, lanes 8, latency at most 83
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - l8_closure.rst
   * - l8-function-1
     - mipgen_l8
     - bench, coverage 99.85% / 99.64%, mutants 90% / 90%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - l8_closure.rst
   * - l8-route-1
     - mipgen_l8, RTL freeze
     - GDS, first layout; sign-off slack, electrical and clocks
     - +40.6
     - 0
     - +12.7
     - 
     - 
     - 79,001
     - 
     - l8_closure.rst
   * - l8-signoff-1
     - mipgen_l8, RTL freeze
     - GDS, whole sign-off run: 28 passed, record failed (no row yet)
     - +40.6
     - 0
     - +12.7
     - 
     - 0 judged
     - 79,001
     - 11,865
     - l8_closure.rst
   * - l8-signoff-2
     - mipgen_l8, RTL freeze
     - GDS, SIGNOFF PASS of mipgen_l8, recorded
     - +40.6
     - 0
     - +12.7
     - 
     - 0 judged
     - 79,001
     - 11,865
     - l8_closure.rst
   * - l8-signoff-3
     - mipgen_l8, RTL freeze (layout rebuilt from commit 1dfe9af, checksums of release 1.3)
     - GDS, SIGNOFF PASS of mipgen_l8 with the release bars
     - +40.6
     - 0
     - +12.7
     - 
     - 0 judged
     - 79,001
     - 11,865
     - l8_closure.rst
   * - l8-views-1
     - mipgen_l8, RTL freeze
     - hand-off views; views check failed at SS, tile_tuser[15] 6.8 ps from flat timing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - l8_closure.rst
   * - l8-views-2
     - mipgen_l8, RTL freeze
     - hand-off views with tied gate inputs timed one by one; views check passed at SS, TT, FF (0.6 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - l8_closure.rst
   * - release-1.3-a
     - the four levels, commit 7e64ecd
     - stopped: layouts rebuilt bit for bit, mipgen_l8's sign-off failed only its lock check (a locked flow script changed)
     - +40.6
     - 0
     - +12.7
     - 
     - 0 judged
     - 79,001
     - 11,865
     - release_1_3.rst
   * - release-1.3
     - mipgen_l8 on 47c4634 with ECO 1 and LANES = 8; the other levels as released
     - GDS, SIGNOFF PASS of the four levels, release bars, from a clean clone of f6a30fa, 1 h 25 min 36 s
     - +40.6
     - 0
     - +12.7
     - 
     - 0 judged
     - 79,001
     - 11,865
     - release_1_3.rst
   * - ci-steps-2b
     - as in ci-steps-2 (commit 1dfe9af), on the replacing machine
     - CI's 24 steps side by side, 24 passed in 10 min 0 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - ci-steps-3
     - release 1.3 (commit d5b62a8)
     - CI's 27 steps, the self-test in four parts, 27 passed in 8 min 24 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - ci-steps-4
     - release 1.3 (commit 6f2bfbe)
     - CI's 27 steps, 27 passed in 10 min 31 s, every step 20 to 50% slower than in ci-steps-3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - b0-layout-1
     - B0 (commit a3006c6)
     - route, 56 spare clusters on the grid and beside units; sign-off slack and clocks
     - +43.4
     - 0
     - +11.1
     - 0
     - 0
     - 79,830
     - 
     - b0_closure.rst
   * - b0-layout-2
     - B0 (commit c9a910e)
     - route, 17 clusters more for reach (run b0-signoff-layout-2); mean clk_core arrival 233.9 ps at SS, 21.8 ps short of A0's
     - +34.0
     - 0
     - +8.5
     - 0
     - 0
     - 80,267
     - 12,006
     - b0_closure.rst
   * - b0-layout-3
     - B0 (commit 9945211)
     - route, one buffer ahead of the clk_core root (run b0-signoff-layout-3); arrival 257.9 ps, released as 1.4
     - +24.6
     - 0
     - +1.5
     - 0
     - 0
     - 80,217
     - 12,008
     - b0_closure.rst
   * - b0-eco2-final
     - B0 with ECO 2's patch (trial)
     - metal-only change on B0's released DEF, equiv and frozen passed, 8 nets rerouted
     - +24.6
     - 0
     - +1.5
     - 
     - 
     - 80,217
     - 
     - b0_eco2_trial.rst
   * - ci-steps-5
     - release 1.4 (commit d1b3618)
     - CI's 33 steps with B0 as the level under work, 33 passed in 9 min 6 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - release-1.4
     - commit 2481266
     - make release, 45 steps passed in 1 h 35 min 33 s, SIGNOFF PASS on five levels
     - +24.6 (B0)
     - 0
     - +1.5 (B0)
     - 0
     - 0
     - 80,217 (B0)
     - 12,008
     - release_1_4.rst
   * - b0-markers
     - B0 as released in 1.4
     - openroad's rule check over the whole die on the pre-fill DEF and the final DEF, 761 markers each, the router's check 0 on every stage
     - 
     - 
     - 
     - 
     - 761 (openroad), 0 (router)
     - 80,217
     - 12,008
     - b0_markers.rst
   * - b1-layout-1
     - B1 (commit 9422afb)
     - metal-only change on B0's released DEF, 8 nets on M2 to M4, DEF equal to the trial's
     - 
     - 
     - 
     - 
     - 0 new markers in the changed box
     - 80,217
     - 12,008
     - b1_change.rst
   * - b1-signoff-trial
     - B1 (commit 9422afb)
     - sign-off without the record row: 29 passed, record failed
     - +24.6
     - 0
     - +1.5
     - 0
     - 0
     - 80,217
     - 12,008
     - b1_change.rst
   * - b1-signoff-record
     - B1 (commit e4e2d03)
     - sign-off with --record, SIGNOFF PASS, 29 passed, B1's row written
     - +24.6
     - 0
     - +1.5
     - 0
     - 0
     - 80,217
     - 12,008
     - b1_change.rst
   * - release-1.5
     - commit a916de6
     - make release, 57 steps passed in 2 h 20 min 50 s, SIGNOFF PASS on six levels (lock not applicable in the clone)
     - +24.6 (B1)
     - 0
     - +1.5 (B1)
     - 0
     - 0
     - 80,217 (B1)
     - 12,008
     - release_1_5.rst
   * - ci-steps-6
     - commit 56c314d
     - CI's 36 steps with B1 as the level under work, 36 passed in 16 min 35 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - gating-b1-crossings-1
     - B1 with the reset gating (commit b95ceb5)
     - sign-off crossings on B1's placed layout: 5 reset-flop crossings into the other domain's synchronizers unlisted
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_gating.rst
   * - gating-b1-crossings-2
     - b95ceb5
     - the same with the reset row and gating flops listed, 10 of 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_gating.rst
   * - gating-grade-partial-1
     - mipgen_1250 (commit b95ceb5)
     - first new layout; sign-off electrical failed, tile_tvalid with no port buffer
     - +29.6
     - 0
     - +12.0
     - 0
     - 
     - 
     - 
     - reset_gating.rst
   * - gating-grade-signoff
     - 94411fb
     - second layout with the port-buffer hook; sign-off with --record, SIGNOFF PASS, 29 passed
     - +29.6
     - 0
     - +10.3
     - 0
     - 0
     - 65,309
     - 10,352
     - reset_gating.rst
   * - gating-b1-signoff-1
     - 94411fb
     - first new layout of B1; SIGNOFF PASS, 29 passed; mean arrival 11.6 ps late against A0's
     - +51.1
     - 0
     - +10.6
     - 0
     - 0
     - 79,839
     - 11,959
     - reset_gating.rst
   * - gating-b1-signoff-2
     - b60e693
     - BUFx12f root pad; SIGNOFF PASS, 29 passed, arrival +5.5 ps; spare check failed, 72 clusters, reach 26.8 um
     - +38.0
     - 0
     - +12.0
     - 0
     - 0
     - 79,746
     - 11,956
     - reset_gating.rst
   * - gating-b1-signoff-3
     - d8cf73b
     - spare margin 2.5 um; sign-off with --record, SIGNOFF PASS, 29 passed; make b1-checks 10 of 10, arrival +8.0 ps at SS, spare reach 16.47 um
     - +37.1
     - 0
     - +11.6
     - 0
     - 0
     - 80,061
     - 11,994
     - reset_gating.rst
   * - gating-benches
     - commit 7a19da5
     - reset cases from all ones with and without the gating, the APB reset case without it, the stale-acknowledge case and its mutant: all as required
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_gating.rst
   * - ci-steps-7
     - commit f7fc459
     - CI's 44 steps with B1 and mipgen_1250 under work, 43 passed in 31 min 13 s; the speed grade's floorplan check lacked its reference
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
   * - ci-steps-8
     - commit cd5e8a3
     - CI's 44 steps, 44 passed in 36 min 51 s, empty HOME, beside the lock
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - build_time.rst
