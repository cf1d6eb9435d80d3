.. ============================================================================
.. floorplan.rst  Outlines, macros, pins, power grids and scan of both levels
.. ============================================================================

==========================================
Baseband Accelerator Tile: Floorplan
==========================================

1 Design
========

The floorplan follows the data flow of the tile. Every unit talks to the top only
through its crossbar slice, so the units stand in two rows of four with their port edges
facing a strip between the rows, where the top's logic sits. The south row is mirrored
about the x axis. The scheduler, the ingress path and the APB registers meet the outside
on the west and north edges, so the west column beside the rows holds them and the PLL,
which sits in the southwest corner. Inside a unit the SRAMs form one row along the edge
far from the ports, and the logic lies between them and the port edge.

All sizes below are in microns. The flow scripts in flow/stream_unit and flow/bba_tile
compute them from the synthesized netlists, so they move with the netlists. The figures
given here come from the run of section 6.

2 Streaming Unit
================

2.1 Outline
-----------

The core is sized for 54% utilization, counting cells after the scan flops are swapped
in, taps (1% of the cell area) and SRAMs::

    core area  = (cell area + 5 x 16.72 x 42) / 0.54

The core is square unless the SRAM row needs more width. The top's strip makes up the
tile's 2:1 outline (section 3.1), so the unit needs no shape of its own::

    core width = max(sqrt(core area), 5 x 16.72 + 2.5 x 10) = max(sqrt(core area), 108.6)

The width is snapped to whole sites (0.054) and the height to an even number of rows
(0.27), so that both edges of the core end on rails of one net. A margin of 1.08 surrounds the
core. Table 1 gives the present outline.

.. list-table:: Table 1. Unit outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Cell area after scan, with taps
     - 2,455 um2
   * - SRAM area
     - 3,511 um2
   * - Core area for 54%
     - 11,048 um2
   * - Square width, row width
     - 105.1, 108.6
   * - Core
     - 108.648 x 102.060
   * - Die
     - 110.808 x 104.220

The SRAM row sets the width. The unit was first estimated at 26,000 cells, and its
planned size was corrected to 13,000 cells at trial synthesis (plan, section 8), which
is what the present netlist holds.

The limits bound the unit's die at 12,000 um2. The same sum with the cell area that sign-off
reports for the routed unit (2,705 um2 in run U5) gives 11,512 um2 of core at 54%,
and about 11,990 um2 once the margin of 1.08 is added on every side. The present die of
110.808 x 104.220 is 11,548 um2 (run U5). Its core was sized from the smaller cell area
after scan and ahead of the tree, and the tree and repair raised the utilization to
56.5% (run U1).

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
partial placement blockage, which leaves out the top 3 of each channel, where the SRAM
clock buffers stand (section 2.6). Rows stop 1.08 short of every SRAM.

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

2.5 Placement and scan
----------------------

Taps stand every 25 along each row, endcaps at both row ends. The plain flops are
replaced by their scan twins after the floorplan (DFFHQN by SDFH, with an output
inverter for a Q-output flop) and SE goes to scan_en. Synthesis ties the test enable
of the clock gates that it infers (ICGx2) low. The floorplan joins each of them to
scan_en, so that every register is clocked while the chains shift. They are not joined
to test_mode as the RTL's own gates are, because with scan_en low the layout must stay
equal to the synthesized netlist, and test_mode is free in that comparison.

After a first timing-driven global placement at a target density of 0.55 the flops
are stitched into four chains, one per scan_in port, in vertical bands of equal flop
count. Each band is split into two halves side by side. A chain leaves the port edge
near its scan_in pin through one half and comes back through the other, each half in a
serpentine of 10 high stripes, and ends near its scan_out pin, because the last flop
also drives that port in functional mode. Each scan_out port has a buffer of its own,
since the last flop's net also feeds logic. SDFH has only a QN output, so each chain
inverts at every flop. Repair then runs with scan_en and test_mode free of their case
analysis, so that the scan enable tree and the shift paths are buffered too.

2.6 Clock tree
--------------

The tree is built from BUFx12f (LVT) with a skew bound of 30 ps, which leaves room
within the unit's 40 ps for the SRAMs and for routing. Its wires are estimated on M5
and routed on M3 to M5, the upper half of its levels under the tree's own double
spacing rule.

