.. ============================================================================
.. t11_reset_view.rst  End of a core reset on the APB side, layout T11
.. ============================================================================

======================================================================================
Runs B6, T11, F11, PT5, C2, W5, U12, V12, PT6, D8: End of a Core Reset on the APB Side
======================================================================================

The interface specification, section 8.2, lets the APB domain see the end of a core
reset up to five APB cycles after the core domain leaves it, and PLL_STATUS.CORE_RESET
falls then. A PLL_STATUS read set up at the fifth apb_clk rise after the core domain
leaves reset must therefore read 0x00000001, and a core register access set up there
must be carried out. Release 1.2 (commit 0d6d871) missed this with a core register
access in flight at a short core reset and after two short core resets close together.
The mend changes the top level alone, so the top was laid out again (layout T11) and
signed off again.

1 Failing Trials, Run B6
========================

Commit a18c6db adds 292 trials to test=core_reset, written from the specification, with
the case file tests/cases/bench_core_reset.txt. Each trial pulses rst_n alone, then
sets up a PLL_STATUS read or a core register access (a read of RING_CFG[6] or a write of
RING_CFG[7], read back) at the fifth apb_clk rise after the core clock edge at which
ingress_tready is first high again. The access on the bus at the reset is checked as the
earlier cut-access trials check it.

.. list-table:: Table 1. Trial groups of run B6
   :header-rows: 1

   * - Group
     - Trials
     - Sweep
   * - widths
     - 54
     - bus idle, rst_n low for 1 to 8 and 300 core cycles, two random offsets each
   * - bus states
     - 72
     - a RING_CFG[5] read or an INGRESS_CTRL write met in its setup phase, first or
       second access cycle or apb_pready cycle, or a PLL_CTRL read, widths 1, 2, 4, 8
   * - two pulses
     - 86
     - a second pulse of 1 to 5 cycles from 0 to 86 ns after the first one rises
   * - phases
     - 80
     - width 1, 40 offsets 0.25 ns apart over one APB period

Run B6 ran test=core_reset in Verilator, as the sign-off command's bench check builds
it, with seeds 1 to 3. On the RTL of release 1.2 each seed failed 90 of the 292 trials:

.. list-table:: Table 2. Trials missed on release 1.2 (run B6)
   :header-rows: 1

   * - Seed
     - widths
     - bus states
     - two pulses
     - phases
   * - 1
     - 0 of 54
     - 14 of 72
     - 23 of 86
     - 53 of 80
   * - 2
     - 0 of 54
     - 17 of 72
     - 21 of 86
     - 52 of 80
   * - 3
     - 0 of 54
     - 13 of 72
     - 24 of 86
     - 53 of 80

.. code-block:: text

   FAIL bus states, RING_CFG[5] read in its setup phase, rst_n low over 1 core cycles from 8.725 ns after apb_psel rose, core out of reset 2.541 ns before rise 1: PLL_STATUS read at rise 5 returned 00000003
   FAIL phases, RING_CFG[5] read in its setup phase, rst_n low over 1 core cycles from 9.541 ns after apb_psel rose, core out of reset 1.965 ns before rise 1: PLL_STATUS read at rise 5 returned 00000003
   NOTE core_reset: rise 5, phases: 80 trials, PLL_STATUS right 14 of 40, accesses carried out 13 of 40, 53 misses

Every miss is a PLL_STATUS read that returns 0x00000003 or a core access that ends with
apb_pslverr = 1 and reads 0. The bus-state misses come with a read or write met in its
setup phase or first access cycle (and, on seed 1, its second access cycle), at widths
1, 2 and 4. With the bus idle, release 1.2 misses only after two pulses, when the second
one starts about 19 to 52 ns after the first one rises. The sign-off command's bench
check on release 1.2 failed 16 of 17 items, test=core_reset alone.

2 Cause and Mend
================

