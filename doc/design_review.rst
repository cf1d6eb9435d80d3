.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

===========================================
Baseband Accelerator Tile: Design Review
===========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by reviewers who had
no part in it, working concrete cases through it. A second review of the plan and the
requirements found the cases P1 to P5. Table 1 lists every finding with its failing
case, the fix now in the specification, and the bench run, assertion or layout check
that covers it. Runs are named by their plusargs, as listed in Baseband Accelerator Tile: Specification, section 7.
Every run listed passes on the RTL of this revision.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A first-in first-out ready queue blocks on a task whose output buffer is still
       read by a younger task, and nothing dispatches again.
     - high
     - Age-ordered ready vector; the oldest ready entry that can go is dispatched.
     - run test=reuse; message model of the scheduler
   * - R2
     - Consumers queued for two fills of one buffer both fire on the first fill.
     - high
     - Generation per buffer, named in descriptors and on the completion bus.
     - run test=generations; both scheduler models
   * - R3
     - A segment dropped for one antenna puts it a lap behind the others.
     - high
     - A segment is dropped for every antenna together, counted, and each buffer records
       its segment number.
     - run test=overflow
   * - R4
     - A write that takes the SRAM under a stride-4 read stream lets reads back up and
       return out of order.
     - high
     - The top's bank slice arbitrates reads and writes with SRAM conflicts; the bank
       executes grants at a fixed latency.
     - run test=bank_conflict; latency and order assertions in the crossbar
   * - R5
     - An untagged write acknowledge lets a unit report a task done before its own
       write has reached the SRAM.
     - high
     - Writes carry their queue slot and wr_ack has one bit per slot.
     - run test=bank_conflict (back-to-back tasks with a write held behind ingress)
   * - R6
     - Descriptor payloads and full-rate ingress cannot share one write master.
     - high
     - The write kernel is dropped; coef_load payloads go over the dispatch path.
     - run test=coef_order
   * - R7
     - A core reset alone leaves register copies disagreeing and reprograms the PLL.
     - medium
     - One copy of each register in its own domain; rst_n resets the core alone;
       sticky reset status.
     - runs test=core_reset and test=apb_reset
   * - R8
     - Malformed descriptors hold table entries or buffers for good.
     - medium
     - The descriptor loader checks and discards them, with a sticky reason.
     - run test=bad_desc
   * - R9
     - A completion waiting in its queue is counted again by a task inserted meanwhile.
     - high
     - A buffer is marked complete in the cycle in which it is on the completion bus.
     - run test=completion_race; pipeline model of the scheduler
   * - R10
     - Rotated SRAMs cannot face the logic and do not fit the unit's edge.
     - medium
     - Two facing pairs and the coefficient SRAM, in R0 and MY, along the far edge.
     - floorplan check (macro orientation); unit placement congestion map
   * - R11
     - Output ports judged against the ideal clock edge miss their budgets (not a fault).
     - none
     - Budgets count from the mean clock arrival; port flops stay near that mean. The
       clock trunk runs north on M7 and east on M6.
     - sign-off slack and port skew on every port path
   * - P1
     - The core-clock ports have no clock at the boundary, so a neighbour clocked from
       another PLL on the same reference has an unknown phase and can miss setup or hold.
     - high
     - core_clk is forwarded on core_clk_out; its offset from the mean arrival at the
       port registers is given in the integration notes.
     - every bench run clocks its core-clock ports from core_clk_out; forwarded-clock
       timing in sign-off
   * - P2
     - A coef_load for a unit overtakes an older task for that unit that still waits for
       its input, so the older task runs with the new coefficients.
     - high
     - A coef_load waits in the descriptor loader until no table entry can run on its
       unit and the unit is idle; later descriptors wait behind it.
     - run test=coef_order
   * - P3
     - A producer of a later fill that is ready first takes the buffer, so an earlier
       consumer reads the wrong fill; three-bit generations also wrap within the table.
     - high
     - Dispatch needs the named output generation to be the buffer's next one;
       generations are seven bits.
     - runs test=generations and test=reuse; message model of the scheduler
   * - P4
     - Enabling rings during traffic lets antennas start their buffers on different
       frames, so a combine mixes samples of different times.
     - high
     - ingress_tlast ends a frame; enables apply together at a segment boundary, and
       beats before the first tlast after reset are discarded.
     - run test=overflow (enables changed in traffic)
   * - P5
     - Ring writes forced onto a macro stall reads of that macro, so MAC throughput falls
       below the 98% goal at full ingress.
     - medium
     - A three-entry ring-write queue in each bank slice lets a ring write wait while a
       read uses its SRAM; it is forced only when the queue is full.
     - run test=bank_conflict; FIGURE mac_rate_pct in test=workload

2 Budget Notes
==============

The budget review recomputed the unit area, the pins on the strip edge, the crossbar
wires against the M6 tracks over the rows, the eight-cycle read path, the PLL reference
transition and the settings interface, and found them to hold. The SRAM stages are
budgeted at 1.4 times the typical view, since the kit's cells are about 1.4 times
slower at SS than at TT, more than the 10% derate applied to a typical-only view.
The first bump pitch was to be confirmed by the first IR run. That run (on layout T2)
found 2.5% of drop on VDD and 4.9% on VSS against 1.5% with each rail's bumps 40 um
apart, and the pitch was halved to 20 um.
