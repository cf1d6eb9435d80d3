.. ============================================================================
.. t10_reset_handshake.rst  Reset handshake and unit output buffers, layout T10
.. ============================================================================

==============================================================================
Runs B5, T10, F10, PT3, R3, D6, C1: Reset Handshake and Unit Output Buffers
==============================================================================

Two faults stood after release 1.1 (commit 5b5490f). A core register access cut in its
setup phase by a short core reset was carried out after the reset when the APB domain
had just left its own reset, or had just seen an earlier core reset end, against the
interface specification, section 8.2. In the flat run of release 1.1 (run W3) the
unit's write request outputs overran their 150 ps budget by 3.4 ps at SS and the scan
outputs by 6.2 ps in shift mode. Both needed the top laid out again, so both went into
layout T10.

1 Failing Cases, Run B5
=======================

Commit b840bb8 adds two families of trials to the bench, written from the
specification. Each access is a write of 0xFF to INGRESS_CTRL or a read of RING_CFG[0],
and each must end with apb_pslverr = 1 and leave INGRESS_CTRL at 0.

- Case A, in test=apb_reset: apb_rst_n low for 4 APB cycles; the setup phase starts in
  the first APB cycle after the APB domain leaves reset; an rst_n pulse of 1 to 8 core
  cycles falls 0.3 to 9.3 ns into it, in 1 ns steps (160 trials).
- Case B, in test=core_reset: rst_n low for 40 core cycles; the setup phase starts at
  the second, third or fourth apb_clk rise after rst_n rises, and a second pulse of 1
  to 8 core cycles falls inside it (400 trials).

Run B5 ran the bench in the simulator of the sign-off command's bench check, built
by hand from the same sources. On the RTL of release 1.1 (bridge and core port as at
e1c8870) both runs failed with 8 FAIL lines each:

.. code-block:: text

   apb_reset: case A, after apb_rst_n: 160 trials, 152 refused, 8 carried out
   FAIL case A, after apb_rst_n, INGRESS_CTRL write, rst_n low over 1 core cycles from 0.3 ns after apb_psel rose: INGRESS_CTRL after the reset read 000000ff, not 0
   core_reset: case B, setup phase from apb_clk rise 4 after rst_n: 160 trials, 152 refused, 8 carried out
   FAIL case B, setup phase from apb_clk rise 4 after rst_n, INGRESS_CTRL write, rst_n low over 1 core cycles from 0.3 ns after apb_psel rose: INGRESS_CTRL after the reset read 000000ff, not 0

The writes that landed were cut by pulses of 1 to 4 core cycles beginning 0.3 to 2.3
ns into the setup phase; each ended with apb_pslverr = 1 and still reached its
register. With the setup phase from the second or third rise the bridge still saw the
first reset and refused every access at once, so those trials did not reach the
handshake. A read carried out behind an error cannot be seen, since RING_CFG[0] has no
side effect on a read.

On the mended RTL (commit 87e2a83) every one of the twelve runs passes with seeds 1, 2
and 3 for the two reset runs:

.. code-block:: text

   apb_reset: case A, after apb_rst_n: 160 trials, 160 refused (0 of them with no wait state), 0 carried out
   core_reset: case B, setup phase from apb_clk rise 3 after rst_n: 160 trials, 160 refused (160 of them with no wait state), 0 carried out
   core_reset: case B, setup phase from apb_clk rise 2 after rst_n: 80 trials, 80 refused (80 of them with no wait state), 0 carried out
   core_reset: case B, setup phase from apb_clk rise 4 after rst_n: 160 trials, 160 refused (0 of them with no wait state), 0 carried out

The sign-off command's bench check (--only bench) passed 17 of 17 items in 271 s and
noted that the runs took 64 s in all, over its 40 s guide; test=core_reset now runs to
279 us of simulated time and its watchdog default went from 200 to 400 us. The earlier
trials keep their counts: accesses after a short reset 26/0, 64/9 and 0/27 refused and
carried out.

2 Cause and Mend
================

After its reset the core port (apb_core_port) refused requests until it saw core_down
high with its request low, and then carried out the next request. core_down was the
bridge's registered view of the core reset: 1 through an APB reset, and 1 for as long
as the bridge still saw an earlier core reset. In both cases it was still high in the
core domain when the short second reset ended, so the port took it as the bridge's
view of the new reset and left its refusal at once. The bridge saw the new reset two
APB edges after it began, by which time its request had reached the port and been
carried out, and then ended the access with an error.

