.. ============================================================================
.. v2_top_signoff.rst  First whole sign-off run of the top level
.. ============================================================================

=========================================
Run V2: Top Level, Whole Sign-off
=========================================

The sign-off command ran whole, in both modes, on layout T5 of the top level, with the
streaming unit's views and its passing run U3. The DRC deck alone took 65 minutes on
314 of the die's 1,568 windows. After two hours and forty minutes 26 checks had
reported (clocks, sdc, constrained and exceptions passed last, at 9,547 s), and the
run was still in the IR drop of VSS and VDD_PLL, so routing, levels, goals and record
had not reported when the session ended, and the run ended with it.
It has no verdict line. Its failed checks alone make it a SIGNOFF FAIL. Table 1 lists
them and what became of each.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 4844 s
   PASS  lvs          7 of 7 items passed, 2081 s
   FAIL  drc          3 of 6 items passed, 3909 s
         fail rule/M6.W.2: 569 of 'Max. vertical width of M6 : 640nm' at (101.17, 151.08) ...
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (41.01, 139.72)
         fail rule/V6.S.1-2-3: 38346 of 'Min. spacing between V6 : 45nm' at (106.41, 155.74) ...
   FAIL  gatesim      12 of 24 items passed, 814 s
         fail synth/test=workload: fails from seed3: %Error: unit_addr_gen.sv:147: Assertion failed ...
   FAIL  crossings    1 of 2 items passed, 828 s
   FAIL  equiv        5 of 6 items passed, 540 s
   FAIL  rtl          4 of 6 items passed, 1085 s
   OPEN  size         1 of 2 items passed, 82 s

.. list-table:: Table 1. Failed checks of run V2
   :header-rows: 1

   * - Check
     - Cause
     - Since
   * - drc
     - The via stacks from the M8 straps down to the M5 straps leave 1.6 um pads and
       the default cut arrays on M6 and M7.
     - mended in layout T6 (one column of eight cuts at 80 nm, 0.61 um pads); run V3
       found no M6.W.2 or V6.S.1-2-3 marker
   * - gatesim
     - The synthesized netlist's runs from random start 3 stop at time 0 on an
       assertion in a unit's address generator, before any reset has reached the unit.
       Every run of the final netlist passes from every start.
     - mended at commit 81a1148 (assertions wait for their block's first reset); run V3
       passed 24 of 24
   * - crossings
     - The configuration listed none of the top's 141 crossings.
     - entries added; the check passes alone on the same layout (partial run
       top_fix1, 9 of 9)
   * - equiv
     - The units' scan inputs, rewired by scan after synthesis, were compared.
     - held at 0; the check passes alone (partial run top_fix2, 6 of 6)
   * - rtl
     - The scheduler's registers, which synthesis merges and re-encodes, were paired
       one to one.
     - listed under retimed; the check passes alone (top_fix2, 7 of 7; 3,021 of 25,742
       compare points rest on 20,000 random cycles)
   * - size
     - 56,281 logic cells against the bar of 54,000.
     - open, pending since run S4
   * - ir (VDD; VSS and VDD_PLL unfinished)
     - 2.08% on VDD (14.6 mV) against 1.5%, worst at the four south units' centres,
       where the check takes each unit's current at one point; 10.6 mV or less
       elsewhere.
     - open

.. list-table:: Table 2. Figures of run V2
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup slack, worst corner (the top's own paths, units by their views)
     - +43.0 ps (func, SS); +6,101 ps (shift, SS)
     - at least 0
   * - Hold slack, worst corner
     - +12.5 ps (func and shift, FF)
     - at least 0
   * - Router markers, LVS
     - 0, clean
     - 0
   * - Testbench, coverage and mutants
     - 12 of 12 runs, coverage passed, mutants passed
     - pass

The bench, mutant and coverage checks ran on the testbench as it stood while its two
new bank_conflict cases were being written; the later partial runs of the bench and
mutant checks on the committed bench passed (28 of 30 and 20 of 20 in the tile's draw).
