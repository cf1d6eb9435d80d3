.. ============================================================================
.. plan.rst  Specification: levels, clocking, floorplan and budgets
.. ============================================================================

=========================================
Baseband Accelerator Tile: Specification
=========================================

1 Design
========

The tile is a dataflow accelerator for one 100 MHz uplink carrier of a 5G base-station
chip. Antenna samples from the front end are written into ring buffers, a host submits
kernels as descriptors, and a kernel fires once every input buffer that its descriptor
names is complete. Eight streaming units run the kernels, each with a two-lane complex
multiply-accumulate and its own buffer bank, and results leave on the egress port to the
channel decoder. The firing rule and the need for queueing after the match follow the
Manchester prototype dataflow computer (Gurd, Kirkham and Watson, 1985, section on
evaluation results).

The ports, registers, descriptor format, kernels and every ordering rule are given in
the companion document, Baseband Accelerator Tile: Interface. This document gives the
levels, clocking, floorplan, power and budgets.

The tile is built in ASAP7 at 983.04 MHz, a period of 1.01725 ns, in two levels. Table 1
lists them.

.. list-table:: Table 1. Levels
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Planned cells
     - Synthesized cells
   * - stream_unit
     - 8, u_unit0 to u_unit7
     - task queue, address generators, two MAC lanes, bank of four SRAMs, coefficient
       SRAM
     - 26,000
     - 13,041 (run S2)
   * - bba_tile
     - 1
     - scheduler, buffer allocator, crossbars, ring-buffer writer, descriptor loader,
       egress reader, APB registers, PLL control, clock and reset
     - 18,000
     - 58,283 (run S3)

Each unit has two MAC lanes (LANES = 2). The statement of work accepts one to three
lanes after trial synthesis. Three would bring the unit nearer its planned 26,000
cells, but a third lane needs 96 bits of samples and coefficients a cycle where the
64-bit crossbar, bank and coefficient SRAM each deliver one 64-bit word, so it would
stand idle; one lane would halve the MAC rate. The top level holds three times its
planned cells, most of them storage that the specification requires (run S3).

Every SRAM is the kit's fakeram_256x64 (16.72 x 42 um, pins on one 42 um edge on M4,
typical view only), five in each unit and forty in all. The PLL, bba_pll, is a
40 x 40 um black box whose LEF, Liberty and model are written from the figures of the
statement of work.

2 Clocks and Modes
==================

2.1 Clocks
----------

The PLL multiplies the 122.88 MHz reference by 8 to 983.04 MHz. Full-rate ingress of 16
antennas at 122.88 Msps is 1,966.08 Msamples/s, exactly one 64-bit word of two samples
per core cycle, so the ring-buffer writer has no spare cycle and ingress_tready is low
only in reset. Table 2 lists the clocks as the constraints name them.

.. list-table:: Table 2. Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - core_clk
     - PLL output pin, through the test bypass mux
     - 1.01725 ns
     - main clock
   * - ref_clk
     - port ref_clk
     - 8.138 ns
     - asynchronous to the others
   * - apb_clk
     - port apb_clk
     - 10 ns
     - asynchronous to the others
   * - test_clk
     - port test_clk
     - 10 ns
     - shift mode only

Inside stream_unit the clock port is clk, named core_clk in func and test_clk in shift.
core_clk is forwarded on core_clk_out for the logic beside the tile.

2.2 Modes
---------

There are two modes. In func, test_mode and scan_en are 0. In shift both are 1, the
clock mux of every domain selects test_clk, and every chain shifts at 100 MHz with the
PLL bypassed. The unit has four chains and the top eight. Top chain i runs from
scan_in[i] through about 2,150 of the top's own flops and then through the four chains
of the unit with the same index to scan_out[i]. All flops shift on test_clk, so no lockup latch is needed.
The eight flops of the reset synchronizers have an asynchronous reset and no scan
twin, and stay off the chains. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, and hold at SS and FF with 8 ps. Power and IR drop use the typical
corner.

2.3 Resets
----------

