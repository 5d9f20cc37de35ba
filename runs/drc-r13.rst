DRC of release 1.3's changed wires
==================================

Release 1.3 changes only wires, so the flow's KLayout deck, run as ``make drc-die`` runs it
(unchanged, in tiles of the same 8 x 6 grid with 2 um borders), needs to run only on the
tiles that hold a changed net's wires before or after the ECO. flow/r13/changed_tiles.py
found 21 of the 48 tiles from the 83 changed nets in release 1.2's and release 1.3's DEFs.
scripts/drc_tiles.py ran the deck on those tiles of release 1.3's GDS (sign-off run 6's
layout; the GDS of /work/main's working build, whose DEF equals run 6's byte for byte), three
processes at the lowest priority beside runs 6, 7 and the release run, and
flow/r13/drc_compare.py held each tile's raw report to the same tile of release 1.2's
whole-die run (runs/drc-r12.rst).

First comparison
----------------

.. code-block:: none

   drc_tiles: 3944 markers kept in 14 rules, 77761 in the borders left out
   drc_compare: M3.W.1: 0 new, 1 gone
   drc_compare: M4.S.5: 26 new, 6 gone (a stock rule of the sign-off)
   drc_compare: M5.S.5: 4 new, 0 gone (a stock rule of the sign-off)
   drc_compare: V1.M1.EN.1: 0 new, 3 gone
   drc_compare: V5.M5.EN.1: 2 new, 0 gone
   drc_compare: FAIL, 2 new markers in rules beyond the stock ones: V5.M5.EN.1

The two V5.M5.EN.1 markers (via 5 enclosure by M5) were reported inside the via cell
``VIA_VIA56``, in tiles 0,2 and 1,2, and were not analysed before the release. Release 1.3's
sign-off drc check, whose draw did not reach these tiles' windows, passed.

The two V5.M5.EN.1 markers
--------------------------

Both markers come from the tile clips, not from the layout. ``VIA_VIA56`` has a 24 x 32 nm cut,
a 24 x 54 nm M5 pad and a 46 x 32 nm M6 pad, so M5 encloses the cut by 0 nm at the sides and by
11 nm at both ends, which meets the deck's rule (11 nm on two opposite sides). The raw reports
place the markers in ``VIA_VIA56$14`` and ``VIA_VIA56$15``:

.. code-block:: none

   tile_0_2.lyrdb  VIA_VIA56$14  reference r0 14.892,56.336  V5.M5.EN.1 (-0.012,-0.016;0.012,0.016)
   tile_1_2.lyrdb  VIA_VIA56$15  reference r0 31.212,56.336  V5.M5.EN.1 (-0.012,-0.016;0.012,0.016)

