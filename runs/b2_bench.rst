.. ============================================================================
.. b2_bench.rst  Function checks after the gapped ring-write case
.. ============================================================================

====================================================
Run B2: Function Checks with the Gapped Ring Writes
====================================================

Survivor A of the tile's mutant draw (Surviving Mutant Proofs, section 3.1) keeps
next_mask[7] set in the picker of waited unit writes of bank 7's write slice. No
testbench run reached a state where that changes a grant, so the draw of runs V4 to V7
counted it as a survivor. Assertions in the RTL cannot catch it, because the mutant
check simulates the mutated netlist that it writes from the RTL, without assertions.
Only a testbench check at the tile's ports counts.

1 Cause and Change
==================

A full ring queue writes its head in every cycle, and a waited unit write takes the
write port ahead of a queue head that is not forced (interface specification, section
10). With one antenna ringing in bank 7 at three beats in four, the queue stays full
but for one cycle after each idle beat, and that cycle grants exactly one waited unit
write. Every waiting unit then holds a waited write at each such grant, so round-robin
takes them in turn, while the mutant grants unit 7 again at every gap until its task
ends.

Commit 7e452ef adds this case to the run test=bank_conflict (gapped ring writes:
antenna 12 in bank 7, frames of three beats and one beat of disabled antenna 13, units
1 to 7 each running a 24-output one-product mac into bank 7). It checks the seven units'
UNIT_BUSY values within 1/8 of the lowest, as the shared write port case already did,
and reads back the results and the ring fill against the model. Unit 0 stays out,
because bank 7 has eight buffers. The bench keeps twelve runs, and the workload run is
unchanged.

2 Runs
======

The sign-off command ran every check that reads the testbench, at commit 7e452ef, on
both levels in the build folder of layout T8 (DEF and netlists unchanged since run W2),
each with its own output folder:

.. code-block:: text

   signoff run -j 6 signoff/bba_tile.toml --only lock,design,bench,coverage,mutants,gatesim --out build/signoff/b2_tile
   signoff run -j 4 signoff/stream_unit.toml --only design,bench,coverage,mutants,gatesim --out build/signoff/b2_unit

Both ran side by side with a DRC draw (run D3) and ended in about 16 minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  gatesim      24 of 24 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 993 s
         note: survivor 23 (all): rtl/unit/unit_fifo.sv:59: u_unit6.u_read_master.u_control_fifo.count[4] stuck at 0
   SIGNOFF PARTIAL bba_tile (not signed off): 6 passed

   PASS  gatesim      24 of 24 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 842 s
   SIGNOFF PARTIAL stream_unit (not signed off): 5 passed

Table 1 compares the function figures with the release runs.

.. list-table:: Table 1. Function figures before and after
   :header-rows: 1

   * - Figure
     - V7 and U7, b2d4e8d
     - B2, 7e452ef
   * - Tile mutants, all modules
     - 28 of 30 (survivors 2 and 23)
     - 29 of 30 (survivor 23); number 2 caught by test=bank_conflict
   * - Tile mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Unit mutants, all modules
     - 27 of 30
     - 27 of 30 (survivors C, D and E)
   * - Tile coverage, lines and branches
     - 98.558%, 97.981%
     - 98.558%, 97.981%
   * - Unit coverage, lines and branches
     - 99.107%, 98.214%
     - 99.107%, 98.214%
   * - Gate-level runs, each level
     - 24 of 24
     - 24 of 24
   * - Workload cycles, mac_rate_pct
     - 13,860, 99.01
     - 13,860, 99.01
   * - Cycles of test=bank_conflict
     - 12,012
     - 15,110

One run of test=bank_conflict on the command's built testbench, with and without
mutant 2 switched on, gives the busy times of the new case:

.. code-block:: text

   design as written   units 1 to 7: UNIT_BUSY 624 648 668 669 668 668 668   BENCH PASS
   mutant 2            units 1 to 7: UNIT_BUSY 636 656 672 672 672 672 128   BENCH FAIL
   FAIL bank_conflict: seven units writing bank 7 between ring writes: UNIT_BUSY from 128 to 672, more than 1/8 apart

3 Open
======

The whole sign-off was not run again at commit 7e452ef. Since the release commit the
testbench is the only changed file that the command's function or layout checks judge,
and B2 ran every check that runs it. The other changes are documents, proofs and the
project's own scripts. The RTL, constraints, layouts and sign-off configuration are
those of run W2. On
the design as written the new case's spread is 45 cycles against the 78 that 1/8 of
the lowest allows.