The SRAM clock pins lie at the north end of the SRAMs' pin edges, about 40 above the
nearest registers. The SRAMs are taken off the clock while the tree is built, because
the tree builder would give them a macro tree of their own, clocked well apart from the
registers. Each SRAM then gets two BUFx12f of its own. The first stands beside a tree
buffer and drives the long wire, so that the tree's own nets carry no extra load. The
second stands at the top of the pin channel beside the clock pin, on a fixed site. The
first is fed from the tree net whose arrival, with both buffers and about 0.3 ps a
micron of wire, comes nearest the mean arrival at the registers.

Once the tree stands, the constraints are read again with the tree counted, so that
the port budgets count from the registers' mean arrival, and setup and hold are
repaired with both the SS and FF views loaded, hold to a margin of 5 ps. Repair may
then size scan flops among their twins, but adds none.

2.7 Routing
-----------

Global routing on M2 to M5 must end without overflow, and is followed by repair on the
global routes. Detailed routing runs up to three times, each call going on from the
last one's wires, and the stage stops on any marker that remains. The kit's
technology LEF has no antenna rules, so the antenna check stands in for a repair and
must find nothing. Every row gap is then filled with plain filler cells of each
flavour. Decap cells are not used, because cells put in after routing can break the
spacing to the wires beside them.

The GDS is the final DEF with the kit's cell layouts merged in. The kit has no layout
of fakeram_256x64, which stays an empty cell of its LEF size. The unit's LEF abstract
and its SS, TT and FF timing views are written from the final database and its
extracted wires, each in a session of its own.

3 Top Level
===========

3.1 Outline
-----------

The width of the die follows from the unit's outline, read from the unit's LEF
abstract, and the strip between the rows takes the height that makes the die 2:1::

    die width   = 60 + 4 x unit width + 3 x 12 + 12 + 2 x 1.08
    strip       = die width / 2 - 2 x unit height - 2 x 1.08
    die height  = 2 x unit height + strip + 2 x 1.08

The die is sized with channels snapped down to whole sites (11.988) and the strip down
to an even number of rows. The units themselves stand on the M5 track pitch (0.048), so
that their M5 pins meet the top's tracks, and the unit pitch is snapped down to it,
which leaves channels of 11.976. The 12 east of the units carry the egress reader and the egress
pins. Table 4 gives the present outline.

.. list-table:: Table 4. Top outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Unit
     - 110.808 x 104.220
   * - Channel between units
     - 11.976
   * - Strip
     - 65.880 (244 rows)
   * - Die
     - 553.392 x 276.480
   * - Aspect
     - 2.00:1
   * - Rows free for the top's own cells
     - 53,493 um2
   * - Top's own cells after scan, with taps
     - 11,227 um2 (21% of the rows)

The limits bound the tile's die at 158,000 um2. Eight units of about 112.9 x 106.2 at
54%, with 12 channels, the 60 PLL column and a strip that makes the die 2:1, come to
about 561.8 x 280.9. The present die of 553.392 x 276.480 is 153,002 um2 (run V4).

The plan sized the strip at 20 for a first estimate of 18,000 top cells, which was
corrected to 56,000 at trial synthesis (plan, section 8). The top has about three
times the first estimate (58,000 after synthesis), and with a 20 strip the die was 2.40:1 and the
trial global route found 18% of the die over what detailed routing can fill, along the
unit pin edges in the strip. Each unit edge brings 459 pins into the strip, and the
crossbars fan out across all eight. The taller strip adds some 22,500 um2 of rows where
those wires meet, and its height comes from the outline rather than from the area
alone. The west column keeps its 60, since its north and west edges carry the
descriptor, APB, ingress and reference pins and its south end the PLL keep-out.

3.2 Units and PLL
-----------------

The flow takes the unit number from each stream_unit instance name. Units 0 to 3 stand
west to east in the north row in R0, units 4 to 7 below them in MX, so that every port
edge faces the strip. Each unit's x position is 61.056 + n x 122.784, the column's
edge and the unit pitch snapped down to multiples of 0.048. The south row stands at
y = 1.08 and the north row at 1.08 + unit height + strip. A unit placed off the track
grid left 1,386 pins of the mirrored row with no access point for the router.

The PLL (bba_pll, 40 x 40) stands in R0 in the southwest corner of the core, its pins
facing north and east into the column. A hard placement blockage covers it and 10 round
it, and the rows are cut back to that blockage, so no cell or tap stands within 10 of
the PLL. Routing blockages on M1 to M7 cover its body. Those on M4 and M5 stop 0.4 short
of its east and north edges, where its pins lie on those layers, so that the router can
reach the pins. The channels between units carry
soft blockages, so that global placement keeps logic out of them and legalization may
still put repeaters there.

