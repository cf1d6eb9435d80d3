.. ============================================================================
.. s2_clock_gating.rst  Inferred clock gates at the top level
.. ============================================================================

===================================
Run S2: Clock Gates Inferred
===================================

Synthesis was asked to turn register enables into clock gates. At the top level it
put in none, and reported:

.. code-block:: text

   Note: [SEQ-011] module bba_tile: no clock gates: no enable can be taken

The scheduler alone, clocked from a port, took 584 gates. The difference was the
test bypass mux, written as an expression: the registers behind it did not count
as clocked. Two trial builds confirmed it. With the mux reduced to a wire the top
took 836 gates; with the mux built from two kit cells (an inverter and an AO22) it
took 834. The wrapper now instantiates the kit cells, and synthesis no longer keeps
registers as cells, since a kept register keeps its multiplexer.

.. list-table:: Top-level cells before and after
   :header-rows: 1

   * - Build
     - Cells
     - Logic cells
     - Clock gates
     - Worst setup slack at synthesis
   * - without gates
     - 76,106
     - 76,003
     - 0
     - +65.7 ps
   * - S2, inferred gates
     - 60,713
     - 60,593
     - about 830
     - -87.5 ps

The stream_unit, whose RTL already gates its wide registers, moved from 13,151 to
13,041 cells. The top's worst path at S2 runs from the descriptor loader's
register through the stale-generation lookup into the task table. The top still
misses the size bar by about 6,600 cells, and the RTL is being reduced further.
The inferred gates tie their test pin low; the scan step joins it to scan_en.
