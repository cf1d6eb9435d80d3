.. ============================================================================
.. floorplan.rst  Outlines, macros, pins and power grids of both levels
.. ============================================================================

==========================================
Baseband Accelerator Tile: Floorplan
==========================================

1 Design
========

The floorplan follows the data flow of the tile. Every unit talks to the top only
through its crossbar slice, so the units stand in two rows of four with their port edges
facing a strip between the rows, where each slice sits in front of its unit. The south
row is mirrored about the x axis. The scheduler, the ingress path and the APB registers
meet the outside on the west and north edges, so they share a west column with the PLL,
which sits in the southwest corner. Inside a unit the SRAMs form one row along the edge
far from the ports, and the logic lies between them and the port edge.

All sizes below are in microns. The flow scripts in flow/stream_unit and flow/bba_tile
compute them from the synthesized netlists, so they move with the netlists. The figures
given here come from the runs of section 5.

2 Streaming Unit
================

2.1 Outline
-----------

The core is sized for 54% utilization, counting cells after the scan flops are swapped
in, taps (1% of the cell area) and SRAMs::

    core area  = (cell area + 5 x 16.72 x 42) / 0.54

The tile is 2:1 when each unit is 16.5 taller than wide, because the die is
60 + 4 W + 3 x 12 + 12 + 2.16 wide and 2 H + 20 + 2.16 high. The core width is the
larger of the width that gives this shape and the width that the SRAM row needs::

    aspect width = (sqrt(16.5^2 + 4 x core area) - 16.5) / 2
    row width    = 5 x 16.72 + 2.5 x 10 = 108.6

The width is snapped to whole sites (0.054) and the height to an even number of rows
(0.27), so that both edges of the core end on rails of one net. A margin of 1.08 surrounds the
core. Table 1 gives the present outline.

.. list-table:: Table 1. Unit outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Cell area after scan, with taps
     - 2,466 um2
   * - SRAM area
     - 3,511 um2
   * - Core area for 54%
     - 11,069 um2
   * - Aspect width, row width
     - 97.3, 108.6
   * - Core
     - 108.648 x 102.060
   * - Die
     - 110.808 x 104.220

The SRAM row sets the width of the present netlist, which has about half of the
planned 26,000 cells, so the unit is 6.6 wider than high instead of 16.5 higher than
wide. A unit of the planned size is shaped by the aspect rule.

2.2 SRAM row
------------

All signal pins of fakeram_256x64 lie on one 42 edge on M4, the west edge in R0. The
four bank SRAMs therefore stand as two pairs, MY then R0, whose pin edges face each
other across a 10 channel, and the coefficient SRAM closes the row in MY with its pins
towards a 5 channel at the east edge of the core. No SRAM is rotated. The row stands on
the north edge of the core, its lower edge on a multiple of 0.048 so that the M4 pins
meet the M4 tracks. Table 2 gives the row from west to east.

.. list-table:: Table 2. SRAM row
   :header-rows: 1
   :widths: 22 16 14 14

   * - SRAM
     - Orientation
     - x from
     - Pin edge
   * - u_bank_sram0
     - MY
     - 1.080
     - east
   * - u_bank_sram1
     - R0
     - 27.800
     - west
   * - u_bank_sram2
     - MY
     - 44.520
     - east
   * - u_bank_sram3
     - R0
     - 71.240
     - west
   * - u_coef_sram
     - MY
     - 87.960
     - east

The flow finds the SRAMs by their master and tells the coefficient SRAM by the pattern
``*coef*`` in its instance name. Each pin channel carries 276 SRAM pins down to the
logic on M3 and M5, about 47 vertical tracks a micron less the power straps, so a 10
channel is about 60% full. Cells in the two pin channels are held to half density by a
partial placement blockage. Rows stop 1.08 short of every SRAM.

2.3 Pins
--------

Every signal pin is on the south edge on M5, which is the edge that faces the strip in
R0 and, mirrored, in MX. The clock pin stands at the middle of the edge, where the top's
clock tree ends, and the other pins are ordered by the pin placer for the shortest wires
to the unit's own logic.

2.4 Power grid
--------------

The unit has M1 and M2 rails under every row and M5 straps over the whole core, SRAMs
included. The M5 straps are the unit's supply pins, which the top reaches by via stacks
from M8. Table 3 gives the grid.

