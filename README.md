# Baseband accelerator tile

A dataflow accelerator tile for one 100 MHz carrier of a 5G base-station uplink, in
ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit AXI4-Stream port into ring
buffers, a host submits kernels as descriptors, and a kernel fires once every input
buffer that it names is complete. Eight hardened streaming units (`stream_unit`, two
complex MAC lanes and five 256x64 SRAMs each) run the kernels around the top level
(`bba_tile`: scheduler, 9x8 read and write crossbars, ring-buffer writer, egress
reader, APB registers and the PLL).

![Routed top level](runs/bba_tile_small.png)

The design is **signed off** at both levels, and this is release 1.1, commit 5b5490f.
It mends the APB bridge of release 1.0 (commit b2d4e8d): a core register access cut by
a short core reset now ends with an error and is never carried out after the reset,
and RESET_STATUS.CORE records a core reset released inside an APB reset (interface
specification, sections 8.1 and 8.2; run record runs/t9_bridge_mend.rst). The top was
laid out again from the mended RTL (layout T9); the unit's layout is unchanged. One
make signoff from a clean checkout at 5b5490f, into an empty build folder (run W3),
rebuilt both levels to GDS at full size, passed every own check on the final layouts
(flat timing across both levels, scan shift through every chain, the four-state reset
check, the floorplan and PLL routing checks, the Vt share and the forwarded clock),
and then ran the sign-off command whole at the release bars, one level at a time: the
streaming unit ended in SIGNOFF PASS with 29 checks passed (run U10) and the top level
in SIGNOFF PASS with 30 checks passed (run V10), in both modes, and the hand-off views
of both levels were built with their manifests. signoff/pending is empty. The picture
is of layout T9. Every figure below comes from a run in [runs/](runs/runs.rst) at the
commit named. The commits after 5b5490f change run records, documents, the make
options of CI and the testbench's reset trials, whose function checks at both levels
pass (run B4 at c97f3fe).

