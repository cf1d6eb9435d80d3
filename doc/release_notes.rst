.. ============================================================================
.. release_notes.rst  Release notes of the tile
.. ============================================================================

=============================================
Baseband Accelerator Tile: Release Notes
=============================================

1 Release 1.2
=============

The baseband accelerator tile is a dataflow accelerator for one 100 MHz carrier of a
5G base-station uplink, in ASAP7 at 983.04 MHz. Antenna samples stream in on a 64-bit
AXI4-Stream port into ring buffers, a host submits kernels as descriptors, and a
kernel fires once every input buffer that it names is complete. Eight hardened
streaming units (stream_unit, two complex MAC lanes and five 256x64 SRAMs each) run
the kernels around the top level (bba_tile: scheduler, 9x8 read and write crossbars,
ring-buffer writer, egress reader, APB registers and the PLL).

Release 1.2 is commit 0d6d871. One make signoff from a clean checkout of that commit,
into an empty build folder, rebuilt both levels and signed them off: Table 1 gives its
runs, each recorded under runs/.

.. list-table:: Table 1. Sign-off of release 1.2
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
   * - W4
     - make signoff from a clean checkout at 0d6d871: both levels to GDS (the unit's
       layout of release 1.0, the top's layout T10), flat timing, scan shift,
       four-state reset, floorplan and PLL routing checks, Vt share, forwarded clock,
       then U11, V11 and the hand-off
     - every own check passes; FLAT TIMING PASS
   * - U11
     - stream_unit, whole sign-off at the release bars, both modes
     - SIGNOFF PASS, 29 checks passed
   * - V11
     - bba_tile, whole sign-off at the release bars, both modes, after U11 in the same
       build folder
     - SIGNOFF PASS, 30 checks passed
   * - PT3, PT4
     - port timing on layout T10 (commit 87e2a83, and commit 0d6d871 on the build of
       run W4)
     - figures in the integration notes, section 2, the same in both runs
   * - D6, D7
     - DRC on further window draws of the top's layout T10 (seeds 1 and 2, and seed 3
       after the release commit on the same build)
     - pass, no judged marker
   * - D1, D3
     - DRC on three further window draws of the unit (commits f552863 and 7e452ef,
       the same unit layout)
     - pass, no judged marker
   * - B5
     - the reset cases A and B of runs test=apb_reset and test=core_reset, on the RTL
       of release 1.1 and on the mended RTL
     - fail on release 1.1 (8 FAIL lines each), pass on release 1.2
   * - M2
     - formal proofs for the five surviving mutants (commit 103e5c2)
     - every proof passes, every bad case fails; the whole-miter proof of E undecided

1.1 Changes from Release 1.1
----------------------------

Release 1.1 was commit 5b5490f (run W3), and release 1.0 commit b2d4e8d (run W2).
Release 1.2 changes the following:

- The APB bridge and the core port end the register handshake's reset with a
  four-phase handshake of their own (commit 87e2a83). A core reset of any width that
  begins between the setup phase of a core register access and the cycle in which the
  core domain carries it out ends the access with apb_pslverr = 1, and the access is
  never carried out, also in the first APB cycle after an APB reset and as the APB
  domain first sees an earlier core reset end. Release 1.1 carried out such an access
  after a short core reset in those two cases, and still ended it with
  apb_pslverr = 1. The interface specification, section 8.2, states the rule.
- The top's flow buffers each unit output at its pin (commit 7db0f69). In the flat run
  on the new top layout T10 every unit port group meets its budget (run F10), where
  release 1.1 overran the output budgets by up to 3.4 ps at SS and the scan outputs by
  6.2 ps in shift mode.
- The top's layout (T10) and its views. The unit's netlist, layout and views are byte
  for byte those of release 1.0 but for its GDS checksum.
- The testbench's runs test=apb_reset and test=core_reset hold cases A and B (commit
  b840bb8), which fail on release 1.1.