.. list-table:: Table 3. Unit power grid
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - Layer
     - Width
     - Pitch
     - Offset
     - Connects to
   * - M1, M2
     - 0.018
     - 0.54
     - rails
     - each other and M5
   * - M5
     - 0.12
     - 5.4 (VDD and VSS 0.072 apart)
     - 2.7
     - M2 rails, SRAM M4 supply bars

2.5 Placement
-------------

Taps stand every 25 along each row, endcaps at both row ends. The plain flops are
replaced by their scan twins after the floorplan (DFFHQN by SDFH, with an output
inverter for a Q-output flop) and SE goes to scan_en. After a first timing-driven global
placement at a target density of 0.55 the flops are stitched into four chains, one per
scan_in port, in vertical bands of equal flop count. Each band is ordered in a
serpentine that ends at the port edge, because the last flop also drives its scan_out
port in functional mode. SDFH has only a QN output, so each chain inverts at every
flop. Repair then runs with scan_en and test_mode free of their case analysis, so that
the scan enable tree and the shift paths are buffered too.

3 Top Level
===========

3.1 Outline
-----------

The top's die follows from the unit's outline, read from the unit's LEF abstract::

    core width  = 60 + 4 x unit width + 3 x 12 + 12
    core height = 2 x unit height + 20

Channels between units are snapped down to whole sites (11.988) and the strip to whole
rows (19.980). The 12 east of the units carry the egress reader and the egress pins.
Table 4 gives the present outline.

.. list-table:: Table 4. Top outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Unit
     - 110.808 x 104.220
   * - Channel between units
     - 11.988
   * - Strip
     - 19.980
   * - Die
     - 553.392 x 230.580
   * - Aspect
     - 2.40:1

The die misses the 2:1 target while the unit is shaped by its SRAM row (section 2.1).

3.2 Units and PLL
-----------------

The flow takes the unit number from each stream_unit instance name. Units 0 to 3 stand
west to east in the north row in R0, units 4 to 7 below them in MX, so that every port
edge faces the strip. Each unit's x position is 61.08 + n x (unit width + 11.988).

The PLL (bba_pll, 40 x 40) stands in R0 in the southwest corner of the core, its pins
facing north and east into the column. A hard placement blockage covers it and 10 round
it, and the rows are cut back to that blockage, so no cell or tap stands within 10 of
the PLL. Routing blockages on M1 to M7 cover its body. The channels between units carry
soft blockages, so that global placement keeps logic out of them and legalization may
still put repeaters there.

3.3 Crossbar and column logic
-----------------------------

The plan puts each unit's slice of the two crossbars in the strip in front of the unit.
In the present RTL a master's ready and the bank arbiters of all eight slices depend on
each other within one cycle, so the slices are not fenced, and the placer packs the
write crossbar along the west half of the strip and the read crossbar in the 12 east of
the units. A placement with each unit's bank slices and masters fenced in front of it
missed by 2.9 ns, from u_xbar_wr master 0 through the bank arbiters to u_xbar_rd master
0, with 410,000 gcell edges over capacity. In the west column the task table, the
descriptor loader and the APB registers are placed at its north end, and the ring writer
above the PLL, as the plan has them.

3.4 Pins
--------

Table 5 gives the pin edges. Pins on the west and east edges are on M6, those on the
north and south edges on M7.

.. list-table:: Table 5. Top pin edges
   :header-rows: 1
   :widths: 40 16 44

   * - Pins
     - Edge
     - Stretch
   * - ingress_*, ref_clk, rst_n, core_clk_out
     - west
     - above the PLL keep-out
   * - desc_*, apb_*
     - north
     - over the west column
   * - egress_*
     - east
     - whole edge
   * - test_clk, test_mode, scan_en, scan_in, scan_out
     - south
     - channel between u_unit5 and u_unit6

ref_clk stands on the west edge just above the keep-out, about 16 from the PLL's
reference pin, for its 25 ps transition limit.

3.5 Power grid
--------------

The top has a mesh of M8 and M9 straps over the whole die, whose M9 straps take the bump
array. Each rail has an M9 strap every 20, so that bumps 40 apart land on every other
one. The units are fed by via stacks from M8 down to their M5 straps, and the top's
own rows by M5 straps joined to the M8 straps. Table 6 gives the grid.

