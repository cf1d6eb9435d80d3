.. ============================================================================
.. d1_drc_seeds.rst  DRC on further window draws of both levels, runs D1 to D3
.. ============================================================================

=================================================
Runs D1 to D3: DRC on Further Window Draws
=================================================

The sign-off command's DRC runs the kit's deck on a drawn share of each die's windows:
36 of the unit's 132 and 314 of the top's 1,568. Runs U5, V4 and the release runs drew
the default set. Run D1 ran the drc check alone on the final layouts of both levels
(layout T8, whose DEF and GDS contents run W1 rebuilt unchanged) with further seeds,
each with its own output folder:

.. code-block:: text

   signoff run signoff/stream_unit.toml --only drc --seed 1 -j 2 --out build/signoff/drc_unit_seed1
   signoff run signoff/stream_unit.toml --only drc --seed 2 -j 2 --out build/signoff/drc_unit_seed2
   signoff run signoff/bba_tile.toml --only drc --seed 1 -j 5 --out build/signoff/drc_top_seed1

Run D2 is the top's second further seed, at commit b2d4e8d on the same layout, run
beside the top's whole run of W2 in the other build folder:

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 2 -j 5 --out build/signoff/drc_top_seed2

Run D3 is the third further seed at each level, on the same layout, at commit 388eaec
for the top and 7e452ef for the unit (neither changes a layout or the sign-off
configuration), run beside the function checks of run B2 and the whole runs U8 and V8 at commit
4c8289e:

.. code-block:: text

   signoff run signoff/bba_tile.toml --only drc --seed 3 -j 5 --out build/signoff/drc_top_seed3
   signoff run signoff/stream_unit.toml --only drc --seed 3 -j 2 --out build/signoff/drc_unit_seed3

Table 1 gives each draw. A window is identified by the centre of its cell shapes
(of its wire shapes if it has none), rounded to 2 um, read from the window streams
that the check cuts, by ``scripts/drc_windows.py``; two windows of the top's default
draw fall on one such centre, so the default draw counts 313 there. The counts of
D2 and D3 come from that script at commit 02b551c, over the default draw of run W2
and the draws of runs D1 to D3. Markers in the rules that stock blocks break too are counted
by the command and not judged.

.. list-table:: Table 1. DRC draws of both levels
   :header-rows: 1

   * - Level
     - Seed
     - Run
     - Windows
     - Shared with the default draw
     - Judged markers
     - Stock-rule markers (rules)
     - Time
   * - stream_unit
     - default
     - U5
     - 36 of 132
     -
     - 0
     - 10,559 (15)
     - in the whole run
   * - stream_unit
     - 1
     - D1
     - 36 of 132
     - 17
     - 0
     - 9,996 (15)
     - 1,397 s
   * - stream_unit
     - 2
     - D1
     - 36 of 132
     - 19
     - 0
     - 10,573 (14)
     - 1,366 s
   * - bba_tile
     - default
     - V4
     - 314 of 1,568
     -
     - 0
     - 161,841 (20)
     - in the whole run
   * - bba_tile
     - 1
     - D1
     - 314 of 1,568
     - 205
     - 0
     - 162,671 (19)
     - 8,930 s
   * - bba_tile
     - 2
     - D2
     - 314 of 1,568
     - 197 (215 with seed 1)
     - 0
     - 162,170 (20)
     - 8,411 s
   * - stream_unit
     - 3
     - D3
     - 36 of 132
     - 14 (16 with seed 1, 20 with seed 2)
     - 0
     - 10,215 (14)
     - 1,058 s
   * - bba_tile
     - 3
     - D3
     - 314 of 1,568
     - 201 (207 with seed 1, 204 with seed 2)
     - 0
     - 160,318 (20)
     - 7,545 s

Every draw passed: the GDS holds every wire, via, pin and cell of the database, and
no marker lies in a rule that the kit's stock blocks keep. No new marker appeared, so
nothing needed a fix. The draws are not uniform: seed 1 of the top shares 205 of its
314 windows with the default draw, and seed 2 shares 197 with the default draw and
215 with seed 1, so the first three together cover 500 of the top's 1,568 windows
(32%), and the four with seed 3 cover 570 (36%). The unit's four draws together cover
74 of its 132 windows (56%), against 66 for the first three. The windows that no draw
covered, 998 at the top and 58 in the unit, are not judged by any run. One draw of
the top takes about 10 to 13 core-hours of DRC.
