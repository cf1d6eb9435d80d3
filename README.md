# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Routed top level](runs/bba_tile_small.png)

The design is **signed off** at both levels, and this is release 1.0, commit b2d4e8d. One make signoff from a clean checkout at that commit, into an empty
build folder (run W2, 4 hours 24 minutes), rebuilt both levels to GDS at full size
(layout T8 again: DEF, netlist and SPEF byte for byte), passed every own check on the final layouts (flat
timing across both levels, scan shift through every chain, the four-state reset
check, the floorplan and PLL routing checks, the Vt share and the forwarded clock),
and then ran the sign-off command whole at the release bars, one level at a time: the
streaming unit ended in SIGNOFF PASS with 29 checks passed (run U7) and the top level
in SIGNOFF PASS with 30 checks passed (run V7), in both modes, and the hand-off views
of both levels were built with their manifests. signoff/pending is empty. The picture
is of layout T8, which run W2 rebuilt unchanged. Every figure below comes from a run in
[runs/](runs/runs.rst) at the commit named; commits after b2d4e8d add the two-part
proof of survivor E and the proofs of its environment rules (runs M2 and M3), the
records of the further DRC draws (runs D2 and D3), the script that counts DRC windows,
run records and documents, and change no RTL, constraint, layout script or sign-off
configuration. Commit 7e452ef adds a testbench case that catches
survivor A of the tile's mutant draw; every check that runs the testbench passed again
at that commit at both levels (run B2). At commit 4c8289e, in the build folder of the
same layouts, both levels passed the whole sign-off again at the release bars (runs
U8 and V8, SIGNOFF PASS with 29 and 30 checks, the figures of U7 and V7, the tile's
mutants 29 of 30).

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, stream_unit | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks, both modes | U7, U8 | b2d4e8d, 4c8289e |
| Sign-off, bba_tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, both modes, after the unit's own run | V7, V8 | b2d4e8d, 4c8289e |
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, SS/TT/FF, both modes) | U7 | b2d4e8d |
| Clock, bba_tile, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +36.8 ps, hold +12.5 ps (sign-off, SS/TT/FF, both modes; the units by their views) | V7 | b2d4e8d |
| Flat timing across both levels, extracted | setup and hold met, SS and FF, both modes | setup +22.2 ps; hold +20.8 ps (SS), +7.1 ps (FF); shift hold +20.8 ps (SS), +7.1 ps (FF) (make flat-timing) | W2, F9 | b2d4e8d, 54b9f45 |
| Clock insertion, PLL pin to any flop or SRAM | at most 600 ps | 494.8 ps (SS), 308.6 ps (FF) | W2, F9 | b2d4e8d, 54b9f45 |
| Clock skew across both levels | at most 100 ps | 54.5 ps (SS), 32.3 ps (FF) at flops and SRAMs | W2, F9 | b2d4e8d, 54b9f45 |
| Spread at the unit clock pins | 25 ps | 9.4 ps (SS), 7.9 ps (FF) | W2, F9 | b2d4e8d, 54b9f45 |
| Unit port budgets in the flat run | 200 ps in, 150 ps out | inputs keep 12.0 ps or more at SS; the request and bank read outputs overrun by up to 3.1 ps, and the scan outputs by 7.5 ps in shift mode, at SS; flat timing still passes (Integration, section 4) | F9 | 54b9f45 |
| Forwarded clock core_clk_out | offset stated for integration | -29.4 ps (SS) and -20.6 ps (FF) from the register mean, 29.1 ps slack on its check at SS (make forwarded-clock) | W1, W2 | f552863, b2d4e8d |
| Core-clock ports against core_clk_out | stated for integration | ingress, egress and descriptor groups meet their 360, 400 and 510 ps budgets with at least 61.7, 92.5 and 64.4 ps to spare at SS (make port-timing, Integration, section 2) | PT1 | fda4205 |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | U7, V7 | b2d4e8d |
| Testbench | every run passes | 12 of 12 runs pass; gate-level runs 24 of 24 | V7, B2 | b2d4e8d, 7e452ef |
| Coverage, lines and branches | 90% | 98.6% of lines, 98.0% of branches (tile); 99.1% and 98.2% (unit) | V7, U7 | b2d4e8d |
| Mutants, stream_unit draw | 85% and 70% | 27 of 30, 20 of 20; survivors C, D and E proved equivalent, E in two parts whose whole-miter proof stays undecided (make check-survivors) | U7, M2 | b2d4e8d, 103e5c2 |
| Mutants, bba_tile draw | 85% and 70% | 29 of 30, 20 of 20 (28 of 30 in V7); survivor A caught by test=bank_conflict since 7e452ef and its rule proved on the picker; survivor B bounded (make check-survivors) | V8, B2, M2 | 4c8289e, 7e452ef, 103e5c2 |
| Cells, stream_unit | 13,000 planned (setting 26,000, bar 39,000) | 13,036 logic cells | U7 | b2d4e8d |
| Cells, bba_tile own | 56,000 planned (setting 112,000, bar 168,000) | 56,281 logic cells | V7 | b2d4e8d |
| Routed cells, whole tile | about 226,000 (first estimate) | 216,589: 8 x 15,804 in the units and 90,157 at the top (flow summaries, fill and taps aside) | W1, W2 | f552863, b2d4e8d |
| Die area, stream_unit | at most 12,000 um2 (goal) | 11,548 um2, 110.8 x 104.2 um | U7 | b2d4e8d |
| Die area, bba_tile | at most 158,000 um2 (goal) | 153,002 um2 | V7 | b2d4e8d |
| SLVT share | at most 28% | unit 10.5% of 15,804 routed cells, top 7.7% of 90,157 (flow summaries, fill aside); make check-vt: 8.9% of the placed unit | W1, W2 | f552863, b2d4e8d |
| Unit utilization | 54% | 55.0% of the core at placement (make check-floorplan-stream_unit) | W1, W2 | f552863, b2d4e8d |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | W1, W2 | f552863, b2d4e8d |
| Channels between units | at most 12 um | 11.976 um (make check-floorplan-bba_tile) | W1, W2 | f552863, b2d4e8d |
| PLL keep-out, blockage and routing | 10 um keep-out, no signal routing over the PLL below M8 | no cell within 10 um; blockages on M1-M7 but a 0.5 um pin strip; 0 signal wires or vias on M1-M7 over the PLL beyond that strip, of 2,071,118 (make check-pll-routing) | W1, W2 | f552863, b2d4e8d |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | V7 | b2d4e8d |
| IR drop, unit | 0.5% | VDD 0.224%, VSS 0.229% | U7 | b2d4e8d |
| IR drop, top, fed at the bumps | 1.5% | VDD 1.28% (8.9 mV), VSS 1.12% (7.9 mV), VDD_PLL 0.23%, each unit counted with its own run's power | V7 | b2d4e8d |
| DRC, LVS and routing, unit | clean | clean, 0 router markers; three further draws of 36 windows (seeds 1 to 3) pass, 0 judged markers; the four draws cover 74 of 132 windows | U7, D1, D3 | b2d4e8d, f552863, 7e452ef |
| DRC, LVS and routing, top | clean | DRC, LVS and routing pass; three further draws of 314 windows (seeds 1 to 3) pass, 0 judged markers; the four draws cover 570 of 1,568 windows | V7, D1, D2, D3 | b2d4e8d, f552863, 388eaec |
| Scan shift through every chain | passes | 4 unit chains and 8 top chains pass (make check-scan-shift) | W1, W2 | f552863, b2d4e8d |
| No control output unknown after reset | passes | passes (make check-reset-x) | W1, W2 | f552863, b2d4e8d |

