# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Routed top level](runs/bba_tile_small.png)

The design is **not signed off**: one sign-off item stays open. Both levels are laid
out to GDS at full size. The streaming unit is signed off (SIGNOFF PASS, run U5). The
top level's third whole sign-off run (V4, on layout T8) ended in SIGNOFF OPEN with 28
checks passed: timing, clocks, DRC, LVS, routing, IR drop, crossings, gate-level runs,
equivalence and register pairing pass, and the size check alone stays open (56,281
logic cells against a bar of 54,000). Every figure below comes from a run in
[runs/](runs/runs.rst) at the commit named; both levels were rebuilt from an empty
build folder at commit 1f7d17d (run R1), which gave layout T8 again, and runs U5, V4
and F8 judged that build. The project's own checks where the sign-off command
measures nothing (flat timing, the clock across both levels, scan shift, the
four-state reset check, the floorplan, the PLL's routing and the Vt share) are named
as such.

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, stream_unit | SIGNOFF PASS | SIGNOFF PASS, 27 checks, both modes | U5 | 1f7d17d |
| Sign-off, bba_tile | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, both modes; size open | V4 | 1f7d17d |
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, SS/TT/FF, both modes) | U5 | 1f7d17d |
| Clock, bba_tile, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +36.8 ps, hold +12.5 ps (sign-off, SS/TT/FF, both modes; the units by their views) | V4 | 1f7d17d |
| Flat timing across both levels, extracted | setup and hold met, SS and FF, both modes | setup +22.2 ps; hold +20.8 ps (SS), +7.1 ps (FF); shift hold +20.8 ps (SS), +7.1 ps (FF) (make flat-timing) | F8 | 1f7d17d |
| Clock insertion, PLL pin to any flop or SRAM | at most 600 ps | 494.8 ps (SS), 308.6 ps (FF) | F8 | 1f7d17d |
| Clock skew across both levels | at most 100 ps | 54.5 ps (SS), 32.3 ps (FF) at flops and SRAMs | F8 | 1f7d17d |
| Spread at the unit clock pins | 25 ps | 9.4 ps (SS), 7.9 ps (FF) | F8 | 1f7d17d |
| Forwarded clock core_clk_out | offset stated for integration | -29.4 ps (SS) and -20.6 ps (FF) from the register mean, 29.1 ps slack on its check at SS (make forwarded-clock) | R1 | 1f7d17d |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | U5, V4 | 1f7d17d |
| Testbench | every run passes | 12 of 12 runs pass; gate-level runs 24 of 24 | V4 | 1f7d17d |
| Coverage, lines and branches | 90% | 98.6% of lines, 98.0% of branches (tile); 99.1% and 98.2% (unit) | V4, U5 | 1f7d17d |
| Mutants, stream_unit draw | 85% and 70% | 27 of 30, 20 of 20 | U5 | 1f7d17d |
| Mutants, bba_tile draw | 85% and 70% | 28 of 30, 20 of 20 | V4 | 1f7d17d |
| Cells, stream_unit | 26,000 planned, 78,000 bar | 13,036 logic cells | U5 | 1f7d17d |
| Cells, bba_tile own | 18,000 planned, 54,000 bar | 56,281 logic cells (open) | V4 | 1f7d17d |
| SLVT share | at most 28% | unit 10.5% of 15,804 routed cells, top 7.7% of 90,157 (flow summaries, fill aside); make check-vt: 8.9% of the placed unit | R1 | 1f7d17d |
| Unit utilization | 54% | 56.5% (cells, taps and macros) | U1 | 2fc536a |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | P2 | 4ba9da8 |
| Channels between units | at most 12 um | 11.976 um (make check-floorplan-bba_tile) | R1 | 1f7d17d |
| PLL keep-out, blockage and routing | 10 um keep-out, no signal routing over the PLL below M8 | no cell within 10 um; blockages on M1-M7 but a 0.5 um pin strip; 0 signal wires or vias on M1-M7 over the PLL beyond that strip, of 2,071,118 (make check-pll-routing) | R1 | 1f7d17d |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | B1 | 2fc536a |
| IR drop, unit | 0.5% | 0.23% | U5 | 1f7d17d |
| IR drop, top, fed at the bumps | 1.5% | VDD 1.28% (8.9 mV), VSS 1.12% (7.9 mV), VDD_PLL 0.23% | V4 | 1f7d17d |
| DRC, LVS and routing, unit | clean | clean, 0 router markers | U5 | 1f7d17d |
| DRC, LVS and routing, top | clean | DRC, LVS and routing pass (V4); 0 router markers and no signal wire on M1 after the routing stage (T8, R1) | V4, R1 | 1f7d17d |
| Scan shift through every chain | passes | 4 unit chains and 8 top chains (5,761 to 5,763 flops) pass (make check-scan-shift) | R1 | 1f7d17d |
| No control output unknown after reset | passes | passes (make check-reset-x) | R1 | 1f7d17d |