rst_n resets the core domain alone. apb_rst_n resets the APB domain and the reference
domain, which holds the PLL settings, so a core reset never disturbs the clock. Each
reset is asserted asynchronously and released through a two-stage synchronizer of its
own domain. ASAP7 scan flops have no asynchronous reset, so every other flop takes a
synchronous reset from its domain's synchronizer. The core reset is also held while the
PLL is unlocked.

3 Clock Tree
============

The PLL output passes the test bypass mux and runs with a non-default rule north on M7
in the west column and east on M6 in the strip to the centre of the strip. A balanced
tree feeds the eight unit clock pins, each at the middle of the unit's strip edge, and
the leaf clusters of the top. Top leaves are delayed to match the unit's internal
latency, which its timing model states. Port budgets count from the mean clock arrival
at the port registers, so port flops sit near that mean. Table 3 splits the clock
targets between the levels.

The trunk is built before the tree: five buffers run from the bypass mux along the
middle of the strip to its centre, and they and their nets are held, with the nets on
M6 and M7, while the tree builder works below them. The forwarded clock core_clk_out
leaves the net while the tree is built and is then fed from the nearby tree net whose
timed arrival comes nearest the register mean, with slack left on its falling-edge
check.

In shift mode test_clk passes all three bypass muxes. The APB and reference domains
have short trees, so test_clk reaches their test inputs through a chain of buffers
that brings their registers to the core's arrival, and hold is then repaired under
the shift constraints. The chain carries no functional clock.

.. list-table:: Table 3. Clock targets by level
   :header-rows: 1

   * - Figure
     - Target
     - Top
     - Unit
     - Margin
   * - Insertion delay, PLL pin to any flop or SRAM
     - 600 ps
     - 350 ps to unit pins
     - 200 ps
     - 50 ps
   * - Skew across both levels
     - 100 ps
     - 25 ps at unit pins, 35 ps top leaves against unit sinks
     - 40 ps
     -

4 Floorplan
===========

The die is a rectangle of 2:1, 553.4 x 276.5 um. The units stand in two rows of four
with the top's strip between them; the south row is mirrored about the x axis so
that every unit's port edge faces the strip. A west column about 60 um wide holds the
PLL at the southwest corner inside its 10 um keep-out, then above it the clock and reset
control, the reference-domain registers, the ingress path and the ring-buffer writer,
and at its north end the scheduler, the descriptor loader and the APB registers. The
egress reader sits at the east end of the strip beside the egress pins. The crossbar is
built as one slice per unit in the strip, in front of that unit's ports, with its buses
on M6 and M7 over the units. Channels between units are at most 12 um and hold only
repeaters.

The plan's strip was 20 um high. The top's own logic needs more room than that, and
the strip is 65.9 um high, the height that makes the die 2:1 with units of
110.8 x 104.2 um, a west column of 60 um and channels of 12 um (run P2). The crossbar
slices are placed by the placer in the strip rather than fenced in front of each unit,
because every master's ready depends on all eight bank arbiters in one cycle (run P1).

Each unit is laid out at 54% utilization with its ports and clock pin on the strip
edge. The SRAMs stand along the far edge in R0 and MY, as two pairs whose pin edges face
each other across a routing channel, and the coefficient SRAM beside them. The sizes are
derived in the floorplan note, Baseband Accelerator Tile: Floorplan.

5 Power
=======

The supplies are VDD, VSS and VDD_PLL. A unit has M1 rails and M2 to M5 straps, and its
supply pins are its M5 straps. The top has a mesh on M8 and M9 fed from a bump array on
M9, with via stacks through M6 and M7 to the units' straps and the top's own rails.
VDD_PLL comes from two dedicated bumps above the PLL over local M8 and M9 straps to the
PLL's pins on M8. The PLL draws 4 mW. Static IR drop is 2% per rail, shared as 0.5% in
the unit and 1.5% at the top, with 3 mW for every active SRAM.

6 Budgets
=========

Table 4 collects the budgets that the layout must meet.

