.. ============================================================================
.. t1_top_route_trial.rst  First clock tree and routing of the top level
.. ============================================================================

=======================================
Run T1: Top Level to Detailed Routing
=======================================

The top level was taken through the clock tree and routing in a scratch folder, from
the netlist of run S3 and the unit's routed views. It did not reach GDS.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Result
   * - Clock latency at SS
     - about 238 ps to the unit clock pins, 261 to 463 ps to the top's registers
   * - Skew among the top's own sinks
     - 181 ps, against the plan's 25 and 35 ps
   * - Setup at SS
     - -32.5 ps, on core_clk_out alone
   * - Hold
     - +14.7 ps at SS, +6.7 ps at FF
   * - Global route
     - no overflow, 1.19 m of wire
   * - Detailed route
     - 49 markers after three passes (458 s, 3.8 GB)

Three faults came out of it. Mirrored units that stood off the M5 track pitch left
1,386 unit pins without an access point, so the floorplan now places the units at
61.056 um plus multiples of 122.784 um, on the pitch. The tree builder put
core_clk_out on a leaf at about 532 ps, and the port is checked against about 478 ps,
so the forwarded clock needs its own tap near the tree's root. The 49 remaining
markers lie at u_unit5's pin edge and in the west column. The planned clock trunk
(north on M7, east on M6) is not built yet; the builder's own tree stands in.