## Use

The project needs the machine's sign-off command `signoff`, which is its sign-off, the
tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation and equivalence), OpenROAD's `sta`, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesizes both
levels, places the streaming unit, proves its placed netlist equal to the RTL, runs the
early sign-off of both levels, checks the floorplan and scan targets, and shows the
bump generator and the flat timing script failing on their bad cases. Other targets:

| Target | What it does |
|---|---|
| `make test` | testbench runs through the sign-off command |
| `make final-bba_tile` | the unit to GDS and its views, then the top to GDS |
| `make handoff-stream_unit` | the unit's hand-off views with the PLL's, under build/handoff |
| `make handoff-bba_tile` | the tile's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) with the unit's and the PLL's |
| `make forwarded-clock` | the offset of core_clk_out from the register mean at SS and FF, for integration |
| `make flat-timing` | flat timing and the clock tree across both levels (its failing cases first) |
| `make model` | model checks of the scheduler protocol (needs the Debian package rumur) |
| `make signoff` | every level to GDS, the whole sign-off one level at a time, and the tile's hand-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the unit, the top level |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| formal/ | Murphi models of the scheduler protocol |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, clock trunks, placement, routing and the ECO stage, by level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| views/pll/ | LEF, Liberty and model of the PLL |
| signoff/ | sign-off configurations, locked limits, bump feed points, open items |
| doc/ | plan, interface, floorplan, constraints, review, integration notes |
| scripts/ | the project's own checks, the bump feed points and the layout picture |
| runs/ | run table, run records and pictures |

## Closed and open

The RTL is frozen at commit d2624e6 (doc/plan.rst, section 8). One change since, at
commit 81a1148, touches assertions alone and leaves both synthesized netlists
byte-identical; its reason is run V2's gate-level failure.

Closed: the specification, interface and review table, the scheduler protocol
models, the RTL of both levels, the testbench with its twelve runs, constraints by
mode, the streaming unit's layout and sign-off (SIGNOFF PASS, run U5), the top
level's layout to GDS with every sign-off check but size passing in run V4 (timing,
clocks, DRC, LVS, routing, IR drop at the bumps, crossings, gate-level runs,
equivalence and register pairing), flat timing across both levels, clock insertion
and skew across both levels, the forwarded clock's offset, scan shift through every
chain, the four-state reset check, the floorplan checks with the PLL's routing, and
the hand-off views of both levels.

Open, listed in signoff/pending with its figure and cause:

- the top level's cells exceed the size bar: 56,281 against 54,000 logic cells (runs
  V2 to V4). About 12,000 of its 17,266 flops hold storage that the specification
  requires; closing the gap takes an RTL change after the freeze, a new layout and a
  whole run of both levels.

Weaknesses found and not yet answered: three mutants survive in the unit's own draw
and are argued or proved equivalent (a last-product flag stuck high, the address
generator's reset value, a coefficient modulo field of zero); two survive in the
tile's draw, a write-crossbar round-robin mask bit that moves one egress word by a
cycle and a read control FIFO count bit argued equivalent without a finished proof;
the sign-off command's register pairing is no full proof at either level (3,021 of
25,742 compare points at the top and 396 of 11,375 in the unit rest on 20,000 random
cycles, runs V4 and U5); its DRC deck ran on 314 of the top's 1,568 windows, as the
command draws them; the tile's Liberty views carry no arcs for the ports on the
PLL-generated core clock, which integration must time from the netlist, SPEF and SDC;
flat timing uses one extraction corner for SS and FF, as the flow's reports do; the
bump array (20 um for each rail, pads taken as 8 um) is the project's assumption and
must be confirmed by the package; the drop analysis feeds each unit strap at its ends
and middle, and the top's grid is laid to put a stack at one end of each, so the
figure depends on that model of the units; the assertions' reset flag relies on the
simulator keeping declared start values.
