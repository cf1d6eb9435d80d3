.. ============================================================================
.. t2_top_route.rst  Top level with its clock trunk, routed to GDS
.. ============================================================================

====================================
Run T2: Top Level to GDS
====================================

The top level was built by make from its synthesized netlist through the floorplan,
placement, the clock trunk and tree, routing, filler and the GDS merge, on the unit's
routed views. It is the first top layout that routes with no marker.

The clock now leaves the bypass mux on a trunk of five buffers that runs east along
the middle of the strip to its centre. The trunk's buffers and nets are held as placed,
with the nets on M6 and M7, and the tree builder works below it, balancing the unit
clock pins against the top's registers with the unit's stated latency. The
forwarded clock core_clk_out comes off the net while the tree is built and is then fed
from the nearby tree net that, timed, lands nearest the mean register arrival.

Two faults of the trial T1 were fixed first. The first routing of this run stopped at
48 markers, every one at a PLL pin. The PLL stood 0.024 um off the M4 and M5 track grid,
and both its abstract and the floorplan's blockage covered its own pins. The PLL now
stands on the track grid, and the blockages leave 0.4 um free along the pin edges on
each pin's own layer. Its M9 straps keep the mesh's tracks.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations, 0 antenna violations
   5_route: wall 632.06 s, peak 3923868 kB

.. list-table:: Figures of run T2 (the flow's own reports at SS, 5% OCV)
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - Setup slack, final
     - -32.5 ps (core_clk_out)
     - +18.8 ps (core_clk_out)
   * - Hold slack, final
     - +14.7 ps (after the tree)
     - +13.2 ps
   * - Forwarded clock at the port
     - about 532 ps
     - 459.8 ps
   * - Unit clock pins, earliest
     - 238.5 ps
     - 254.6 ps
   * - Top registers, latest
     - 462.8 ps
     - 483.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Router markers
     - 49
     - 0
   * - Wire, vias
     - 1.19 m
     - 0.996 m, 994,922 vias
   * - Cells placed at the top, utilization
     -
     - 89,045, 71%

The tree's own reports count the unit clock pins without the unit's internal latency,
so the skew that they print (228 ps) is not the skew at the registers; that is
measured across both levels by the flat timing script. The forwarded clock's tap was
chosen at the tree stage with a slack of -22.4 ps on its falling-edge check. The routed
wires came out faster than the placement estimate, and the check passes after routing.
