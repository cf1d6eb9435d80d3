.. ============================================================================
.. v4_top_signoff.rst  Third whole sign-off run of the top level
.. ============================================================================

=========================================
Run V4: Top Level, Third Whole Sign-off
=========================================

The sign-off command ran whole, in both modes, on layout T8 as rebuilt from an empty
build folder at commit 1f7d17d (run R1, record r1_clean_rebuild.rst), after the
unit's run U5 on the same commit. It was started with --record and -j 8, so the
record check wrote runs/signoff.csv and compared nothing. The run took 3 hours and 41
minutes and ended in SIGNOFF OPEN: 28 checks passed and size alone stayed open under
its pending row. The top is not signed off.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 117 s
         fail cells: 56281 cells (at most 54000), buffers and ties aside; 36000 planned [open: ...]
   PASS  bench        17 of 17 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1437 s
   PASS  rtl          7 of 7 items passed, 3142 s
   PASS  lvs          7 of 7 items passed, 3699 s
   PASS  crossings    8 of 8 items passed, 3854 s
   PASS  grid         9 of 9 items passed, 4678 s
   PASS  power        5 of 5 items passed, 6098 s
   PASS  slack        45 of 45 items passed, 6812 s
   PASS  drc          3 of 3 items passed, 6871 s
         note: the deck ran on 314 of the die's 1568 windows; --seed draws others
         note: 161841 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  clocks       13 of 13 items passed, 12226 s
   PASS  ir           3 of 3 items passed, 12973 s
   PASS  routing      6 of 6 items passed, 13254 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN bba_tile (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

What the run closed against run V3 (layout T6):

.. list-table:: Table 1. Checks of run V3 that did not pass, in run V4
   :header-rows: 1

   * - Check
     - Run V3
     - Run V4
   * - drc
     - 3 V0.M1.AUX.3 markers where the router's M1 crossed a cell's M1 over a V0
     - pass: 3 of 3 items, no judged marker in the 314 windows; the router keeps to
       M2 and up since commit 733f016
   * - ir
     - VSS 5.78% (40.5 mV) in the strip rows beside the unit rows
     - pass: VDD 1.2753% (8.93 mV at u_unit5), VDD_PLL 0.22814% (1.6 mV at u_pll),
       VSS 1.1214% (7.85 mV at u_unit6), each at most 1.5%
   * - crossings
     - a stale entry for the scan path into u_unit0.scan_in
     - pass: 8 of 8 items
   * - size
     - 56,281 logic cells against 54,000
     - open: 56,281 logic cells, unchanged

The sign-off figures, from the report:

.. code-block:: text

   setup/func/SS    0.036825 ns (at least 0), desc_data[27] to u_sched.u_loader.payload_left_q[5]$_DFFE_PP_/D
   hold/func/FF     0.012491 ns (at least 0), u_sched.u_egress.fifo_q[546]$_DFFE_PP_/QN to u_sched.u_egress.fifo_q[605]$_DFFE_PP_/SI
   min_period/func/SS  0.021856 ns (at least 0), u_unit0/clk
   hold/shift/FF    0.012491 ns (at least 0), same path as in mode func
   port_skew/func/SS/core_clk  0.016594 ns (at most 0.050863); 0 of 406 port registers over
   slew/func/TT     24.717 ps (at most 60); 0 of 17266 pins over
   lines            98.558 % (at least 90), 1435 of 1456 covered
   branches         97.981 % (at least 90), 631 of 644 covered
   all              93.333 % (at least 85), 28 of 30 caught
   control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   total            299.1 mW on the run test=workload, mode func, corner TT
   bench_mac_rate_pct  99.01 (at least 98)

Setup slack is +36.8 ps at SS and hold slack +12.5 ps at FF, the worst of both modes
(run V3: +34.2 and +12.5 ps on layout T6). The slack check times the units by their
Liberty views; flat timing across both levels on the same layout (run F8) gives
+22.2 ps setup and +7.1 ps hold at FF. The drop figures equal those of partial run
t7_ir on layout T7, whose grid layout T8 shares. The workload draws 299.1 mW with each
unit counted at the 34.05 mW of its own run.

The tile's draw leaves the two survivors of run V3. Survivor 2, a round-robin mask
bit of a write-crossbar bank stuck at 1, is not equivalent: record b2_bench_mutants.rst
finds that it moves one egress word by one cycle, which no specified figure sees.
Survivor 23, bit 4 of a unit read control FIFO's count stuck at 0, is argued
equivalent in that record (the count can never reach 16, with at most 11 reads in
flight), without a finished proof. Both stay listed in the README.

The run wrote its 15 figures to runs/signoff.csv, changed against run V3 in cell area,
hold and setup slack, power and wire length.
