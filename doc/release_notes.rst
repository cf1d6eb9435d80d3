.. ============================================================================
.. release_notes.rst  Release notes of the tile
.. ============================================================================

=============================================
Baseband Accelerator Tile: Release Notes
=============================================

1 Release 1.3
=============

The baseband accelerator tile is a dataflow accelerator for one 100 MHz carrier of a
5G base-station uplink, in ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit
AXI4-Stream port into ring buffers, a host submits kernels as descriptors, and a
kernel fires once every input buffer that it names is complete. Eight hardened
streaming units (stream_unit, two complex MAC lanes and five 256x64 SRAMs each) run
the kernels around the top level (bba_tile: scheduler, 9x8 read and write crossbars,
ring-buffer writer, egress reader, APB registers and the PLL).

Release 1.3 is commit 6ad2dd1, **signed off** at both levels. In run W6 a fresh clone
at commit 1fe9636 built both levels to GDS into an empty build folder and passed every
own check. Commit 6ad2dd1 changes the testbench, a CI check and its case, and no input
of a layout stage, so make signoff at 6ad2dd1 in the same clone rebuilt nothing, passed
every own check again and ended in SIGNOFF PASS at the release bars for the streaming
unit (run U13) and the top level (run V13). The layouts are those of the release 1.3
candidate, commit 14136d0 (run W5), whose top's run failed the record check alone
before run R4 renewed the record. Table 1 gives the runs of the release, each recorded
under runs/.