.. list-table:: Table 4. Budgets
   :header-rows: 1

   * - Item
     - Budget
   * - Setup slack at SS with scan, clock gates, 5% OCV and 30 ps uncertainty
     - at least 0 in both levels and flat
   * - Hold slack at SS and FF with 8 ps uncertainty
     - at least 0 in both levels and flat
   * - Unit boundary
     - ports registered on both sides; crossbar wire and arbitration in the top's cycle
   * - Read latency, farthest bank, no contention
     - at most 10 cycles (built: 8)
   * - SRAM stages
     - 1.4 times the typical view: 305 ps clock to output, 70 ps setup
   * - Completion match
     - one completion per cycle, all 32 entries, in one cycle
   * - SLVT share of cells
     - at most 28% (LVT base)
   * - Cells, planned after trial synthesis
     - 13,000 a unit and 56,000 at the top (sign-off settings 26,000 and 112,000)
   * - Unit utilization, channels, outline
     - 54%, 12 um, about 2:1
   * - Die area
     - at most 12,000 um2 a unit and 158,000 um2 for the tile
   * - Layers
     - unit M1 to M5, top M1 to M7, M8 and M9 for power
   * - Clock insertion and skew
     - 600 ps and 100 ps from the PLL output to every flop and SRAM
   * - Port delays
     - ingress 360 ps, egress 400 ps, descriptor 510 ps, APB 5 ns
   * - PLL
     - settings 150 ps setup and 50 ps hold on ref_clk, reference transition 25 ps
   * - IR drop
     - 2% per rail, 0.5% unit and 1.5% top
   * - MAC throughput with ingress at full rate
     - at least 98% of two complex MACs per cycle per unit

7 Verification
==============

The specification and a SystemVerilog reference model came before the RTL. The
scheduler's firing rule, generations, reference counts and buffer reuse were
model-checked in Murphi before the scheduler's RTL was written, in a message model and
a cycle-by-cycle model of the match and dispatch pipeline (make model). What they found
is in the host rules of the interface document. The self-checking testbench was
written from the specification alone, apart from the RTL. It runs in Verilator
through the sign-off command in twelve runs. Table 5 lists them.

.. list-table:: Table 5. Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - test=workload
     - sixteen antennas at full rate, all units running mac back to back, the
       register map read while they run; prints FIGURE mac_rate_pct; gives the
       activity for power
   * - test=kernels
     - mac, combine, coef_load and egress results against the model, with rounding and
       saturation corners and back-to-back tasks with held writes
   * - test=reuse
     - buffer reuse chains and a backlog on one unit (R1, P3)
   * - test=coef_order
     - coefficient loads behind waiting tasks and during full-rate ingress (R6, P2)
   * - test=generations
     - consumers queued for later fills and generation wrap (R2, P3)
   * - test=overflow
     - slow consumer, whole-segment drops, enables changed in traffic (R3, P4)
   * - test=bank_conflict
     - stride-4 reads against full-rate ingress into one bank, ring writes held behind
       reads of their SRAM until the segment completes, eight units writing one
       bank under round-robin, and seven units taking turns in the gaps of a bank's
       ring writes (R4, R5, P5)
   * - test=completion_race
     - insertion while an input waits in the completion queue (R9)
   * - test=bad_desc
     - every malformed descriptor and its reason, and register writes with every
       reserved bit set (R8)
   * - test=random
     - random descriptor streams against the model
   * - test=core_reset
     - register accesses cut by core resets of 1 to 20 cycles or begun just after
       one, accesses whose setup phase starts at the second to fourth apb_clk
       rise after a core reset and is cut by a second one of 1 to 8 cycles,
       PLL_STATUS reads and core register accesses set up at the fifth apb_clk rise
       after core resets of 1 to 8 and 300 cycles, with an access on the bus, after
       two close resets and over 40 phases, then rst_n alone in traffic, with an
       access in the first cycle after it (R7)
   * - test=apb_reset
     - accesses begun in the first cycle after apb_rst_n and cut in their setup
       phase by core resets of 1 to 8 cycles, apb_rst_n alone, with changed PLL
       settings and relock, then both resets together, released in either order
       (R7)