3.3 Crossbar and column logic
-----------------------------

The plan puts each unit's slice of the two crossbars in the strip in front of the unit.
In the present RTL a master's ready and the bank arbiters of all eight slices depend on
each other within one cycle, so the slices are not fenced and the placer packs the
top's logic where it is best connected. With the taller strip it puts nearly all of it
in the strip, from the column's edge to about x = 420, and leaves the north end of the
column and the east end of the strip almost empty (runs/bba_tile_place.png). The task
table and the allocator stand in the west third of the strip, the write crossbar in the
middle and the read crossbar east of it. The APB registers stay in the column at about
y = 190, some 80 below their pins, and the descriptor loader stands in the strip, some
200 (in x and y together) from the descriptor pins.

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
array. Each rail's bumps stand 20 apart on every other M9 strap of the rail, the two
arrays offset by half a pitch, so that a VDD bump and the nearest VSS bump stand 10.8
apart. A bump pad is taken as 8 across. The first plan's 40 left 2.5% of drop on VDD
and 4.9% on VSS against 1.5% (run T2), since M9 is thin. The units are fed by via stacks
from M8 down to their M5 straps, and the top's own rows by M5 straps joined to the M8
straps. Table 6 gives the grid.

The drop analysis of sign-off takes each unit's current at the two ends and the middle
of each of its M5 supply straps. In run V2, with M8 straps 20 apart, the south row's
ends and middles lay up to 10 from the nearest stack, and 10 of M5 at 0.12 carries the
whole strap's current, so VDD dropped 2.08%. The M8 straps now come every 10 for each
rail: the VDD straps cross the south edge of every unit and the VSS straps, 4.2 above
them, its north edge, since the units are 104.22 high and both rows start on the same
phase of the 10 pitch. M8 straps of different nets stand at least 2.6 apart, because
the grid generator drops straps closer than about 1.9 and the rules want 1.0 beside a
1.6 strap. Each stack from M8 to M5 holds eight rows of cuts at a pitch of 80 nm,
because the rules want 45 nm between V6 cuts and no M6 shape taller than 640 nm. Run
V2's stacks, with 1.57 high M6 pads and V6 cuts 34 nm apart, broke both rules (569 and
38,346 markers).

Run V3 found the units at 8.9 mV on VDD and 7.8 mV on VSS, but 40.5 mV on VSS in the
strip's bottom row and 34.7 mV in its top row. Those rows' outer VSS rails lie on the
edge of the units' grid halo (1.08), where the M5 straps stop, so they reach the grid
only in the channels. The units' grid now has a halo of 0.54 above and below them,
half the rows' halo, so the core's M5 straps cross those rails; at the floorplan stage
every rail has its vias. Layouts T7 and T8 are built from it, and run V4 on layout T8
finds 8.9 mV (1.28%) on VDD and 7.9 mV (1.12%) on VSS, both at the units, and 1.6 mV
(0.23%) on VDD_PLL.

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
     - 10 (VSS 4.2 above VDD)
     - M5 straps, unit M5 pins, M9
   * - M9
     - 1.6
     - 10 (VSS 4.0 right of VDD)
     - M8, bumps

The mesh stops 1.08 short of the PLL. Over the PLL, two M9 straps of VDD_PLL at x = 5.08
and 25.08 take the two dedicated bumps and are the net's pins, and two M9 straps of VSS
lie on the tracks of the mesh's VSS straps (x = 15.08 and 35.08) and are carried on to
them, since the ground is shared. All four reach the PLL's M8 supply bars.

4 Scan
======

4.1 Chains
----------

The top's flops are swapped for scan flops after the floorplan as in the unit, and
every inferred clock gate's test enable is joined to scan_en, since the top has no
clock gate of its own. In shift mode every domain is clocked by test_clk through its
clock mux, so the chains mix the core, APB and reference domains without lockup latches.

The netlist already strings each unit's four chains in series, from the unit's
scan_in[0] to its scan_out[3]. After global placement the top's own flops are split into
four vertical bands of equal flop count, one for each column of units, and each band
into a north and a south half for the two units of that column. Each group is ordered in
a serpentine of 10 high stripes that ends near the scan_in[0] pin of its unit. Table 7
gives the eight chains.

