.. ============================================================================
.. u4_unit_signoff.rst  Whole sign-off of the streaming unit after the assertion change
.. ============================================================================

=============================================
Run U4: Streaming Unit on the Changed RTL
=============================================

Commit 81a1148 changed the assertions of six unit modules, so that none judges a state
before its block's first reset (doc/plan.rst, section 8). Synthesis of the changed RTL
gave a netlist byte-identical to the one laid out, so the layout of run U1 was kept,
and the unit was signed off whole on the new RTL at commit 3405b7c before the top's
next run, whose levels check asks for it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 112 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  drc          3 of 3 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  ir           2 of 2 items passed, 732 s
   SIGNOFF PASS stream_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run U3's (setup +3.0 ps, hold +3.5 ps, 34.0 mW, 13,036 logic
cells), so the run added nothing to runs/signoff.csv. The record check is not
applicable in a run that writes the record. The unit's mutant draw left the same three
survivors as run U3: two proved equivalent and one argued equivalent without a finished
proof, in run B2's record. The run took 12 minutes.