- The interface specification, Table 8.1, states PLL_CTRL.BW's only rated value and
  that a write that changes a PLL_CTRL field drops LOCK and holds the core in reset
  until the PLL locks again (commit c77260c), with no change to the design.

2 Views
=======

make handoff-stream_unit handoff-bba_tile builds every view from the committed
sources into build/handoff, with a manifest of checksums and sizes in each folder
(Baseband Accelerator Tile: Integration, section 1). The manifests below are those
that run W4 wrote at the release commit 0d6d871. Each line gives the SHA-256 checksum,
the size in bytes and the view. Against release 1.1, the unit's views and the PLL's are
byte for byte the same but for the unit's GDS, whose checksum differs (the unit's
netlist and SPEF have the checksums of releases 1.0 and 1.1; the GDS contents were
not compared), and every view of the top is new.

.. code-block:: text

   # Generated by scripts/handoff_manifest.py from build/handoff/stream_unit
   # commit 0d6d871
   9195999973e498ef291f0c39f38974292d5861ca284586d7eff123241b055a33      30679288  stream_unit.gds
   c314117d5640e6a544646bae780232dbda19a8ff6d7690989a4f314fab75ddfa         76877  stream_unit.lef
   b0a5f90d73fed4ae217696e6643b94a13a5757254803b74d67beda8ff54a8807      20792686  stream_unit.spef
   11cfb65c14ef7f7dd31171d628191c616789d581a36e719951f1be65fc541ca2       7481729  stream_unit.v
   3c4c62b4ec9d89e5a103c43d54d8dc121027c3fd36a7f8c5fa806b45322fecfc       1248180  stream_unit_ff.lib
   9e78a1ccc35c81e08f33f5f70f9d7a1f21685c1cb2a1407c38af36ef96058497        229915  stream_unit_func.sdc
   e074be96d43bab59c3242a7da6568b9d62acc9c640bf3473b221659513303cbc        230372  stream_unit_shift.sdc
   c8f2079aaa0ad84450cee047bd54c0c907ec334ccc4099b2c0d07982899ea850       1227058  stream_unit_ss.lib
   2c7ca1187144e579ad3cdc7a7ba435a13eec94846debf001ce9c61ecbfe9eca5       1266185  stream_unit_tt.lib
   # Generated by scripts/handoff_manifest.py from build/handoff/bba_pll
   # commit 0d6d871
   791b8d9d23a75e58f7987b67c164ea175b6547bafa559f993fbed2fb91cd53f0          4131  bba_pll.lef
   43362f5b372470129799555ac5db4f5f8664fc10dcd5d55869510b79b3e5e3ef          4579  bba_pll_ff.lib
   aad7b45514c2285f30c8d0967a4776fd6ac73dbfb6ec393fd0f4b1a8e9f11631          2039  bba_pll_model.sv
   db42580a6b65b1f69060861a5d1b7e3b4267ed8022f3d71358310986ebac935e          4587  bba_pll_ss.lib
   92dce827cedc5693cfbf8b8f8f1e08dfca5af5d6253e54fe48da2f9b45cda224          4578  bba_pll_tt.lib
   # Generated by scripts/handoff_manifest.py from build/handoff/bba_tile
   # commit 0d6d871
   c50fcdd8a50a2c22e43dc6168cf13318a080786d785b7730e8f4b939eb777a8d     262621108  bba_tile.gds
   97ca56a236b867f856ec5f929b18f9292606b333a48afdc5a0f3566daf6015da         68953  bba_tile.lef
   2df899ee3a296a1dab672fcf28a9f624b5c3e7dfb397d8799eb39c55865367eb     150067669  bba_tile.spef
   eae77b21ff30193689a04693317c2c792291f2964e6b807261b50f64d4fe7126      66547725  bba_tile.v
   96cdb0aecb03f600e5267c2bd408956c778864731a467d6e1448b9d406de0c6b        273513  bba_tile_ff.lib
   79d1e78042933a8296bb202cd0daafdf3d1e63340280e145d1af039ae17d3c1c        154313  bba_tile_func.sdc
   df5f669fe752fec4bdfa7dc8f63a0073e610137d66e06d3f075874f801cc0964        144037  bba_tile_shift.sdc
   2da3393ae047ad61cd4db3c153e63b1889e295b5a50cae7e5eb6476c9afd9ba9        276643  bba_tile_ss.lib
   f4bd542f817a7d55e169f7e380c1243b51ae120479272583e3baa193d87ebf29        274520  bba_tile_tt.lib

