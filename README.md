# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Placed top level](runs/bba_tile_place.png)

The design is **not signed off**. Both levels are specified, modelled, written,
tested, synthesized and placed at full size. The streaming unit is routed to GDS;
its whole sign-off run passed 25 checks and failed two, gate-level simulation (fixed
since, and passed when run again alone) and the unit's own mutant draw, which stays
open. The top level has not yet been routed. The figures below come from the
runs in [runs/](runs/runs.rst), each at the commit named.

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, extracted, both modes, SS/TT/FF) | U1 | 2fc536a |
| Clock, bba_tile, placed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.7 ps, TNS 0 (ideal clocks) | P3 | 2fc536a |
| Clock, flat across both levels | setup and hold met | not run (open) | | |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | B1 | 2fc536a |
| Testbench | every run passes | 12 of 12 runs pass | B1 | 2fc536a |
| Mutants, bba_tile draw | 85% and 70% | 27 of 30, 19 of 20 | B1 | 2fc536a |
| Mutants, stream_unit draw | 85% and 70% | 21 of 30 (open) | U1 | 2fc536a |
| Coverage, lines and branches | 90% | passed at the unit level | U1 | 2fc536a |
| Cells, stream_unit | 26,000 planned, 78,000 bar | 13,031 logic cells | U1 | 2fc536a |
| Cells, bba_tile own | 18,000 planned, 54,000 bar | 56,274 logic cells (open) | S4 | 7c939af |
| SLVT share | at most 28% | 8.6% unit, 3.6% top | U1, P3 | 2fc536a |
| Unit utilization | 54% | 56.5% (cells, taps and macros) | U1 | 2fc536a |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | P2 | 4ba9da8 |
| Channels between units | at most 12 um | 11.988 um | P2 | 4ba9da8 |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | B1 | 2fc536a |
| Unit clock insertion and skew | 200 ps and 40 ps (unit share) | 151 ps and 13 ps | U1 | 2fc536a |
| Clock insertion and skew across both levels | 600 ps and 100 ps | not measured (open) | | |
| IR drop, unit | 0.5% | 0.23% | U1 | 2fc536a |
| IR drop, top | 1.5% | not run (open) | | |
| DRC and LVS, unit | clean | clean, 0 router markers | U1 | 2fc536a |
| Scan shift through every chain | passes | 4 unit chains and 8 top chains pass (placed netlists) | P2 | 7addbf6 |
| No control output unknown after reset | passes | passes | | 7c939af |

## Use

The project needs the machine's sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst) (synthesis, place and route, simulation and
equivalence), OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesizes both
levels, places the streaming unit, proves its placed netlist equal to the RTL, runs the early
sign-off of both levels and checks the floorplan and scan targets. Other targets:

| Target | What it does |
|---|---|
| `make test` | testbench runs through the sign-off command |
| `make place-bba_tile` | the unit to GDS and its views, then the top to placement |
| `make model` | model checks of the scheduler protocol (needs the Debian package rumur) |
| `make signoff` | every level to GDS and the whole sign-off, one level at a time |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the unit, the top level |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| formal/ | Murphi models of the scheduler protocol |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement and later stages, by level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| views/pll/ | LEF, Liberty and model of the PLL |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, floorplan, constraints, review |
| scripts/ | the project's own checks and the layout picture |
| runs/ | run table, run records and pictures |

## Closed and open

Closed: the specification and interface, the review table, the scheduler protocol
models, the RTL of both levels, the testbench with its twelve runs, constraints by
mode, synthesis and placement of both levels at full size with scan and clock
gating, the early sign-off of both levels, and the streaming unit's layout to GDS
with clean routing, DRC, LVS, timing, clocks, IR drop, power, equivalence,
gate-level simulation and coverage.

Open, each listed in signoff/pending with its figure and cause:

- the top level's cells exceed the size bar (56,274 against 54,000 logic cells);
- the unit's own mutant draw (21 of 30) needs sharper tests;
- the top level's clock tree, routing, GDS and whole sign-off (a trial reached
  detailed routing with 49 markers, run T1);
- flat timing across both levels, clock insertion and skew across both levels,
  the top's IR drop, and the offset of the forwarded clock core_clk_out.

The RTL is not frozen yet.