The four-phase handshake of commit 87e2a83 had the bridge acknowledge the core port's
down_req only with no core access in flight. With an access in flight when it first saw
down_req, the bridge ended the access at that edge and acknowledged one APB cycle later,
so the port dropped down_req and the bridge saw the end of the reset one APB cycle
later than with the bus idle, where the handshake already used the five cycles. A
second core reset beginning as the first handshake returned to zero had to wait for
that return before raising down_req again, a further round trip (the two-pulse misses
of Table 2, with the bus idle).

Commit fc57859 removes the handshake. Every core reset, however short, clears the APB
side's stretched reset synchronizer and so holds core_reset_apb_n low for two APB
cycles. The bridge's synchronized core_running therefore falls for every core reset,
and at every edge with it low the bridge ends any core access in flight and starts none.
The core port refuses every request, with an immediate error acknowledge, from its reset
until it has seen core_running low after its reset and then high, with no request
pending. The core reset lasts at least two core cycles, the synchronizer's depth, so
every sample that the port uses after its reset was taken after the reset began, and
the low it sees is one at which the bridge withdrew every request raised before the
reset. A level left over from an APB reset or from an earlier core reset, the faults of
release 1.1, cannot release the port, because core_running is not reset by apb_rst_n
and a low seen before the new reset is never used. The APB domain sees the end of a
core reset when core_running rises, in every bus state, and the port leaves its refusal
a few core cycles later, two APB cycles before a new request can reach it.

The crossing configuration lists u_apb.u_core_reset_sync.stage2 in place of
u_apb.down_ack_q and u_apb_core.down_req_q. The top has seven synchronizers, all paired
on the scan chains (place log of T11).

On the mended RTL every trial of run B6 passes with seeds 1 to 3, and test=apb_reset
with seeds 1 to 3 and every other run with seed 1 pass:

.. code-block:: text

   NOTE core_reset: rise 5, widths: 54 trials, PLL_STATUS right 18 of 18, accesses carried out 36 of 36, 0 misses
   NOTE core_reset: rise 5, bus states: 72 trials, PLL_STATUS right 36 of 36, accesses carried out 36 of 36, 0 misses
   NOTE core_reset: rise 5, two pulses: 86 trials, PLL_STATUS right 43 of 43, accesses carried out 43 of 43, 0 misses
   NOTE core_reset: rise 5, two pulses: no miss with the second pulse from 0 to 86 ns after the first rose
   NOTE core_reset: rise 5, phases: 80 trials, PLL_STATUS right 40 of 40, accesses carried out 40 of 40, 0 misses

Cases A and B keep their counts (160 of 160 and 400 of 400 refused, none carried out),
and the earlier cut-access trials theirs. The sign-off command's bench check passed 17
of 17 items and noted that the runs took 45 s in all, over its 40 s guide;
test=core_reset takes about 25 s in Verilator (19 s before) and its watchdog default went
from 400 to 500 us. The cut-access checks of the new trials were seen to fail on two
scratch variants of the mended RTL, not committed: apb_pslverr held at 0, and a core port
that leaves its refusal at once after its reset.

3 Layout T11
============

make THREADS=8 final-bba_tile rebuilt the top from a new synthesis of the mended RTL in
5 minutes 23 seconds, with the unit unchanged. Synthesis gave 56,363 cells with 17,268
registers (56,865 and 17,271 for T10). Global routing ended with no overflow, the ECO
stage inserted 71 hold buffers (112 on T10), and the router left no marker.

.. list-table:: Table 3. Layouts T10 and T11 (flow summaries)
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - cells, fill and taps aside
     - 91,165
     - 89,780
   * - utilization
     - 72%
     - 72%
   * - SLVT share
     - 6.3%
     - 6.5%
   * - setup slack, flow
     - +24.8 ps
     - +34.1 ps
   * - hold slack, flow
     - +11.9 ps
     - +11.8 ps
   * - global route overflow
     - 0
     - 0
   * - router markers after the ECO stage
     - 0
     - 0