Commit 87e2a83 replaces the level with a four-phase handshake in which each side
changes its signal only on what it sees of the other's:

- The port raises down_req in its reset or after it, once it sees down_ack low, and
  lowers it only once it sees down_ack high, with its reset over and no request
  pending. It refuses every request, with an immediate error acknowledge, from its
  reset until then.
- The bridge raises down_ack only with no core access in flight, having ended any with
  an error when it saw down_req, and holds it until down_req falls. It starts no core
  access while it sees down_req high, and PLL_STATUS.CORE_RESET reads 1 until then.

An acknowledge therefore answers a down_req raised since the port's refusal began, and
the bridge has withdrawn every request raised before it. No other handshake between
the domains decides from a level which reset the other side has seen: the reference
domain's handshake with the bridge is reset with the APB domain and released after it,
and RESET_STATUS records the APB domain's own view of the core reset. The crossing
configuration lists u_apb.down_ack_q and u_apb_core.down_req_q in place of
u_apb.core_down_q. The top now has eight synchronizers, all paired on the scan chains
(place log of T10).

3 Unit Output Loads
===================

The unit keeps 150 ps from its register to an output pin with 4 fF on the pin
(integration notes, section 4). On T9's placement, the top's wires to the crossbars and
the scan links between units loaded the unit output pins with 7.8 fF at the median and
up to 16.9 fF (u_unit2/scan_out[0]), against 4 fF. The spread of the unit clock pins
(14.5 ps on T9) enters the budget only through the derating of the clock path, since
the budget counts from each unit's own flops.

Commit 7db0f69 adds a step to the top's placement: after the scan links are made, each
of the 1,312 unit outputs that drive a load at the top drives a BUFx4 of its own, put
0.6 um off the unit's pin edge, held in place and kept from the repair's sizing and
removal. On T9's placement the step left the pins loaded with 1.1 fF at the median and
at most 3.6 fF, the buffers 1.3 to 3.5 um from their pins.

4 Layout T10
============

make THREADS=8 flat-timing rebuilt the top from a new synthesis of the mended RTL, with
the unit unchanged (its netlist, layout and views those of release 1.0). Synthesis
gave 56,865 cells, 56,783 of them logic (56,487 cells for T9). The place log shows
the 1,312 buffers and eight chains of 2,157 to 2,159 top flops. Global routing ended
with no overflow, the ECO stage inserted 112 hold buffers, and the router left no
marker.

.. list-table:: Table 1. Layouts T9 and T10 (flow summaries)
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - cells, fill and taps aside
     - 90,312
     - 91,165
   * - utilization
     - 72%
     - 72%
   * - SLVT share
     - 6.0%
     - 6.3%
   * - setup slack, flow
     - +44.2 ps
     - +24.8 ps
   * - global route overflow
     - 0
     - 0
   * - router markers after the ECO stage
     - 0
     - 0

The flow's worst setup path on T10 lies in the descriptor loader
(u_sched.u_loader.payload_left_q[7]), away from the unit outputs. runs/bba_tile_routed.png
and runs/bba_tile_small.png show layout T10.

5 Runs F10 and PT3: Flat Timing, Forwarded Clock and Port Timing
=================================================================

make flat-timing on layout T10 (run F10) passed every session: setup +22.2 ps at SS,
hold +20.8 ps at SS and +7.1 ps at FF in both modes, the worst paths inside the units
as on T9. Every unit port group keeps its budget:

.. code-block:: text

   ss_func   budget_read_request             out           info  15.08 80.46 unread 0
   ss_func   budget_write_request            out           info  12.64 49.86 unread 0
   ss_func   budget_bank_out                 out           info  16.28 54.84 unread 8
   ss_func   unit_pin_spread               10.38           info  265.35 275.74
   ss_shift  budget_scan_out                 out           info  6.95 169.57 unread 0
   ss_func   clock_insertion              482.61  <= 600   PASS
   ss_func   clock_skew_leaves             63.67  <= 100   PASS
   ff_func   clock_insertion              295.33  <= 600   PASS
   ff_func   clock_skew_leaves             34.49  <= 100   PASS
   FLAT TIMING PASS

Against W3 on T9, the functional outputs went from -3.4 ps to +12.6 ps at the worst
and the scan outputs from -6.2 ps to +7.0 ps. The clock insertion rose by 13.1 ps and
the skew at the leaves by 13.0 ps at SS, both well inside their limits. The
integration notes, section 4, give every group.

