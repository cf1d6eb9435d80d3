.. ============================================================================
.. r1_clean_rebuild.rst  Both levels rebuilt from an empty build folder, runs U5 and F8
.. ============================================================================

===========================================================
Run R1: Both Levels Rebuilt from an Empty Build Folder
===========================================================

The build folder of layout T8 was lost with its machine before the top's whole
sign-off run could finish. Both levels were rebuilt from an empty build folder at
commit 1f7d17d, from committed files alone, with the thread counts of the Makefile
pinned as before (8 for synthesis and layout):

.. code-block:: text

   make THREADS=8 final-stream_unit views-stream_unit handoff-stream_unit
   make THREADS=8 synth-bba_tile
   make THREADS=8 final-bba_tile

The unit reached its GDS and views in about 4 minutes and the top its GDS about 16
minutes later. The stage times of the top, from the flow's time files:

.. code-block:: text

   2_floorplan: wall 10.48 s, peak 508652 kB
   3_place: wall 50.06 s, peak 1122736 kB
   4_cts: wall 158.53 s, peak 2476884 kB
   4_shift: wall 37.89 s, peak 1343304 kB
   5_eco: wall 32.63 s, peak 2055700 kB
   5_route: wall 200.21 s, peak 3528468 kB
   6_final: wall 28.90 s, peak 2376732 kB
   6_gds: wall 60.63 s, peak 1878660 kB

The rebuilt top gives layout T8's figures: 90,157 cells with fill and taps counted
out, 71% utilization, SLVT 7.7% (flow summary of the final stage), flow setup slack
+23.9 ps, 0 router markers. The routed picture drawn from the rebuilt DEF by
scripts/layout_picture.py at 1,200 pixels is byte for byte the committed
runs/bba_tile_routed.png of T8. The records of T8 therefore stand for this layout, and
the top's whole run V4 judged it.

Run U5: the unit's whole sign-off
=================================

The unit's sign-off ran whole on the rebuilt unit (signoff run signoff/stream_unit.toml
--record, -j 4, beside the top's layout stages) and passed in 2,090 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 308 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  grid         7 of 7 items passed, 662 s
   PASS  ir           2 of 2 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  gatesim      24 of 24 items passed, 1964 s
   PASS  mutants      2 of 2 items passed, 2090 s
   figures: bench_mac_rate_pct=99.01 bench_cycles=13860 synth_cells=13036 ...
            power_mw=34.045 period_ns=1.0172 setup_slack_ns=0.002965 hold_slack_ns=0.003474 ...
   SIGNOFF PASS stream_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run U4's, and runs/signoff.csv is unchanged by it. The same three
mutants survive as in runs U3 and U4.

Run F8 and the project's checks on the rebuilt layout
=====================================================

make THREADS=2 flat-timing forwarded-clock check-pll-routing check-scan-shift
handoff-bba_tile ran on the rebuilt layout beside run V4. Flat timing (run F8) passed
in all four sessions with run F7's figures; each session took 10 to 11 minutes, two at
a time:

.. code-block:: text

   ss_func   setup_wns                     22.17  >= 0     PASS
   ss_func   hold_wns                      20.76  >= 0     PASS
   ss_func   clock_insertion              494.83  <= 600   PASS
   ss_func   clock_skew_leaves             54.47  <= 100   PASS
   ss_func   unit_pin_spread                9.38           info
   ss_shift  hold_wns                      20.76  >= 0     PASS
   ff_func   hold_wns                       7.06  >= 0     PASS
   ff_func   clock_insertion              308.64  <= 600   PASS
   ff_func   clock_skew_leaves             32.27  <= 100   PASS
   ff_func   unit_pin_spread                7.94           info
   ff_shift  hold_wns                       7.06  >= 0     PASS
   FLAT TIMING PASS

The forwarded clock core_clk_out stands 29.4 ps ahead of the register mean at SS
(29.1 ps of slack on its check) and 20.6 ps at FF (197.1 ps). The floorplan check of
the top passed every item, among them:

.. code-block:: text

   PASS  channels                 between units 11.976 to 11.976 um, limit 12.0
   PASS  scan:chains              8 chains of 2156 to 2158 own flops, each followed by its unit's 4 chains, 0 flops on none, 0 on two or more
   PASS  scan:synchronizers       no chain ends on a synchronizer's first stage
   PASS  pll:routing              0 signal nets on M1-M7 over the PLL beyond its 0.5 um pin strip, of 2071118 wires and vias

The scan shift check failed first on its broken case (chain 2 stops at net c2_2, 132
mismatches), then shifted 256 bits through each of the unit's four chains (899 to 902
flops) and the top's eight (5,761 to 5,763 flops) with 0 mismatches. make check-reset-x
passed (RESET X PASS) after its bad case failed. The hand-off views of both levels and
the PLL were written under build/handoff.

CI in a fresh clone with an empty HOME (bash .ci/run, make ci THREADS=8) passed in 16
minutes 41 seconds, beside run V4; its Vt check counts 1,433 of 16,166 cells of the
placed unit as SLVT (8.9%) and 1,011 of 56,505 of the synthesized top (1.8%).