.. list-table:: Table 1. Sign-off of release 1.3
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
   * - W6
     - both levels to GDS from an empty build folder (the unit's layout of release
       1.0, the top's layout T11), flat timing, scan shift, four-state reset,
       floorplan and PLL routing checks, Vt share, forwarded clock, then at 6ad2dd1
       the own checks again, U13, V13 and the hand-off
     - every own check passes; FLAT TIMING PASS, with the figures of run W5
   * - U13
     - stream_unit, whole sign-off at the release bars, both modes
     - SIGNOFF PASS, 29 checks passed
   * - V13
     - bba_tile, whole sign-off at the release bars, both modes, after U13 in the same
       build folder
     - SIGNOFF PASS, 30 checks passed
   * - B7
     - the bench of commits 1fe9636 and 6ad2dd1 on a recorded fault that makes
       TABLE_STATUS read bit 6 as 1
     - 1fe9636 passes every run (the missed fault), 6ad2dd1 fails all 12
   * - W5, R4
     - make signoff at 14136d0 (the candidate), then the exceptions check with
       --record on the same layout
     - U12 SIGNOFF PASS, V12 SIGNOFF FAIL on the record alone; R4 renewed the record
   * - F11, PT5, C2
     - flat timing, forwarded clock, port timing and a partial sign-off run on layout
       T11 (commit fc57859, the RTL and layout of the release)
     - pass; port timing figures in the integration notes, section 2
   * - B6
     - the trials at the fifth apb_clk rise after a core reset in run
       test=core_reset, on the RTL of release 1.2 and on the mended RTL
     - fail on release 1.2 (90 of 292 trials for each of three seeds), pass on
       release 1.3
   * - D8
     - DRC on further window draws of the top's layout T11 (seeds 1 and 2), on a build
       whose final layout is byte for byte that of run W5
     - pass, no judged marker
   * - D1, D3
     - DRC on three further window draws of the unit (commits f552863 and 7e452ef,
       the same unit layout)
     - pass, no judged marker
   * - M2
     - formal proofs for the five surviving mutants (commit 103e5c2)
     - every proof passes, every bad case fails; the whole-miter proof of E undecided

1.1 Changes from Release 1.2
----------------------------

Release 1.2 was commit 0d6d871 (run W4). Release 1.3 changes the following:

- The core port of the register handshake waits on the bridge's own synchronized view
  of the core reset, low after its reset and then high, in place of the four-phase
  handshake of release 1.2 (commit fc57859). The APB domain sees the end of a core
  reset within the five APB cycles of the interface specification, section 8.2, in
  every bus state and after two short core resets close together, so a PLL_STATUS
  read or a core register access set up at the fifth apb_clk rise after the core
  domain leaves reset reads CORE_RESET = 0 or is carried out. Release 1.2 saw the end
  one APB cycle late with a core access in flight at the reset, and late also after a
  second reset that began as the handshake of the first returned to zero. A core register
  access cut by a core reset still ends with apb_pslverr = 1 and is never carried out.
- The top's layout (T11) and its views. The unit's netlist, layout and views are byte
  for byte those of release 1.2 but for the unit's GDS checksum.
- The testbench's run test=core_reset holds 292 trials at the fifth apb_clk rise after
  a core reset (commit a18c6db), which fail on release 1.2.
- The testbench checks the reserved bits of every register read against Table 8.1 of
  the interface specification, reads the whole map in every run and writes reserved
  bits as 1 in test=bad_desc (commits 9ac5a37, 0c07a43 and 4f405ca). make
  check-bench-faults, which CI runs, requires it to catch a recorded fault that makes
  TABLE_STATUS read bit 6 as 1, which every run of the earlier bench passed (commit
  6ad2dd1, run B7). No RTL changed with it.

1.2 Release 1.2
---------------

Release 1.2 (commit 0d6d871, run W4) ended a core register access cut by a short core
reset with apb_pslverr = 1 and never carried it out, also in the first APB cycle after
an APB reset and as the APB domain first sees an earlier core reset end (cases A and B
of commit b840bb8, which fail on release 1.1). Its top's flow buffers each unit output
at its pin, so that every unit port group meets its budget in the flat run, where
release 1.1 (commit 5b5490f, run W3) overran the output budgets by up to 3.4 ps at SS
and the scan outputs by 6.2 ps in shift mode. Release 1.0 was commit b2d4e8d (run W2).

2 Views
=======

make handoff-stream_unit handoff-bba_tile builds every view from the committed
sources into build/handoff, with a manifest of checksums and sizes in each folder
(Baseband Accelerator Tile: Integration, section 1). The manifests below are those of
release 1.3, commit 6ad2dd1, written by make signoff in the build of run W6. Each line
gives the SHA-256 checksum, the size in bytes and the view. Against the candidate
commit 14136d0 (run W5), every view is byte for byte the same but the two GDS files,
whose checksums differ at the same sizes (the GDS contents were not compared). Against
release 1.2, the unit's views and the PLL's are the same but for the unit's GDS, and
every view of the top is new. The manifests of release 1.2 are in these notes at commit
9c77272, and those of run W5 at commit 1fe9636.

.. code-block:: text

   # Generated by scripts/handoff_manifest.py from build/handoff/stream_unit
   # commit 6ad2dd1
   b20a3c0cb04d28ccf6c700d5968a8a18b2d1345ec17232610b9d56f8df08cbce      30679288  stream_unit.gds
   c314117d5640e6a544646bae780232dbda19a8ff6d7690989a4f314fab75ddfa         76877  stream_unit.lef
   b0a5f90d73fed4ae217696e6643b94a13a5757254803b74d67beda8ff54a8807      20792686  stream_unit.spef
   11cfb65c14ef7f7dd31171d628191c616789d581a36e719951f1be65fc541ca2       7481729  stream_unit.v
   3c4c62b4ec9d89e5a103c43d54d8dc121027c3fd36a7f8c5fa806b45322fecfc       1248180  stream_unit_ff.lib
   9e78a1ccc35c81e08f33f5f70f9d7a1f21685c1cb2a1407c38af36ef96058497        229915  stream_unit_func.sdc
   e074be96d43bab59c3242a7da6568b9d62acc9c640bf3473b221659513303cbc        230372  stream_unit_shift.sdc
   c8f2079aaa0ad84450cee047bd54c0c907ec334ccc4099b2c0d07982899ea850       1227058  stream_unit_ss.lib
   2c7ca1187144e579ad3cdc7a7ba435a13eec94846debf001ce9c61ecbfe9eca5       1266185  stream_unit_tt.lib
   # Generated by scripts/handoff_manifest.py from build/handoff/bba_pll
   # commit 6ad2dd1
   791b8d9d23a75e58f7987b67c164ea175b6547bafa559f993fbed2fb91cd53f0          4131  bba_pll.lef
   43362f5b372470129799555ac5db4f5f8664fc10dcd5d55869510b79b3e5e3ef          4579  bba_pll_ff.lib
   aad7b45514c2285f30c8d0967a4776fd6ac73dbfb6ec393fd0f4b1a8e9f11631          2039  bba_pll_model.sv
   db42580a6b65b1f69060861a5d1b7e3b4267ed8022f3d71358310986ebac935e          4587  bba_pll_ss.lib
   92dce827cedc5693cfbf8b8f8f1e08dfca5af5d6253e54fe48da2f9b45cda224          4578  bba_pll_tt.lib
   # Generated by scripts/handoff_manifest.py from build/handoff/bba_tile
   # commit 6ad2dd1
   e09ab9a8bd21f37da80c51c655ecc8f8466e48bb56e66c3e70e7192d9795fb04     261200986  bba_tile.gds
   92e1c551a4482236301924959cad5a866900c73ddfa0edd1680b4265931e0834         68953  bba_tile.lef
   047b2735eac3d803b87c748ca28b067992a9fbb83e39f63c08f5027440f60c03     148601144  bba_tile.spef
   f60d21318b698b8e687428a70d43c83f853cd412ba18be79c69114efa9bafe64      66543446  bba_tile.v
   2288a5274610c002fa010959061ff045e027578d714dab1193f2ae19745d2486        271027  bba_tile_ff.lib
   b1a2efe7b3ff95727b7245adeb3c051c29a4422a0c0b0c33b47ee674d0adc6c9        153695  bba_tile_func.sdc
   96a0cc6e2594a47ca8a3bfa953d5a666846455b2a1b6c3aecc9811872cb1b4d0        144037  bba_tile_shift.sdc
   0e1e69c056fb4de0726ed71173bf9bf234953f261f794ff9ac5c9c2e82f41dea        273999  bba_tile_ss.lib
   e24236696ce61bf948b6d623fd79ee40499db32e7df82d2a598dbeed2fda0f20        269482  bba_tile_tt.lib

3 Limits as Signed
==================

The limits of both levels are the specification's, locked in signoff/, with the
planned sizes corrected at trial synthesis and the die-area goals added at the freeze
(plan, section 8). Table 2 lists the main ones with the figures of runs U13 and V13.

.. list-table:: Table 2. Main limits and the figures of the release build
   :header-rows: 1

   * - Limit
     - stream_unit
     - bba_tile
   * - Planned cells (sign-off setting, bar)
     - 13,000 (26,000, 39,000): 13,031 logic cells
     - 56,000 (112,000, 168,000): 56,277 logic cells
   * - Die area goal
     - at most 12,000 um2: 11,548 um2
     - at most 158,000 um2: 153,002 um2
   * - core_clk at SS, 5% OCV, 30 ps uncertainty
     - 1.01725 ns: setup +3.0 ps, hold +3.5 ps
     - 1.01725 ns: setup +35.5 ps, hold +11.6 ps
   * - IR drop
     - at most 0.5%: 0.224% VDD, 0.229% VSS
     - at most 1.5%: 1.28% VDD, 1.12% VSS, 0.23% VDD_PLL
   * - Routing layers
     - M1 to M5
     - M1 to M7, supplies up to M9
   * - Core-clock port budgets
     - 200 ps in, 150 ps out
     - ingress 360 ps, egress 400 ps, descriptors 510 ps, APB 5 ns
   * - MAC throughput at full ingress
     - at least 98%: 99.01%
     - at least 98%: 99.01%

4 What Integration Must Supply or Confirm
=========================================

The following are outside the tile and must be supplied or confirmed at chip level:

- The package's bump array. The drop analysis assumes each rail's bumps 20 um apart on
  every other M9 strap of the rail, taken as 8 um pads, and two VDD_PLL bumps above
  the PLL (signoff/bba_tile.bumps.toml).
- The PLL's views. Its LEF, Liberty and model in views/pll are written from the
  specification's figures, not from a characterized PLL, and must be replaced by the
  analog team's views, and the tile's timing run again with them.
- Chip-level timing of the core-clock ports. The tile's Liberty views carry no arcs for
  ingress_t*, egress_t*, desc_* and core_clk_out, since their clock starts at the PLL
  inside the tile. Integration must time them from the netlist, SPEF and resolved SDC;
  the integration notes, section 2, give the figures that the tile reads there.

5 Known Weaknesses
==================

The following are known and not closed. Each is also listed in the README.

- Survivor E of the unit's mutant draw (a coefficient modulo field of 0 decoded as 0,
  not 256) is proved equivalent in two parts (Surviving Mutant Proofs, section 3.6,
  run M2 at commit 103e5c2) under two assumptions on the environment: a task word goes
  only to a free slot, and a slot gets no more write acknowledges than outputs issued.
  Without them the two differ. Run M3 proves the first rule on the scheduler and the
  unit's task queue, and the second in parts along the write path (Surviving Mutant
  Proofs, section 3.7), but the write master stage's proof ends undecided at its
  time-out and the parts are joined by argument, so the second rule is not proved in
  full. The proof on the whole miter still ends undecided at its time-out (make
  check-survivors-open fails on both).