make forwarded-clock and make port-timing on T10 (run PT3): core_clk_out leaves 21.4 ps
(SS) and 14.7 ps (FF) ahead of the register mean, with 34.1 ps of slack on its check at
SS, and the ingress, egress and descriptor groups keep at least 105.4, 79.9 and 25.2 ps
of their 360, 400 and 510 ps budgets at SS (integration notes, section 2).

6 Run R3: Record
================

The buffers and the new synthesis move the top's figures, so partial run R3 (size,
placement, routing, power, slack, exceptions, constrained, clocks and electrical, with
--record, commit 87e2a83 on layout T10, in the working build folder) renewed them in
runs/signoff.csv before any release run. It took 3 hours 14 minutes beside the runs of
sections 7 and 8. Every check passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 93 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  power        5 of 5 items passed, 1537 s
   PASS  electrical   13 of 13 items passed, 4758 s
   PASS  slack        45 of 45 items passed, 4761 s
   PASS  exceptions   3 of 3 items passed, 11019 s
   PASS  constrained  19 of 19 items passed, 11020 s
   PASS  clocks       13 of 13 items passed, 11020 s
   PASS  routing      6 of 6 items passed, 11653 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=56856 cell_area_um2=13877 wire_length_um=1.0062e+06 setup_slack_ns=0.02132 hold_slack_ns=0.011135 timed_endpoints=75800 excepted_endpoints=300

Against run R2 on T9: cell area 13,876.9 um2 (13,814.1), setup +21.3 ps (+49.4),
hold +11.1 ps (+12.6), 300 excepted endpoints (282), 75,800 timed endpoints (75,788).
The power figure of a partial run, 26.5 mW, counts the top's own cells alone, so the
file keeps the whole run's figure of run V7, 299.129 mW, as after run R2.

7 Run B5 and Own Checks on T10
==============================

A partial run of the function checks on T10 at commit 87e2a83 (bench, coverage,
mutants and gate-level runs, -j 4, output build/signoff/b5_tile) passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 645 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1070 s
   PASS  gatesim      24 of 24 items passed, 2474 s
   PASS  mutants      2 of 2 items passed, 2707 s
           note: survivor 23 (all): rtl/unit/unit_fifo.sv:59: u_unit6.u_read_master.u_control_fifo.count[4] stuck at 0

Tile coverage is 99.5% of lines (1,457 of 1,464) and 98.8% of branches (637 of 645);
the bridge's wait in its core start state for an earlier acknowledge to fall
(apb_bridge.sv, the else branch after the abort) stays uncovered. Mutants: 29 of 30,
and 20 of 20 control mutants. The unit's RTL is unchanged, and its function checks
were not run again.

make check-reset-x, check-scan-shift-tile, check-floorplan, check-floorplan-bba_tile,
check-pll-routing and check-vt passed on T10, each after its failing case: RESET X
PASS; eight top chains of 5,762 to 5,764 flops shifted 256 bits each with no mismatch;
0 failed floorplan items; 0 signal wires or vias over the PLL beyond its pin strip, of
2,124,073; SLVT 2.3% of the synthesized top.

8 Run D6: DRC Draws of T10
==========================

The drc check ran alone on T10's GDS with seeds 1 and 2 (commit 87e2a83, -j 4 each,
outputs build/signoff/drc_t10_seed1 and drc_t10_seed2), beside the runs above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10377 s    (seed 1)
   PASS  drc          3 of 3 items passed, 10186 s    (seed 2)
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others

scripts/drc_windows.py counts 426 distinct windows over the two draws (202 shared),
each with no judged marker. The draws of T9 do not stand for T10.

9 Run C1: Lock, Design, Structure and Crossings
===============================================

A partial run on T10 at commit 9d1460a (-j 6, output build/signoff/c1) passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    8 of 8 items passed, 319 s

The crossings check takes u_apb.down_ack_q and u_apb_core.down_req_q into their
two-flop synchronizers, as the crossing configuration lists them.

10 Open
=======

The whole sign-off of the design at commit 87e2a83 and layout T10 has not been run:
no make signoff from a clean checkout, and no whole run of either level at the
release bars. Checks not run on T10: equivalence, rtl, frozen, macros, grid, antenna, IR drop, LVS, corners, parasitics, sdc, rebuilt,
levels, goals, faults and the record comparison, and the hand-off views.

Run W4 at commit 0d6d871 then ran make signoff from a clean checkout on this layout,
and both levels passed (run record w4_release.rst).
