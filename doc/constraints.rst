.. ============================================================================
.. constraints.rst  Timing constraints and port budgets of both levels
.. ============================================================================

==========================================
Baseband Accelerator Tile: Constraints
==========================================

1 Design
========

The tile is constrained at two levels, the top level bba_tile and the hardened
streaming unit stream_unit, in two modes. In func the PLL clocks the core and the
three functional clocks are asynchronous to each other. In shift every domain runs on
test_clk at 100 MHz with the PLL bypassed. Setup is timed at SS (0.63 V, 100 C) and hold
at SS and FF. Each level has one SDC file for each mode, and the unit has a third file
for its timing views. The files are listed below.

===========================================  ===========================================================
File                                         Use
===========================================  ===========================================================
constraints/bba_tile/func.sdc                top, functional mode
constraints/bba_tile/shift.sdc               top, scan shift mode
constraints/stream_unit/func.sdc             unit, functional mode, func_views.sdc with port drivers
constraints/stream_unit/func_views.sdc       unit, functional mode without port drivers, for its timing views
constraints/stream_unit/shift.sdc            unit, scan shift mode
===========================================  ===========================================================

The unit's timing views are written from func_views.sdc, one corner in each session,
because a driving cell on the clock port would be counted into every arc of a view.
func.sdc reads func_views.sdc from its own folder, or from the repository path when a
flow reads a copy of it.

Every port budget counts from the mean arrival of the clock at the level's registers, as
the Interface specification (section 3.2) states for the tile. The SDC files take the
budgets through at_mean_arrival, which names the clock alone before the clock tree is
built and adds the register nearest the mean as reference pin after it.

2 Clocks
========

The clocks of each mode are listed below. All have 30 ps of setup and 8 ps of hold
uncertainty.

============  =============================  ============  ========  ====================================
Clock         Source                         Period (ps)   Mode      Reaches
============  =============================  ============  ========  ====================================
core_clk      u_pll/clk_out                  1017.25       func      core registers and units, through
                                                                     the core bypass mux
core_clk_out  port core_clk_out, generated   1017.25       func      forwarded clock, no data timed to it
              from u_pll/clk_out
ref_clk       port ref_clk                   8138          func      PLL reference pin, reference domain
apb_clk       port apb_clk                   10000         func      APB domain
test_clk      port test_clk                  10000         shift     every domain, through the bypass muxes
core_clk_out  port core_clk_out, generated   10000         shift     forwarded test_clk
              from test_clk
core_clk      unit port clk                  1017.25       func      every unit register and SRAM
test_clk      unit port clk                  10000         shift     every unit register and SRAM
============  =============================  ============  ========  ====================================

The last two rows are the unit's own clocks. The offset of core_clk_out from the mean
arrival at the port registers is a layout figure and belongs to the integration notes.

3 Modes
=======

Each mode holds the test controls and the idle clock ports by case analysis, as the
table below gives.

==========  ========  =========  =======================================================
Port        func      shift      Effect
==========  ========  =========  =======================================================
test_mode   0         1          bypass muxes pass the functional clocks, or test_clk
scan_en     0         1          scan flops load their data, or their chain
test_clk    0         clock      the tester holds test_clk low in func
apb_clk     clock     0          held low in shift, where the APB domain runs on test_clk
ref_clk     clock     0          held low in shift, where the PLL is bypassed
==========  ========  =========  =======================================================

In the unit, test_mode and scan_en take the same values, and clk carries the clock of
the mode.

4 Variation
===========

Every cell and net delay is derated by 5% early and late. fakeram_256x64 has only a
typical view, and the kit's cells are about 1.4 times slower at SS than at TT, so the
SRAM's late delay and its setup are derated by 1.4 and its early delay by 0.9. The
resulting SRAM figures follow.

=======================  ===============  ===========
Figure                   Typical view     Constrained
=======================  ===============  ===========
Clock to output, late    218 ps           305 ps
Clock to output, early   218 ps           196 ps
Setup                    50 ps            70 ps
Hold                     50 ps            50 ps
=======================  ===============  ===========

The SRAM's hold is left at its view's figure, since an early derate below 1 would
shorten it.