- Survivors C and D are proved equivalent only in the cycles in which their outputs are
  sampled and from a zero power-up state, and B's bound is proved for one unit behind
  its own crossbar slice.
- The sign-off command's register pairing is no full proof at either level: 1,197 of
  25,748 compare points at the top and 396 of 11,375 in the unit rest on 20,000
  random cycles (runs V13 and U13).
- The DRC deck runs on a drawn share of the windows: four draws of the unit cover 74
  of its 132 windows (runs D1 and D3, on the unit's layout, unchanged since release
  1.0), and three draws of the top's layout T11 cover 517 of its 1,568 (the default
  draw of runs V12 and V13 and seeds 1 and 2 of run D8), each with no judged marker. The other
  windows are judged by no run.
- Flat timing uses one extraction corner for SS and FF, as the flow's reports do.
- The bump array is the project's assumption, and the drop analysis feeds each unit
  strap at its ends and middle, so the top's drop depends on that model of the units.
- The SRAM has only a typical view, taken at 1.4 times its delays at SS, so figures on
  SRAM paths are estimates. The PLL's views are written from the specification.
- The assertions' reset flag relies on the simulator keeping declared start values.
- The cut-access and restart cases start their pulses on core clock falls only and do
  not sweep the phase between the core and APB clocks. They allow either outcome for a core reset
  that begins after the first cycle of the access phase, where they check only that
  the write is not seen after the reset, and for an access that starts after rst_n
  has risen but before the APB domain has seen the end of the reset. The trials that
  start an access just after a short core reset use nine of the twenty widths. The
  trials of commits f73cfa1 and c97f3fe (run B4) reach the bridge's abort before it
  raises a request; the bridge's wait in that state for an earlier acknowledge to
  fall stays uncovered (runs B4 and V13).
