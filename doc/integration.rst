.. ============================================================================
.. integration.rst  Notes for chip integration of the tile
.. ============================================================================

=========================================
Baseband Accelerator Tile: Integration
=========================================

1 Deliverables
==============

The tile is handed over as a hard block. Table 1 lists what make builds for chip
integration and where. Every view is built from the committed sources; none is
committed. make handoff-bba_tile gathers the tile's views under build/handoff/bba_tile,
with the unit's and the PLL's beside them, since the tile's netlist and SPEF hold
both as blocks. Each of the three folders gets a manifest.txt that lists every view
with its SHA-256 checksum and size and names the commit of the checkout, so that a
receiver can see that what arrived is what was built.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - View
     - stream_unit
     - bba_tile
   * - GDS
     - build/handoff/stream_unit/stream_unit.gds, a link to build/stream_unit/6_final.gds
     - build/handoff/bba_tile/bba_tile.gds, a link to build/bba_tile/6_final.gds
   * - LEF abstract
     - build/handoff/stream_unit/stream_unit.lef
     - build/handoff/bba_tile/bba_tile.lef
   * - Liberty, SS, TT and FF
     - build/handoff/stream_unit/stream_unit_{ss,tt,ff}.lib, each written in a session
       with one corner loaded, from constraints without port drivers
     - build/handoff/bba_tile/bba_tile_{ss,tt,ff}.lib, written the same way
   * - Netlist
     - build/handoff/stream_unit/stream_unit.v
     - build/handoff/bba_tile/bba_tile.v
   * - SPEF
     - build/handoff/stream_unit/stream_unit.spef
     - build/handoff/bba_tile/bba_tile.spef
   * - SDC, by mode
     - build/handoff/stream_unit/stream_unit_{func,shift}.sdc, each with the port budgets
       resolved on the routed tree
     - build/handoff/bba_tile/bba_tile_{func,shift}.sdc, resolved the same way

The tile's Liberty views time the APB ports against apb_clk and the resets against
apb_clk and ref_clk. The ingress, egress and descriptor ports, core_clk_out and the scan
ports carry capacitances and limits but no arcs, because their clock starts at the
PLL's output inside the tile and a timing view takes arcs only from clocks that enter
at a port. Integration must time those ports from the netlist, the SPEF and the
resolved SDC, and section 2 gives the figures that the tile itself reads there. The views' setup and hold arcs hold the 5% derate of the constraints,
and their clock-to-output arcs do not, so a derate at chip level must not be applied
to the checks again.

The PLL's LEF, Liberty at SS, TT and FF and its behavioural model are in views/pll.
They are written from the specification's figures, not from a characterized PLL, and
must be replaced by the analog team's views.

2 Clocks and Ports
==================

The ingress, egress and descriptor ports are timed on core_clk, which the tile's own
PLL makes from ref_clk. Neighbouring logic must be clocked from core_clk_out, the
forwarded core clock, and balanced to it. The port budgets count from the mean arrival
of core_clk at the tile's registers. Table 2 gives the offset of core_clk_out from
that mean on the routed layout T11, in functional mode, with the early and late arrivals
of the port taken about their midpoint, as make forwarded-clock reports it. A negative
offset means that core_clk_out leaves ahead of the mean.

.. list-table:: Table 2. Forwarded clock against the register mean (layout T11, run PT5)
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - core_clk_out, early to late
     - Offset
   * - SS
     - 424.5 ps
     - 357.0 to 407.0 ps
     - -42.5 ps
   * - FF
     - 262.6 ps
     - 218.1 to 247.6 ps
     - -29.7 ps

Times count from the PLL's output pin. The falling edge of core_clk_out keeps 66.4 ps
of slack at SS against its check at the next rising edge.

make port-timing reads the routed top's netlist and SPEF with the unit's timing view
of the same corner, one corner a session in functional mode, and gives the timing of
each core-clock port group at the tile's pins against the edge of core_clk_out at its
pin. It reads core_clk_out at 357.1 to 407.2 ps (SS) and 218.1 to 247.7 ps (FF), within
0.2 ps of Table 2, which the layout tool's own timer reads. For each figure the edge of
core_clk_out that is worse for it is taken, so that the port's own early-late spread
is included: the late edge for an input's latest arrival and for an output's earliest
change, the early edge for an input's hold and an output's latest arrival. Table 3
gives the figures of run PT5 on layout T11.

