.. ============================================================================
.. w3_release.rst  Release build of layout T9 and its runs
.. ============================================================================

==================================================================
Run W3: make signoff from a Clean Checkout, Runs U10 and V10
==================================================================

Release 1.1 holds the mended APB bridge of commit b90e9e2 and the top's layout T9
(run record t9_bridge_mend.rst). Both levels were signed off again from a clean
checkout. The machine of this build is faster than that of run W2: the top reached its
GDS in about 4 minutes, against 16.

1 Run W3a: Stopped for the Record
=================================

The first make signoff ran at commit f57d911 in a fresh clone with an empty build
folder. It rebuilt both levels (the top's DEF, netlist and SPEF byte for byte those of
layout T9 in the working build folder), passed every own check and the unit's whole
run (U9, SIGNOFF PASS, 29 checks), and had passed 14 checks of the top's whole run (V9),
the power check among them, when it was stopped. The top's excepted endpoints are 282
on layout T9 against the 264 in runs/signoff.csv, 6.8% off, so its record check would
have failed. The 18 further endpoints are the new flops and synchronizer of the bridge
under the crossing and reset exceptions.

Partial run R2 (size, placement, routing, power, slack, exceptions, constrained,
clocks and electrical, with --record, commit b90e9e2 on layout T9, 85 minutes) renewed
the top's figures in runs/signoff.csv: cell area 13,814.1 um2, 282 excepted endpoints,
hold +12.6 ps, setup +49.4 ps, 56,487 synthesized cells, 75,788 timed endpoints, a
wire length of 1.00657e6 um. Its power figure, 26.6 mW, counts the top's own cells
alone, since a partial run has no unit run to count the units with. A whole run counts
each unit at the 34.05 mW of its own run, so the file keeps the whole run's figure of
run V7, 299.129 mW (commit 5b5490f). Run V10 gave 299.0 mW.

2 Run W3
========

Run W3 is make signoff at commit 5b5490f, in a fresh clone with an empty build folder
and signoff/pending empty, as one call in make signoff's own order with the Makefile's
sign-off flags (--release alone):

.. code-block:: text

   make THREADS=8 signoff

It started at 02:57 and ended at 05:06, 2 hours 9 minutes, exit 0. The top's DRC draws
of run D4 ran beside it from the other build folder of the same layouts. The final DEF,
netlist and SPEF of both levels are byte for byte those of the working build folder,
where layout T9 and runs R2, PT2 and D4 were made, and the unit's are those of release
1.0: 15,804 routed cells a unit and 90,312 at the top (flow summaries, fill and taps
aside), 8 x 15,804 + 90,312 = 216,744 routed cells in the tile against the statement's
estimate of about 226,000.

Every own check passed on the final layouts, each after its failing cases:

