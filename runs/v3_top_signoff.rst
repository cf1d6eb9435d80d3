.. ============================================================================
.. v3_top_signoff.rst  Second whole sign-off run of the top level
.. ============================================================================

=========================================
Run V3: Top Level, Second Whole Sign-off
=========================================

The sign-off command ran whole, in both modes, on layout T6 of the top level (commit
3405b7c), after the unit's run U4 on the same RTL. It was started with --record, so
the record check wrote runs/signoff.csv and compared nothing. The run took 3 hours and
21 minutes and ended in SIGNOFF FAIL: 25 checks passed, crossings and IR drop failed,
and size and DRC stayed open under their pending rows.

The grid of layout T6 mended both DRC rules that run V2 broke: no M6.W.2 and no
V6.S.1-2-3 marker remains in the 314 windows that the deck ran on. The changed
assertions mended the gate-level run (24 of 24). Crossings, equivalence and register
pairing, which failed in run V2 on their configuration alone, were judged whole for
the first time: equivalence and register pairing passed.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 922 s
         fail other/u_pll_ctrl.settings_q: u_pll_ctrl.settings_q, u_unit0.scan_in: matches no
         crossing that an earlier entry has not taken
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  rtl          7 of 7 items passed, 2940 s
   OPEN  drc          3 of 4 items passed, 3900 s
         fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at
         (215.75, 164.84), (48.03, 146.20), (54.29, 144.86) [open]
   PASS  slack        45 of 45 items passed, 5374 s
   PASS  power        5 of 5 items passed, 5748 s
   PASS  clocks       13 of 13 items passed, 10112 s
   FAIL  ir           2 of 3 items passed, 11352 s
         fail drop/VSS: 5.7826 % (at most 1.5), 40.5 mV at rebuffer11819 (257.877, 106.38)
   PASS  routing      6 of 6 items passed, 12035 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bba_tile (not signed off): 25 passed; failed: crossings, ir; open: size, drc

Setup slack is +34.2 ps at SS and hold slack +12.5 ps at FF, the worst of both modes
(run V2: +43.0 and +12.5 ps on layout T5). The workload draws 298.1 mW, with each unit
counted at the 34.05 mW of its own run. The routing check, which had not reported in
run V2, passed 6 of 6 items with an empty violation list; the logs of its two tilings
of the die hold 80 and 50 markers, which it did not count.

The grid of layout T6 brought the drop at the units to 8.9 mV on VDD (1.28%) and 7.8 mV
on VSS (1.12%), against 14.6 mV on VDD in run V2, and VDD_PLL drops 1.6 mV (0.23%).
VSS fails in two rows alone: the strip's bottom row above the south units (40.5 mV)
and its top row below the north units (34.7 mV). Their VSS rails lie on the edge of
the units' grid halo, 1.08 um from the units, so the M5 straps stop short of them and
they reach the grid only in the channels between units. The floorplan stage of layout
T6 warned of it, once for each unit, and run V2 never reached its VSS figure. Outside
those two rows and the units, VSS drops 3.2 mV at most.

.. list-table:: Table 1. Checks of run V3 that did not pass
   :header-rows: 1

   * - Check
     - Cause
     - Since
   * - crossings
     - The configuration still listed the scan path from u_pll_ctrl.settings_q into
       u_unit0.scan_in, which layout T5's chain order made a crossing. Layout T6's
       chains, stitched anew by location, reach the unit from the core domain, so
       the entry matched nothing, which the check fails.
     - entry removed (commit dd2192d); partial run top_fix3 on layout T6 passes 8 of 8
   * - drc
     - Three V0.M1.AUX.3 markers in the strip's logic, where the router's M1 joins a
       cell's M1 around a V0. The pending row held them.
     - open
   * - ir
     - VSS 5.78% in the two rows of the strip next to the unit rows, whose rails the
       units' grid halo cuts off from the M5 straps.
     - open: the rows must be cut one row farther from the units, or the halo of the
       units' grid narrowed, then a new layout and a whole run
   * - size
     - 56,281 logic cells against 54,000, as in run V2. The pending row held it.
     - open
