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
committed.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - View
     - stream_unit
     - bba_tile
   * - GDS
     - build/stream_unit/6_final.gds
     - build/bba_tile/6_final.gds
   * - LEF abstract
     - build/stream_unit/views/stream_unit.lef
     - build/bba_tile/views/bba_tile.lef
   * - Liberty, SS, TT and FF
     - build/stream_unit/views/stream_unit_{ss,tt,ff}.lib
     - build/bba_tile/views/bba_tile_{ss,tt,ff}.lib
   * - Netlist
     - build/stream_unit/6_final.v
     - build/bba_tile/6_final.v
   * - SPEF
     - build/signoff/stream_unit/parasitics/
     - build/signoff/bba_tile/parasitics/
   * - SDC
     - constraints/stream_unit/
     - constraints/bba_tile/

The PLL's LEF, Liberty at SS, TT and FF and its behavioural model are in views/pll.
They are written from the specification's figures, not from a characterized PLL, and
must be replaced by the analog team's views.

2 Clocks and Ports
==================

The ingress, egress and descriptor ports are timed on core_clk, which the tile's own
PLL makes from ref_clk. Neighbouring logic must be clocked from core_clk_out, the
forwarded core clock, and balanced to it. The port budgets count from the mean arrival
of core_clk at the tile's port registers; the offset of core_clk_out from that mean is
measured once the clock tree is routed and will be stated here. Until then it is open.

APB, ref_clk and both resets are asynchronous to core_clk. The scan ports are timed
on test_clk in shift mode, with 3 ns outside each side.

3 Supplies
==========

VDD and VSS feed the tile's M8 and M9 mesh from a bump array. VDD_PLL is a separate
net at core voltage, fed by two dedicated bumps above the PLL in the southwest corner
and reaching the PLL's M8 pins through local M8 and M9 straps. The PLL draws 4 mW.
The tile's IR-drop budget is 1.5% at the top and 0.5% in each unit, 2% per rail in all.

4 Port Budgets of the Unit
==========================

Each unit port is registered on both sides, and the crossbar wire and arbitration sit
in the top's cycle. The unit keeps 200 ps from an input pin to its register and 150 ps
from its register to an output pin; the derivation is in the constraints note,
Baseband Accelerator Tile: Constraints.