.. code-block:: text

   FLAT TIMING PASS          (4 sessions; setup +22.17 ps SS, hold +20.76 ps SS, +7.06 ps FF)
   ss_func   clock_insertion    469.47  <= 600   PASS
   ss_func   clock_skew_leaves   50.69  <= 100   PASS
   ff_func   clock_insertion    290.18  <= 600   PASS
   ff_func   clock_skew_leaves   29.09  <= 100   PASS
   SCAN SHIFT PASS           (unit, 4 chains of 899 to 902 flops)
   SCAN SHIFT PASS           (tile, 8 chains of 5,762 to 5,763 flops, each through its unit's 4 chains)
   RESET X PASS
   check_floorplan stream_unit and bba_tile: 0 failed
   PASS  pll:routing         0 signal nets on M1-M7 over the PLL beyond its 0.5 um pin strip, of 2108892 wires and vias
   PASS build/stream_unit/3_place.v: 1433 of 16166 cells SLVT, 8.9% (limit 28%)
   PASS build/bba_tile/synth/synth.v: 1076 of 56487 cells SLVT, 1.9% (limit 28%)
   forwarded clock: offset -36.7 ps (SS), -25.0 ps (FF), 64.9 ps slack at SS

The worst flat setup and hold paths lie inside the units, whose layout is unchanged,
hence the figures of run W2. The unit clock pins spread over 14.5 ps at SS (9.4 on
layout T8) and 9.7 ps at FF, against 25 ps. The unit's output groups overrun their
150 ps by up to 3.4 ps (write requests) at SS and the scan outputs by 6.2 ps in shift
mode (3.1 and 7.5 ps on T8); the integration notes, Table 4, give every group.

3 Run U10: Streaming Unit
=========================

The unit's whole run passed in 11 minutes with the figures of run U7:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  ir           2 of 2 items passed, 621 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +3.0 ps and hold +3.5 ps, 99.1% of lines and 98.2% of branches, 27 of 30 and 20
of 20 mutants, 13,031 logic cells, drop 0.224% (VDD) and 0.229% (VSS). The unit's bench
is the tile's, so its 12 runs and 24 gate-level runs include the new reset cases.

4 Run V10: Top Level
====================

The top's whole run, after U10 in the same build folder, passed in 1 hour 43 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  slack        45 of 45 items passed, 2602 s
   PASS  power        5 of 5 items passed, 3166 s
   PASS  drc          3 of 3 items passed, 3284 s
   PASS  ir           3 of 3 items passed, 5928 s
   PASS  routing      6 of 6 items passed, 6206 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bba_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Table 1. Top level, release 1.0 (run V7, layout T8) and release 1.1 (run V10, layout T9)
   :header-rows: 1

   * - Figure
     - V7
     - V10
   * - setup slack, SS
     - +36.8 ps
     - +49.4 ps
   * - hold slack, FF
     - +12.5 ps
     - +12.6 ps
   * - lines, branches
     - 98.6%, 98.0%
     - 99.2%, 98.6%
   * - mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - logic cells
     - 56,281
     - 56,384
   * - power
     - 299.1 mW
     - 299.0 mW
   * - drop VDD, VSS, VDD_PLL
     - 1.275%, 1.121%, 0.228%
     - 1.275%, 1.122%, 0.228%
   * - excepted endpoints
     - 264
     - 282

The drop figures are dominated by the units, whose layout and power are unchanged.
The uncovered lines and branches of the top include the bridge's abort in CORE_START,
which no bench case reaches (apb_bridge.sv, lines 167 to 170). Register pairing rests
on random cycles for 3,021 of 25,748 compare points, as before. The default DRC draw
passed with no judged marker; 165,858 markers lie in 20 rules that stock blocks break
too and are not judged.

make handoff wrote the views of both levels and the PLL with their manifests (release
notes, section 2).

5 Runs D4 and D5: Further DRC Draws of Layout T9
================================================

Runs D1 to D3 drew layout T8. The drc check alone ran on layout T9 with further seeds
in the working build folder, seed 1 at commit f57d911 and seed 2 at commit 5b5490f, on
the same GDS file, each with its own output folder. That GDS is streamed from the same
final DEF as run W3's; the two GDS files differ in checksum, and their contents were
not compared.

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 1 -j 4 --out build/signoff/drc_top_seed1
   signoff run signoff/bba_tile.toml --only drc --seed 2 -j 4 --out build/signoff/drc_top_seed2

Both passed with no judged marker, in 72 and 74 minutes. scripts/drc_windows.py counts
the windows over the default draw of run V10 and the two seeds:

.. code-block:: text

   default: 314 windows, 313 distinct
   seed1: 314 windows, 314 distinct
   seed2: 314 windows, 314 distinct
   union: 506 distinct windows

The three draws cover 506 of the top's 1,568 windows. The unit's layout is that of
runs D1 and D3, whose four draws cover 74 of its 132 windows.

Run D5 drew seed 3 on layout T9 at commit c97f3fe, after the release, in a build
folder that make final-bba_tile had filled from empty (the top's final netlist byte
for byte that of run W3). It ran beside the function checks of run B4 and CI:

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 3 -j 6 --out build/signoff/drc_top_seed3
   PASS  drc          3 of 3 items passed, 7258 s
           note: black boxes with no layout, taken as their LEF pins: bba_pll
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
           note: 163762 markers lie in 20 rules that stock blocks break too, and are not judged

The folders of the earlier draws were not kept on this machine. To count the windows,
the default draw and seeds 1 and 2 were started again on the same GDS and stopped once
they had cut their windows, before their deck had run; they judged nothing.
scripts/drc_windows.py gives the same 506 windows for those three draws as above, and
with seed 3:

.. code-block:: text

   seed3: 314 windows, 313 distinct
   union: 577 distinct windows

The four draws cover 577 of the top's 1,568 windows, each with no judged marker.

6 Run PT2 and CI
================

make port-timing on layout T9 (commit f65babb, the working build folder) gives the
figures of the integration notes, Table 3: every group keeps positive slack inside the
tile (setup at least 48.8 ps at SS, hold at least 45.1 ps at FF, both on desc), and
the least margins against the neighbours' budgets are 70.4 ps (ingress_tready), 39.9 ps
(egress outputs) and 24.6 ps (desc_ready) at SS, against 61.7, 92.5 and 64.4 ps on
layout T8.

CI in a fresh clone with an empty HOME passed at commit f65babb, which adds the
coverage check of both levels to make test, in 11 minutes 55 seconds, with runs R2
and the function checks of the working folder on the machine beside it:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 121 s     (stream_unit)
   real	11m55.075s

7 Outcome
=========

Both levels pass the whole sign-off at the release bars from one clean build at
commit 5b5490f, and every own check passes on the same layouts. This is the sign-off
of release 1.1. Nothing was left unrun in make signoff. The third further DRC seed of
the top was not run to its end in this record.
