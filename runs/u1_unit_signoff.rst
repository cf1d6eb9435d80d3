.. ============================================================================
.. u1_unit_signoff.rst  First whole sign-off run of the streaming unit
.. ============================================================================

=========================================
Run U1: Streaming Unit, Whole Sign-off
=========================================

The unit was taken from placement through the clock tree, routing, filler and the GDS
merge, and the sign-off command ran whole on it in both modes (1,213 s at six
threads). The verdict was SIGNOFF FAIL: 25 checks passed and two failed.

.. code-block:: text

   FAIL  gatesim      0 of 2 items passed, 754 s
         fail synth/test=workload: fails from seed1, seed3, ones: %Error:
         buffer_entry.sv:106: Assertion failed in ... a_count_nonzero_when_complete
   FAIL  mutants      1 of 2 items passed, 1213 s
         fail all: 70 % (at least 85), 21 of 30 caught
   SIGNOFF FAIL stream_unit (not signed off): 25 passed; failed: mutants, gatesim

.. list-table:: Figures of run U1
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup slack, worst mode and corner
     - +3.0 ps (func, SS)
     - at least 0
   * - Hold slack, worst mode and corner
     - +3.5 ps (func, FF)
     - at least 0
   * - Clock latency, mean at SS
     - 151 ps
     - 200 ps
   * - Clock skew
     - 13 ps
     - 40 ps
   * - Port skew
     - 7.3 ps
     -
   * - Router and DRC markers
     - 0 and 0
     - 0
   * - IR drop, VDD
     - 0.23%
     - 0.5%
   * - Power on the workload
     - 34.0 mW
     -
   * - Utilization (cells, taps and macros)
     - 56.5%
     - 54%
   * - Logic cells
     - 13,031
     - 78,000 at most

The gate-level failure was an assertion of the top's buffer records, which reset
from a registered copy of the core reset: started from random register values, the
first clock edge found the copy still high and the record unreset. The assertions
now wait for both the reset and its copy, and the logic is unchanged; the gate-level
check then ran again alone on the same layout and passed (PASS gatesim, 2 of 2 items,
478 s). The unit-level
draw of mutants left nine survivors in the unit's own logic (the write master's skid
register, the MAC pipeline's last-product flag and shift tag, a clock gate's test
pin, the task queue's decode of combine fields, the address generator's reset value
and the result FIFO's row enables); each needs a sharper test, and the check stays
open. Before the run, a first attempt failed its bench because the unit's bench took
the PLL's stub instead of its model, and slack missed by 0.1 ps on an input port;
both were fixed in the flow and the design description. Setup margin is thin: reruns
of the same flow landed between -1.6 and +3.0 ps.

.. image:: stream_unit_routed.png
   :alt: Routed streaming unit
