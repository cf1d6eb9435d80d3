.. ============================================================================
.. t3_top_shift.rst  Top level shift-mode hold, runs T3 to T5
.. ============================================================================

=========================================
Runs T3 to T5: Top Level in Shift Mode
=========================================

The first sign-off timing of the top (on layout T2) and flat timing across both levels
(run F1) found the functional mode met and shift mode far from it. In shift mode
test_clk passes all three bypass muxes. The APB and reference domains have short trees,
so their registers were clocked about 300 ps ahead of the core's, and scan chains and
crossings from those domains into the core missed hold by up to 296 ps. The flow had
never timed test_clk, since the functional constraints hold it at 0.

.. code-block:: text

   Endpoint                                          Required  Actual   Slack
   u_apb_core.reg_wdata_q[12]$_DFFE_PP_/SI (SDFHx1)    910.55  614.65 -295.90 (VIOLATED)
   u_apb_core.u_request_sync.stage1$_DFF_P_/SI         910.45  625.73 -284.71 (VIOLATED)

Three runs took it back step by step, each from the tree onwards.

* T3 added a stage after the tree. It delays test_clk into the APB and reference
  bypass muxes alone, through a chain of buffers, until their registers are clocked
  with the core's in shift mode, and then repairs hold under the shift constraints.
  The top's hold margin rose from 5 to 15 ps, after F1 found descriptor inputs
  4 to 6 ps short in flat timing. Shift mode then still missed by 39.5 ps at input
  ports. The test pin's wire crossed 350 um through seven small repair buffers
  (455 ps), a path that each port budget shares with its registers, so its OCV counted
  against their hold.
* T4 replaced those buffers with a trunk of six held clock buffers, north through the
  channel and west along the strip. The core's shift-mode arrival fell from 870 to
  679 ps, and the shift hold buffers from 1,250 to 277. Input ports of the APB domain,
  now clocked through the delay chain, missed by up to 50.8 ps on the routed wires.
* T5 pads input ports that the stage finds short of 70 ps, with 498 delay buffers
  held as placed. Seven scan paths between the APB and reference domains were left
  short by up to 31.2 ps (SS) and 4.9 ps (FF), and an ECO stage on the routed design
  repairs hold on the extracted wires for the ends that miss (110 buffers).

.. list-table:: Worst hold slack in shift mode, top level alone, final wires
   :header-rows: 1

   * - Layout
     - SS
     - FF
     - Functional setup (flow)
   * - T2
     - -295.9 ps
     - -199.4 ps
     - +18.8 ps
   * - T3
     - -39.5 ps
     - -19.5 ps
     - +20.2 ps
   * - T4
     - -50.8 ps
     - -10.3 ps
     - +19.2 ps
   * - T5
     - -31.2 ps
     - -4.9 ps
     - +21.2 ps

Flat timing across both levels (make flat-timing) ran on T2, T3 and T4 (runs F1 to F3).
In every run the functional clock met its targets: insertion 483 ps at SS against
600 ps, skew at flops and SRAMs 53 ps against 100 ps, the eight unit clock pins within
15 to 16 ps, and the top's registers 7 ps from the units' on average. Functional setup
held at +22.2 ps, inside a unit's MAC lane. Functional hold on F3 was +1.2 ps at SS and
-0.3 ps at FF, on a descriptor input, because flat timing counts the port budgets from
a mean arrival that takes in the units' registers too.