Reserved register bits are checked in every run. Each APB read that ends without
apb_pslverr is compared with the fields of its register in the interface specification,
section 8.1, whatever else the read is for, and a reserved bit that reads 1 fails the
run. Every run also reads the whole map once after bring-up, arrays included, and the
workload does so while its units run instead, so that its activity for power stays
that of the workload. A fault that a run must catch is kept as a patch in
tests/cases/bench_faults, and CI applies each to a copy of the RTL and requires the
named run to fail with the named line (make check-bench-faults).

The unit is tested where it stands. The project's own scripts cover what the sign-off
command does not measure: the floorplan and scan check (utilization, channels,
outline, pin edges, keep-out, layers, macro orientation, chains), the SLVT share, the
scan shift simulation through every chain, the four-state reset check, and flat
timing with clock insertion and skew across both levels (make flat-timing). Each is
seen to fail on a case in tests/cases.

8 RTL Freeze
============

The RTL of both levels is frozen at commit d2624e6, the last commit that changed a
file under rtl/. Both levels were laid out to GDS from it. A later change to the RTL
needs a reason from a sign-off report, a failing test or a review case, named in its
commit.

The planned sizes were corrected at the freeze from the trial syntheses, and the
outline joined the limits. The first estimate of 26,000 cells a unit and 18,000 at the
top came before the RTL. A unit with the two planned MAC lanes synthesized to 13,151
cells in run S1, and synthesis settings alone moved that count by about half, so the
unit is planned at 13,000 cells. The top synthesized to 76,106 cells in run S1, 58,176
logic cells in run S3 and 56,274 in run S4. About 12,000 of its flops hold storage that
the specification requires (the task table, the buffer records, the registered crossbar
ports, the ring queues and the egress buffer), so the top is planned at 56,000 cells.
The sign-off setting of each level is twice its planned size.

The die-area goals follow from the floorplan. A unit at 54% utilization needs
(2,705 um2 of cells + five SRAMs of 16.72 x 42 um) / 0.54 = 11,512 um2 of core, or
about 11,990 um2 with the core margin, so its goal is 12,000 um2. The tile holds eight
such units (about 112.9 x 106.2 um each) with 12 um channels, the 60 um PLL column and
the strip, at 2:1, which gives about 561.8 x 280.9 um and a goal of 158,000 um2.

One change has been made since the freeze, at commit 81a1148. Run V2's gate-level runs
of the synthesized top from random start 3 stopped at time 0 on an assertion of the
unit's address generator, which judged a state that had never been reset. Every
assertion now waits for its block's first reset, through a flag with a start value
that only assertions read. The change touches assertion code alone, and synthesis
gives byte-identical netlists at both levels before and after it.

A second change, at commit b90e9e2, mends the APB bridge and the core end of its
register handshake. Its reason is the failing cases of runs test=core_reset and
test=apb_reset (commit 32c51f3): a core register access cut by a short core reset was
carried out after it, and a core reset released inside an APB reset left
RESET_STATUS.CORE clear. It changes the top level alone, so the unit's netlist and
layout are unchanged, and the top was laid out again (layout T9).

A third change, at commit 87e2a83, replaces the level by which the bridge told the core
end of the handshake that it had seen a core reset with a four-phase handshake of its
own. Its reason is the failing cases of runs test=apb_reset and test=core_reset
(commit b840bb8): a write cut in its setup phase by a short core reset was carried out
after it when the APB domain had just left its own reset, or had just seen an earlier
core reset end. It changes the top level alone, and the top was laid out again
(layout T10).

A fourth change, at commit fc57859, removes that handshake. The core end now waits on
the bridge's own synchronized view of the core reset, low then high after its reset.
Its reason is the figure of the interface specification, section 8.2: with a core
register access in flight at a short core reset, the bridge acknowledged one APB cycle
late, so the APB domain saw the end of the reset at the sixth apb_clk rise, and a second
core reset as the first handshake returned to zero was seen late too. It changes the top
level alone, and the top was laid out again (layout T11).