.. list-table:: Table 3. Core-clock ports against core_clk_out (run PT5)
   :header-rows: 1

   * - Group
     - Ports
     - Figure
     - SS
     - FF
   * - ingress_tdata, tvalid, tlast, tuser
     - 70 in
     - latest arrival / must hold until
     - 540.8 / -113.6 ps
     - 771.3 / -51.9 ps
   * - ingress_tready
     - 1 out
     - stable from / changes after
     - 587.5 / 386.9 ps
     - 325.7 / 213.4 ps
   * - egress_tdata, tvalid, tlast, tuser
     - 74 out
     - stable from / changes after
     - 527.9 / 238.2 ps
     - 307.5 / 120.8 ps
   * - egress_tready
     - 1 in
     - latest arrival / must hold until
     - 528.6 / -87.6 ps
     - 734.8 / -39.6 ps
   * - desc_data, desc_valid
     - 65 in
     - latest arrival / must hold until
     - 597.1 / -49.4 ps
     - 772.9 / -20.7 ps
   * - desc_ready
     - 1 out
     - stable from / changes after
     - 436.8 / 240.6 ps
     - 236.2 / 139.5 ps

A negative hold time means that the input may change before the edge of core_clk_out
at the tile's pin. Every group keeps positive slack on both checks inside the tile
(setup at least 36.5 ps at SS, hold at least 45.9 ps at FF, both on desc).

A neighbour clocked from core_clk_out and balanced to it launches and captures on the
edge of core_clk_out at the tile's pin. At SS, with 30 ps of uncertainty taken from
each cycle of 1017.25 ps, the budgets are met as follows:

- ingress: a source that delivers within its 360 ps arrives by 360 ps, and the tile
  takes data up to 540.8 ps, which leaves 180.8 ps. Any clock-to-output delay meets
  the hold time of -113.6 ps. ingress_tready is stable 587.5 ps after the edge, which
  leaves 1017.25 - 30 - 587.5 = 399.8 ps for the source's wire and setup against its
  360 ps.
- egress: the tile's egress outputs are stable 527.9 ps after the edge, which leaves
  1017.25 - 30 - 527.9 = 459.4 ps against the receiver's 400 ps, and they change no
  earlier than 238.2 ps after the edge (120.8 ps at FF), which covers the receiver's
  hold time. egress_tready may arrive up to 528.6 ps against its 400 ps.
- descriptors: data and desc_valid may arrive up to 597.1 ps against the budget of
  510 ps, and desc_ready is stable after 436.8 ps, which leaves 550.5 ps against 510.

The least margin of each interface is thus 39.8 ps (ingress_tready), 59.4 ps
(the egress outputs) and 40.5 ps (desc_ready) at SS.

The script fails on a group that matches no port, on a port that is no input or output
as its group says, and on a port without a timed check at the corner. Its failing
case names a port that the tile does not have (make port-timing-case, in CI).

APB, ref_clk and both resets are asynchronous to core_clk. The scan ports are timed
on test_clk in shift mode, with 3 ns outside each side.

3 Supplies
==========

VDD and VSS feed the tile's M8 and M9 mesh from a bump array, with each rail's bumps
20 um apart on every other M9 strap of the rail and the two arrays offset by half a
pitch, so that neighbouring VDD and VSS bumps stand 10.8 um apart. The drop analysis
takes each bump as an 8 um pad. signoff/bba_tile.bumps.toml lists the feed points. VDD_PLL is a separate
net at core voltage, fed by two dedicated bumps above the PLL in the southwest corner
and reaching the PLL's M8 pins through local M8 and M9 straps. The PLL draws 4 mW.
The tile's IR-drop budget is 1.5% at the top and 0.5% in each unit, 2% per rail in all.

4 Port Budgets of the Unit
==========================

Each unit port is registered on both sides, and the crossbar wire and arbitration sit
in the top's cycle. The unit keeps 200 ps from an input pin to its register and 150 ps
from its register to an output pin; the derivation is in the constraints note,
Baseband Accelerator Tile: Constraints.

