.. ============================================================================
.. t8_top_route_m2.rst  Layouts T7 and T8 of the top, with runs F6 and F7
.. ============================================================================

==================================================================
Runs T7 and T8: Top Level with the Narrow Halo and Routing from M2
==================================================================

Layout T7: the VSS rows beside the units
========================================

Layout T7 was built from commit eedc93a, which narrowed the units' grid halo to
0.54 um above and below them (record t6_top_grid.rst). Partial run t7_ir (the drop
check alone, commit 2b37a3d, 43 minutes with the gate-level activity run ahead of
it) judged its drop at the bumps:

.. code-block:: text

   drop/VDD      1.2753 % (at most 1.5), 8.93 mV at u_unit5 (239.112, 53.19)
   drop/VDD_PLL  0.22814 % (at most 1.5), 1.6 mV at u_pll (21.104, 19.304)
   drop/VSS      1.1214 % (at most 1.5), 7.85 mV at u_unit6 (361.704, 53.19)
   pending/*     nothing fails under the pending row bba_tile:ir: remove the row

Run V3 had found 5.78% (40.5 mV) on VSS in the two strip rows beside the unit rows;
their worst point is now in a unit, as it is for VDD. The row bba_tile:ir was removed
for the next whole run.

Flat timing on T7 (make flat-timing, run F6) passed in all four sessions:

.. code-block:: text

   ss_func   setup_wns            22.17  >= 0    PASS
   ss_func   hold_wns             20.76  >= 0    PASS
   ss_func   clock_insertion     489.05  <= 600  PASS
   ss_func   clock_skew_leaves    52.24  <= 100  PASS
   ss_shift  hold_wns             20.76  >= 0    PASS
   ff_func   hold_wns              7.06  >= 0    PASS
   ff_func   clock_insertion     307.05  <= 600  PASS
   ff_func   clock_skew_leaves    31.96  <= 100  PASS
   ff_shift  hold_wns              7.06  >= 0    PASS

make forwarded-clock on T7 put core_clk_out 31.4 ps ahead of the register mean at SS
(33.5 ps of slack on its check) and 22.4 ps at FF.

Layout T8: the router keeps off M1
==================================

Run V3's three V0.M1.AUX.3 markers ('V0 must exactly be the same width as M1 along
the direction perpendicular to the M1 length') were read in the DRC windows that the
sign-off command kept. At each, a cell's pin has an M1 stub 18 nm high over a V0; the
router had put a V1 via 18 nm above or below the stub, and its vertical M1 with small
M1 patches crossed the stub over the V0, so that the M1 around the V0 was 54 nm high
instead of 18. The stock flow for this kit routes from M2; this project's route and
ECO stages had given the detailed router M1 as its bottom layer. Layout T7's routed
DEF holds 21,591 signal wires on M1 and 19,656 M1 patches.

Commit 733f016 gives the detailed router the global router's layers, M2 to M7, in
both stages, and changes nothing else. make final-bba_tile restarted from the routing
stage on the same placement (layout T8):

.. list-table:: Layouts T7 and T8
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - Signal wires and patches on M1
     - 21,591 and 19,656
     - 0 and 0
   * - Router markers, routing stage
     - 20,670 after its first pass, 0 after its 14th
     - 15,177 after its first pass, 0 after its 5th
   * - Detailed route, routing stage
     - 392 s
     - 96 s
   * - Hold buffers of the ECO stage
     - 67
     - 47
   * - Flow setup slack, SS
     - +28.2 ps
     - +23.9 ps (core_clk_out)
   * - Cells, fill and taps included
     - 90,177
     - 90,157
   * - Utilization, SLVT share
     - 72%, 7.7%
     - 71%, 7.7%

Flat timing on T8 (run F7) passed in all four sessions:

.. code-block:: text

   ss_func   setup_wns            22.17  >= 0    PASS
   ss_func   hold_wns             20.76  >= 0    PASS
   ss_func   clock_insertion     494.83  <= 600  PASS
   ss_func   clock_skew_leaves    54.47  <= 100  PASS
   ss_shift  hold_wns             20.76  >= 0    PASS
   ff_func   hold_wns              7.06  >= 0    PASS
   ff_func   clock_insertion     308.64  <= 600  PASS
   ff_func   clock_skew_leaves    32.27  <= 100  PASS
   ff_shift  hold_wns              7.06  >= 0    PASS

The unit clock pins spread over 9.4 ps at SS and 7.9 ps at FF. The worst setup and
hold paths of the flat timing lie inside the units, whose layout has not changed
since run U1, hence the same figures as in runs F5 and F6. make forwarded-clock on
T8 puts core_clk_out 29.4 ps ahead of the register mean at SS (29.1 ps of slack on
its check) and 20.6 ps at FF (197.1 ps). make check-pll-routing finds no signal wire
or via on M1 to M7 over the PLL beyond its pin strip, of 2,071,118.

Partial run t8_cross (crossings alone, commit 733f016) passed 8 of 8 on T8, whose scan
chains were stitched on layout T7's placement.

make check-scan-shift on the placed netlists of T7, which T8 shares, shifted 256 bits
through each chain in simulation: the unit's four chains and the top's eight (5,761 to
5,763 flops each) pass with no mismatch. The pictures runs/bba_tile_routed.png and
runs/bba_tile_small.png show layout T8.
