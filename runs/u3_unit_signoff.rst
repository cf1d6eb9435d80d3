.. ============================================================================
.. u3_unit_signoff.rst  Third whole sign-off run of the streaming unit
.. ============================================================================

=========================================
Run U3: Streaming Unit, Signed Off
=========================================

The layout of run U1 was signed off whole, in both modes, after the unit's mutant row
left the pending list (run U2). Every check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 136 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  mutants      3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS stream_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of run U3
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup and hold slack, worst mode and corner
     - +3.0 ps (func, SS) and +3.5 ps (func, FF)
     - at least 0
   * - Mutants, unit draw and control draw
     - 27 of 30, and passed
     - 85% and 70%
   * - Power on the workload
     - 34.0 mW
     -
   * - Logic cells
     - 13,036
     - 78,000 at most

The unit's figures are unchanged from U1, and runs/signoff.csv holds them. The hold
margin inside the unit is 3.5 ps alone. Flat timing across both levels (runs F1 to F3)
found no hold miss inside a unit.