## Use

The project needs the machine's sign-off command `signoff`, which is its sign-off, the
tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), OpenROAD's `sta`, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of the
tile and the coverage check of the unit, synthesizes both
levels, places the streaming unit, proves its placed netlist equal to the RTL, runs the
early sign-off of both levels, checks the floorplan and scan targets, and shows the
bump generator, the flat timing script, the port timing script and the hand-off
manifest failing on their bad cases. Other targets:

| Target | What it does |
|---|---|
| `make test` | testbench runs, coverage of both levels and mutants through the sign-off command |
| `make final-bba_tile` | the unit to GDS and its views, then the top to GDS |
| `make handoff-stream_unit` | the unit's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) with the PLL's, under build/handoff, each folder with a manifest of checksums and sizes |
| `make handoff-bba_tile` | the tile's hand-off views, the same set, with the unit's and the PLL's |
| `make forwarded-clock` | the offset of core_clk_out from the register mean at SS and FF, for integration |
| `make port-timing` | each core-clock port group against core_clk_out at SS and FF, for integration |
| `make flat-timing` | flat timing, the clock tree and the unit port budgets across both levels (its failing cases first) |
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

The RTL is frozen at commit d2624e6 (Plan, section 8). One change since, at commit
81a1148, touches assertions alone and leaves both synthesized netlists byte-identical;
its reason is run V2's gate-level failure.

