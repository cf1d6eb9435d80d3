.. ============================================================================
.. t9_bridge_mend.rst  Register handshake across resets, runs B3, T9 and B4
.. ============================================================================

=========================================================================
Runs B3, T9 and B4: Register Accesses and RESET_STATUS Across Resets
=========================================================================

Two rules of the interface specification failed at the APB bridge when a core reset
was short or overlapped an APB reset. Section 8.2 requires that a core register access
in flight when the core domain enters reset ends with apb_pslverr = 1 and is never
carried out, and Table 8.1 requires RESET_STATUS.CORE to record every core reset. No
testbench run had cut an access with a reset shorter than the APB domain's view of it,
or released rst_n inside an APB reset.

1 Failing Cases
===============

Commit 32c51f3 adds the cases to two existing runs, written from the specification. In
test=core_reset, single accesses are cut by an rst_n pulse of 1 to 20 core cycles that
begins in the setup phase, in the first access cycle or later: a write of 0xFF to
INGRESS_CTRL and a read of RING_CFG[0], 109 trials. After each, INGRESS_CTRL must read
0 and RESET_STATUS must read CORE. In test=apb_reset, both resets fall together for 6
APB cycles and are released 4 APB cycles apart, in either order, and RESET_STATUS must
read 0x5.

Partial run B3 (bench alone) on the RTL frozen at d2624e6 failed both runs and passed
the other ten:

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 100 s
   FAIL 740.000 ns core_reset: INGRESS_CTRL write, rst_n low 1 core cycles from 2 after apb_psel rose: ended without apb_pslverr
   FAIL 890.000 ns core_reset: INGRESS_CTRL write, rst_n low 1 core cycles from 2 after apb_psel rose: INGRESS_CTRL after the reset (0x100): expected 00000000 under mask ffffffff, read 000000ff
   FAIL 19410.000 ns core_reset: RING_CFG[0] read, rst_n low 1 core cycles from 2 after apb_psel rose: ended without apb_pslverr, read 00001000
   FAIL 24070.000 ns apb_reset: rst_n released before apb_rst_n: RESET_STATUS (0x004): expected 00000005 under mask ffffffff, read 00000004

Run core_reset printed 50 FAIL lines. Writes cut in the setup phase by pulses of 1 to
14 core cycles, at one core cycle into the access phase by 1 to 4, and at four cycles
by 1, ended without an error and left 0xFF in INGRESS_CTRL. Twelve reads were carried
out after the reset and returned its reset value without an error. In run apb_reset the
order with rst_n released first read 0x4; the other order passed.

2 Causes and Mend
=================

The bridge ended a core access with an error only when its synchronized core-running
flag was low before the request was raised, or had been low for seven APB cycles while
it waited for the acknowledge. The core reset reaches the APB domain stretched to two
APB edges and through a synchronizer, so a pulse that ended before the request reached
the core port was not seen as an abort, and the port, whose acknowledge followed the
request only while it was itself in reset, carried the request out as a new one.
RESET_STATUS was held at 0x4 for the whole APB reset and took CORE from the synchronized
flag only afterwards, so a core reset that ended inside an APB reset left no record.

Commit b90e9e2 mends both in the top level:

- The bridge ends an access in its wait state with an error in the first cycle in
  which it sees the core reset, and withdraws the request. The seven-cycle wait for a
  stopped clock goes, since this covers it.
- The bridge drives core_down, the registered view of the core reset (1 in APB reset),
  which rises in the cycle in which any earlier request is withdrawn.
- The core port leaves its own reset refusing requests (the acknowledge follows the
  request with an error, and nothing is carried out) until it sees core_down through
  a two-flop synchronizer while its request is low.
- RESET_STATUS.CORE clears in the first cycle of an APB reset and then records every
  cycle in which the core is seen in reset until the APB domain runs again.

Section 8.2 now gives the edge. A core reset that begins before the core domain carries
the access out ends it with apb_pslverr = 1, and the access is never carried out. The
request reaches the core domain after the first cycle of the access phase, which the
testbench checks strictly. A reset that begins later may end the access either way; at
the two later points the bench saw 14 trials refused and 14 carried out, and
INGRESS_CTRL read 0 after every one.

The other handshakes and records between the domains were read for the same fault. The
PLL_CTRL handshake is reset with the APB domain, and the reference domain leaves reset
after it. UNLOCK records a fall of lock, which the PLL holds low for at least its relock
time. A core access cut by apb_rst_n may still complete in the core, as section 8.2
allows, and its acknowledge falls with the withdrawn request within a few core cycles,
long before the bridge can raise another request. None of them needed a change.

3 Function Checks on the Mended RTL
===================================

On commit b90e9e2 the bench passes in all 12 runs (run core_reset now simulates 47 us
in 3.6 s). make test at that commit, with coverage since commit f65babb, passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 395 s
           note: survivor 23 (all): rtl/unit/unit_fifo.sv:59: u_unit6.u_read_master.u_control_fifo.count[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 5)
   figures: bench_mac_rate_pct=99.01 bench_cycles=13860

The tile's mutant draw is unchanged in its survivors: 29 of 30, with survivor 23 (B of
the formal proofs) as in run B2. make check-reset-x passed on the mended RTL (RESET X
PASS).

4 Layout T9
===========

The top was laid out again from its new synthesis by make final-bba_tile, with every
layout script unchanged. The unit's synthesis and layout do not depend on the top's
RTL, and the rebuild gave its netlist and SPEF byte for byte as in release 1.0 (their
checksums in the release notes). Synthesis gives 56,487 top cells against 56,505 before,
the seven-cycle counter gone. Stage times on this machine:

