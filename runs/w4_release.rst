.. ============================================================================
.. w4_release.rst  Release build of layout T10 and its runs
.. ============================================================================

==================================================================
Run W4: make signoff from a Clean Checkout, Runs U11 and V11
==================================================================

Release 1.2 holds the four-phase reset handshake of the APB bridge and the core port
(commit 87e2a83), the buffers at the unit outputs in the top's flow (commit 7db0f69),
the testbench's cases A and B (commit b840bb8) and the interface specification's
statement of PLL_CTRL.BW (commit c77260c). The top's layout is T10 and the unit's is
that of release 1.0 (run record t10_reset_handshake.rst). This record gives the whole
sign-off of both levels from a clean checkout at commit 0d6d871, the release 1.2
commit.

This session ran on a machine whose build folder was empty at its start: every
result below was rebuilt from the committed files.

1 Run W4a: Stopped, Lock Not Compared
=====================================

The first make signoff ran at commit 0d6d871 in a fresh clone in a folder outside the
working area. There the sign-off command's lock check had no reference copy of the
locked limits to compare against, and reported N/A. The run rebuilt both levels, passed
every own check and the unit's whole run (SIGNOFF PASS, 28 checks, lock not
applicable), and was stopped in the top's run at 18:47, so that the release run would
compare the lock. Its final DEF, netlist and SPEF of both levels are byte for byte
those of run W4.

2 Run W4
========

Run W4 is make signoff at commit 0d6d871, in a fresh clone beside the working checkout
with an empty build folder and signoff/pending empty, as one call in make signoff's
own order with the Makefile's sign-off flags (--release alone):

.. code-block:: text

   make THREADS=8 signoff

It started at 18:47:09 and wrote its last hand-off manifest at 21:09:48, 2 hours 23
minutes, with no error in its log: both levels to GDS and the own checks in 15
minutes, run U11 in 14 and run V11 in 1 hour 54. The final DEF, netlist and SPEF of
both levels are byte for byte those of a second build of make final-bba_tile in the
working build folder (THREADS=4) on the same machine; the GDS files differ in checksum,
and their contents were not compared. The flow's figures are those of layout T10 in
its run record: 15,804 routed cells a unit and 91,165 at the top (fill and taps
aside), 8 x 15,804 + 91,165 = 217,597 routed cells in the tile, against the
statement's estimate of about 226,000.

Every own check passed on the final layouts, each after its failing cases:

