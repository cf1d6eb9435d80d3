.. ============================================================================
.. w1_release.rst  Release build from a clean checkout, runs V5 and U6
.. ============================================================================

==========================================================
Run W1: Release Build from a Clean Checkout, V5 and U6
==========================================================

Run W1 is make signoff at commit f552863, in a fresh clone with an empty build
folder, with the limits as corrected at the freeze (planned sizes of 13,000 and 56,000
cells, die-area goals of 12,000 and 158,000 um2) and signoff/pending empty:

.. code-block:: text

   make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS="--release --record" signoff

It rebuilt both levels from the committed files and ran every own check on the final
layouts in 28 minutes. The first sign-off call then stopped at once:

.. code-block:: text

   signoff run -j 8 --release --record signoff/stream_unit.toml --out build/signoff/stream_unit
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command refuses --record with --release, since a release run compares its figures
with runs/signoff.csv. The flag came from the command line, not from the Makefile,
whose SIGNOFF_FLAGS is --release alone. The rest of make signoff then ran from the same
checkout and build folder, in two calls, and the top's long run was put first:

.. code-block:: text

   make THREADS=8 SIGNOFF_JOBS=8 -o signoff-stream_unit signoff-bba_tile     (run V5)
   make THREADS=8 SIGNOFF_JOBS=8 signoff-stream_unit                         (run U6)

That order was a mistake, and it cost the top's verdict (section 3). make signoff runs
the unit's sign-off before the top's, because the top's run reads what the unit's own
run in the same build folder judged. Nothing was rebuilt between the parts.

1 Layouts
=========

The rebuilt layouts are layout T8 again. The final DEF, netlist and SPEF of both levels,
the unit's timing views and the top's synthesized netlist are byte for byte those of
run R1 (SHA-256 compared). The GDS files differ only in their time stamps: KLayout's
strmcmp finds the unit's two streams equal. The figures of T8 therefore stand: 15,804
routed cells a unit and 90,157 at the top (flow summaries, fill and taps aside), so
the tile holds 8 x 15,804 + 90,157 = 216,589 routed cells against the statement's
estimate of about 226,000.

2 Own Checks
============

Every own check of make signoff passed on the rebuilt layouts, each after its failing
cases:

.. code-block:: text

   FLAT TIMING PASS          (4 sessions; setup +22.17 ps SS, hold +20.76 ps SS, +7.06 ps FF)
   SCAN SHIFT PASS           (unit, 4 chains of 899 to 902 flops)
   SCAN SHIFT PASS           (tile, 8 chains, each followed by its unit's 4 chains)
   RESET X PASS
   check_floorplan stream_unit: 0 failed (utilization 55.0% of a 108.65 x 102.06 um core)
   check_floorplan bba_tile:    0 failed (die 553.4 x 276.5 um, channels 11.976 um)
   PASS  pll:routing         0 signal nets on M1-M7 over the PLL beyond its 0.5 um pin strip, of 2071118 wires and vias
   PASS build/stream_unit/3_place.v: 1433 of 16166 cells SLVT, 8.9% (limit 28%)
   PASS build/bba_tile/synth/synth.v: 1011 of 56505 cells SLVT, 1.8% (limit 28%)
   forwarded clock: offset -29.4 ps (SS), -20.6 ps (FF); port slack 29.1 ps (SS)

3 Run V5: Top Level at the Release Bars
=======================================

The top's whole run, at the release bars and with -j 8, took 4 hours and 4 minutes
and ended in SIGNOFF FAIL:

.. code-block:: text

   PASS  size         2 of 2 items passed, 120 s
   PASS  bench        17 of 17 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  crossings    8 of 8 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  rtl          7 of 7 items passed, 2855 s
   PASS  lvs          7 of 7 items passed, 4068 s
   PASS  power        5 of 5 items passed, 4770 s
   PASS  slack        45 of 45 items passed, 7301 s
   PASS  drc          3 of 3 items passed, 8912 s
   PASS  clocks       13 of 13 items passed, 12706 s
   PASS  ir           3 of 3 items passed, 13887 s
   PASS  routing      6 of 6 items passed, 14606 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail stream_unit: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
         fail power_mw: 26.767, recorded as 299.13 (within 5.98)
   SIGNOFF FAIL bba_tile (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Both failures come from the order of the runs. The rebuilt unit GDS equals run U5's
layout but carries a new time stamp, and no run of the unit had judged it in this
build folder, so levels failed. For the same reason the power check counted each unit
by its Liberty alone, where run V4 counted the 34.05 mW of the unit's own run: the top
read 26.8 mW against the recorded 299.1 mW, and the IR drop, which follows that power,
read 0.40% on VDD and 0.41% on VSS, against 1.28% and 1.12% in run V4 on the same
layout. The IR figures of V5 therefore do not stand for the tile.

Every other figure equals run V4's: setup +36.8 ps at SS (desc_data[27] to the
descriptor loader), hold +12.5 ps at FF, port skew, slew, coverage of 98.558% of lines
and 97.981% of branches, 28 of 30 and 20 of 20 mutants (survivors 2 and 23, the
survivors A and B of the formal proofs), 24 of 24 gate-level runs, 56,281 logic cells
against the bar of 168,000 and the die of 153,002 um2 against the goal of 158,000.
DRC passed in the default draw of 314 windows, LVS and routing passed.

The fix is the order that make signoff already has: the unit's run first, then the
top's, in one build folder. The two failed items stand in signoff/pending with their
figures until that run is made.

4 Run U6: Streaming Unit at the Release Bars
============================================

The unit's whole run at the release bars, with -j 8 and alone on the machine, took 23
minutes and passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 579 s
   PASS  bench        15 of 15 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  power        3 of 3 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run U5's: setup +2.965 ps at SS (rst_n to the task queue), hold
+3.474 ps at FF, IR drop 0.224% on VDD and 0.229% on VSS, 99.107% of lines and
98.214% of branches, 27 of 30 and 20 of 20 mutants, 13,031 logic cells against the bar
of 39,000, a die of 11,548 um2 against the goal of 12,000 and 34.05 mW on the workload.
The record check passed against runs/signoff.csv, which is unchanged.

5 Run V6: Top Checks after the Unit's Run
=========================================

To show that the order alone failed run V5, the checks that read the unit's own run
were started again on the top in the same build folder after run U6, as a partial run
(the sign-off command refuses --only with --release):

.. code-block:: text

   signoff run -j 8 --only power,ir,levels,record signoff/bba_tile.toml --out build/signoff/bba_tile_v6
   PASS  power        5 of 5 items passed, 1196 s
         note: each stream_unit counts with the 34.05 mW of its own run

The power check now counts each unit with its own run, as in run V4. The run was
stopped during the IR analysis, 35 minutes in, to end the session between runs, so
ir, levels and record were not judged again. The top's whole run in make signoff's
order remains the step that closes them.
