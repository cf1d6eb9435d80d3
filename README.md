# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Routed top level](runs/bba_tile_small.png)

Release 1.3 (commit 6ad2dd1, run W6) is **signed off** at both levels. It mends the end
of a core reset on the APB side (commit fc57859): the APB domain now sees it within the
five APB cycles of the interface specification, section 8.2, whatever the bus was doing
when the reset began and also after two short core resets close together, so a
PLL_STATUS read or a core register access set up at the fifth apb_clk rise after the
core domain leaves reset reads CORE_RESET = 0 or is carried out (the trials of run B6,
which fail on release 1.2). A core register access cut by a core reset still ends with
apb_pslverr = 1 and is never carried out. The testbench checks that the reserved bits of
every register read are 0, and CI requires it to catch a recorded fault that sets one
(run B7). In run W6 a fresh clone at commit 1fe9636 built both levels to GDS into an
empty build folder and passed every own check. Commit 6ad2dd1 changes no input of a
layout stage, and make signoff at 6ad2dd1 in that clone then ended in SIGNOFF PASS for the streaming unit (run U13, 29 checks) and the top level (run V13, 30 checks).
The top's layout is T11 and the unit's that of release 1.0. The picture is of layout
T11. Every figure below comes from a run in [runs/](runs/runs.rst) at the commit named.

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, stream_unit | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks, both modes | U13 | 6ad2dd1 |
| Sign-off, bba_tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, both modes, on the record renewed by run R4 | V13 | 6ad2dd1 |
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, SS/TT/FF, both modes) | U13 | 6ad2dd1 |
| Clock, bba_tile, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +35.5 ps, hold +11.6 ps (sign-off, SS/TT/FF, both modes; the units by their views) | V13 | 6ad2dd1 |
| Flat timing across both levels, extracted | setup and hold met, SS and FF, both modes | setup +22.2 ps; hold +20.8 ps (SS), +7.1 ps (FF); shift hold +20.8 ps (SS), +7.1 ps (FF) (make flat-timing) | W6 | 6ad2dd1 |
| Clock insertion, PLL pin to any flop or SRAM | at most 600 ps | 475.8 ps (SS), 293.3 ps (FF) | W6 | 6ad2dd1 |
| Clock skew across both levels | at most 100 ps | 49.1 ps (SS), 28.1 ps (FF) at flops and SRAMs | W6 | 6ad2dd1 |
| Spread at the unit clock pins | 25 ps | 13.2 ps (SS), 10.1 ps (FF) | W6 | 6ad2dd1 |
| Unit port budgets in the flat run | 200 ps in, 150 ps out | every group within its budget: inputs keep 12.5 ps or more and outputs 13.5 ps or more at SS, scan outputs 6.4 ps in shift mode (Integration, section 4) | W6 | 6ad2dd1 |
| Forwarded clock core_clk_out | offset stated for integration | -42.5 ps (SS) and -29.7 ps (FF) from the register mean, 66.4 ps slack on its check at SS (make forwarded-clock) | W6 | 6ad2dd1 |
| Core-clock ports against core_clk_out | stated for integration | ingress, egress and descriptor groups meet their 360, 400 and 510 ps budgets with at least 39.8, 59.4 and 40.5 ps to spare at SS (make port-timing, Integration, section 2) | PT6 | 14136d0 |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | U13, V13 | 6ad2dd1 |
| Testbench | every run passes | 12 of 12 runs pass, each checking that the reserved bits of every register read are 0 (all 12 fail on the recorded TABLE_STATUS fault, run B7), with the 292 trials at the fifth apb_clk rise after a core reset (run B6; 90 of them fail on release 1.2) and cases A and B (run B5; they fail on release 1.1); gate-level runs 24 of 24 | V13, B7, B6 | 6ad2dd1, fc57859 |
| Coverage, lines and branches | 90% | 99.5% of lines, 98.6% of branches (tile); 99.1% and 98.2% (unit) | V13, U13 | 6ad2dd1 |
| Mutants, stream_unit draw | 85% and 70% | 27 of 30, 20 of 20; survivors C, D and E proved equivalent, E in two parts whose whole-miter proof stays undecided (make check-survivors) | U13, M2 | 6ad2dd1, 103e5c2 |
| Mutants, bba_tile draw | 85% and 70% | 29 of 30, 20 of 20; survivor A caught by test=bank_conflict and its rule proved on the picker; survivor B bounded (make check-survivors) | V13, M2 | 6ad2dd1, 103e5c2 |
| Cells, stream_unit | 13,000 planned (setting 26,000, bar 39,000) | 13,031 logic cells (buffers and ties aside) | U13 | 6ad2dd1 |
| Cells, bba_tile own | 56,000 planned (setting 112,000, bar 168,000) | 56,277 logic cells (buffers and ties aside) | V13 | 6ad2dd1 |
| Routed cells, whole tile | about 226,000 (first estimate) | 216,212: 8 x 15,804 in the units and 89,780 at the top (flow summaries, fill and taps aside) | W6 | 6ad2dd1 |
| Die area, stream_unit | at most 12,000 um2 (goal) | 11,548 um2, 110.8 x 104.2 um | U13 | 6ad2dd1 |
| Die area, bba_tile | at most 158,000 um2 (goal) | 153,002 um2 | V13 | 6ad2dd1 |
| SLVT share | at most 28% | unit 10.5% of 15,804 routed cells, top 6.5% of 89,780 (flow summaries, fill aside); make check-vt: 8.9% of the placed unit | W6 | 6ad2dd1 |
| Unit utilization | 54% | 55.0% of the core at placement (make check-floorplan-stream_unit) | W6 | 6ad2dd1 |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | W6 | 6ad2dd1 |
| Channels between units | at most 12 um | 11.976 um (make check-floorplan-bba_tile) | W6 | 6ad2dd1 |
| PLL keep-out, blockage and routing | 10 um keep-out, no signal routing over the PLL below M8 | no cell within 10 um; blockages on M1-M7 but a 0.5 um pin strip; 0 signal wires or vias on M1-M7 over the PLL beyond that strip, of 2,095,374 (make check-pll-routing) | W6 | 6ad2dd1 |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | V13 | 6ad2dd1 |
| IR drop, unit | 0.5% | VDD 0.224%, VSS 0.229% | U13 | 6ad2dd1 |
| IR drop, top, fed at the bumps | 1.5% | VDD 1.28% (8.9 mV), VSS 1.12% (7.9 mV), VDD_PLL 0.23%, each unit counted with its own run's power | V13 | 6ad2dd1 |
| DRC, LVS and routing, unit | clean | clean, 0 router markers; three further draws of 36 windows (seeds 1 to 3) pass, 0 judged markers; the four draws cover 74 of 132 windows (the same layout since release 1.0) | U13, D1, D3 | 6ad2dd1, f552863, 7e452ef |
| DRC, LVS and routing, top | clean | clean, 0 router markers; the default draw and two further draws of 314 windows (seeds 1 and 2) pass with 0 judged markers and cover 517 of 1,568 windows of layout T11 | V13, D8 | 6ad2dd1, 14136d0 |
| Scan shift through every chain | passes | 8 top chains, each through its unit's 4 chains, and the unit's 4 chains alone (make check-scan-shift) | W6 | 6ad2dd1 |
| No control output unknown after reset | passes | passes (make check-reset-x) | W6 | 6ad2dd1 |