5 Tile ports
============

The tile's budgets are those of the specification, as outside delays from the mean
clock arrival. The time that is left inside the tile, less 30 ps of uncertainty, is
shown beside them. The minimum delay is 0 at every port.

==================================  ==========  ========  ================  =================
Interface                           Clock       Outside   Inside, setup in  Edge
==================================  ==========  ========  ================  =================
Sample ingress (ingress_t*)         core_clk    360 ps    627 ps            west
Egress (egress_t*)                  core_clk    400 ps    587 ps            east
Descriptor (desc_*)                 core_clk    510 ps    477 ps            north
APB (apb_p*)                        apb_clk     5000 ps   4970 ps           north
Scan (scan_in, scan_out), func      core_clk    500 ps    487 ps            south
Every data port, shift              test_clk    3000 ps   6970 ps
==================================  ==========  ========  ================  =================

In func the scan chains run through the units on core_clk, and half a period is left
outside. Every input is driven by a BUFx4_ASAP7_75t_L, clocks included, and every
output drives 10 fF.

6 Unit ports
============

Every unit port is registered on both sides, and the crossbar wires and arbitration
lie in the top's part of the cycle. A boundary path therefore runs from a register in
one level to a register in the other, or from unit to unit through the top, and the
period is shared between the unit's inside and the top.

The unit keeps 150 ps from its register's clock to an output pin. A DFFHQNx1 at SS takes
65 to 80 ps from clock to output with a light load, and the rest covers the port buffer
and the wire to a pin on the strip edge. The first synthesis of the unit
(make synth-stream_unit, shift mode) has 97 ps on its slowest output, rd_req_valid,
before any wire.

The unit keeps 200 ps from an input pin to its register, setup included. That covers
the port buffer, buffering of the larger fan-outs (rst_n reaches every register) and
the few gates of an enable or reset in front of the register. The same synthesis takes
112 ps from rd_req_ready to its register, the slowest input without a large fan-out.

With T = 1017.25 ps and U = 30 ps of uncertainty the outside delays follow.

.. code-block:: text

   input delay   = T - U - 200 = 787.25 ps
   output delay  = T - U - 150 = 837.25 ps
   top's share   = T - U - 200 - 150 = 637.25 ps

The top's share holds, for a path into a unit, the top register's clock to output,
its wire and any arbitration, and for a path out of a unit, the wire, arbitration and
the top register's setup. The longest such path carries the task words from the
scheduler in the west column to the farthest unit, about 500 um, or returns a grant
from a far bank slice to a master slice that drives rd_req_ready. The budgets of each
interface are given below, with a minimum delay of 0 on every port.

===========================  =================================================================  ===========  ===========
Interface                    Ports                                                              Input        Output
===========================  =================================================================  ===========  ===========
Reset and scan               rst_n, scan_in, scan_out                                           787.25 ps    837.25 ps
Task in, done out            task_valid, task_data, done_ready, task_ready, done_valid,         787.25 ps    837.25 ps
                             done_task
Read master                  rd_req_ready, rd_rsp_valid, rd_rsp_data, rd_req_valid,             787.25 ps    837.25 ps
                             rd_req_bank, rd_req_addr
Write master                 wr_req_ready, wr_ack, wr_req_valid, wr_req_bank, wr_req_addr,      787.25 ps    837.25 ps
                             wr_req_data, wr_req_slot
Bank read port               bank_rd_valid, bank_rd_addr, bank_rd_rsp_valid, bank_rd_rsp_data   787.25 ps    837.25 ps
Bank write port              bank_wr_valid, bank_wr_addr, bank_wr_data                          787.25 ps
===========================  =================================================================  ===========  ===========

In shift the unit keeps the same 200 ps and 150 ps, so the outside delays are 9770 ps
at inputs and 9820 ps at outputs. Every unit input is driven by a BUFx4_ASAP7_75t_L and
every output drives 4 fF, a repeater's input and about 15 um of wire in the strip.

The unit's sign-off configuration holds these budgets as the entries below.

