.. ============================================================================
.. b2_bench_mutants.rst  Sharper bench checks against surviving mutants
.. ============================================================================

=========================================
Run B2: Bench and Mutants
=========================================

The bank_conflict run gained two cases against the mutants that survived run B1 and
run U2. The bench and mutant checks then ran alone on both levels, on the bench of
commit 64d0e66 (partial runs). Both passed.

.. list-table:: Bench and mutant checks
   :header-rows: 1

   * - Figure
     - bba_tile
     - stream_unit
   * - Bench
     - 17 of 17 items, 16.4 s of simulation
     - 15 of 15 items, 18.1 s
   * - mac_rate_pct
     - 99.01
     - 99.01
   * - Mutants, all
     - 28 of 30 (93%, bar 85%)
     - 27 of 30 (90%, bar 85%)
   * - Mutants, control logic
     - 20 of 20 (bar 70%)
     - 20 of 20

The new cases caught the write master's accept stuck high and the ring drain counter's
bit stuck low. Of the survivors, the unit's address generator reset value and the
coefficient modulo decode were proved equivalent in the unit's address generator, and
a read control FIFO count bit that can never reach 16 was argued equivalent from the
crossbar's fixed pipeline (at most 11 reads in flight, 9 measured). The MAC lane's
last-product flag stuck high is argued equivalent, since the result is stored only when
it is valid, and a trace comparison of all units' outputs over the twelve runs agreed;
a formal proof of it did not finish. One survivor in the tile's draw, the write
crossbar's round-robin pointer after a waited grant, is not equivalent: it moves one
egress word by one cycle, and no specified figure sees that.
