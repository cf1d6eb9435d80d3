.. ============================================================================
.. f9_port_timing.rst  Port timing for integration and unit port budgets
.. ============================================================================

=====================================================
Runs PT1 and F9: Port Timing and Unit Port Budgets
=====================================================

Both runs read the final layouts of run W1. The top's and unit's final DEF, netlist and
SPEF are byte for byte those of layout T8 as rebuilt in run R1, so both were run in the
build folder of R1, PT1 with the script of commit fda4205 and F9 with that of commit
54b9f45.

1 Run PT1: Core-Clock Ports
===========================

make port-timing reads the routed top's netlist and SPEF with the unit's timing view of
the same corner, one timer session a corner, in functional mode. The SS session took 5
minutes and 29 seconds, most of it in reading the netlist and SPEF. Its report:

.. code-block:: text

   corner SS
   reference core_clk_out early 386.5 late 441.6
   ingress        in   70 ports  arrive by   546.2  hold until  -143.0  from the PLL pin   987.8   243.4  slack setup  151.1 hold  166.4
   ingress_ready  out   1 ports  stable by   565.6  change after   370.5  from the PLL pin   952.0   812.1  slack setup  151.9 hold  394.2
   egress         out  74 ports  stable by   494.8  change after   192.7  from the PLL pin   881.2   634.3  slack setup  182.7 hold  216.4
   egress_ready   in    1 ports  arrive by   492.5  hold until  -123.1  from the PLL pin   934.1   263.3  slack setup   57.4 hold  146.5
   desc           in   65 ports  arrive by   583.9  hold until   -56.1  from the PLL pin  1025.5   330.4  slack setup   38.9 hold   79.5
   desc_ready     out   1 ports  stable by   412.9  change after   231.5  from the PLL pin   799.3   673.1  slack setup  154.6 hold  255.2

The FF session gives core_clk_out at 239.3 to 272.3 ps and hold slack of at least 45.5
ps (desc). Its failing case, a group that names egress_tkeep*, stops with:

.. code-block:: text

   ERROR: port group egress: 'egress_tkeep*' matches no port

The first version read the timing properties of the ports themselves, which the timer
does not give for a port (it stopped with "port objects do not have a arrival_min_rise
property"), and now reads them from the port's pin on the top instance.

2 Run F9: Flat Timing with Unit Port Budgets
============================================

make flat-timing now also gives, in each session, what each unit port group keeps of
its budget. The first version took the mean arrival over all flops of both levels as
the reference (437.1 ps at SS), as the top's constraints do. Each unit's own flops
average 430.9 to 440.1 ps, and the unit's constraints count from that mean, so the
reference is now each unit's own. The first version also counted an output as unread
when its only load was the same unit's next scan input, and now counts every load. A still earlier version looked up each
unit pin's inner net by name, which took over fifteen minutes for 64 scan pins in the
timed flat design, and now follows the pin's connections, which takes seconds for
every group. A flat session has no timing point at a hierarchical pin, so the unit's
port buffer stands in for each pin.

Table 1 gives the budgets kept in run F9. bank_rd_rsp_valid, which the top does not
read, is counted as unread (8 pins) and left out.

.. list-table:: Table 1. Budget kept by each unit port group, worst of eight units (run F9)
   :header-rows: 1

   * - Group
     - Pins a unit
     - Budget
     - Kept at SS
     - Kept at FF
     - Hold at SS
     - Hold at FF
   * - task_valid, task_data
     - 130 in
     - 200 ps
     - +31.0 ps
     - +118.0 ps
     - +123.9 ps
     - +54.2 ps
   * - task_ready
     - 1 out
     - 150 ps
     - +11.6 ps
     - +73.1 ps
     - +157.6 ps
     - +76.9 ps
   * - done_ready
     - 1 in
     - 200 ps
     - +12.0 ps
     - +105.0 ps
     - +247.1 ps
     - +117.4 ps
   * - done_valid, done_task
     - 2 out
     - 150 ps
     - +7.4 ps
     - +69.7 ps
     - +98.8 ps
     - +46.9 ps
   * - rd_req_valid, bank, addr
     - 14 out
     - 150 ps
     - -2.4 ps
     - +67.4 ps
     - +79.7 ps
     - +36.8 ps
   * - rd_req_ready
     - 1 in
     - 200 ps
     - +20.1 ps
     - +104.0 ps
     - +295.3 ps
     - +139.1 ps
   * - rd_rsp_valid, rd_rsp_data
     - 65 in
     - 200 ps
     - +36.5 ps
     - +119.1 ps
     - +94.0 ps
     - +34.2 ps
   * - wr_req_valid, bank, addr, data, slot
     - 79 out
     - 150 ps
     - -3.0 ps
     - +68.6 ps
     - +52.1 ps
     - +24.5 ps
   * - wr_req_ready
     - 1 in
     - 200 ps
     - +21.0 ps
     - +101.2 ps
     - +276.2 ps
     - +131.2 ps
   * - wr_ack
     - 2 in
     - 200 ps
     - +24.1 ps
     - +113.1 ps
     - +177.3 ps
     - +70.3 ps
   * - bank_rd_valid, addr; bank_wr_valid, addr, data
     - 86 in
     - 200 ps
     - +14.4 ps
     - +113.0 ps
     - +116.3 ps
     - +40.3 ps
   * - bank_rd_rsp_data
     - 64 out
     - 150 ps
     - -3.1 ps
     - +71.7 ps
     - +68.0 ps
     - +31.5 ps
   * - scan_in (shift)
     - 4 in
     - 200 ps
     - +65.8 ps
     - +137.8 ps
     - +144.7 ps
     - +60.2 ps
   * - scan_out (shift)
     - 4 out
     - 150 ps
     - -7.5 ps
     - +63.8 ps
     - +144.7 ps
     - +68.0 ps


Setup, hold, insertion and skew are the same as in run W1's flat timing (setup +22.17
ps, hold +20.76 ps at SS and +7.06 ps at FF, insertion 494.83 and 308.64 ps, skew 54.47
and 32.27 ps).

The output groups overrun the 150 ps by a few picoseconds at SS. The unit was signed
off with 4 fF on each output, and the top's wires to the crossbar load the output
buffers more. The top's share of the cycle absorbs it, as the flat setup slack shows.
