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
that mean on the routed layout T9, in functional mode, with the early and late arrivals
of the port taken about their midpoint, as make forwarded-clock reports it. A negative
offset means that core_clk_out leaves ahead of the mean.

.. list-table:: Table 2. Forwarded clock against the register mean (layout T9)
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - core_clk_out, early to late
     - Offset
   * - SS
     - 419.8 ps
     - 358.0 to 408.1 ps
     - -36.7 ps
   * - FF
     - 259.6 ps
     - 219.7 to 249.6 ps
     - -25.0 ps

Times count from the PLL's output pin. The falling edge of core_clk_out keeps 64.9 ps
of slack at SS against its check at the next rising edge.

make port-timing reads the routed top's netlist and SPEF with the unit's timing view
of the same corner, one corner a session in functional mode, and gives the timing of
each core-clock port group at the tile's pins against the edge of core_clk_out at its
pin. It reads core_clk_out at 358.0 to 408.3 ps (SS) and 219.6 to 249.6 ps (FF), within
0.2 ps of Table 2, which the layout tool's own timer reads. For each figure the edge of
core_clk_out that is worse for it is taken, so that the port's own early-late spread
is included: the late edge for an input's latest arrival and for an output's earliest
change, the early edge for an input's hold and an output's latest arrival. Table 3
gives the figures of run PT2 on layout T9 (commit f65babb, whose DEF and SPEF the
release build rebuilt byte for byte).

.. list-table:: Table 3. Core-clock ports against core_clk_out (run PT2)
   :header-rows: 1

   * - Group
     - Ports
     - Figure
     - SS
     - FF
   * - ingress_tdata, tvalid, tlast, tuser
     - 70 in
     - latest arrival / must hold until
     - 547.9 / -134.2 ps
     - 772.7 / -56.8 ps
   * - ingress_tready
     - 1 out
     - stable from / changes after
     - 556.9 / 367.9 ps
     - 297.9 / 195.6 ps
   * - egress_tdata, tvalid, tlast, tuser
     - 74 out
     - stable from / changes after
     - 547.4 / 208.5 ps
     - 301.1 / 109.7 ps
   * - egress_tready
     - 1 in
     - latest arrival / must hold until
     - 517.2 / -83.0 ps
     - 739.2 / -31.3 ps
   * - desc_data, desc_valid
     - 65 in
     - latest arrival / must hold until
     - 602.8 / -52.4 ps
     - 769.0 / -23.6 ps
   * - desc_ready
     - 1 out
     - stable from / changes after
     - 452.7 / 272.7 ps
     - 250.1 / 150.5 ps

A negative hold time means that the input may change before the edge of core_clk_out
at the tile's pin. Every group keeps positive slack on both checks inside the tile
(setup at least 48.8 ps at SS, hold at least 45.1 ps at FF, both on desc).

A neighbour clocked from core_clk_out and balanced to it launches and captures on the
edge of core_clk_out at the tile's pin. At SS, with 30 ps of uncertainty taken from
each cycle of 1017.25 ps, the budgets are met as follows:

- ingress: a source that delivers within its 360 ps arrives by 360 ps, and the tile
  takes data up to 547.9 ps, which leaves 187.9 ps. Any clock-to-output delay meets
  the hold time of -134.2 ps. ingress_tready is stable 556.9 ps after the edge, which
  leaves 1017.25 - 30 - 556.9 = 430.4 ps for the source's wire and setup against its
  360 ps.
- egress: the tile's egress outputs are stable 547.4 ps after the edge, which leaves
  1017.25 - 30 - 547.4 = 439.9 ps against the receiver's 400 ps, and they change no
  earlier than 208.5 ps after the edge (109.7 ps at FF), which covers the receiver's
  hold time. egress_tready may arrive up to 517.2 ps against its 400 ps.
- descriptors: data and desc_valid may arrive up to 602.8 ps against the budget of
  510 ps, and desc_ready is stable after 452.7 ps, which leaves 534.6 ps against 510.

