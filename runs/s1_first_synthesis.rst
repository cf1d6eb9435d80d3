.. ============================================================================
.. s1_first_synthesis.rst  First synthesis of both levels, lane count
.. ============================================================================

======================================
Run S1: First Synthesis of Both Levels
======================================

Both levels were synthesized at full size from the first complete RTL, at SS
with the functional constraints and ideal clocks. The cell counts were taken
from the synthesis report of each level.

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flops
     - Plan
   * - stream_unit
     - 12,476
     - 12,466
     - 3,326
     - 26,000
   * - bba_tile (own cells)
     - 78,182
     - 78,063
     - 17,412
     - 18,000

The unit holds half of its planned cells with two MAC lanes. Three lanes would
bring it nearer 26,000 cells, but a third lane needs 96 bits of samples and
coefficients per cycle, where the read crossbar, the bank and the coefficient SRAM
each deliver one 64-bit word. The third lane would stand idle behind the 64-bit
crossbar that the statement of work fixes, and one lane would halve the MAC rate.
LANES therefore stays at 2.

The top level holds four times its planned cells. Most of it is storage that the
specification requires: 4,096 descriptor bits in the task table, 64 buffer records,
the registered crossbar ports and the eight-cycle read pipeline. With no clock gate
each stored bit also cost an enable multiplexer. The size bar of sign-off
(1.5 times 36,000 logic cells) was missed by 24,000 cells. Run S2 follows this.