.. code-block:: text

   2_floorplan: wall 5.03 s, peak 514136 kB
   3_place: wall 22.43 s, peak 1118140 kB
   4_cts: wall 47.73 s, peak 2314532 kB
   4_shift: wall 14.10 s, peak 1358956 kB
   5_route: wall 68.01 s, peak 3509612 kB
   5_eco: wall 14.94 s, peak 2030484 kB
   6_final: wall 12.45 s, peak 2389260 kB
   6_gds: wall 28.50 s, peak 1882536 kB

.. list-table:: Table 1. Layouts T8 and T9 (flow summaries)
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - cells, fill and taps aside
     - 90,157
     - 90,312
   * - utilization
     - 71%
     - 72%
   * - SLVT share
     - 7.7%
     - 6.0%
   * - setup slack, flow
     - +23.9 ps
     - +44.2 ps
   * - global route overflow
     - 0
     - 0
   * - router markers after the ECO stage
     - 0
     - 0

The ECO stage inserted 161 hold buffers and ended with 0 router and 0 antenna
violations. Partial runs on T9 at commit b90e9e2 passed crossings (8 of 8, with
core_down_q among the synchronized toggles), structure (7 of 7) and rtl (7 of 7, with
3,021 of 25,748 compare points resting on random cycles). make check-scan-shift-tile
shifted 256 bits through each of the top's eight chains (5,762 to 5,763 flops) with
no mismatch. runs/bba_tile_routed.png and runs/bba_tile_small.png show layout T9.

5 Run B4: Accesses Just After a Short Core Reset
================================================

Run V10's coverage left the bridge's abort in its start state unreached (apb_bridge.sv,
line 167): no trial of run B3 began a core reset before the setup phase. Commit f73cfa1
sweeps every width from 1 to 20 at each start point of the cut accesses, and commit
c97f3fe adds 126 trials in which the rst_n pulse falls 8 to 0.5 APB cycles before
apb_psel rises and lasts 1 to 20 core cycles (nine widths), for the INGRESS_CTRL write
and the RING_CFG[0] read. An access that starts with rst_n low must be refused. After
a pulse that has ended, either ending is allowed if the data and the register agree
with it, and once apb_psel rises five APB cycles after the core domain has left reset
the access must complete.

At commit f73cfa1 the tile's bench, coverage and mutant checks passed, with 99.2% of
lines and 98.4% of branches covered. Partial run B4 at commit c97f3fe ran the function checks of both levels on layout T9,
rebuilt by make final-bba_tile into an empty build folder (the top's final netlist
byte for byte that of run W3):

.. code-block:: text

   signoff run -j 5 signoff/bba_tile.toml --only lock,design,bench,coverage,mutants,gatesim --out build/signoff/b5_tile
   PASS  bench        17 of 17 items passed, 821 s
   PASS  coverage     3 of 3 items passed, 925 s
   PASS  gatesim      24 of 24 items passed, 1633 s
   PASS  mutants      2 of 2 items passed, 1876 s
           note: survivor 23 (all): rtl/unit/unit_fifo.sv:59: u_unit6.u_read_master.u_control_fifo.count[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 5)
   signoff run -j 4 signoff/stream_unit.toml --only design,bench,coverage,mutants,gatesim --out build/signoff/b5_unit
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  bench        15 of 15 items passed, 956 s
   PASS  gatesim      24 of 24 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1544 s

The times are those of three runs side by side with DRC. Run core_reset now simulates
128 us in about 15 s and notes the endings of its trials:

.. code-block:: text

   NOTE 68070.000 ns core_reset: resets later in the access phase: 40 refused, 40 carried out, 0 after its end
   NOTE 114060.000 ns core_reset: resets before the setup phase: 90 refused, 36 carried out
   NOTE 114060.000 ns core_reset: refused/carried out: low at apb_psel 26/0, ended earlier 64/9, end seen by APB 0/27

The same bench on the RTL frozen at d2624e6 (its bridge, core port and top level, in
a separate checkout) failed runs core_reset and apb_reset as in run B3. Of its
pre-setup trials, 10 with rst_n low at apb_psel were carried out and ended without
apb_pslverr; the bench prints its first 60 of 72 failed checks.

.. list-table:: Table 2. Function checks before and after the new trials
   :header-rows: 1

   * - Figure
     - V10, U10 (5b5490f)
     - B4 (c97f3fe)
   * - tile lines covered
     - 99.2%
     - 99.5%
   * - tile branches covered
     - 98.6%
     - 98.8%
   * - unit lines, branches covered
     - 99.1%, 98.2%
     - 99.1%, 98.2%
   * - tile mutants caught
     - 29 of 30
     - 29 of 30
   * - unit mutants caught
     - 27 of 30
     - 27 of 30
   * - bench, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24

The bridge's abort in its core start state (line 167) and the wait of its PLL_CTRL
start state for an earlier acknowledge to fall (line 197) are now covered. The same
wait in the core start state (line 172) stays uncovered. The pre-setup trials do not
sweep the phase between the core and APB clocks and use nine of the twenty widths.
They count a pulse as ended once rst_n has risen, although the core domain leaves
reset only at the third core clock rise after it, so either ending is accepted there.

6 CI Time
=========

With the new trials, .ci/run in a fresh clone with an empty HOME, alone on the
machine, passed at commit a81ccde in 20 minutes 22 seconds, over the aim of 20 minutes.
make ci then ran one target at a time, and the layout steps took eight threads. Since
commit 66aeff1, .ci/run runs make with three targets at a time and four layout
threads, so that the sign-off command's function checks run beside synthesis,
placement, equivalence and the early runs. At that commit the same test passed in 12
minutes 19 seconds:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 257 s     (stream_unit)
   real	12m18.704s
