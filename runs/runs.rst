.. ============================================================================
.. runs.rst  Table of runs
.. ============================================================================

==============
Run Table
==============

Every run that decided something is listed below, with the stage that it reached.
Slack is the worst setup slack at SS with 5% OCV and 30 ps uncertainty; hold, overflow
and DRC are given once the stage that measures them has run. Each run has a record
of its own.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - S1
     - 64651e9
     - both
     - synthesis
     - +23.2 unit, +65.7 top
     - 0
     - -14.0 (ideal clocks)
     -
     -
     - 13,151 unit, 76,106 top
     - s1_first_synthesis.rst
   * - S2
     - b568cd6
     - both
     - synthesis
     - +20.5 unit, -87.5 top
     - 
     - -14.0 (ideal clocks)
     -
     -
     - 13,041 unit, 60,713 top
     - s2_clock_gating.rst
   * - S3
     - efd7fb6
     - bba_tile
     - synthesis
     - +71.1
     -
     - -18.2 (ideal clocks)
     -
     -
     - 58,283 (58,176 logic)
     - s3_top_area.rst
   * - P1
     - b5d5f7a
     - both
     - placement
     - +23.2 unit, +37.5 top
     - 0
     -
     - 0.9% unit, 18.1% top
     -
     - 14,529 unit, 94,889 top
     - p1_first_placement.rst
   * - P2
     - 4ba9da8
     - both
     - placement
     - +20.0 unit, +20.2 top
     - 0
     -
     - 0.9% unit, 1.2% top
     -
     - 14,478 unit, 70,990 top
     - p2_scan_outline.rst
   * - S4
     - 7c939af
     - bba_tile
     - synthesis
     - +101.4
     -
     - -14.0 (ideal clocks)
     -
     -
     - 56,377 (56,274 logic)
     - s4_top_gating.rst
   * - P3
     - 2fc536a
     - bba_tile
     - placement
     - +3.7
     - 0
     -
     -
     -
     - 69,052
     - p2_scan_outline.rst
   * - T1
     - 9e7d3e7
     - bba_tile
     - detailed route (scratch)
     - -32.5
     -
     - +6.7 (FF)
     - 0
     - 49 router markers
     -
     - t1_top_route_trial.rst
   * - U1
     - 2fc536a
     - stream_unit
     - GDS, whole sign-off
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 13,031 logic, 56.5% utilization
     - u1_unit_signoff.rst
   * - B1
     - 2fc536a
     - bba_tile
     - testbench and mutants
     -
     -
     -
     -
     -
     - mac_rate_pct 99.01, mutants 27 of 30
     - b1_bench.rst
   * - U2
     - 9f9d186
     - stream_unit
     - GDS, whole sign-off
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 13,036 logic, mutants 27 of 30
     - u2_unit_signoff.rst
   * - U3
     - 60a10b4
     - stream_unit
     - GDS, SIGNOFF PASS
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 13,036 logic
     - u3_unit_signoff.rst
   * - T2
     - 504ea82
     - bba_tile
     - GDS
     - +18.8
     - 0
     - +13.2
     - 0
     - 0 router markers
     - 89,045 placed, 71%
     - t2_top_route.rst
   * - T3
     - a922a8a
     - bba_tile
     - GDS
     - +20.2
     - 0
     - -39.5 shift (SS)
     - 0
     - 0 router markers
     - 90,921 placed, 72%
     - t3_top_shift.rst
   * - T4
     - cdc35c9
     - bba_tile
     - GDS
     - +19.2
     - 0
     - -50.8 shift (SS)
     - 0
     - 0 router markers
     - 90,335 placed, 72%
     - t3_top_shift.rst
   * - T5
     - 712f336
     - bba_tile
     - GDS, ECO
     - +21.2
     - 0
     - +13.6 shift, +16.1 func
     - 0
     - 0 router markers
     - 90,779 placed, 72%
     - t3_top_shift.rst
   * - F1-F3
     - da59601
     - both, flat
     - flat timing
     - +22.2
     - 0
     - -296 to -53 shift
     -
     -
     -
     - t3_top_shift.rst
   * - F4
     - fc62d89
     - both, flat
     - flat timing, PASS
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - f4_flat_timing.rst
   * - B2
     - 64d0e66
     - both
     - testbench and mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30 tile, 27 of 30 unit
     - b2_bench_mutants.rst
   * - V2
     - 712f336
     - bba_tile
     - whole sign-off, FAIL
     - +43.0
     - 0
     - +12.5 (FF)
     - 0
     - DRC 38,916 markers, router 0
     - 56,281 logic
     - v2_top_signoff.rst
   * - T6
     - 8c97766
     - bba_tile
     - GDS, ECO
     - +29.4
     - 0
     - +15.4 func
     - 0
     - 0 router markers
     - 89,939 placed, 71%
     - t6_top_grid.rst
   * - F5
     - 8c97766
     - both, flat
     - flat timing, PASS
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - t6_top_grid.rst
   * - U4
     - 3405b7c
     - stream_unit
     - whole sign-off, PASS
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 13,036 logic
     - u4_unit_signoff.rst
   * - V3
     - 3405b7c
     - bba_tile
     - whole sign-off, FAIL
     - +34.2
     - 0
     - +12.5 (FF)
     - 0
     - DRC 3 markers (open), routing passed
     - 56,281 logic
     - v3_top_signoff.rst
   * - T7
     - eedc93a
     - bba_tile
     - GDS, ECO
     - +28.2
     - 0
     -
     - 0
     - 0 router markers
     - 90,177 placed, 72%
     - t6_top_grid.rst, t8_top_route_m2.rst
   * - F6
     - 2b37a3d
     - both, flat
     - flat timing, PASS (layout T7)
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - t8_top_route_m2.rst
   * - T8
     - 733f016
     - bba_tile
     - GDS, ECO
     - +23.9
     - 0
     - +13.2 shift (ECO stage)
     - 0
     - 0 router markers, no signal M1
     - 90,157 placed, 71%
     - t8_top_route_m2.rst
   * - F7
     - 733f016
     - both, flat
     - flat timing, PASS (layout T8)
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - t8_top_route_m2.rst
   * - R1
     - 1f7d17d
     - both
     - GDS, rebuilt from an empty build folder (layout T8)
     - +23.9 top (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 90,157 placed, 71%
     - r1_clean_rebuild.rst
   * - U5
     - 1f7d17d
     - stream_unit
     - GDS, SIGNOFF PASS
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 13,036 logic
     - r1_clean_rebuild.rst
   * - F8
     - 1f7d17d
     - both, flat
     - flat timing, PASS (layout T8, rebuilt)
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - r1_clean_rebuild.rst
   * - V4
     - 1f7d17d
     - bba_tile
     - GDS, whole sign-off, SIGNOFF OPEN (size alone)
     - +36.8
     - 0
     - +12.5 (FF)
     - 0
     - 0 judged markers
     - 56,281 logic
     - v4_top_signoff.rst
   * - W1
     - f552863
     - both
     - GDS from a clean checkout, own checks PASS
     - +23.9 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 216,589 routed
     - w1_release.rst
   * - V5
     - f552863
     - bba_tile
     - whole sign-off at the release bars, SIGNOFF FAIL (levels and record, from the run order)
     - +36.8
     - 0
     - +12.5 (FF)
     - 0
     - 0 judged markers
     - 56,281 logic
     - w1_release.rst
   * - U6
     - f552863
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 judged markers
     - 13,036 logic
     - w1_release.rst
   * - V6
     - f552863
     - bba_tile
     - partial: power passes with the units' own runs; stopped during IR
     -
     -
     -
     -
     -
     -
     - w1_release.rst
   * - PT1
     - fda4205
     - bba_tile
     - core-clock port timing, SS and FF
     - +38.9 (desc)
     -
     - +45.5 (FF, desc)
     -
     -
     -
     - f9_port_timing.rst
   * - F9
     - 54b9f45
     - both, flat
     - flat timing with unit port budgets, PASS
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - f9_port_timing.rst
   * - D1
     - f552863
     - both
     - DRC on further window draws, PASS
     -
     -
     -
     -
     - 0 judged markers
     -
     - d1_drc_seeds.rst
   * - D2
     - b2d4e8d
     - bba_tile
     - DRC on the top's seed 2 draw, PASS; three top draws cover 500 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - d1_drc_seeds.rst
   * - D3
     - 388eaec, 7e452ef
     - both
     - DRC on the seed 3 draws, PASS; four draws cover 570 of the top's 1,568 windows and 74 of the unit's 132
     -
     -
     -
     -
     - 0 judged markers
     -
     - d1_drc_seeds.rst
   * - H1
     - 53ac9f9
     - both
     - hand-off views and manifests of the W1 build
     -
     -
     -
     -
     -
     -
     - Release Notes, section 2
   * - M1
     - 78439ca
     - both
     - survivor proofs: A to D pass, every bad case fails; E undecided
     -
     -
     -
     -
     -
     -
     - Surviving Mutant Proofs, section 5
   * - W2
     - b2d4e8d
     - both
     - make signoff from a clean checkout in its own order: layouts rebuilt unchanged, own checks PASS, U7 and V7 pass, hand-off
     - +23.9 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 216,589 routed
     - w2_release.rst
   * - U7
     - b2d4e8d
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 judged markers
     - 13,036 logic
     - w2_release.rst
   * - V7
     - b2d4e8d
     - bba_tile
     - whole sign-off at the release bars after U7, SIGNOFF PASS (release 1.0)
     - +36.8
     - 0
     - +12.5 (FF)
     - 0
     - 0 judged markers
     - 56,281 logic
     - w2_release.rst
   * - M2
     - 103e5c2
     - both
     - survivor proofs: A to D and E in two parts pass, every bad case fails; E's whole miter undecided
     -
     -
     -
     -
     -
     -
     - Surviving Mutant Proofs, section 5
   * - B2
     - 7e452ef
     - both
     - function checks with the gapped ring-write case: bench, coverage, gate-level runs and mutants pass; tile mutants 29 of 30, survivor A caught
     -
     -
     -
     -
     -
     -
     - b2_bench.rst
   * - M3
     - 3f11279
     - both
     - proofs of survivor E's environment rules: rule 1 and every part of rule 2 but the write master stage pass, every bad case fails; the write master stage undecided
     -
     -
     -
     -
     -
     -
     - Surviving Mutant Proofs, sections 3.7 and 5
   * - U8
     - 4c8289e
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 judged markers
     - 13,036 logic
     - u8_v8_head.rst
   * - V8
     - 4c8289e
     - bba_tile
     - whole sign-off at the release bars after U8, SIGNOFF PASS, 30 checks; mutants 29 of 30
     - +36.8
     - 0
     - +12.5 (FF)
     - 0
     - 0 judged markers
     - 56,281 logic
     - u8_v8_head.rst
   * - B3
     - 32c51f3
     - bba_tile
     - bench with the reset cases: fails on the frozen RTL (core_reset 50 FAIL lines, apb_reset 1), all 12 runs pass on b90e9e2
     -
     -
     -
     -
     -
     -
     - t9_bridge_mend.rst
   * - T9
     - b90e9e2
     - bba_tile
     - GDS, ECO, with the mended bridge
     - +44.2 (flow)
     - 0
     - +12.6 (ECO stage)
     - 0
     - 0 router markers
     - 90,312 placed, 72%
     - t9_bridge_mend.rst
   * - PT2
     - f65babb
     - bba_tile
     - port timing on T9
     -
     -
     -
     -
     -
     -
     - w3_release.rst
   * - R2
     - b90e9e2
     - bba_tile
     - partial run with --record on T9: size, placement, routing, power, slack, exceptions, constrained, clocks, electrical pass
     - +49.4
     - 0
     - +12.6 (FF)
     -
     -
     - 56,487 synthesized
     - w3_release.rst
   * - W3a
     - f57d911
     - both
     - make signoff from a clean checkout: own checks pass, U9 SIGNOFF PASS; stopped in V9, whose record check would fail on the excepted endpoints
     -
     -
     -
     -
     -
     -
     - w3_release.rst
   * - W3
     - 5b5490f
     - both
     - make signoff from a clean checkout in its own order: own checks PASS, U10 and V10 pass, hand-off (release 1.1)
     - +44.2 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 216,744 routed
     - w3_release.rst
   * - U10
     - 5b5490f
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 judged markers
     - 13,031 logic
     - w3_release.rst
   * - V10
     - 5b5490f
     - bba_tile
     - whole sign-off at the release bars after U10, SIGNOFF PASS, 30 checks; mutants 29 of 30
     - +49.4
     - 0
     - +12.6 (FF)
     - 0
     - 0 judged markers
     - 56,384 logic
     - w3_release.rst
   * - D4
     - f57d911, 5b5490f
     - bba_tile
     - DRC on two further window draws of T9 (seeds 1 and 2), pass; three draws cover 506 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - w3_release.rst
   * - D5
     - c97f3fe
     - bba_tile
     - DRC on a fourth window draw of T9 (seed 3), pass; four draws cover 577 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - w3_release.rst
   * - B4
     - c97f3fe
     - both
     - function checks on T9 with the accesses just after a short core reset: bench, coverage (tile 99.5% lines, 98.8% branches), mutants (29 and 27 of 30) and gate-level runs pass at both levels
     -
     -
     -
     -
     -
     -
     - t9_bridge_mend.rst
   * - B5
     - b840bb8
     - bba_tile
     - bench with cases A and B: test=apb_reset and test=core_reset fail on the RTL of release 1.1 (8 FAIL lines each); on 87e2a83 and T10 bench, coverage (99.5% lines, 98.8% branches), mutants (29 of 30) and gate-level runs (24 of 24) pass
     -
     -
     -
     -
     -
     -
     - t10_reset_handshake.rst
   * - T10
     - 87e2a83
     - bba_tile
     - GDS, ECO, with the reset handshake and a buffer at each unit output (7db0f69)
     - +24.8 (flow)
     - 0
     - +11.9 (flow, FF)
     - 0
     - 0 router markers
     - 91,165 placed, 72%
     - t10_reset_handshake.rst
   * - F10
     - 87e2a83
     - both
     - flat timing and own checks on T10: every unit port budget met (write requests +12.6, scan outputs +7.0 ps), insertion 482.6 ps, skew 63.7 ps, unit pins 10.4 ps
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - t10_reset_handshake.rst
   * - PT3
     - 87e2a83
     - bba_tile
     - forwarded clock and port timing on T10
     -
     -
     -
     -
     -
     -
     - t10_reset_handshake.rst
   * - R3
     - 87e2a83
     - bba_tile
     - partial run with --record on T10: size, placement, routing, power, slack, exceptions, constrained, clocks, electrical pass
     - +21.3
     - 0
     - +11.1
     -
     -
     - 56,856 synthesized
     - t10_reset_handshake.rst
   * - D6
     - 87e2a83
     - bba_tile
     - DRC on two window draws of T10 (seeds 1 and 2), pass; 426 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - t10_reset_handshake.rst
   * - C1
     - 9d1460a
     - bba_tile
     - partial run on T10: lock, design, structure, crossings pass
     -
     -
     -
     -
     -
     -
     - t10_reset_handshake.rst
   * - W4a
     - 0d6d871
     - both
     - make signoff from a clean checkout outside the working area: own checks pass, unit run SIGNOFF PASS with the lock not applicable; stopped in the top's run, so that the release run compares the lock
     -
     -
     -
     -
     -
     -
     - w4_release.rst
   * - W4
     - 0d6d871
     - both
     - make signoff from a clean checkout in its own order: own checks PASS, U11 and V11 pass, hand-off (release 1.2)
     - +24.8 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 217,597 routed
     - w4_release.rst
   * - U11
     - 0d6d871
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS, 29 checks
     - +3.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 judged markers
     - 13,031 logic
     - w4_release.rst
   * - V11
     - 0d6d871
     - bba_tile
     - whole sign-off at the release bars after U11, SIGNOFF PASS, 30 checks; mutants 29 of 30
     - +21.3
     - 0
     - +11.1 (FF)
     - 0
     - 0 judged markers
     - 56,783 logic
     - w4_release.rst
   * - PT4
     - 0d6d871
     - bba_tile
     - port timing on the build of run W4: every figure equals run PT3's
     -
     -
     -
     -
     -
     -
     - w4_release.rst
   * - D7
     - a5d3a1a
     - bba_tile
     - DRC on a fourth window draw of T10 (seed 3), pass; four draws cover 593 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - w4_release.rst
   * - B6
     - fc57859
     - bba_tile
     - bench with the fifth-rise trials (a18c6db): test=core_reset fails 90 of 292 trials on the RTL of release 1.2 for each of seeds 1 to 3, and passes on fc57859 with seeds 1 to 3; every other run passes
     -
     -
     -
     -
     -
     -
     - t11_reset_view.rst
   * - T11
     - fc57859
     - bba_tile
     - GDS, ECO, with the core port waiting on the bridge's view of the core reset
     - +34.1 (flow)
     - 0
     - +11.8 (flow, FF)
     - 0
     - 0 router markers
     - 89,780 placed, 72%
     - t11_reset_view.rst
   * - F11
     - fc57859
     - both
     - flat timing and own checks on T11: every unit port budget met (done_ready +12.5, write requests +13.5, scan outputs +6.4 ps), insertion 475.8 ps, skew 49.1 ps, unit pins 13.2 ps
     - +22.2
     - 0
     - +7.1 (FF)
     -
     -
     -
     - t11_reset_view.rst
   * - PT5
     - fc57859
     - bba_tile
     - forwarded clock (-42.5 ps SS, -29.7 ps FF) and port timing on T11
     -
     -
     -
     -
     -
     -
     - t11_reset_view.rst
   * - C2
     - fc57859
     - bba_tile
     - partial run on T11: size, structure, crossings, electrical, parasitics, slack, corners, clocks, routing, record pass
     - +35.5
     - 0
     - +11.6
     -
     -
     - 56,354 synthesized
     - t11_reset_view.rst
   * - W5
     - 14136d0
     - both
     - make signoff from a clean checkout: own checks PASS, U12 passes, V12 fails on its record check alone, so make stops before the top's hand-off
     - +34.1 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 216,212 routed
     - t11_reset_view.rst
   * - U12
     - 14136d0
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS (29 checks), the figures of U11
     - +3.0
     - 0
     - +3.5
     -
     - 0 judged markers
     - 13,031 logic
     - t11_reset_view.rst
   * - V12
     - 14136d0
     - bba_tile
     - whole sign-off at the release bars, SIGNOFF FAIL: 29 checks pass, record fails (excepted endpoints 270, recorded as 300)
     - +35.5
     - 0
     - +11.6
     -
     - 0 judged markers
     - 56,277 logic
     - t11_reset_view.rst
   * - PT6
     - 14136d0
     - bba_tile
     - port timing on the build of run W5: every figure equals run PT5's
     -
     -
     -
     -
     -
     -
     - t11_reset_view.rst
   * - R4
     - 14136d0
     - bba_tile
     - exceptions check with --record on T11: pass, runs/signoff.csv renewed (excepted endpoints 270)
     -
     -
     -
     -
     -
     -
     - t11_reset_view.rst
   * - D8
     - 14136d0
     - bba_tile
     - DRC on further window draws of T11 (seeds 1 and 2), pass; with V12's default draw 517 of 1,568 windows
     -
     -
     -
     -
     - 0 judged markers
     -
     - t11_reset_view.rst
   * - B7
     - 6ad2dd1
     - bba_tile
     - bench on the TABLE_STATUS reserved-bit fault: the bench of 1fe9636 passes every run, that of 6ad2dd1 fails all 12; make check-bench-faults fails on the first and passes on the second; coverage of the bench of 1fe9636 for comparison (one branch fewer uncovered than in V13)
     -
     -
     -
     -
     -
     -
     - w6_reserved_bits.rst
   * - W6
     - 6ad2dd1
     - both
     - fresh clone, both levels to GDS at 1fe9636 from an empty build folder, then make signoff at 6ad2dd1 with no stage rebuilt: own checks PASS, U13 and V13 pass, hand-off
     - +34.1 (flow)
     - 0
     -
     - 0
     - 0 router markers
     - 216,212 routed
     - w6_reserved_bits.rst
   * - U13
     - 6ad2dd1
     - stream_unit
     - whole sign-off at the release bars, SIGNOFF PASS (29 checks), the figures of U12
     - +3.0
     - 0
     - +3.5
     -
     - 0 judged markers
     - 13,031 logic
     - w6_reserved_bits.rst
   * - V13
     - 6ad2dd1
     - bba_tile
     - whole sign-off at the release bars, SIGNOFF PASS (30 checks), record passes on the figures renewed by R4
     - +35.5
     - 0
     - +11.6
     -
     - 0 judged markers
     - 56,277 logic
     - w6_reserved_bits.rst
   * - CI6
     - 6ad2dd1
     - both
     - .ci/run in a fresh clone with an empty HOME: passes in 907 s, with make check-bench-faults
     -
     -
     -
     -
     -
     -
     - w6_reserved_bits.rst

Synthesis slack is that of the synthesized netlist with ideal clocks and no wires;
placement slack includes the wires of the placed design and ideal clocks.
