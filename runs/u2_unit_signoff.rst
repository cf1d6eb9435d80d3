.. ============================================================================
.. u2_unit_signoff.rst  Second whole sign-off run of the streaming unit
.. ============================================================================

=========================================
Run U2: Streaming Unit, Whole Sign-off
=========================================

The unit's layout of run U1 was signed off again, whole and in both modes, after two
changes outside the layout: the gate-level assertion fix of U1, and the unit's design
description, which now gives the unit's bench all twelve runs of the tile bench in
place of the workload run alone. The verdict was SIGNOFF FAIL with 26 checks passed.
The only failure is the pending row of the unit's mutants, which had nothing left to
hold open, and the row was removed after the run.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 790 s
   FAIL  mutants      2 of 3 items passed, 724 s
         fail pending/*: nothing fails under the pending row stream_unit:mutants: remove the row
         note: survivor 5 (all): rtl/unit/unit_mac_pipe.sv:157: u_mac_pipe.last5 stuck at 1 ...
         note: survivor 22 (all): rtl/unit/unit_addr_gen.sv:101: bit 4 of a constant inverted ...
         note: survivor 27 (all): rtl/unit/unit_task_queue.sv:118: bit 8 of a constant inverted ...
   SIGNOFF FAIL stream_unit (not signed off): 26 passed; failed: mutants

.. list-table:: Figures of run U2
   :header-rows: 1

   * - Figure
     - U1
     - U2
   * - Mutants caught, unit draw
     - 21 of 30
     - 27 of 30
   * - Mutants caught, control draw
     - passed
     - passed
   * - Setup and hold slack
     - +3.0 and +3.5 ps
     - +3.0 and +3.5 ps
   * - Power on the workload
     - 34.0 mW
     - 34.0 mW

The three survivors need sharper checks in the bench: a product that keeps a last-beat
flag stuck high, the address generator's reset value, and a coefficient modulo field
of zero, which the interface defines as 256. The layout figures are those of U1, since
the layout did not change.