- Cases A and B (commit b840bb8) step the second pulse through the setup phase in 1 ns
  steps with widths of 1 to 8 core cycles and do not control the clock phase, and
  case A uses one APB reset width. In case B the accesses that start at the second
  and third apb_clk rise after the 40-cycle reset are refused by the bridge before the
  second pulse reaches it, so that only those from the fourth rise reach the core
  port's refusal. A read carried out behind an error could not be seen, since the
  register read has no side effect.
- The trials at the fifth apb_clk rise after a core reset (run B6) sweep the clock
  phase over one APB period only for pulses of one core cycle and two bus states; the
  idle bus gets two random offsets for each width, and the bus-state group leaves out
  the 300-cycle reset. The read at the fifth rise can only show the register's reset
  value, since the core reset has just cleared it. A reset that falls in the second
  access cycle meets an access that the core has already carried out, so either ending
  is allowed there. The two-pulse offset counts from the first rst_n rise.
- The core port leaves its refusal a few core cycles after the bridge sees the end of
  a core reset, and a request raised after that reaches it two APB cycles later at the
  soonest. That order holds for the clocks of the specification; a much slower
  core_clk would only end such a request with an error, never carry out one raised
  before the reset.
- The survivor proofs come from runs M2 and M3, before release 1.0's bridge was
  mended, on modules that no mend of the bridge changes.
- The reserved-bit check takes SEGMENT_COUNT, DROP_COUNT, UNIT_BUSY, UNIT_MACS and ID
  as full 32-bit fields, as Table 8.1 of the interface specification gives no narrower
  range, so no bit of theirs is checked as reserved. Every run but the workload reads
  the whole map just after bring-up, where most fields hold their reset values, so a
  fault that sets a reserved bit only in a rarer state is caught only where another
  read meets that state. The read of a refused access is checked for 0 only where the
  caller checks it, the read-only registers and the counters are never written with
  reserved bits set, and no unaligned address is used (run B7).
- The bench of release 1.3 no longer reaches the bridge's wait in its reference start
  state for the acknowledge of an earlier PLL_CTRL access to fall, which the bench of
  commit 1fe9636 reached, so the top's branch coverage fell from 98.8% to 98.6% (runs
  B7 and V13).

6 Since Release 1.3
===================

The commits after release 1.3 change documents and run records only.