The flow's worst setup path on T11 lies in the descriptor loader
(u_sched.u_loader.payload_left_q[6]), as on T10. runs/bba_tile_routed.png,
runs/bba_tile_small.png and runs/bba_tile_place.png show layout T11.

4 Runs F11 and PT5: Flat Timing, Forwarded Clock and Port Timing
=================================================================

make own-checks and make port-timing on layout T11, in the working build folder, passed
every check in 8 minutes 56 seconds. Flat timing (run F11) gave setup +22.2 ps at SS
and hold +20.8 ps at SS and +7.1 ps at FF in both modes, the worst paths inside the
units as on T10, and every unit port group keeps its budget:

.. code-block:: text

   ss_func   budget_done_in                   in           info  12.47 244.52 unread 0
   ss_func   budget_write_request            out           info  13.50 52.33 unread 0
   ss_func   unit_pin_spread               13.24           info  272.50 285.75
   ss_shift  budget_scan_out                 out           info  6.44 171.17 unread 0
   ss_func   clock_insertion              475.84  <= 600   PASS
   ss_func   clock_skew_leaves             49.06  <= 100   PASS
   ff_func   clock_insertion              293.32  <= 600   PASS
   ff_func   clock_skew_leaves             28.12  <= 100   PASS
   FLAT TIMING PASS

.. list-table:: Table 4. Flat timing on T10 (run W4) and T11 (run F11)
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - least input budget kept, SS
     - +13.4 ps (done_ready)
     - +12.5 ps (done_ready)
   * - least output budget kept, SS
     - +12.6 ps (write requests)
     - +13.5 ps (write requests)
   * - scan outputs, shift
     - +7.0 ps
     - +6.4 ps
   * - clock insertion, SS
     - 482.6 ps
     - 475.8 ps
   * - skew at the leaves, SS
     - 63.7 ps
     - 49.1 ps
   * - unit pin spread, SS
     - 10.4 ps
     - 13.2 ps

make forwarded-clock and make port-timing on T11 (run PT5): core_clk_out leaves 42.5 ps
(SS) and 29.7 ps (FF) ahead of the register mean, with 66.4 ps of slack on its check at
SS, and the ingress, egress and descriptor groups keep at least 39.8, 59.4 and 40.5 ps
of their 360, 400 and 510 ps budgets at SS (integration notes, section 2). The least
margin of the ingress group moved from 105.4 ps to 39.8 ps because ingress_tready is
stable 65.6 ps later on T11.

5 Partial Run C2
=================

Partial run C2 (crossings, structure, size, slack, electrical, clocks, corners,
parasitics, routing, antenna and record, commit fc57859 on layout T11, in the working
build folder) ran beside the bench runs of section 1:

.. code-block:: text

   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 2151 s
   PASS  parasitics   3 of 3 items passed, 2154 s
   PASS  slack        45 of 45 items passed, 2156 s
   PASS  corners      11 of 11 items passed, 2156 s
   PASS  clocks       13 of 13 items passed, 4685 s
   PASS  routing      6 of 6 items passed, 5038 s
   PASS  record       6 of 6 items passed, 0 s
   figures: synth_cells=56354 wire_length_um=1.0019e+06 period_ns=8.138 setup_slack_ns=0.035457 hold_slack_ns=0.011568

It took 1 hour 24 minutes. Setup rose from +21.3 ps (run V11 on T10) to +35.5 ps and
hold went from +11.1 ps to +11.6 ps, and the figures that it renews lie within 2% of
runs/signoff.csv, so no run with --record was needed before the release run.

6 Run W5: Make Signoff at 14136d0
=================================

Run W5 ran make THREADS=8 signoff in a fresh clone at commit 14136d0, beside the working
checkout so that the lock check compares, into an empty build folder. It started at
01:06:10 and stopped at 03:23:18, 2 hours 17 minutes, when the top's run failed: both
levels to GDS and the own checks in about 15 minutes, run U12 in about 16 and run V12
in 1 hour 46. The final DEF, netlist and SPEF of the top, the flat timing summary and
the forwarded clock reports are byte for byte those of the working build folder, so
runs F11, PT5 and C2 stand for this layout. Every own check passed (FLAT TIMING PASS,
SCAN SHIFT PASS for the unit's chains and the tile's, RESET X PASS, the floorplan and
PLL routing checks with 0 signal nets over the PLL of 2,095,374 wires and vias, and the
Vt share).