## Targets and measured results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, stream_unit | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks, both modes | U10 | 5b5490f |
| Sign-off, bba_tile | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, both modes, after the unit's own run | V10 | 5b5490f |
| Clock, stream_unit, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +3.0 ps, hold +3.5 ps (sign-off, SS/TT/FF, both modes) | U10 | 5b5490f |
| Clock, bba_tile, routed | 983.04 MHz at SS, 5% OCV, 30 ps | setup +49.4 ps, hold +12.6 ps (sign-off, SS/TT/FF, both modes; the units by their views) | V10 | 5b5490f |
| Flat timing across both levels, extracted | setup and hold met, SS and FF, both modes | setup +22.2 ps; hold +20.8 ps (SS), +7.1 ps (FF); shift hold +20.8 ps (SS), +7.1 ps (FF) (make flat-timing) | W3 | 5b5490f |
| Clock insertion, PLL pin to any flop or SRAM | at most 600 ps | 469.5 ps (SS), 290.2 ps (FF) | W3 | 5b5490f |
| Clock skew across both levels | at most 100 ps | 50.7 ps (SS), 29.1 ps (FF) at flops and SRAMs | W3 | 5b5490f |
| Spread at the unit clock pins | 25 ps | 14.5 ps (SS), 9.7 ps (FF) | W3 | 5b5490f |
| Unit port budgets in the flat run | 200 ps in, 150 ps out | inputs keep 14.2 ps or more at SS; the request and bank read outputs overrun by up to 3.4 ps, and the scan outputs by 6.2 ps in shift mode, at SS; flat timing still passes (Integration, section 4) | W3 | 5b5490f |
| Forwarded clock core_clk_out | offset stated for integration | -36.7 ps (SS) and -25.0 ps (FF) from the register mean, 64.9 ps slack on its check at SS (make forwarded-clock) | W3 | 5b5490f |
| Core-clock ports against core_clk_out | stated for integration | ingress, egress and descriptor groups meet their 360, 400 and 510 ps budgets with at least 70.4, 39.9 and 24.6 ps to spare at SS (make port-timing, Integration, section 2) | PT2 | f65babb |
| MAC throughput, ingress at full rate | at least 98% | 99.01% (FIGURE mac_rate_pct) | U10, V10 | 5b5490f |
| Testbench | every run passes | 12 of 12 runs pass, with the reset cases of runs B3 and B4; gate-level runs 24 of 24 | B4 | c97f3fe |
| Coverage, lines and branches | 90% | 99.5% of lines, 98.8% of branches (tile); 99.1% and 98.2% (unit) | B4 | c97f3fe |
| Mutants, stream_unit draw | 85% and 70% | 27 of 30, 20 of 20; survivors C, D and E proved equivalent, E in two parts whose whole-miter proof stays undecided (make check-survivors) | U10, B4, M2 | 5b5490f, c97f3fe, 103e5c2 |
| Mutants, bba_tile draw | 85% and 70% | 29 of 30, 20 of 20; survivor A caught by test=bank_conflict and its rule proved on the picker; survivor B bounded (make check-survivors) | V10, B4, M2 | 5b5490f, c97f3fe, 103e5c2 |
| Cells, stream_unit | 13,000 planned (setting 26,000, bar 39,000) | 13,031 logic cells (buffers and ties aside) | U10 | 5b5490f |
| Cells, bba_tile own | 56,000 planned (setting 112,000, bar 168,000) | 56,384 logic cells (buffers and ties aside) | V10 | 5b5490f |
| Routed cells, whole tile | about 226,000 (first estimate) | 216,744: 8 x 15,804 in the units and 90,312 at the top (flow summaries, fill and taps aside) | W3 | 5b5490f |
| Die area, stream_unit | at most 12,000 um2 (goal) | 11,548 um2, 110.8 x 104.2 um | U10 | 5b5490f |
| Die area, bba_tile | at most 158,000 um2 (goal) | 153,002 um2 | V10 | 5b5490f |
| SLVT share | at most 28% | unit 10.5% of 15,804 routed cells, top 6.0% of 90,312 (flow summaries, fill aside); make check-vt: 8.9% of the placed unit | W3 | 5b5490f |
| Unit utilization | 54% | 55.0% of the core at placement (make check-floorplan-stream_unit) | W3 | 5b5490f |
| Outline | about 2:1 | 553.4 x 276.5 um, 2.00:1 | W3 | 5b5490f |
| Channels between units | at most 12 um | 11.976 um (make check-floorplan-bba_tile) | W3 | 5b5490f |
| PLL keep-out, blockage and routing | 10 um keep-out, no signal routing over the PLL below M8 | no cell within 10 um; blockages on M1-M7 but a 0.5 um pin strip; 0 signal wires or vias on M1-M7 over the PLL beyond that strip, of 2,108,892 (make check-pll-routing) | W3 | 5b5490f |
| Read latency, farthest bank | at most 10 cycles | 8 cycles (RTL assertion in every run) | V10 | 5b5490f |
| IR drop, unit | 0.5% | VDD 0.224%, VSS 0.229% | U10 | 5b5490f |
| IR drop, top, fed at the bumps | 1.5% | VDD 1.28% (8.9 mV), VSS 1.12% (7.9 mV), VDD_PLL 0.23%, each unit counted with its own run's power | V10 | 5b5490f |
| DRC, LVS and routing, unit | clean | clean, 0 router markers; three further draws of 36 windows (seeds 1 to 3) pass, 0 judged markers; the four draws cover 74 of 132 windows (the same layout since release 1.0) | U10, D1, D3 | 5b5490f, f552863, 7e452ef |
| DRC, LVS and routing, top | clean | DRC, LVS and routing pass on layout T9; the default draw and three further draws of 314 windows (seeds 1 to 3) pass, 0 judged markers, and cover 577 of 1,568 windows | V10, D4, D5 | 5b5490f, f57d911, c97f3fe |
| Scan shift through every chain | passes | 4 unit chains and 8 top chains pass (make check-scan-shift) | W3 | 5b5490f |
| No control output unknown after reset | passes | passes (make check-reset-x) | W3 | 5b5490f |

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
cases. Make runs three targets at a time, so that the sign-off command's checks run
beside synthesis and placement, and the layout steps take four threads each. A fresh
clone ran .ci/run with an empty HOME in 12 minutes 19 seconds at commit 66aeff1, alone
on the machine; one target at a time it had taken 20 minutes 22 seconds (run record
runs/t9_bridge_mend.rst, section 6). Other targets:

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