The least margin of each interface is thus 70.4 ps (ingress_tready), 39.9 ps (egress
outputs) and 24.6 ps (desc_ready) at SS.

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

Table 4 gives what each port group keeps of its budget in the flat run of the release
build (run W3) on the final layouts, the worst pin of the eight units. The budgets
count from the mean arrival of
core_clk (test_clk for scan) at the unit's own flops, with the 30 ps setup uncertainty
inside the unit's share, as the unit's constraints count them. The flat netlist has no
timing point at a unit pin, so the port buffer inside the unit stands for it: its
input for an input port, its output for an output port. The hold column is the hold
slack of the paths through those pins. Setup budgets are judged at SS and given at FF
for reference.

.. list-table:: Table 4. Unit port budgets in the flat run (run W3, worst of eight units)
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
     - +32.5 ps
     - +117.8 ps
     - +119.2 ps
     - +48.2 ps
   * - task_ready
     - 1 out
     - 150 ps
     - +13.6 ps
     - +74.2 ps
     - +181.2 ps
     - +92.0 ps
   * - done_ready
     - 1 in
     - 200 ps
     - +14.2 ps
     - +106.7 ps
     - +276.7 ps
     - +129.6 ps
   * - done_valid, done_task
     - 2 out
     - 150 ps
     - +7.1 ps
     - +69.6 ps
     - +66.6 ps
     - +31.4 ps
   * - rd_req_valid, bank, addr
     - 14 out
     - 150 ps
     - -0.7 ps
     - +67.6 ps
     - +78.4 ps
     - +36.1 ps
   * - rd_req_ready
     - 1 in
     - 200 ps
     - +23.6 ps
     - +108.3 ps
     - +258.7 ps
     - +120.7 ps
   * - rd_rsp_valid, rd_rsp_data
     - 65 in
     - 200 ps
     - +37.6 ps
     - +118.5 ps
     - +108.6 ps
     - +43.9 ps
   * - wr_req_valid, bank, addr, data, slot
     - 79 out
     - 150 ps
     - -3.4 ps
     - +67.9 ps
     - +52.7 ps
     - +27.8 ps
   * - wr_req_ready
     - 1 in
     - 200 ps
     - +20.5 ps
     - +101.1 ps
     - +270.5 ps
     - +128.0 ps
   * - wr_ack
     - 2 in
     - 200 ps
     - +18.6 ps
     - +111.7 ps
     - +179.8 ps
     - +76.0 ps
   * - bank_rd_valid, addr; bank_wr_valid, addr, data
     - 86 in
     - 200 ps
     - +16.0 ps
     - +112.6 ps
     - +115.0 ps
     - +40.5 ps
   * - bank_rd_rsp_data
     - 64 out
     - 150 ps
     - -0.7 ps
     - +72.4 ps
     - +58.4 ps
     - +30.9 ps
   * - scan_in (shift)
     - 4 in
     - 200 ps
     - +66.8 ps
     - +139.4 ps
     - +145.2 ps
     - +54.0 ps
   * - scan_out (shift)
     - 4 out
     - 150 ps
     - -6.2 ps
     - +62.9 ps
     - +145.2 ps
     - +68.4 ps

The output groups keep the least. The unit was signed off against a load of 4 fF on
each output, and the top's wires to the crossbar load its output buffers more, so the
read and write requests and the bank read data use up to 3.4 ps more than the 150 ps
at SS, and the scan outputs up to 6.2 ps more in shift mode. Setup and hold across both levels
still pass in the same run (setup +22.2 ps at SS, hold +7.1 ps at FF), so the overrun is
taken from the top's share of the cycle, which has slack to spare. bank_rd_rsp_valid
is not read by the top, which follows its own tag of each granted read, so it has no
timed path and is left out of the bank group.

The clock reaches the unit clock pins from 267.0 to 281.5 ps at SS and from 169.0 to
178.7 ps at FF after the PLL's output pin, a spread of 14.5 and 9.7 ps against the 25 ps
allowed (run W3).
