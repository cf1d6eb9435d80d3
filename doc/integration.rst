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
both as blocks.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - View
     - stream_unit
     - bba_tile
   * - GDS
     - build/stream_unit/6_final.gds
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
   * - SDC
     - build/handoff/stream_unit/stream_unit.sdc, with the port budgets resolved on the
       routed tree
     - build/handoff/bba_tile/bba_tile.sdc, resolved the same way

The tile's Liberty views time the APB ports against apb_clk and the resets against
apb_clk and ref_clk. The ingress, egress and descriptor ports, core_clk_out and the scan
ports carry capacitances and limits but no arcs, because their clock starts at the
PLL's output inside the tile and a timing view takes arcs only from clocks that enter
at a port. Integration must time those ports from the netlist, the SPEF and the
resolved SDC. The views' setup and hold arcs hold the 5% derate of the constraints,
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
that mean on the routed layout T8, in functional mode, with the early and late arrivals
of the port taken about their midpoint, as make forwarded-clock reports it. A negative
offset means that core_clk_out leaves ahead of the mean.

.. list-table:: Table 2. Forwarded clock against the register mean (layout T8)
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - core_clk_out, early to late
     - Offset
   * - SS
     - 443.3 ps
     - 386.5 to 441.4 ps
     - -29.4 ps
   * - FF
     - 276.3 ps
     - 239.3 to 272.2 ps
     - -20.6 ps

Times count from the PLL's output pin. The falling edge of core_clk_out keeps 29.1 ps
of slack at SS against its check at the next rising edge.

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