## Use

The project needs the machine's sign-off command `signoff`, which is its sign-off, the
tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), OpenROAD's `sta`, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. The test command, which CI runs, is:

    make -j3 --output-sync=target ci THREADS=4

It runs the sign-off command's lock, design, bench, coverage and mutant checks of the
tile and the coverage check of the unit, synthesizes both levels, places the streaming
unit, proves its placed netlist equal to the RTL, runs the early sign-off of both
levels, checks the floorplan and scan targets, and shows the bump generator, the flat
timing script, the port timing script and the hand-off manifest failing on their bad
cases, and the bench failing on each recorded RTL fault in tests/cases/bench_faults.
Make runs three targets at a time, so that the sign-off command's checks run beside
synthesis and placement, and the layout steps take four threads each. A fresh clone ran
.ci/run with an empty HOME in 15 minutes 7 seconds at commit 6ad2dd1, beside run W6's
own checks and the streaming unit's sign-off run U13 (run record
runs/w6_reserved_bits.rst, section 4). A full make signoff from a clean checkout took 2
hours 17 minutes with THREADS=8 up to the top's record check (run W5); the hand-off
views took 27 s more. Other targets:

| Target | What it does |
|---|---|
| `make test` | testbench runs, coverage of both levels and mutants through the sign-off command |
| `make final-bba_tile` | the unit to GDS and its views, then the top to GDS |
| `make handoff-stream_unit` | the unit's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) with the PLL's, under build/handoff, each folder with a manifest of checksums and sizes |
| `make handoff-bba_tile` | the tile's hand-off views, the same set, with the unit's and the PLL's |
| `make forwarded-clock` | the offset of core_clk_out from the register mean at SS and FF, for integration |
| `make port-timing` | each core-clock port group against core_clk_out at SS and FF, for integration |
| `make flat-timing` | flat timing, the clock tree and the unit port budgets across both levels (its failing cases first) |
| `make check-bench-faults` | each recorded RTL fault applied to a copy of the RTL, where the named bench run must fail with the named line |
| `make check-survivors` | formal proofs for the surviving mutants (and `check-survivors-case`, `check-survivors-open`) |
| `make model` | model checks of the scheduler protocol (needs the Debian package rumur) |
| `make signoff` | every level to GDS, the own checks on the final layouts, the whole sign-off at the release bars one level at a time, and the hand-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the unit, the top level |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| formal/ | Murphi models of the scheduler protocol, proofs for the surviving mutants |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, clock trunks, placement, routing and the ECO stage, by level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| views/pll/ | LEF, Liberty and model of the PLL |
| signoff/ | sign-off configurations, locked limits, bump feed points, open items |
| doc/ | plan, interface, floorplan, constraints, review, integration notes, release notes |
| scripts/ | the project's own checks, the bump feed points and the layout picture |
| runs/ | run table, run records and pictures |