The RTL is frozen at commit d2624e6 (Plan, section 8). Two changes have been made since.
Commit 81a1148 touches assertions alone and leaves both synthesized netlists
byte-identical; its reason is run V2's gate-level failure. Commit b90e9e2 mends the APB
bridge and the core end of its register handshake; its reason is the failing reset
cases of commit 32c51f3 (run B3), and the top was laid out again (layout T9). The hold
ECO stage of the top's flow (flow/bba_tile/eco.tcl) is part of the flow and ran on T9
as on T8; no earlier ECO or metal change is left outside it.

Closed: the specification, interface and review table, the scheduler protocol models,
the RTL of both levels, the testbench with its twelve runs, constraints by mode, both
levels' layouts, the whole sign-off of both levels at the release bars from one clean
build (runs U10 and V10 of run W3 at 5b5490f, SIGNOFF PASS each), flat timing across
both levels with the unit port budgets, clock insertion and skew across both levels,
the forwarded clock's offset and the core-clock port timing for integration, scan
shift through every chain, the four-state reset check, the floorplan checks with the
PLL's routing, the hand-off views of both levels with their manifests, the further
DRC draws (runs D1 and D3 of the unit, runs D4 and D5 of the top on layout T9), formal proofs
for all five surviving mutants (run M2), survivor E in two parts, a testbench case that
catches survivor A (run B2), and coverage in CI on every landing (commit f65babb).
signoff/pending is empty.

Open: nothing that the sign-off command judges. What integration must still supply or
confirm, and the weaknesses below, are in the release notes. make check-survivors-open
still fails: the proof of survivor E on the whole miter, which the two-part proof
decides, and the proof of the write master stage of E's second environment rule end
undecided at their time-outs and stay in as listed misses.

Weaknesses, each also in the release notes: survivor E of the unit's mutant draw (a
coefficient modulo field of zero) is proved equivalent in two parts under two
environment rules; the first (task words go to free slots) is proved on the scheduler
and the unit's task queue, the second (acknowledges within outputs issued) in parts
along the write path but for the write master stage, whose proof is undecided, and the
parts are joined by argument (run M3); the proof on the whole miter still ends
undecided at its time-out (make check-survivors-open fails on both); survivors C and D
are proved equivalent only where their outputs are sampled and from a zero power-up
state, and B's bound holds for one unit behind its own slice; the sign-off command's
register pairing is no full proof at either level (3,021 of 25,748 compare points at the
top and 396 of 11,375 in the unit rest on 20,000 random cycles, runs V10 and U10); the
DRC deck ran on drawn windows only: four draws of the unit cover 74 of its 132
windows, and four draws of the top's layout T9 cover 577 of its 1,568 (runs V10, D4
and D5), each with no judged marker, and the other windows are judged by no run; the unit's output port groups use up to 3.4 ps (functional) and 6.2 ps
(scan) over their 150 ps in the flat run, since the top's wires load them more than
the unit's 4 fF; the tile's Liberty views carry no arcs for the ports on the
PLL-generated core clock, for which make port-timing gives integration the figures;
flat timing uses one extraction corner for SS and FF, as the flow's reports do; the
bump array (20 um for each rail, pads taken as 8 um) is the project's assumption and
must be confirmed by the package; the drop analysis feeds each unit strap at its ends
and middle, so the top's figure depends on that model of the units; the SRAM has a
typical view only and the PLL's views are written from the specification; the
assertions' reset flag relies on the simulator keeping declared start values; the
reset cases start their pulses on core clock falls only, without sweeping the phase
between the core and APB clocks, and allow either outcome for a reset that begins
after the first access cycle (they then check only that the write is not seen after
the reset) and for an access that starts after rst_n rose but before the APB domain
has seen it; the accesses that start just after a short reset use nine of the twenty
widths; the bridge's wait in its core start state for an earlier acknowledge to fall
is uncovered (run B4).
