.. ============================================================================
.. f4_flat_timing.rst  Flat timing across both levels on layout T5
.. ============================================================================

=========================================
Run F4: Flat Timing Across Both Levels
=========================================

make flat-timing ran on layout T5: the top's final netlist and SPEF with each of the
eight units linked as its final netlist and annotated with the unit's SPEF under its
instance path, in one timer session a corner and mode. Every figure passed (FLAT
TIMING PASS). Each session took 10 to 11 minutes, four at a time beside a sign-off
run.

.. code-block:: text

   ss_func   setup_wns            22.17  >= 0    PASS
   ss_func   hold_wns             20.76  >= 0    PASS
   ss_func   clock_insertion     482.41  <= 600  PASS
   ss_func   clock_skew_leaves    53.15  <= 100  PASS
   ss_shift  hold_wns             16.32  >= 0    PASS
   ff_func   hold_wns              7.06  >= 0    PASS
   ff_func   clock_insertion     298.41  <= 600  PASS
   ff_func   clock_skew_leaves    33.60  <= 100  PASS
   ff_shift  hold_wns              7.06  >= 0    PASS

.. list-table:: Clock figures across both levels, functional mode
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Insertion, PLL pin to the latest flop or SRAM
     - 482.4 ps
     - 298.4 ps
     - 600 ps
   * - Skew at flops and SRAMs, both levels
     - 53.2 ps
     - 33.6 ps
     - 100 ps
   * - Spread at the eight unit clock pins
     - 15.8 ps
     - 12.5 ps
     - 25 ps
   * - Top registers against unit registers, mean
     - 5.7 ps
     - 4.6 ps
     - 35 ps
   * - Skew with clock gates counted as sinks
     - 112.7 ps
     - 70.0 ps
     -

Clock gates are clocked ahead of their registers by design and are reported apart;
the target is judged at flops and SRAMs, as the plan states it. The worst setup path
lies inside a unit's MAC lane (+22.2 ps), and the worst hold paths are scan paths
inside the units. Setup is judged at SS only, and one extraction corner serves both
SS and FF, as in the flow's own final reports.

Runs F1 to F3 on layouts T2 to T4 are in the record of runs T3 to T5.
