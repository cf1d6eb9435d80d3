.. ============================================================================
.. w2_release.rst  Release build from a clean checkout, runs U7 and V7
.. ============================================================================

================================================================
Run W2: make signoff from a Clean Checkout, Runs U7 and V7
================================================================

Run W2 is make signoff at commit b2d4e8d, in a fresh clone with an empty build
folder, with the limits as corrected at the freeze and signoff/pending empty. It ran
as one call, in make signoff's own order, with the Makefile's sign-off flags
(--release alone):

.. code-block:: text

   make THREADS=8 signoff

It started at 21:03 and ended at 01:28, 4 hours 24 minutes. The top's DRC draw of seed
2 (run D2) ran beside it from 22:17, from the other build folder of the same layouts.

1 Layouts
=========

The rebuilt layouts are layout T8 again. The final DEF, netlist and SPEF of both
levels, the unit's SS view and the top's synthesized netlist are byte for byte those
of run W1 (SHA-256 compared with the W1 build), so the figures of T8 stand: 15,804
routed cells a unit and 90,157 at the top (flow summaries, fill and taps aside), 8 x
15,804 + 90,157 = 216,589 routed cells in the tile against the statement's estimate
of about 226,000.

2 Own Checks
============

Every own check of make signoff passed on the rebuilt layouts, each after its failing
cases, with the figures of run W1:

.. code-block:: text

   FLAT TIMING PASS          (4 sessions; setup +22.17 ps SS, hold +20.76 ps SS, +7.06 ps FF)
   SCAN SHIFT PASS           (unit, 4 chains)
   SCAN SHIFT PASS           (tile, 8 chains, each followed by its unit's 4 chains)
   RESET X PASS
   check_floorplan stream_unit and bba_tile: 0 failed
   PASS  pll:routing         0 signal nets on M1-M7 over the PLL beyond its 0.5 um pin strip, of 2071118 wires and vias
   PASS build/stream_unit/3_place.v: 1433 of 16166 cells SLVT, 8.9% (limit 28%)
   PASS build/bba_tile/synth/synth.v: 1011 of 56505 cells SLVT, 1.8% (limit 28%)
   forwarded clock: offset -29.4 ps (SS)

3 Run U7: Streaming Unit at the Release Bars
============================================

The unit's whole run came first, with -j 8, and passed in 21 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1157 s
   PASS  gatesim      24 of 24 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal runs U5 and U6: setup +2.965 ps at SS, hold +3.474 ps at FF, IR
drop 0.224% on VDD and 0.229% on VSS, 34.05 mW on the workload, 13,036 cells by the
command's synthesis, a die of 11,548 um2.

4 Run V7: Top Level at the Release Bars
=======================================

The top's whole run came after the unit's, in the same build folder, with -j 8, and
passed in 3 hours 36 minutes (the DRC draw of run D2 ran beside it on five other
cores):

.. code-block:: text

   PASS  size         2 of 2 items passed, 83 s
   PASS  bench        17 of 17 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  crossings    8 of 8 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 2636 s
   PASS  lvs          7 of 7 items passed, 3389 s
   PASS  slack        45 of 45 items passed, 5651 s
   PASS  power        5 of 5 items passed, 6128 s
         note: each stream_unit counts with the 34.05 mW of its own run
   PASS  drc          3 of 3 items passed, 6839 s
   PASS  clocks       13 of 13 items passed, 11699 s
   PASS  ir           3 of 3 items passed, 12575 s
   PASS  routing      6 of 6 items passed, 12988 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bba_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the unit's own run made first, levels passes (the unit's report in the same build
folder says PASS) and the power check counts each unit with its own 34.05 mW, so the
top reads 299.1 mW and its IR drop 1.275% on VDD (8.93 mV at u_unit5), 1.121% on VSS
(7.85 mV at u_unit6) and 0.228% on VDD_PLL, against the bar of 1.5%. Setup is +36.8 ps
at SS (desc_data[27] to the descriptor loader), hold +12.5 ps at FF (from fifo_q[546]
of the egress FIFO to the scan input of fifo_q[605]), coverage 98.558% of lines and
97.981% of branches, 28 of 30 and 20 of 20 mutants (survivors 2 and 23, the survivors
A and B of the formal proofs), 24 of 24 gate-level runs, 56,281 logic cells against
the bar of 168,000 and a die of 153,002 um2 against the goal of 158,000. DRC passed in
the default draw of 314 windows with no judged marker; LVS and routing passed.

The record check compares every main figure with runs/signoff.csv, which runs U5 and
V4 wrote on the same layout: all 17 items of the top's check and all 16 of the unit's
pass, the figures lying within 2% and most of them equal. The sign-off command refuses
--record in a release run, so runs/signoff.csv stays as committed.

5 Hand-off
==========

make signoff then built the hand-off views of both levels with their manifests
(Baseband Accelerator Tile: Release Notes, section 2, quotes them). Against the
manifests of run H1, every view but the two GDS files is byte for byte the same; the
GDS files differ by their time stamps only, as in run W1.

6 Outcome
=========

Both levels pass the whole sign-off at the release bars from one clean build at
commit b2d4e8d, and every own check passes on the same layouts. This is the sign-off
of release 1.0, which is that commit. The commits after b2d4e8d change proofs,
scripts for run records, records and documents, and no RTL, constraint, layout script
or sign-off configuration.
