# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Routed top level](runs/bba_tile_small.png)

The design is **not signed off**. Both levels are laid out to GDS at full size. The
streaming unit is signed off (SIGNOFF PASS, run U4, on the RTL as it stands). The top
level's second whole sign-off run (V3, layout T6) ended in SIGNOFF FAIL with 25
checks passed: its timing, clocks, routing, LVS, gate-level runs, equivalence and
register pairing pass, IR drop on VSS fails in the two rows of the strip beside the
unit rows, a stale crossing entry failed (removed since), and size and three DRC
markers stay open. The figures come from the runs in [runs/](runs/runs.rst), each at
the commit named; layout figures at the top are those of layout T6, built at commit
8c97766. The project's own checks where the sign-off command measures nothing (flat
timing, the clock across both levels, scan shift, the four-state reset check, the
floorplan, the PLL's routing and the Vt share) are named as such.

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, stream_unit | SIGNOFF PASS | SIGNOFF PASS, 27 checks, both modes, on the RTL of the assertion change | U4 | 3405b7c |
| Sign-off, bba_tile | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed: IR drop on VSS in two rows (open) and crossings on a stale entry (removed since; passes alone, top_fix3); size and DRC open | V3 | 3405b7c |
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, SS/TT/FF, both modes) | U4 | 3405b7c |
| Clock, bba_tile, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +34.2 ps, hold +12.5 ps (sign-off, SS/TT/FF, both modes; the top's own paths) | V3 | 3405b7c |
| Flat timing across both levels, extracted | setup and hold met, SS and FF, both modes | setup +22.2 ps; hold +20.8 ps (SS), +7.1 ps (FF); shift hold +20.8 ps (SS), +7.1 ps (FF) | F5 | 8c97766 |
| Clock insertion, PLL pin to any flop or SRAM | at most 600 ps | 468.1 ps (SS), 288.4 ps (FF) | F5 | 8c97766 |
| Clock skew across both levels | at most 100 ps | 57.1 ps (SS), 33.3 ps (FF) at flops and SRAMs | F5 | 8c97766 |
| Spread at the unit clock pins | 25 ps | 13.3 ps (SS), 10.9 ps (FF) | F5 | 8c97766 |
| Forwarded clock core_clk_out | offset stated for integration | -18.3 ps (SS) and -12.9 ps (FF) from the register mean, 48.3 ps slack on its check (make forwarded-clock) | T6 | e88b973 |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | U4, V3 | 3405b7c |
| Testbench | every run passes | 12 of 12 runs pass; gate-level runs 24 of 24 | V3 | 3405b7c |
| Coverage, lines and branches | 90% | 98.6% of lines, 98.0% of branches | V3 | 3405b7c |
| Mutants, stream_unit draw | 85% and 70% | 27 of 30, control draw passed | U4 | 3405b7c |
| Mutants, bba_tile draw | 85% and 70% | 28 of 30, 20 of 20 | V3 | 3405b7c |
| Cells, stream_unit | 26,000 planned, 78,000 bar | 13,036 logic cells | U4 | 3405b7c |
| Cells, bba_tile own | 18,000 planned, 54,000 bar | 56,281 logic cells (open) | V3 | 3405b7c |
| SLVT share | at most 28% | 8.6% unit (placed), 6.7% top (routed, layout T6) | U1, T6 | 8c97766 |
| Unit utilization | 54% | 56.5% (cells, taps and macros) | U1 | 2fc536a |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | P2 | 4ba9da8 |
| Channels between units | at most 12 um | 11.976 um (make check-floorplan-bba_tile) | T6 | d9a18ef |
| PLL keep-out, blockage and routing | 10 um keep-out, no signal routing over the PLL below M8 | no cell within 10 um; blockages on M1-M7 but a 0.5 um pin strip; 0 signal wires or vias on M1-M7 over the PLL beyond that strip (make check-pll-routing) | T6 | d9a18ef |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | B1 | 2fc536a |
| IR drop, unit | 0.5% | 0.23% | U4 | 3405b7c |
| IR drop, top, fed at the bumps | 1.5% | VDD 1.28%, VDD_PLL 0.23%; VSS 5.78% in the strip's two rows beside the unit rows (open), 1.12% at the units | V3 | 3405b7c |
| DRC, LVS and routing, unit | clean | clean, 0 router markers | U4 | 3405b7c |
| DRC, LVS and routing, top | clean | LVS and routing pass; DRC: 3 V0.M1.AUX.3 markers where the router's M1 meets cell pins (open), the grid's markers of run V2 gone | V3 | 3405b7c |
| Scan shift through every chain | passes | 4 unit chains and 8 top chains pass (placed netlists of layout T6, make check-scan-shift) | T6 | d9a18ef |
| No control output unknown after reset | passes | passes on the RTL of the assertion change (make check-reset-x) | | d9a18ef |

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
mode, the streaming unit's layout and sign-off (SIGNOFF PASS), the top level's layout
to GDS with its timing, clocks, routing, LVS, gate-level runs, equivalence and
register pairing passing sign-off, flat timing across both levels, clock insertion and
skew across both levels, the forwarded clock's offset, scan shift through every chain,
the four-state reset check, the floorplan checks with the PLL's routing, and the
hand-off views of both levels.

Open, each listed in signoff/pending with its figure and cause:

- the top's IR drop on VSS: 5.78% (40.5 mV) in the strip's bottom row above the south
  units and 34.7 mV in its top row below the north units, whose VSS rails stand on the
  edge of the units' grid halo and reach the grid only in the channels; the halo is
  narrowed to 0.54 um above and below the units since, which gives every rail its vias
  at the floorplan stage, and awaits a new layout and a whole run; elsewhere VSS drops
  7.8 mV at most, VDD 1.28% and VDD_PLL 0.23%;
- three V0.M1.AUX.3 DRC markers where the router's M1 joins a cell's M1 around a V0;
- the top level's cells exceed the size bar (56,281 against 54,000 logic cells);
- a whole sign-off run of the top with the crossing entry removed (the check passes
  alone on layout T6, partial run top_fix3).

Weaknesses found and not yet answered: three mutants survive in the unit's own draw
and are argued or proved equivalent (a last-product flag stuck high, the address
generator's reset value, a coefficient modulo field of zero), one in the tile's draw
only moves a round-robin pointer by a cycle; the tile's Liberty views carry no arcs
for the ports on the PLL-generated core clock, which integration must time from the
netlist, SPEF and SDC; flat timing uses one extraction corner for SS and FF, as the
flow's reports do; the bump array (20 um for each rail, pads taken as 8 um) is the
project's assumption and must be confirmed by the package; the drop analysis feeds
each unit strap at its ends and middle, and the top's grid is laid to put a stack at
one end of each, so the figure depends on that model of the units; the assertions'
reset flag relies on the simulator keeping declared start values.
