.. ============================================================================
.. u8_v8_head.rst  Whole sign-off of both levels after the bench case
.. ============================================================================

=============================================================
Runs U8 and V8: Whole Sign-off at Commit 4c8289e
=============================================================

Runs U8 and V8 are the sign-off command's whole runs of both levels at the release
bars, at commit 4c8289e, which adds the testbench case of run B2 to the release
commit b2d4e8d. They ran in the build folder of layout T8, whose DEF, netlists and
SPEF are those of run W2, one level at a time and in make signoff's order, with the
Makefile's flags:

.. code-block:: text

   signoff run -j 8 --release signoff/stream_unit.toml --out build/signoff/stream_unit
   signoff run -j 8 --release signoff/bba_tile.toml --out build/signoff/bba_tile

The unit's run took 18 minutes, beside the DRC draws of run D3. The top's run took
3 hours 36 minutes, beside the DRC draws, the proofs of run M3 and two CI runs for part
of the time. Neither run rebuilt a
layout, and the project's own checks were not run again, since no file that they
read has changed since run W2.

1 Results
=========

.. code-block:: text

   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  size         2 of 2 items passed, 72 s
   PASS  bench        17 of 17 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1368 s
         note: survivor 23 (all): rtl/unit/unit_fifo.sv:59: u_unit6.u_read_master.u_control_fifo.count[4] stuck at 0
   PASS  lvs          7 of 7 items passed, 2155 s
   PASS  power        5 of 5 items passed, 3472 s
   PASS  rtl          7 of 7 items passed, 3606 s
   PASS  crossings    8 of 8 items passed, 4696 s
   PASS  grid         9 of 9 items passed, 6251 s
   PASS  drc          3 of 3 items passed, 7050 s
   PASS  slack        45 of 45 items passed, 7608 s
   PASS  macros       11 of 11 items passed, 10349 s
   PASS  ir           3 of 3 items passed, 10612 s
   PASS  clocks       13 of 13 items passed, 12504 s
   PASS  routing      6 of 6 items passed, 12951 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bba_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass. Every figure of the record check equals that of run V7 but the
mutant share, which the new testbench case raises from 28 to 29 of 30. Table 1
compares the main figures with the release runs.

.. list-table:: Table 1. Release runs and runs at 4c8289e
   :header-rows: 1

   * - Figure
     - U7, V7 (b2d4e8d)
     - U8, V8 (4c8289e)
   * - Verdict, stream_unit
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Verdict, bba_tile
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Unit setup and hold
     - +2.965 ps, +3.474 ps
     - +2.965 ps, +3.474 ps
   * - Top setup and hold
     - +36.8 ps, +12.5 ps
     - +36.8 ps, +12.5 ps
   * - Top IR drop, VDD
     - 1.275%
     - 1.275%
   * - Top power
     - 299.1 mW
     - 299.1 mW
   * - Tile mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Unit mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

2 Outcome
=========

Both levels pass the whole sign-off at the release bars at commit 4c8289e, with the
figures of runs U7 and V7, and the tile's mutant draw catches survivor A there (29 of
30). These runs used the existing build folder of layout T8, not a clean checkout;
the clean-checkout build of release 1.0 is run W2 at b2d4e8d, and the commits since
change no file that a layout stage reads.