Table 4 gives what each port group keeps of its budget in the flat run on the final
layouts (run F11, layout T11), the worst pin of the eight units. The budgets
count from the mean arrival of
core_clk (test_clk for scan) at the unit's own flops, with the 30 ps setup uncertainty
inside the unit's share, as the unit's constraints count them. The flat netlist has no
timing point at a unit pin, so the port buffer inside the unit stands for it: its
input for an input port, its output for an output port. The hold column is the hold
slack of the paths through those pins. Setup budgets are judged at SS and given at FF
for reference.

.. list-table:: Table 4. Unit port budgets in the flat run (run F11, worst of eight units)
   :header-rows: 1

   * - Group
     - Pins
     - Budget
     - Kept at SS
     - Kept at FF
     - Hold at SS
     - Hold at FF
   * - task_valid, task_data
     - 130 in
     - 200 ps
     - +29.6 ps
     - +117.7 ps
     - +121.1 ps
     - +57.3 ps
   * - task_ready
     - 1 out
     - 150 ps
     - +28.6 ps
     - +79.9 ps
     - +222.6 ps
     - +112.6 ps
   * - done_ready
     - 1 in
     - 200 ps
     - +12.5 ps
     - +107.6 ps
     - +244.5 ps
     - +114.5 ps
   * - done_valid, done_task
     - 2 out
     - 150 ps
     - +25.6 ps
     - +77.3 ps
     - +87.0 ps
     - +38.5 ps
   * - rd_req_valid, bank, addr
     - 14 out
     - 150 ps
     - +14.6 ps
     - +71.5 ps
     - +109.8 ps
     - +52.6 ps
   * - rd_req_ready
     - 1 in
     - 200 ps
     - +24.1 ps
     - +104.4 ps
     - +251.7 ps
     - +120.1 ps
   * - rd_rsp_valid, rd_rsp_data
     - 65 in
     - 200 ps
     - +37.3 ps
     - +119.2 ps
     - +104.2 ps
     - +41.0 ps
   * - wr_req_valid, bank, addr, data, slot
     - 79 out
     - 150 ps
     - +13.5 ps
     - +74.4 ps
     - +52.3 ps
     - +24.3 ps
   * - wr_req_ready
     - 1 in
     - 200 ps
     - +20.5 ps
     - +100.3 ps
     - +240.8 ps
     - +110.8 ps
   * - wr_ack
     - 2 in
     - 200 ps
     - +20.3 ps
     - +111.4 ps
     - +165.6 ps
     - +71.4 ps
   * - bank_rd_valid, addr; bank_wr_valid, addr, data
     - 86 in
     - 200 ps
     - +14.9 ps
     - +111.9 ps
     - +124.2 ps
     - +44.0 ps
   * - bank_rd_rsp_data
     - 64 out
     - 150 ps
     - +15.9 ps
     - +78.8 ps
     - +57.5 ps
     - +28.2 ps
   * - scan_in (shift)
     - 4 in
     - 200 ps
     - +66.5 ps
     - +139.4 ps
     - +149.5 ps
     - +58.1 ps
   * - scan_out (shift)
     - 4 out
     - 150 ps
     - +6.4 ps
     - +66.6 ps
     - +171.2 ps
     - +81.2 ps

Every group keeps its budget. The unit was signed off against a load of 4 fF on each
output. The top drives the wires to the crossbars and the scan links between units
from a buffer of its own beside each unit output pin, so that pin sees that buffer's
input and a wire of a few microns. The scan outputs keep the least, 6.4 ps in shift
mode, and done_ready 12.5 ps at SS. Setup and hold across both levels pass in the same
run (setup +22.2 ps at SS, hold +7.1 ps at FF). bank_rd_rsp_valid
is not read by the top, which follows its own tag of each granted read, so it has no
timed path and is left out of the bank group.

The clock reaches the unit clock pins from 272.5 to 285.8 ps at SS and from 172.0 to
182.1 ps at FF after the PLL's output pin, a spread of 13.2 and 10.1 ps against the 25 ps
allowed (run F11).