.. code-block:: text

   FLAT TIMING PASS          (4 sessions; setup +22.17 ps SS, hold +20.76 ps SS, +7.06 ps FF)
   ss_func   clock_insertion    482.61  <= 600   PASS
   ss_func   clock_skew_leaves   63.67  <= 100   PASS
   ss_func   unit_pin_spread     10.38           info
   ff_func   clock_insertion    295.33  <= 600   PASS
   ff_func   clock_skew_leaves   34.49  <= 100   PASS
   ss_func   budget_write_request   out  12.64   (least margin of the functional outputs)
   ss_shift  budget_scan_out        out   6.95
   SCAN SHIFT PASS           (unit, 4 chains of 899 to 902 flops)
   SCAN SHIFT PASS           (tile, 8 chains, each through its unit's 4 chains)
   RESET X PASS
   check_floorplan stream_unit and bba_tile: 0 failed
   PASS  pll:routing         0 signal nets on M1-M7 over the PLL beyond its 0.5 um pin strip, of 2124073 wires and vias
   PASS build/stream_unit/3_place.v: 1433 of 16166 cells SLVT, 8.9% (limit 28%)
   PASS build/bba_tile/synth/synth.v: 1311 of 56856 cells SLVT, 2.3% (limit 28%)
   forwarded clock: offset -21.4 ps (SS), -14.7 ps (FF), 34.1 ps slack at SS

These are the figures of runs F10 and PT3 on layout T10: every unit port group meets
its budget in the flat run, the write requests with 12.64 ps to spare at SS and the
scan outputs with 6.95 ps in shift mode.

3 Run U11: Streaming Unit
=========================

The unit's whole run passed in 14 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 78 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  ir           2 of 2 items passed, 609 s
   PASS  coverage     3 of 3 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stream_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run U10: setup +3.0 ps and hold +3.5 ps, 99.1% of lines
(333 of 336) and 98.2% of branches (110 of 112), 27 of 30 and 20 of 20 mutants, 13,031
logic cells, 34.05 mW, 11,548 um2. The unit's bench is the tile's, so its runs include
cases A and B; they took 42 s in all.

4 Run V11: Top Level
====================

The top's whole run, after U11 in the same build folder, passed in 1 hour 54 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        17 of 17 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  crossings    8 of 8 items passed, 250 s
   PASS  rtl          7 of 7 items passed, 965 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  power        5 of 5 items passed, 2284 s
   PASS  lvs          7 of 7 items passed, 3218 s
   PASS  ir           3 of 3 items passed, 3641 s
   PASS  slack        45 of 45 items passed, 4009 s
   PASS  drc          3 of 3 items passed, 5344 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
           note: 162254 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  clocks       13 of 13 items passed, 6581 s
   PASS  routing      6 of 6 items passed, 6831 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bba_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Table 1. Top level, release 1.1 (run V10, layout T9) and release 1.2 (run V11, layout T10)
   :header-rows: 1

   * - Figure
     - V10
     - V11
   * - setup slack, SS
     - +49.4 ps
     - +21.3 ps
   * - hold slack, FF
     - +12.6 ps
     - +11.1 ps
   * - lines, branches
     - 99.2%, 98.6%
     - 99.5%, 98.8%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - logic cells
     - 56,384
     - 56,783
   * - power
     - 299.0 mW
     - 298.8 mW
   * - drop VDD, VSS, VDD_PLL
     - 1.275%, 1.122%, 0.228%
     - 1.275%, 1.122%, 0.228%
   * - excepted endpoints
     - 282
     - 300

The worst setup path at SS runs from the descriptor input desc_data[29] to the
loader's payload count (+21.3 ps); the worst hold path at FF is a scan input in the
write crossbar's bank queue (+11.1 ps). The record check compared every figure with
runs/signoff.csv, which run R3 renewed on T10, and passed. The drop figures are
dominated by the units, whose layout and power are unchanged (VDD 8.93 mV at unit 5,
VSS 7.85 mV at unit 6). The uncovered lines and branches of the top are those of run
B5: the bridge's wait in its core start state for an earlier acknowledge to fall is
among them. Register pairing rests on random cycles for 2,793 of 25,757 compare
points. The default DRC draw passed with no judged marker.

make handoff wrote the views of both levels and the PLL with their manifests (release
notes, section 2). Against release 1.1, the unit's views and the PLL's are byte for
byte the same but for the unit's GDS, whose checksum differs, and every view of the
top is new.

5 DRC Windows of T10
====================

Run D6 drew seeds 1 and 2 on layout T10 at commit 87e2a83, on the machine of the
earlier session, and both passed with no judged marker (run record
t10_reset_handshake.rst, section 8). Its folders were not kept. To count the windows
against V11's default draw, the drc check alone was started again on this session's
build of T10 (the working build folder, whose final DEF is byte for byte W4's) with
seeds 1 and 2:

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 1 -j 4 --out build/signoff/drc_w4_seed1
   signoff run signoff/bba_tile.toml --only drc --seed 2 -j 4 --out build/signoff/drc_w4_seed2

Both had cut their 314 windows and judged 33 and 36 of them when they were stopped
after 18 minutes, since at that rate they could not end within this session. They
judged nothing, and no verdict of theirs is claimed. scripts/drc_windows.py over their
windows and the default draw of V11 gives:

.. code-block:: text

   default: 314 windows, 313 distinct
   seed1: 314 windows, 314 distinct
   seed2: 314 windows, 314 distinct
   union: 518 distinct windows
   default and seed1: 197 shared
   default and seed2: 187 shared
   seed1 and seed2: 202 shared

Seeds 1 and 2 share 202 windows and cover 426 together, as in run D6. The three draws
with a verdict (V11's default draw and D6's two seeds) cover 518 of the top's 1,568
windows, each with no judged marker.

Run D7 then drew seed 3 on the same build at commit a5d3a1a (-j 12, alone on the
machine), and passed in 31 minutes:

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 3 -j 12 --out build/signoff/drc_t10_seed3
   PASS  drc          3 of 3 items passed, 1860 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
           note: 162650 markers lie in 20 rules that stock blocks break too, and are not judged

With it, scripts/drc_windows.py gives:

.. code-block:: text

   seed3: 314 windows, 313 distinct
   union: 593 distinct windows

The four draws with a verdict cover 593 of the top's 1,568 windows, each with no
judged marker.

6 Run PT4: Port Timing at the Release Commit
============================================

make port-timing ran at commit 0d6d871 in the working build folder, on the same final
DEF, netlist and SPEF as run W4. Every line of its SS and FF reports equals run PT3's
(integration notes, Table 3): at SS the least setup slacks are 24.7 ps (desc), 52.8 ps
(egress_tready) and 128.2 ps (ingress), and at FF the least hold slack is 40.6 ps
(desc).

.. code-block:: text

   corner SS
   reference core_clk_out early 381.1 late 435.8
   desc           in   65 ports  arrive by   561.8  hold until   -55.9  from the PLL pin   997.7   325.2  slack setup   24.7 hold   71.6

7 CI
====

CI in a fresh clone with an empty HOME passed at commit 0d6d871 in 8 minutes 57
seconds, beside run V11 (then in its power, grid and drop checks):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 154 s     (stream_unit)
   real	8m56.796s

8 Outcome
=========

Both levels pass the whole sign-off at the release bars from one clean build at
commit 0d6d871, and every own check passes on the same layouts. This is the sign-off
of release 1.2. Nothing was left unrun in make signoff.
