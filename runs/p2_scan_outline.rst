.. ============================================================================
.. p2_scan_outline.rst  Scan at both levels and the 2:1 outline
.. ============================================================================

====================================
Run P2: Scan and the 2:1 Outline
====================================

The top's strip was raised until the die reached 2:1, the inferred clock gates got
their test pins joined to scan_en, and the top's flops were swapped and stitched
into eight chains that each continue through one unit's four chains. The netlists
were those of run S2 (clock gates inferred).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Top die
     - 553.4 x 230.6 um, 2.40:1
     - 553.4 x 276.5 um, 2.00:1
   * - Strip height
     - 20 um
     - 65.9 um
   * - Top gcells over capacity
     - 18.1%
     - 1.2%
   * - Unit WNS / TNS
     - +23.2 ps / 0
     - +20.0 ps / 0
   * - Top WNS / TNS
     - +37.5 ps / 0
     - +20.2 ps / 0
   * - Chains
     - unit only, 4 of about 900 flops
     - top 8 of 2,151 own flops, then a unit's four (about 5,760 each)

The closest paths are long single-cycle paths: the descriptor loader into the
table's occupancy count (28 cells, +20.2 ps), the allocator's pending fill starts
(26 cells, +27.5 ps) and, in the unit, the coefficient register into a partial
product (+20.0 ps). The early sign-off of stream_unit passed all five of its checks
on this placement. The top's early sign-off failed on port budgets that the
configuration did not yet give for the scan ports and the shift mode, and on an
input delay on the PLL's lock pin, which replaced the paths through it; both were
fixed in the constraints and the configuration, and it then passed.

Run P3 placed the netlist of run S4 on the same floorplan, with the unit's views
from its routed layout: worst setup slack +3.7 ps at SS with ideal clocks, TNS 0,
69,052 cells. Its worst path runs from the descriptor loader into its payload count.