.. list-table:: Table 7. Top-level chains
   :header-rows: 1
   :widths: 30 22 48

   * - Chain
     - Flops
     - Path
   * - scan_in[i] to scan_out[i], i = 0 to 7
     - 2,151 or 2,152 of the top, then 4 x about 900 of unit i
     - scan_in[i], the top's group for unit i, u_unit<i> scan_in[0] to scan_out[3],
       scan_out[i]

Each chain is therefore about 5,760 flops long, 58 us of shift at 100 MHz.

4.2 Synchronizers
-----------------

A synchronizer's first stage must drive nothing but its second stage. Where both stages
of a two-stage synchronizer (sync_bit, stage1 and stage2) are scan flops, the second is
moved right behind the first on the chain, so the first stage's output goes only to its
second stage and no chain ends on it. Eight synchronizers are so paired at the top, and
the unit has none.

The reset synchronizers' flops reset asynchronously (DFFASRHQNx1), which has no scan
twin, so they stay off the chains. Table 8 lists them.

.. list-table:: Table 8. Flops off the chains
   :header-rows: 1
   :widths: 60 40

   * - Instance
     - Domain
   * - u_clock_reset.u_core_reset_sync.stage1, stage2
     - core_clk
   * - u_clock_reset.u_core_reset_apb_sync.stage1, stage2
     - apb_clk
   * - u_clock_reset.u_apb_reset_sync.stage1, stage2
     - apb_clk
   * - u_clock_reset.u_ref_reset_sync.stage1, stage2
     - ref_clk

5 Flow Checks
=============

The floorplan and placement stages stop on any of the following:

* a constraint that matches nothing, or an exception that covers no path;
* an endpoint or register that the constraints leave untimed;
* a macro that is unplaced, off the manufacturing grid, outside the core, overlapping
  another or in an orientation the floorplan does not allow;
* a supply pin on no supply net, or a supply grid that falls apart or reaches no pin.

scripts/check_floorplan.py holds a placed DEF and the flow's settings to the targets:
unit utilization 54% within 2 points, pins on their edges, SRAM orientation and pairing,
channels of 12 at most, a strip of 50 to 75, a die of 1.8:1 to 2.2:1, the PLL corner,
keep-out and routing blockage (all of the PLL but a pin access strip of 0.5 at its
edges), and routing layers up to M5 in the unit and M7 at the top. Given the top's
routed DEF (make check-pll-routing), it also requires that no signal wire or via on M1
to M7 enter the PLL beyond that strip. At the top, signals are routed on M2 to M7 by
both routers since layout T8: with M1 open to the detailed router, a few of its M1
stubs crossed a cell pin's M1 over a V0, which the kit's rule V0.M1.AUX.3 forbids
(run V3). For scan it traces every chain from its scan_in port through buffers, and at the
top through the unit's chains, and requires the following:

* no plain flop, and no asynchronous-reset flop outside a reset synchronizer;
* every scan flop on exactly one chain, each chain ending at the scan_out port of its
  own index, and at the top passing the four chains of its own unit in order;
* own flops per chain within 1% of each other;
* no chain, nor the top's part of one, ending on a synchronizer's first stage;
* every SE of a scan flop driven by scan_en through buffers;
* every clock gate's SE forced high by scan_en, through buffers, inverters or gates
  that one input decides.

tests/cases/check_floorplan holds two units that the check must fail: one with a rotated
SRAM and a pin off its edge, and one whose chains branch, miss a flop and end on a
synchronizer's first stage, with a clock gate whose SE is tied low. ``make
check-floorplan`` requires those items to fail before it checks the placed unit.

6 Results at Placement
======================

Table 9 gives the placed figures of the present netlists, with ideal clocks at SS,
scan flops and clock gates in, 5% derates and 30 ps setup uncertainty, from ``make
place-stream_unit views-stream_unit place-bba_tile``. The top was timed with the unit's
SS view written from the unit's placement (the unit's ports, not its inside); the flow
now writes the unit's views from its routed layout, so a rerun of these figures uses
those. The figures are
estimates, since the SRAMs have only a typical view, and are read with scan_en and
test_mode free.