Closed: the specification, interface and review table, the scheduler protocol models,
the RTL of both levels, the testbench with its twelve runs, constraints by mode, both
levels' layouts, the whole sign-off of both levels at the release bars from one clean
build (runs U7 and V7 of run W2 at b2d4e8d, SIGNOFF PASS each), flat timing across both
levels with the unit port budgets, clock insertion and skew across both levels, the
forwarded clock's offset and the core-clock port timing for integration, scan shift
through every chain, the four-state reset check, the floorplan checks with the PLL's
routing, the hand-off views of both levels with their manifests, the three further DRC
draws at each level (runs D1 to D3), formal proofs for all five surviving mutants
(run M2), survivor E in two parts, and a testbench case that catches survivor A (run
B2 at 7e452ef). signoff/pending is empty.

Open: nothing that the sign-off command judges. No make signoff from a clean checkout
has run after b2d4e8d; the commits since change the testbench, proofs, scripts and
documents, and runs U8 and V8 at 4c8289e passed the whole sign-off in the existing
build folder. What integration must
still supply or confirm, and the weaknesses below, are in the release notes. make check-survivors-open
still fails: the proof of survivor E on the whole miter, which the two-part proof
decides, and the proof of the write master stage of E's second environment rule end
undecided at their time-outs and stay in as listed misses.

Weaknesses, each also in the release notes: survivor E of the unit's mutant draw (a
coefficient modulo field of zero) is proved equivalent in two parts under two
environment rules; the first (task words go to free slots) is proved on the scheduler
and the unit's task queue, the second (acknowledges within outputs issued) in parts
along the write path but for the write master stage, whose proof is undecided, and the
parts are joined by argument (run M3); the proof on the whole miter still ends
undecided at its time-out (make check-survivors-open fails on both); survivors C and D are proved equivalent only where their outputs are sampled and from
a zero power-up state, and B's bound holds for one unit behind its own slice; the
sign-off command's register pairing is no full proof at either level (3,021 of 25,742
compare points at the top and 396 of 11,375 in the unit rest on 20,000 random cycles,
runs V7 and U7); the DRC deck ran on drawn windows only: four draws of the unit cover
74 of its 132 windows and four draws of the top 570 of its 1,568 (runs D1 to D3),
each with no judged marker, and the other windows are judged by no run; the unit's output port groups use up to 3.1 ps (functional) and 7.5 ps (scan)
over their 150 ps in the flat run, since the top's wires load them more than the
unit's 4 fF; the tile's Liberty views carry no arcs for the ports on the PLL-generated
core clock, for which make port-timing gives integration the figures; flat timing uses
one extraction corner for SS and FF, as the flow's reports do; the bump array (20 um
for each rail, pads taken as 8 um) is the project's assumption and must be confirmed
by the package; the drop analysis feeds each unit strap at its ends and middle, so the
top's figure depends on that model of the units; the SRAM has a typical view only and
the PLL's views are written from the specification; the assertions' reset flag relies
on the simulator keeping declared start values.