======  ====================  =====================  ===================  =======
Mode    input_ns              output_ns              driver               load_ff
======  ====================  =====================  ===================  =======
func    [0.0, 0.78725]        [0.0, 0.83725]         BUFx4_ASAP7_75t_L    4
shift   [0.0, 9.77]           [0.0, 9.82]            BUFx4_ASAP7_75t_L    4
======  ====================  =====================  ===================  =======

Until the unit is laid out, the top is synthesized against a stand-in view of the unit
whose arcs are these budgets: a 200 ps setup at each input and 150 ps from clock to each
output.

7 Crossings and asynchronous inputs
===================================

The functional clocks are asynchronous. Each crossing enters a two-flop synchronizer
or is held stable under a synchronized request and acknowledge, so each is bounded by
set_max_delay -ignore_clock_latency to one period of the receiving clock and its hold
check is removed by set_false_path -hold. No clock group or full false path is used.
The bounds are listed below.

====================  ==========  =========  ===========================================================
From                  To          Bound      Paths
====================  ==========  =========  ===========================================================
apb_clk               core_clk    1017.25    core register requests, held address and data
core_clk              apb_clk     10000      core register read data, acknowledge, core reset status
apb_clk               ref_clk     8138       PLL settings requests, reference reset release
ref_clk               apb_clk     10000      PLL settings acknowledge
u_pll/lock            any         1017.25    lock synchronizers and the core reset synchronizer
rst_n                 any         1017.25    core reset synchronizers
apb_rst_n             any         8138       APB and reference reset synchronizers
====================  ==========  =========  ===========================================================

Times are in ps. In shift there is one clock, so the crossings are ordinary test_clk
paths, and the resets and lock are bounded to one test_clk period. Lock has no clock
there and no hold check to remove. No multicycle path and no false path inside one
clock is used in either level.

8 PLL views
===========

The PLL's abstract and timing views are written from the specification's figures, not
from a layout or a characterization. The macro is a 40 x 40 um block at the southwest
corner of the die. Its signal pins face the core on the north edge (M5) and the east
edge (M4), on the routing tracks when its origin lies on the track grid. The pins are
listed below, with positions from the macro's origin.

=============  =========  =====  =====  =================  =============================================
Pin            Direction  Edge   Layer  Position (um)      Timing
=============  =========  =====  =====  =================  =============================================
ref_clk        input      north  M5     x 3.996            clock, 25 ps maximum transition
clk_out        output     north  M5     x 19.980           no arc, core_clk is created on it
lock           output     north  M5     x 31.980           no arc, asynchronous
pll_en         input      east   M4     y 36.012           150 ps setup, 50 ps hold to ref_clk
pll_mult[5:0]  input      east   M4     y 34.0 to 23.9     150 ps setup, 50 ps hold to ref_clk
pll_bw[1:0]    input      east   M4     y 21.9, 19.9       150 ps setup, 50 ps hold to ref_clk
VDD_PLL        power      body   M8     4 straps, 1.6 um   4 mW
VSS            ground     body   M8     4 straps, 1.6 um
=============  =========  =====  =====  =================  =============================================

M1 to M7 are blocked over the whole body. The Liberty views at SS, TT and FF use the
kit's units (ps, fF, mA, pW) and load beside the kit's libraries in the timer. The
4 mW are given as static power of VDD_PLL, at every corner.

9 Checks run
============

The constraints were read with both synthesized netlists in the timer and in the
early sign-off run (signoff run --early), with the unit's port entries of section 6.
The results are listed below.

===========  ==========================  =========================================================
Level        Early sign-off              Open
===========  ==========================  =========================================================
stream_unit  exceptions, constrained     none
             and sdc pass in both modes
bba_tile     exceptions and constrained  sdc:derate, because the unit's stand-in view has one
             pass, sdc passes 20 of 22   corner only and counts as a typical view. The unit's
                                         own views, one for each corner, will replace it.
===========  ==========================  =========================================================

Slack, clock latencies and reference pins are judged only on a layout, so the early
runs leave the budgets of sections 5 and 6 unchecked against a clock tree. On the
routed layouts, the unit's whole run U5 and the top's whole run V4 pass slack, clocks,
exceptions and constrained in both modes, and sdc with the units' own views (22 of 22
items at the top).
