.. ============================================================================
.. w6_reserved_bits.rst  Reserved register bits, release 1.3 sign-off
.. ============================================================================

==========================================================================
Runs B7, W6, U13, V13, CI6: Reserved Register Bits and Release 1.3
==========================================================================

The interface specification, section 8.1, states that reserved bits read 0. The bench
compared most register reads under a mask equal to the register's fields (TABLE_STATUS
under 0x3f, SCHED_ERROR under 0x3, PLL_CTRL under 0x1ff), and some reads went through
the APB transfer task with no compare at all. A one-line RTL fault that makes
TABLE_STATUS read bit 6 as 1 therefore passed every run, in CI and in the sign-off
command's bench check. The bench now checks the reserved bits of every read, and CI
requires it to catch that fault. No RTL, constraint or layout script changed, so the
layouts of release 1.3 candidate 14136d0 (the unit's of release 1.0, the top's T11)
stand, and commit 6ad2dd1 was signed off on them.

1 The Missed Fault, Run B7
==========================

Run B7 applied the fault to scratch copies of commits 1fe9636 (the bench before the
change) and 6ad2dd1 (the bench after it) and ran the sign-off command's bench check on
each (-j 3). The fault stands in tests/cases/bench_faults/table_status_reserved.patch:

.. code-block:: text

   -      read_data = {26'd0, table_occupancy};
   +      read_data = {26'd1, table_occupancy};

.. list-table:: Table 1. The bench on the TABLE_STATUS fault (run B7)
   :header-rows: 1

   * - Bench
     - Result
   * - commit 1fe9636
     - 17 of 17 items pass, every run passes (the runs took 53 s)
   * - commit 6ad2dd1
     - every one of the 12 runs fails, first at bring-up (completion_race 33 failure
       lines, generations and reuse 9, apb_reset 8, core_reset 7, bad_desc 5,
       bank_conflict and coef_order 4, kernels, overflow, random and workload 3)

Every failure line on commit 6ad2dd1 is the new check, with the values 0x40, 0x41,
0x42, 0x52 and 0x60 (the last from the workload's read of the map under traffic, with
32 table entries):

.. code-block:: text

   FAIL 591.000 ns apb_reset: TABLE_STATUS (0x118) read 00000040, its reserved bits ffffffc0 must read 0

make check-bench-faults (commit 9f7233b) applies each case in tests/cases/bench_faults
to a copy of the RTL in the build folder and requires the named run to fail with the
named line, in the simulator of the four-state reset check. It failed with the bench
of commit 1fe9636 and passes with that of 6ad2dd1, in 2 s:

.. code-block:: text

   table_status_reserved: +test=bad_desc does not fail with: TABLE_STATUS (0x118) read 00000040, its reserved bits ffffffc0 must read 0
   BENCH PASS
   table_status_reserved: +test=bad_desc fails as expected

2 The Check
===========

Commits 9ac5a37, 0c07a43 and 4f405ca change the bench alone, written from the
specification. Every APB read that ends with apb_pready and without apb_pslverr is
compared with its register's fields in Table 8.1 of the interface specification, arrays
included, whatever mask the caller then uses, and a reserved bit that reads 1 (or X)
fails the run. SEGMENT_COUNT, DROP_COUNT, UNIT_BUSY, UNIT_MACS and ID are taken as full
32-bit fields. Every run reads the whole map of 107 registers after bring-up, and fails
if any listed register was never read without apb_pslverr. The workload reads the map
once segment 0 is complete, while its units run, so that no idle reads enter its
activity for power. Its figures are unchanged: 13,860 cycles and mac_rate_pct 99.01 in
runs U13 and V13, as in U12 and V12. test=bad_desc also writes every reserved bit of
PLL_CTRL, INGRESS_CTRL, the sixteen RING_CFG, RESET_STATUS, SCHED_ERROR and DESC_ERROR
as 1 with the fields unchanged, reads each back as the whole word and checks that the
PLL keeps its lock.

The map reads lengthen every run but the workload by about 7,300 core cycles. The
bench's runs took 59 s in all in run U13 and 60 s in run V13, against the guide of
40 s. The per-run times were not kept.

3 Run W6: Make Signoff at 6ad2dd1
=================================

Run W6 used a fresh clone beside the working checkout, so that the lock check compares,
with an empty build folder. At commit 1fe9636, make THREADS=8 own-checks
views-stream_unit built both levels to GDS and ran every own check in 13 minutes
(22:37 to 22:50), with the figures of run W5 to the last digit (flat timing setup
+22.18 ps, hold +20.76 ps at SS and +7.06 ps at FF, insertion 475.84 ps, skew 49.06 ps,
forwarded clock -42.5 and -29.7 ps). The clone then moved to commit 6ad2dd1, whose
changes touch no input of a layout stage, so the content stamps left every stage as
built, and make THREADS=8 signoff ran from 23:45:25 to 02:36:20: the own checks again
(all pass, 9 minutes), run U13 in 23 minutes, run V13 in 2 hours 18 minutes and the
hand-off.

Run U13 (stream_unit, release bars) passed, with the figures of run U12 and its bench
run through the tile's testbench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1005 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run V13 (bba_tile, release bars, after U13 in the same build folder):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 927 s
   PASS  coverage     3 of 3 items passed, 991 s
   PASS  gatesim      24 of 24 items passed, 2208 s
   PASS  crossings    8 of 8 items passed, 3136 s
   PASS  mutants      2 of 2 items passed, 3148 s
   PASS  drc          3 of 3 items passed, 4486 s
   PASS  slack        45 of 45 items passed, 4624 s
   PASS  exceptions   3 of 3 items passed, 7517 s
   PASS  ir           3 of 3 items passed, 8026 s
   PASS  routing      6 of 6 items passed, 8294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bba_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Table 2. The top's sign-off figures, runs V12 (14136d0) and V13 (6ad2dd1)
   :header-rows: 1

   * - Figure
     - V12
     - V13
   * - setup slack, SS/TT/FF, both modes
     - +35.5 ps
     - +35.5 ps
   * - hold slack
     - +11.6 ps
     - +11.6 ps
   * - logic cells
     - 56,277
     - 56,277
   * - power
     - 298.7 mW
     - 298.7 mW
   * - drop, VDD
     - 1.275%
     - 1.275%
   * - lines / branches covered
     - 99.5 / 98.8%
     - 99.5 / 98.6%
   * - mutants killed (all / control)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - compare points on random cycles
     - 1,197 of 25,748
     - 1,197 of 25,748
   * - excepted endpoints
     - 270 (recorded 300)
     - 270 (recorded 270)
   * - record check
     - fail
     - pass, 17 of 17

The record check passed on runs/signoff.csv as run R4 renewed it. Branch coverage of
the top fell from 98.8% to 98.6%. A coverage run of the sign-off command on the bench of
commit 1fe9636 (run B7, 192 s) lists eight uncovered branches, and run V13 lists the
same eight and one more: the bridge's wait in its reference start state for the
acknowledge of an earlier PLL_CTRL access to fall (rtl/top/apb_bridge.sv, line 199),
which the earlier bench reached and the present one does not. Which run reached it was
not traced.

make handoff wrote the views of both levels and the PLL with their manifests (release
notes, section 2). Every view is byte for byte that of run W5 at commit 14136d0 but the
two GDS files, whose checksums differ at the same sizes; their contents were not
compared.

4 CI
====

Run CI6 ran .ci/run in a fresh clone of 6ad2dd1 with an empty HOME, beside run W6's own
checks and run U13. It passed in 907 s (15 minutes 7 seconds), with make
check-bench-faults among its targets.

5 Outcome
=========

The bench now checks the reserved bits of every register read, every run fails on the
TABLE_STATUS fault that the earlier bench passed, and CI keeps that fault as a case
that the bench must catch. Release 1.3 is commit 6ad2dd1: make signoff there gave
SIGNOFF PASS for the streaming unit (run U13) and the top (run V13), and every own
check passed, on the layouts of run W5. The check's limits are listed in the README and
the release notes: the counters and ID are taken as full 32-bit fields, the map is read
mostly in reset state, and the RO registers and counters are never written with
reserved bits set. Not checked: the 1,051 windows of T11 that no DRC draw took, and the
GDS contents against run W5's.
