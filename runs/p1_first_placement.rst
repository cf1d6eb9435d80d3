.. ============================================================================
.. p1_first_placement.rst  First placement of both levels
.. ============================================================================

==================================
Run P1: First Placement
==================================

Both levels were floorplanned and placed from the first synthesized netlists
(run S1), with scan flops swapped in after the floorplan, the SRAMs in facing pairs
on the unit's far edge and the units in two rows. Timing is at SS with 5% OCV and
30 ps uncertainty, with ideal clocks.

.. list-table:: Results
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS / TNS
     - Trial global route
   * - stream_unit
     - 110.8 x 104.2
     - 55.2%
     - +23.2 ps / 0
     - 0.9% of gcells over capacity, fullest 119%
   * - bba_tile
     - 553.4 x 230.6 (2.40:1)
     - 85% with units
     - +37.5 ps / 0
     - 18.1% over capacity, fullest 137%

Three findings decided the next run. The top's outline was 2.40:1, not 2:1, because
its own cells (78,500) filled the 20 um strip of the plan and spilled over, and its
congestion sat along the units' pin edges in that strip. Fencing each unit's crossbar
slices in front of the unit, as the plan draws it, gave -2.9 ns and 410,000 edges
over capacity, since every master's ready depends on all eight bank arbiters in the
same cycle; the slices are left to the placer. The top's own flops were not yet on
scan chains, and the functional constraints left the forwarded clock and the PLL's
lock pin untimed, which the flow's stop check caught.