A ``$`` cell is a copy that the clip made of a placement that its edge cuts. Tile row 2 starts
at y = 58.32 um, so its clip starts at 56.32 um, at the lower edge of both cuts (56.32 to
56.352 um), and the copies keep no M5 below the cut. Both vias are new in release 1.3 (the
ECO's routes), and both lie whole in tiles 0,1 and 1,1, whose reports have no such marker.
The old comparison keyed a marker inside a cell by the cell's name without the ``$`` number,
so these border markers counted as new, while drc_tiles.py had left them out of its merged
report. Every V5.M5.EN.1 marker in the raw reports of both runs lies in such a copy: 19 in
release 1.2's 48 tiles and 9 in release 1.3's 21.

``make drc-via`` (commit 9926d5e, ``-j2`` with two deck processes each, 20 minutes) runs the
unchanged deck on a flat 6 x 6 um window cut round each chosen placement of ``VIA_VIA56``, and
fails on a V5.M5.EN.1 marker in the window's centre 2 x 2 um. It chose every placement that a
raw report flags and 12 drawn at random (seed 1) from the others, in each release's GDS. It also
runs the deck over each whole die with M5, V5 and M6 alone, which hold every input of the rule.

.. code-block:: none

   make drc-via DRC_LAYOUT=$BUILD/flow/results/asap7/wadmal_pse/r12 LAYOUT_WORK=$BUILD/flow \
     DRC_DIE_TILE_DIR=$BUILD/r12/drc_die/tiles DRC_ECO_TILE_DIR=$BUILD/r13/drc_eco/tiles DRC_VIA_JOBS=2 \
     -o $BUILD/flow/results/asap7/wadmal_pse/r12/6_final.gds

============ ========== =========== ================== ======================= ============
Layout       Placements Windows     Markers in centres Whole die, M5/V5/M6     Result
============ ========== =========== ================== ======================= ============
release 1.2      13,572 17 + 12     0                  0 (598 s, 0.76 GB)      PASS
release 1.3      13,626 8 + 12      0                  0 (688 s, 0.83 GB)      PASS
============ ========== =========== ================== ======================= ============

The M5 round the two vias of the first comparison, from the whole GDS of release 1.3
(build/r13/drc_via/result.txt):

.. code-block:: none

   placement       enclosure L/R/B/T (nm)  M5 holding the cut           centre/margin
   14.892,56.336   0/0/12/83               (14.88,56.308;14.904,56.435)  0/0
   31.212,56.336   0/0/12/83               (31.2,56.308;31.224,56.435)   0/0
                                           other M5 (31.392,56.389;31.416,70.776)
                                           other M5 (31.296,36.432;31.32,75.528)

Each cut sits at the lower end of a 127 nm M5 wire that rises from it, 12 nm of M5 below the
cut and 83 nm above. Near 14.892 um no other M5 lies within 0.2 um. Near 31.212 um two M5
wires run 72 nm and 168 nm to the east. Other placements of the via carry no marker either.
Where a window's edge cuts a via of its own, its margin holds V5.M5.EN.1 markers (up to 7), as
the tile borders did.

Correction and rerun
--------------------

drc_compare.py now places every marker of a tile as the merge of ``make drc-die`` does (scripts/
drc_tiles.py, see runs/drc-r12.rst), at every placement of a cell, and compares only those whose
centre lies in the tile's own box, by rule and place. A test in tests/r13 puts a marker in a
clipped via placed in the border, which the old script reported as new. The 21 tiles were merged
and compared again from the saved reports of the first comparison, without running the deck
(commit 9926d5e, ``$BUILD`` being the build folder of the first comparison and of
runs/drc-r12.rst; run 6's draw is in ``$RUN6``):

.. code-block:: none

   make drc-eco-r13 LAYOUT_WORK=$BUILD/flow DRC_ECO_TILE_DIR=$BUILD/r13/drc_eco/tiles DRC_ECO_REUSE=1 \
     DRC_ECO_START=$BUILD/r12/drc_die/tiles DRC_ECO_STOCK=$RUN6/signoff/wadmal_pse-r13/drc/violations.txt

.. code-block:: none

   drc_tiles: 59922 markers kept in 14 rules, 106679 in the borders left out; report build/r13/drc_eco/tiles.lyrdb
   drc_compare: M4.S.5: 20 new, 4 gone (a stock rule of the sign-off)
   drc_compare: M5.S.5: 4 new, 0 gone (a stock rule of the sign-off)
   drc_compare: V5.M6.AUX.2: 54 new, 0 gone (a stock rule of the sign-off)
   drc_compare: PASS, 78 new markers in 21 tiles, all in stock rules

=============== ============== ============== ============== ==============
Rule            New, before    Gone, before   New, after     Gone, after
=============== ============== ============== ============== ==============
M3.W.1          0              1              0              0
M4.S.5          26             6              20             4
M5.S.5          4              0              4              0
V1.M1.EN.1      0              3              0              0
V5.M5.EN.1      2              0              0              0
V5.M6.AUX.2     0              0              54             0
Result          FAIL                          PASS
=============== ============== ============== ============== ==============

The old comparison also took the top cell's markers of the whole clip, so the gone markers of
M3.W.1 and V1.M1.EN.1 and 6 new and 2 gone of M4.S.5, all in borders, no longer count. The 54 new
V5.M6.AUX.2 markers are the via's own marker, one at each of the 54 ``VIA_VIA56`` placements that
the ECO added (13,626 against 13,572, none removed); the old comparison counted a cell's marker once, whatever the
number of placements. The 21 tiles hold 59,922 markers at every placement (3,944 per variant).
With the other 27 tiles of release 1.2's run, whose clips the ECO does not change, the whole die
of release 1.3 holds 149,969 markers in 16 rules (``make drc-die-recount`` with
``DRC_RECOUNT_ONLY`` set to those tiles: 90,047).

Tiles 0,2 and 1,2 were also run again through the deck with the flat clips of the corrected
drc_tiles.py (commit 88088a7, two processes beside the window runs):

.. code-block:: none

   make drc-eco-r13 LAYOUT_WORK=$BUILD/flow DRC_ECO_TILES="0,2 1,2" DRC_ECO_DIR=build/r13/drc_flat DRC_TILE_JOBS=2 \
     DRC_ECO_START=$BUILD/r12/drc_die/tiles DRC_ECO_STOCK=$RUN6/signoff/wadmal_pse-r13/drc/violations.txt

They hold 3,550 and 3,435 markers in their own boxes, each at the same place as in the recount
of the saved reports, and the comparison gives the same 21 and 17 new and 0 and 4 gone markers
(PASS). The flat runs took 1,121 s and 1,597 s, and the deck's log peaked at 1.7 GB and 1.8 GB,
against 1,176 s and 1,567 s, 2.1 GB and 2.6 GB, for the hierarchical clips.

What was not checked
--------------------

The tiles without a changed wire were not run again. The saved reports come from the GDS of the
first comparison, which equals run 6's GDS apart from the dates in its library and cell headers
(``scripts/gds_same.py``, run after the rerun on both files). The windows of
``make drc-via`` hold 2 um of context round the centre, as the tile borders do, and only 20 and
29 of the via's 13,626 and 13,572 placements were windowed; the whole-die runs on M5, V5 and M6
cover the rest for this rule only. Whether the kit's via breaks the kit's design rules, rather
than the deck's coding of them, was not judged.

The sign-off's own draw was tried again on release 1.3's layout with another seed, since
finding Y4 is a ``tool:`` row. ``signoff run signoff/wadmal_pse_r13.toml --only drc --seed 7
--out <folder> -j 2`` passed (3 of 3 items, 34,220 markers in 14 stock
rules, none judged), and scripts/drc_windows.py on it found 80 windows checked, none of the 147
without a logic cell, so the row stays.