Run U12 (stream_unit, release bars) passed, with the figures of run U11:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1003 s
   figures: ... setup_slack_ns=0.002965 hold_slack_ns=0.003474 ...
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run V12 (bba_tile, release bars, after U12 in the same build folder) passed every check
but the record:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  crossings    8 of 8 items passed, 702 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  slack        45 of 45 items passed, 2678 s
   PASS  drc          3 of 3 items passed, 3579 s
   PASS  ir           3 of 3 items passed, 6054 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 270, recorded as 300 (within 0.02)
   SIGNOFF FAIL bba_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's main figures with runs/signoff.csv, and
excepted_endpoints, the count of endpoints that the SDC's exceptions cover, may not move
at all. The mend moved it from 300 to 270, and partial run C2 had not included the
exceptions check, so the record was not renewed before the release run. Every other
recorded figure lies within its 2%. Table 5 gives the top's figures.

.. list-table:: Table 5. The top's sign-off figures, runs V11 (T10) and V12 (T11)
   :header-rows: 1

   * - Figure
     - V11
     - V12
   * - setup slack, SS/TT/FF, both modes
     - +21.3 ps
     - +35.5 ps
   * - hold slack
     - +11.1 ps
     - +11.6 ps
   * - logic cells
     - 56,783
     - 56,277
   * - power
     - 298.8 mW
     - 298.7 mW
   * - drop, VDD / VSS / VDD_PLL
     - 1.275 / 1.122 / 0.228%
     - 1.275 / 1.122 / 0.228%
   * - lines / branches covered
     - 99.5 / 98.8%
     - 99.5 / 98.8%
   * - mutants killed (all / control)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - compare points on random cycles
     - 2,793 of 25,757
     - 1,197 of 25,748
   * - excepted endpoints
     - 300
     - 270

make stopped at the failed run, so the top's hand-off views were made afterwards in the
same clone (make handoff-bba_tile, 27 s), and make port-timing there gave the figures of
run PT5 (run PT6).

CI in a fresh clone with an empty HOME passed at commit 14136d0 in 12 minutes 12 seconds
(732 s), beside run U12 and the start of run V12: the tile's bench, coverage and mutant
checks pass (17 of 17, 3 of 3, 2 of 2).

7 Further DRC Draws D8
======================

Run D8 drew two further sets of 314 windows of layout T11 (seeds 1 and 2, -j 4 each,
beside run V12, on the working build, whose final layout is byte for byte
that of run W5). Both passed in 1 hour 13 and 1 hour 15 minutes with no judged marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4382 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 4476 s
   $ drc_windows.py V12 ... D8s1 ... D8s2 ...
   union: 517 distinct windows

With the default draw of run V12 they cover 517 of the 1,568 windows. The draws of
layout T10 (runs D6 and D7) do not judge T11.

8 Outcome
=========

The mend holds in every trial of run B6 and in every earlier reset case, layout T11
meets every target that release 1.2 meets, with every unit port budget in the flat run,
every own check passes at commit 14136d0, and run U12 signs off the unit. Run V12 passed
every check of the top but the record, whose excepted endpoints moved from 300 to 270
with the mend. The partial run C2 before the release run left out the exceptions check,
which would have shown the move. Run R4 (the exceptions check with --record on layout
T11 in the working build, 1 hour 19 minutes) then passed and renewed runs/signoff.csv:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4756 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=26 excepted_endpoints=270 max_delays_ns=19.155

The top's release run has not been repeated on the renewed record, so the top at
14136d0 is not signed off, and the README lists it as open. Not checked: the 1,051 windows of T11 that no DRC draw took.
