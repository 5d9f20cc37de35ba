DRC of release 1.2's layout: the sign-off's draw and the whole die
==================================================================

Review finding Z5 asks for the whole-die DRC run, which stands in for finding Y4, on release
1.2's layout. The layout is that of sign-off run 5 (commit 7e78535); the whole-die run read a
trial build of the same flow in another checkout whose DEF equals run 5's byte for byte.

.. code-block:: none

   make -o build/flow/results/asap7/wadmal_pse/r12/6_final.gds build/r12/drc_die/tiles.lyrdb DRC_TILE_JOBS=6
   scripts/drc_windows.py build/signoff/wadmal_pse-r12 --def .../r12/6_final.def --die-report build/r12/drc_die/tiles.lyrdb

The sign-off's draw
-------------------

Run 5's drc check passed (3 of 3 items) with 34,022 markers that it reads as those of stock
cells and none that it judges. Its draw checked 80 of the die's 396 windows (20.2%), and, as
on release 1.1, favoured windows with logic: 54 of the 109 windows with 250 cells or more, but
1 of the 147 windows without a logic cell. A second draw, ``signoff run signoff/wadmal_pse_r12.toml --only drc --seed 1
--out build/signoff/drc_seed1 -j 4`` on run 5's build, passed (3 of 3 items, 31,660 stock markers
in 14 rules, none judged); the two draws together checked 132 windows (33.3%), still 1 of the
147 without a logic cell.

The whole die
-------------

The flow's KLayout deck ran unchanged over the whole die in 48 tiles with 2 um borders, six
processes at a time, in about 100 minutes beside a whole sign-off run and CI. It kept 6,971
markers in 16 rules (116,356 in the borders left out), 2,638 of them in the windows that run
5's draw checked and 4,333 in the 316 that it did not.

.. code-block:: none

   M4.S.5              1650 /    1436  in 192 windows
   V5.M6.AUX.2           85 /     639  in 67 windows
   M5.S.5               342 /     308  in 101 windows
   V7.M8.AUX.2           83 /     540  in 49 windows
   LIG.LISD.S.7          72 /     240  in 51 windows
   V0.S.1               110 /     199  in 150 windows
   V6.M7.AUX.2           40 /     265  in 37 windows
   M1.S.2               102 /     138  in 107 windows
   LIG.S.4-5             83 /     129  in 108 windows
   V4.M5.AUX.2            0 /     176  in 23 windows
   V2.M3.AUX.2           51 /      93  in 37 windows
   M5.W.2                 0 /     138  in 44 windows
   M4.S.3                14 /      16  in 16 windows
   M4.S.4                 6 /       4  in 6 windows
   V1.S.4                 0 /       8  in 2 windows  NOT IN THE DRAWS
   LIG.SDT.S.8            0 /       4  in 2 windows  NOT IN THE DRAWS
   drc_windows: FAIL, rule V1.S.4 has markers that no draw reported, in windows 0,7 14,6
   drc_windows: FAIL, rule LIG.SDT.S.8 has markers that no draw reported, in windows 0,7 14,6

The stand-in fails against both draws of this layout (the map with seed 1 added gives the
same two rules). The 12 markers of the two
rules lie inside the four reset synchronizer flops (``DFFASRHQNx1``, the only non-scan flops),
two at the west edge and two near x = 145 um in the logic band: they are markers of the kit's cell itself, and
they are the same 8 and 4 markers that release 1.1's whole-die run found and its draws
reported and passed as stock (runs/drc-seeds-2.rst). The other 14 rules are all rules that
run 5's draw reported and read as stock.

Counts at every placement
-------------------------

The 6,971 markers above count a marker inside a kit cell once for each variant of the cell in
each tile. In deep mode the deck reports such a marker once, in the cell, and the report's
cell has one reference, an example placement, where the merge placed it. scripts/drc_tiles.py
now flattens each clip before the deck, so a new run reports every marker at its own place.
A run by hand of the unchanged deck on tile 3,2's clip flattened to one cell took 1,050 s against
1,009 s for the hierarchical clip of this run, and its log's memory peaked at 1.4 GB against 2.0 GB (2.1 GB
maximum resident set by ``/usr/bin/time -v``). At that cost the script flattens rather than
infers.

The saved reports above were counted again without running the deck (commit 9926d5e, where
``$R12`` is the build folder that holds release 1.2's layout and this run's tiles):

.. code-block:: none

   make drc-die-recount DRC_LAYOUT=$R12/flow/results/asap7/wadmal_pse/r12 DRC_DIE_TILE_DIR=$R12/r12/drc_die/tiles \
     -o $R12/flow/results/asap7/wadmal_pse/r12/6_final.gds

With ``--reuse`` the script places a marker that a report holds inside a cell at every
placement of that cell in the tile's clip, and where the report names an orientation variant
(r0, m0, r180, m90), at the placements of that orientation only. This follows from deep mode,
which keeps in a cell only results that are the same at each of its placements in the clip and
moves the rest up to the parent. On tile 3,2 the recount equals the flat run marker for marker
(1,919 in the tile's own box, every box the same), and so it does on tiles 0,2 and 1,2 of
release 1.3 (runs/drc-r13.rst). The rule cannot decide a marker in a cell without a reference, a
cell that the clip does not hold, or an example that is no placement of its cell or whose
orientation is not the variant's, and the script then fails. None of these came up in the 48
tiles.

=============== ============ ================
Rule            Per variant  Every placement
=============== ============ ================
V2.M3.AUX.2             144           41,784
V4.M5.AUX.2             176           36,648
V5.M6.AUX.2             724           27,060
M1.S.2                  240           12,357
LIG.S.4-5               212           12,310
V7.M8.AUX.2             623            8,938
V6.M7.AUX.2             305            4,326
M4.S.5                3,086            3,086
V0.S.1                  309            1,766
LIG.LISD.S.7            312              768
M5.S.5                  650              650
M5.W.2                  138              138
M4.S.3                   30               30
V1.S.4                    8               16
M4.S.4                   10               10
LIG.SDT.S.8               4                8
Total                 6,971          149,895
=============== ============ ================

The rules whose markers all lie in the top cell (M4.S.3, M4.S.4, M4.S.5, M5.S.5, M5.W.2) keep
their counts. V1.S.4 and LIG.SDT.S.8 now count all eight reset synchronizer flops, as
runs/drc-cell-1.rst found. The map of windows above was not made again with the new report, so
its split by window still counts variants.

Open: Y4 stays a ``tool:`` row; no draw of this layout reached the two windows, and seeds 2
to 6 of ``make drc-seeds`` were not run for lack of time.