.. list-table:: Table 9. Placed results
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - stream_unit
     - bba_tile
   * - Cells, placed
     - 14,478
     - 70,990
   * - Utilization
     - 55.1%
     - 70% (units included), own cells 23% of the free rows
   * - Worst setup slack
     - +20.0 ps
     - +20.2 ps
   * - Total negative slack
     - 0
     - 0
   * - SLVT share of cells
     - 9.6%
     - 3.5%
   * - Trial global route, edges one track short after 30 rounds
     - 3
     - 1
   * - Fullest gcell, share of die over what detailed routing can fill
     - 119%, 0.9%
     - 118%, 1.2%
   * - Scan chains, flops
     - 4 of 899 to 902
     - 8 of 2,151 or 2,152, then a unit's four
   * - Run time and peak memory, floorplan
     - 2.0 s, 0.30 GB
     - 9.7 s, 0.50 GB
   * - Run time and peak memory, placement
     - 11 s, 0.50 GB
     - 48 s, 1.17 GB

The unit's closest paths are in the MAC lanes, from a coefficient register through the
partial products of the 16 x 16 multiply to the high half of a product
(u_mac_pipe.coef2 to u_lane.high_ii, +20.0 ps, 26 cells), and its port paths, which
have 150 ps from register to output pin and 200 ps from input pin to register. The
top's closest paths run from the descriptor loader into the task table's occupancy
count (u_sched.u_loader.descriptor_q to u_sched.u_table.occupancy_q, +20.2 ps, 28
cells), and through the buffer allocator's search of its pending events
(u_sched.u_alloc.pending_q to announce_busy_q, +27.5 ps, 26 cells, most of them a chain
of OA331 gates). The flow gives the same placement each time it runs on the same inputs. Across the
placements made while the scan order and the unit views changed, the worst slack ranged
from +20 to +39 ps in the unit and from +20 to +32 ps at the top.

The trial route is fullest at single gcells along the unit pin edges. The pictures
runs/stream_unit_place.png and runs/bba_tile_place.png show both levels after this run.

7 Results after Routing
=======================

Table 10 gives the unit's figures at each stage after placement, from ``make
final-stream_unit views-stream_unit``, as the flow's own reports give them: SS and FF
loaded together, 5% derates, estimated wires up to global routing and extracted wires
after detailed routing. Latencies and skews include the derates. Paths into the SRAMs
are estimates, since the SRAMs have only a typical view.

.. list-table:: Table 10. Streaming unit after placement
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Clock tree
     - Routing
     - Final
   * - Worst setup slack, SS
     - -2.5 ps
     - -1.4 ps
     - +1.8 ps
   * - Worst hold slack, SS
     - +19.0 ps
     - +20.8 ps
     - +16.9 ps
   * - Worst setup slack, FF
     - +69.7 ps
     - +76.5 ps
     - +75.9 ps
   * - Worst hold slack, FF
     - +5.0 ps
     - +6.2 ps
     - +4.0 ps
   * - Clock latency at SS, registers and SRAMs
     - 134 to 185 ps
     - 118 to 174 ps
     - 118 to 174 ps
   * - Clock latency at FF
     - 82 to 110 ps
     - 72 to 104 ps
     - 72 to 104 ps
   * - Hold buffers added
     - 743
     - 465
     -
   * - Cells, SLVT share
     - 15,310, 10.8%
     - 15,804, 10.5%
     - 15,804, 10.5%
   * - Run time and peak memory
     - 29 s, 0.84 GB
     - 108 s, 1.51 GB
     - 5 s, 0.68 GB

The tree itself has 14 ps of skew between 161 and 175 ps before derates. Global routing
ends without overflow, its fullest gcell at 118% beside the clock pin of u_bank_sram2,
and detailed routing ends without a marker. The GDS merge takes 9 s and the three
timing views 4 to 5 s each.

The closest setup paths after routing are the unit inputs that reach a clock gate's
enable through logic (rd_req_ready to clockgate$_10, wr_req_ready to
u_write_master.u_request_gate). A clock gate is clocked some 70 ps ahead of the
registers' mean, which the input budget of 200 ps does not allow for.

The sign-off command's timing, layout and deck checks (``signoff run
signoff/stream_unit.toml --only timing,layout,decks,equiv,structure,size``) pass on this
layout: setup +3.0 ps at SS, hold +3.5 ps at FF, a mean clock arrival of 151 ps at SS,
13 ps of clock skew, 7 ps of port skew and 26 ps of clock slew, with routing, DRC and
LVS clean. Power and IR drop did not run, because the workload test fails on the RTL
(the PLL does not lock within its 100 us bring-up).