## Closed and open

The RTL is frozen at commit d2624e6 (Plan, section 8). Four changes have been made since.
Commit 81a1148 touches assertions alone and leaves both synthesized netlists
byte-identical; its reason is run V2's gate-level failure. Commit b90e9e2 mends the APB
bridge and the core end of its register handshake; its reason is the failing reset
cases of commit 32c51f3 (run B3), and the top was laid out again (layout T9). Commit
87e2a83 replaces the level by which the bridge told the core port that it had seen a
core reset with a four-phase reset handshake; its reason is the failing cases of commit
b840bb8, and the top was laid out again (layout T10). Commit fc57859 removes that
handshake, so that the core port waits on the bridge's own view of the core reset; its
reason is the figure of the interface specification, section 8.2, which the trials of
run B6 show release 1.2 missing, and the top was laid out again (layout T11). The hold
ECO stage of the top's flow (flow/bba_tile/eco.tcl) is part of the flow and ran on T11
as on T10; no earlier ECO or metal change is left outside it.

Closed: the specification, interface and review table, the scheduler protocol models,
the RTL of both levels, the testbench with its twelve runs and its reserved-bit check,
constraints by mode, both levels' layouts, the whole sign-off of both levels at the
release bars of release 1.3 (runs U13 and V13 of run W6 at 6ad2dd1, SIGNOFF PASS each),
flat timing across both levels with every unit port budget met, clock insertion and skew
across both levels, the forwarded clock's offset and the core-clock port timing for
integration, scan shift through every chain, the four-state reset check, the floorplan
checks with the PLL's routing, the hand-off views of both levels with their manifests,
the further DRC draws (runs D1 and D3 of the unit, run D8 of the top's layout T11),
formal proofs for all five surviving mutants (run M2), survivor E in two parts, a
testbench case that catches survivor A (run B2), a recorded RTL fault that the bench
must catch in CI (make check-bench-faults, run B7), and coverage in CI on every landing
(commit f65babb). signoff/pending is empty.

Open: what integration must still supply or confirm, and the weaknesses below, are in
the release notes. make check-survivors-open still fails: the proof of survivor E on
the whole miter, which the two-part proof decides, and the proof of the write master
stage of E's second environment rule end undecided at their time-outs and stay in as
listed misses.

Weaknesses, each also in the release notes: survivor E of the unit's mutant draw (a
coefficient modulo field of zero) is proved equivalent in two parts under two
environment rules; the first (task words go to free slots) is proved on the scheduler
and the unit's task queue, the second (acknowledges within outputs issued) in parts
along the write path but for the write master stage, whose proof is undecided, and the
parts are joined by argument (run M3); the proof on the whole miter still ends undecided
at its time-out (make check-survivors-open fails on both); survivors C and D are proved
equivalent only where their outputs are sampled and from a zero power-up state, and B's
bound holds for one unit behind its own slice; the sign-off command's register pairing
is no full proof at either level (1,197 of 25,748 compare points at the top and 396 of
11,375 in the unit rest on 20,000 random cycles, runs V13 and U13); the DRC deck ran on
drawn windows only: four draws of the unit cover 74 of its 132 windows and three draws of
the top's layout T11 cover 517 of its 1,568 (runs V13 and D8), each with no judged
marker, and the other windows are judged by no run; the tile's Liberty views carry no
arcs for the ports on the PLL-generated core clock, for which make port-timing gives
integration the figures; flat timing uses one extraction corner for SS and FF, as the
flow's reports do; the bump array (20 um for each rail, pads taken as 8 um) is the
project's assumption and must be confirmed by the package; the drop analysis feeds each
unit strap at its ends and middle, so the top's figure depends on that model of the
units; the SRAM has a typical view only and the PLL's views are written from the
specification; the assertions' reset flag relies on the simulator keeping declared start
values; the cut-access and restart cases start their pulses on core clock falls only, without sweeping
the phase between the core and APB clocks, and allow either outcome for a reset that
begins after the first access cycle (they then check only that the write is not seen
after the reset) and for an access that starts after rst_n rose but before the APB
domain has seen it; the accesses that start just after a short reset use nine of the
twenty widths; the bridge's wait in its core start state for an earlier acknowledge to
fall is uncovered (runs B4 and V12); the trials of commit b840bb8 step the second pulse through
the setup phase in 1 ns steps with widths of 1 to 8 core cycles and do not control the
clock phase, case A uses one APB reset width, the accesses that start at the second and
third apb_clk rise after the 40-cycle reset are refused before the second pulse reaches
the bridge, so that only those from the fourth rise reach the core port's refusal, and
a read carried out behind an error could not be seen, since the register read has no
side effect; the trials at the fifth rise after a core reset (run B6) sweep the clock
phase only for one-cycle pulses and two bus states, give the idle bus two random offsets
a width, leave the 300-cycle reset out of the bus states, and can read only reset values
at the fifth rise; the core port leaves its refusal a few core cycles after the bridge
sees the end of a core reset, ahead of any new request for the clocks of the
specification, and a much slower core clock would only end such a request with an
error; the reserved-bit check takes the counters and ID as full 32-bit fields, reads
the whole map in every run but the workload just after bring-up, where most fields hold
reset values, checks the read of a refused access for 0 only where the caller does,
never writes the read-only registers or the counters with reserved bits set, and uses
no unaligned address (run B7); with the reserved-bit check the bench no longer reaches
the bridge's wait in its reference start state for an earlier PLL_CTRL acknowledge to
fall, which the bench of commit 1fe9636 reached (runs B7 and V13).
