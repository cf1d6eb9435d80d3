# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Placed top level](runs/bba_tile_place.png)

The design is **not signed off**. It has been specified, modelled, written, tested,
synthesized and placed at both levels at full size; clock trees, routing, GDS and
the sign-off runs are the next work (section "Open" below).

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 983.04 MHz (1.01725 ns) at SS, 5% OCV, 30 ps | placed setup slack +20.0 ps unit, +20.2 ps top, TNS 0 (ideal clocks) | P2 | 4ba9da8 |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | B1 | 64651e9 |
| Cells, stream_unit | 26,000 planned, 78,000 limit | 13,041 | S2 | b568cd6 |
| Cells, bba_tile own | 18,000 planned, 54,000 limit | 58,176 logic cells (open) | S3 | efd7fb6 |
| SLVT share | at most 28% | 8.5% unit, 2.0% top | S2 | b568cd6 |
| Unit utilization | 54% | 55.1% | P2 | 4ba9da8 |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | P2 | 4ba9da8 |
| Channels between units | at most 12 um | 11.988 um | P2 | 4ba9da8 |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion) | B1 | 64651e9 |
| Clock insertion and skew | 600 ps and 100 ps | not measured yet | | |
| Hold at SS and FF | no violation | not measured yet | | |
| IR drop | 0.5% unit, 1.5% top | not measured yet | | |
| DRC, LVS | clean | not run yet | | |

Runs are recorded in [runs/](runs/runs.rst).

## Use

The project needs the machine's sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst) (synthesis, place and route, simulation and
equivalence), OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesizes both
levels, places the streaming unit, proves its netlist equal to the RTL, runs the early
sign-off of both levels and checks the floorplan and scan targets. Other targets:

| Target | What it does |
|---|---|
| `make test` | testbench runs through the sign-off command |
| `make place-bba_tile` | both levels to placement |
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
gating, and the early sign-off of both levels.

Open, each listed in signoff/pending with its figure:

- the top level's cells exceed the size bar (58,176 against 54,000 logic cells);
- clock trees, routing, GDS, hand-off views and the whole sign-off at both levels;
- flat timing across both levels, IR drop, the scan shift simulation and the
  four-state reset check.
