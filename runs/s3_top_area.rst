.. ============================================================================
.. s3_top_area.rst  Top-level cell reduction by register polarity
.. ============================================================================

=========================================
Run S3: Top Level Reduced by Polarity
=========================================

After run S2 the top level still held 60,593 logic cells against the size bar of
54,000. The synthesized netlist was read cell by cell: it held 9,938 inverters, 7,818
of them straight after a flop. The kit's scan-ready flops have only an inverted
output, so each register that its readers take in true polarity costs an inverter
per bit.

The fix stores the registers that feed wide readers in the polarity that those
readers need: the ring-write queues (which also keep their entries in place instead
of shifting), the ring data stage, the crossbars' address and response registers,
the task register and the buffer generations. The age matrix of the task table now
updates on every table write, which took the late result of the descriptor checks
off its 496 flops and cured the -87.5 ps path of run S2.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Cells
     - 60,713
     - 58,283
   * - Logic cells
     - 60,593
     - 58,176
   * - Flops
     - 17,171
     - 17,219
   * - Synthesized WNS
     - -87.5 ps
     - +71.1 ps

The top level still misses the size bar by 4,176 cells; it stands open in
signoff/pending. About 12,000 of its flops hold what the specification requires:
4,096 descriptor bits, 64 buffer records, the crossbars' registered ports and ring
queues, and the egress buffer. Further cuts prepared but not yet made are listed in
the pending row's reason.
