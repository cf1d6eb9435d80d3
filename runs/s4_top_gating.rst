.. ============================================================================
.. s4_top_gating.rst  Top level: enables freed from the reset's exception
.. ============================================================================

=============================================
Run S4: Top Level, Enables Behind the Reset
=============================================

The polarity changes of run S3 were tried further on the task table's descriptors,
its eligibility bits and the egress output word; together they saved 24 cells and
cost 63 ps, and were taken back. The count of gated and ungated registers showed the
real cause: synthesis gives no clock gate to an enable that lies on a path with a
timing exception, and the core reset carries one (its set_max_delay). None of the
1,967 flops with both a synchronous reset and an enable was gated, and every
handshake masked with the reset kept its multiplexers, the 640 bits of the egress
buffer among them.

The buffer records, the core registers and the ring counters now reset from a
registered copy of the reset, whose paths carry no exception; the read responses into
the egress buffer are no longer masked with the reset; buffer generations step by a
subtraction instead of an enable; and the descriptor loader looks buffers up through
its own copies of the five ids, which also shortened its worst path.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - Logic cells
     - 58,176
     - 56,274
   * - Flops
     - 17,219
     - 17,266
   * - Synthesized WNS
     - +71.1 ps
     - +101.4 ps

Every passing testbench run still passed. The top level still misses the size bar
of 54,000 logic cells by 2,274 and stays open. What remains: 1,231 flops with a reset
and an enable on critical paths stay ungated, about 2,270 bits keep an enable
multiplexer (496 of them the age matrix's single bits), and by the cones that feed
them the write crossbar's bank slices hold 6,400 cells, the task entries 4,900, the
buffer records 3,800 and the read crossbar's masters 3,400.
