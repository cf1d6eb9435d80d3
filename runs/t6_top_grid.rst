.. ============================================================================
.. t6_top_grid.rst  Top level with the second power grid, and flat timing
.. ============================================================================

=====================================================
Run T6: Top Level on the Second Grid, with Run F5
=====================================================

Run V2 failed two items on the top's power grid. DRC found 569 M6.W.2 markers (M6
taller than 640 nm) and 38,346 V6.S.1-2-3 markers (V6 cuts 34 nm apart against 45 nm),
all in the via stacks from the M8 straps down to the M5 straps, which had 1.57 um
M6 pads and two columns of cuts. The drop analysis found 2.08% on VDD (14.6 mV), worst
at the four south units. Its current map showed each unit's M5 supply straps fed at
their two ends and their middle. The south row's feed points lay 1.5 um or more of M5
from the nearest stack, against 0.3 um at the north row's south ends.

Commit 8c97766 changed the grid and nothing else:

* every M5 to M8 stack holds one column of eight cuts at 80 nm, so that the M6 pads
  are 0.61 um high and the V6 cuts stand 48 nm apart,
* the M8 straps come every 10 um for each rail, VDD on the units' south edges and VSS
  4.2 um above, on their north edges, so that each unit strap has a stack at one end
  for each supply,
* the M9 straps come every 10 um for each rail, and the bumps stay 20 um apart on every
  other strap,
* the bump pad is taken as 8 um, so that a VDD pad and the nearest VSS pad, 10.8 um
  apart, do not overlap, and the ground array runs on over the PLL's own VSS straps.

make final-bba_tile rebuilt the top from the floorplan on the unchanged netlist. The
detailed router left 32 markers (M2 spacing in the strip) after its first call and
none after its second; the ECO stage left none.

.. list-table:: Layouts T5 and T6
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Flow setup slack, SS
     - +21.2 ps
     - +29.4 ps
   * - Flow hold slack, SS
     - +16.1 ps
     - +15.4 ps
   * - Cells, fill and taps included
     - 90,779
     - 89,939
   * - Utilization
     - 72%
     - 71%
   * - Router markers after the ECO
     - 0
     - 0
   * - Detailed route, wall time
     - 464 s
     - 1,298 s

Flat timing (make flat-timing, run F5) on T6, with each unit's final netlist and SPEF
under its instance path, passed in all four sessions (FLAT TIMING PASS, 8 minutes a
session, four at a time):

.. code-block:: text

   ss_func   setup_wns            22.18  >= 0    PASS
   ss_func   hold_wns             20.76  >= 0    PASS
   ss_func   clock_insertion     468.06  <= 600  PASS
   ss_func   clock_skew_leaves    57.06  <= 100  PASS
   ss_shift  hold_wns             20.76  >= 0    PASS
   ff_func   hold_wns              7.06  >= 0    PASS
   ff_func   clock_insertion     288.44  <= 600  PASS
   ff_func   clock_skew_leaves    33.26  <= 100  PASS
   ff_shift  hold_wns              7.06  >= 0    PASS

The unit clock pins spread over 13.3 ps at SS and 10.9 ps at FF. The grid's effect on
DRC and IR drop is judged by the next whole sign-off run, not here.

Layout T7
=========

Commit eedc93a narrowed the units' grid halo to 0.54 um above and below them, after
run V3 found the VSS rails of the strip rows beside the unit rows cut off from the M5
straps. make final-bba_tile rebuilt the top from the floorplan: the floorplan stage
no longer warns of a rail without vias, the router left no marker, and the flow's
setup slack is +28.2 ps, with 90,177 cells at 72% and 7.7% SLVT. Layout T7 has had no
sign-off run, flat timing or drop analysis yet.
