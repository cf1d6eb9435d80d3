.. ============================================================================
.. b1_bench.rst  Testbench and mutants on the tile
.. ============================================================================

============================================
Run B1: Testbench and Mutants on the Tile
============================================

The sign-off command ran the tile's lock, design, bench and mutants checks (run
test4). All twelve bench runs passed and the workload printed
FIGURE mac_rate_pct 99.01, against the goal of 98. An earlier run had failed five of
the runs, on RING_CFG writes that ended with PSLVERR after a core reset and on
SCHED_ERROR checks. They passed after later changes to the testbench (its case
set-up and the reset at power-up) and to the RTL (run S4 and the egress_tlast reset);
which change cured the PSLVERR was not isolated.

The first draw of mutants caught 25 of 30 (83%, against 85%). Two survivors showed
weak tests, and the tests were sharpened: the malformed-descriptor run now names every
pair of equal inputs, and the workload clears four of the eight MAC counters and
checks that only those clear. The next draw caught 27 of 30 and 19 of 20 in control
logic, and the check passed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 250 s
   PASS  mutants      2 of 2 items passed, 742 s
   SIGNOFF PARTIAL bba_tile (not signed off): 4 passed

Three survivors remain in the draw over all modules and one in control logic: a
round-robin mask bit of a write bank slice, the unit write master's accept term in
the slot register, bit 4 of the read master's control FIFO count, and a drain flag of
the ring writer.