.. list-table:: Table 6. Top power grid
   :header-rows: 1
   :widths: 18 14 34 34

   * - Layer
     - Width
     - Pitch
     - Connects to
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - each other and M5
   * - M5
     - 0.12
     - 5.4 (outside the units)
     - M2 rails and M8
   * - M8
     - 1.6
     - 20 (VDD and VSS 2.4 apart)
     - M5 straps, unit M5 pins, M9
   * - M9
     - 1.6
     - 20 (VDD and VSS 2.4 apart)
     - M8, bumps

The mesh stops 1.08 short of the PLL. Over the PLL, two M9 straps of VDD_PLL at x = 5.08
and 25.08 take the two dedicated bumps and are the net's pins, and two M9 straps of VSS
lie on the tracks of the mesh's VSS straps (x = 15.08 and 35.08) and are carried on to
them, since the ground is shared. All four reach the PLL's M8 supply bars.

4 Flow Checks
=============

The floorplan and placement stages stop on any of the following:

* a constraint that matches nothing, or an exception that covers no path;
* an endpoint or register that the constraints leave untimed;
* a macro that is unplaced, off the manufacturing grid, outside the core, overlapping
  another or in an orientation the floorplan does not allow;
* a supply pin on no supply net, or a supply grid that falls apart or reaches no pin.

scripts/check_floorplan.py holds a placed DEF and the flow's settings to the targets:
unit utilization 54% within 2 points, pins on their edges, SRAM orientation and pairing,
channels of 12 at most, a strip of 18 to 22, a die of 1.8:1 to 2.2:1, the PLL corner,
keep-out and routing blockage, routing layers up to M5 in the unit and M7 at the top,
and scan chains that reach every scan flop. tests/cases/check_floorplan holds a unit
that the check must fail.

5 Results at Placement
======================

Table 7 gives the placed figures of the present netlists, with ideal clocks at SS,
5% derates and 30 ps setup uncertainty, from ``make place-stream_unit views-stream_unit
place-bba_tile``. They are estimates, since the SRAMs have only a typical view and the
units are timed at the top by their placed views.

.. list-table:: Table 7. Placed results
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - stream_unit
     - bba_tile
   * - Cells, placed
     - 14,529
     - 94,889
   * - Utilization
     - 55.2%
     - 85% (units included)
   * - Worst setup slack
     - +23.2 ps
     - +37.5 ps
   * - Total negative slack
     - 0
     - 0
   * - SLVT share of cells
     - 8.9%
     - 5.4%
   * - Trial global route, edges one track short after 30 rounds
     - 1
     - 4
   * - Fullest gcell, share of die over what detailed routing can fill
     - 119%, 0.9%
     - 137%, 18.1%
   * - Run time and peak memory, floorplan
     - 2.2 s, 0.30 GB
     - 7.6 s, 0.57 GB
   * - Run time and peak memory, placement
     - 13 s, 0.51 GB
     - 105 s, 1.26 GB

The committed top SDC leaves core_clk_out and the first stage of the lock synchronizer
in the APB domain untimed, and the flow stops on them. The top figures come from a run
in which a copy of that SDC gave core_clk_out an output delay and the PLL's lock pin an
input delay on apb_clk.

The unit's closest paths are the complex multiply and accumulate of the MAC lanes
(first4 to accumulator_q, +23 ps, and sample2 to low_iq, +25 ps) and its port paths,
which have 150 ps from register to output pin and 200 ps from input pin to register.
The top's closest paths run from the descriptor loader into the task table's occupancy
count (+37.5 ps), through the busy counters of the core registers (+53 ps) and through
the dispatch's MAC count (+56 ps). Over six placements of the top with small changes to
its inputs, its worst slack ranged from -20.5 to +74.6 ps. In the worst of them the
paths that missed were the scan ports, which the functional SDC times at 500 ps on
core_clk while the test pins stand in the channel between u_unit5 and u_unit6, far
from u_unit0 and u_unit4 (-20.5 ps), and the read crossbar's bank mask into a write
master's ready register across the strip (u_xbar_rd bank 3 to u_xbar_wr master 0,
-16.8 ps, about 600 ps of logic and 300 ps of wire). The trial route is fullest along
the unit pin edges in the strip.

The top has 78,500 cells of its own, against the 18,000 that sized the strip and the
column, and fills some 56% of their area. Its flops are not yet on scan chains.