3 Limits as Signed
==================

The limits of both levels are the specification's, locked in signoff/, with the
planned sizes corrected at trial synthesis and the die-area goals added at the freeze
(plan, section 8). Table 2 lists the main ones with the figures of runs U11 and V11.

.. list-table:: Table 2. Main limits and the figures of the release build
   :header-rows: 1

   * - Limit
     - stream_unit
     - bba_tile
   * - Planned cells (sign-off setting, bar)
     - 13,000 (26,000, 39,000): 13,031 logic cells
     - 56,000 (112,000, 168,000): 56,783 logic cells
   * - Die area goal
     - at most 12,000 um2: 11,548 um2
     - at most 158,000 um2: 153,002 um2
   * - core_clk at SS, 5% OCV, 30 ps uncertainty
     - 1.01725 ns: setup +3.0 ps, hold +3.5 ps
     - 1.01725 ns: setup +21.3 ps, hold +11.1 ps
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
- The sign-off command's register pairing is no full proof at either level: 2,793 of
  25,757 compare points at the top and 396 of 11,375 in the unit rest on 20,000
  random cycles (runs V11 and U11).
- The DRC deck runs on a drawn share of the windows: four draws of the unit cover 74
  of its 132 windows (runs D1 and D3, on the unit's layout, unchanged since release
  1.0), and four draws of the top's layout T10 cover 593 of its 1,568 (the default
  draw of run V11, seeds 1 and 2 of run D6 and seed 3 of run D7), each with no judged
  marker. The other windows are judged by no run.
- Flat timing uses one extraction corner for SS and FF, as the flow's reports do.
- The bump array is the project's assumption, and the drop analysis feeds each unit
  strap at its ends and middle, so the top's drop depends on that model of the units.
- The SRAM has only a typical view, taken at 1.4 times its delays at SS, so figures on
  SRAM paths are estimates. The PLL's views are written from the specification.
- The assertions' reset flag relies on the simulator keeping declared start values.
- The reset cases start their pulses on core clock falls only and do not sweep the
  phase between the core and APB clocks. They allow either outcome for a core reset
  that begins after the first cycle of the access phase, where they check only that
  the write is not seen after the reset, and for an access that starts after rst_n
  has risen but before the APB domain has seen the end of the reset. The trials that
  start an access just after a short core reset use nine of the twenty widths. The
  trials of commits f73cfa1 and c97f3fe (run B4) reach the bridge's abort before it
  raises a request; the bridge's wait in that state for an earlier acknowledge to
  fall stays uncovered (runs B4 and V11).
- Cases A and B (commit b840bb8) step the second pulse through the setup phase in 1 ns
  steps with widths of 1 to 8 core cycles and do not control the clock phase, and
  case A uses one APB reset width. In case B the accesses that start at the second
  and third apb_clk rise after the 40-cycle reset are refused by the bridge before the
  second pulse reaches it, so that only those from the fourth rise reach the reset
  handshake. A read carried out behind an error could not be seen, since the register
  read has no side effect.
- The survivor proofs come from runs M2 and M3, before release 1.0's bridge was
  mended, on modules that neither mend of the bridge changes.

6 Since Release 1.2
===================

The commits after release 1.2 change documents and run records only.
