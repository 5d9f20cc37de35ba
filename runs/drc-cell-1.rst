DRC markers of the reset synchronizer flops in release 1.2
===========================================================

Each of the four reset synchronizers of release 1.2 (``u_apb_reset_sync``,
``u_apb_core_reset_sync``, ``u_core_apb_reset_sync`` and ``u_core_reset_sync``) has two flops,
``stage`` and ``released``, and these eight are the only non-scan flops of the block. They are the
kit's ``DFFASRHQNx1``: seven ``DFFASRHQNx1_ASAP7_75t_R`` and one ``DFFASRHQNx1_ASAP7_75t_SL``
(``u_core_reset_sync.released``), placed in orientations N (R0) and FS (MX). The whole-die DRC run
of runs/drc-r12.rst failed on 8 V1.S.4 and 4 LIG.SDT.S.8 markers that it placed inside four of
them. This run shows that the markers are the kit cell's own, and that all eight placements carry
them.

What was run
------------

The run used commit f2b15a9 on release 1.2's routed layout and on its whole-die report, both
read from the main build folder (``$R12`` below) and left unchanged. No checksum of sign-off run
5's DEF was recorded, so the layout is tied to run 5 only through runs/drc-r12.rst, whose tiles
were compared with it (see the last section).

.. code-block:: none

   make drc-cell DRC_LAYOUT=$R12/flow/results/asap7/wadmal_pse/r12 DRC_DIE_DIR=$R12/r12/drc_die

==================== ================================================================
Input                SHA-256 (first 12 digits)
==================== ================================================================
``6_final.def``      c9f79079f966
``6_final.gds``      06ce210abc66
``tiles.lyrdb``      28083c4be9fd (the whole-die report of runs/drc-r12.rst)
kit GDS              ``asap7sc7p5t_28_R_220121a.gds`` and ``_SL_``, as installed
==================== ================================================================

The target found the eight placements in the DEF and checked that both flavours in the routed GDS
equal the kit's cells (every layer's polygons and labels). It then wrote three layouts of the cell
alone, each a top cell with one instance at the origin (R in N, R in FS, SL in FS), and a window
of 2 um round each placement, cut from the routed GDS. The flow's deck ran unchanged on all 11
layouts through scripts/drc_tiles.py, as make drc-die runs it, with one tile, a 2 um border and
one process held to four cores. The comparison takes the markers whose box lies inside a
placement's outline (the 1.404 x 0.27 um cell box), turns them into the cell's own coordinates
and requires them to equal the markers of the cell alone. The make target took 5 minutes 54
seconds.

ACTIVE.LUP.1 is set aside. It requires a tap within 30 um of every transistor, and the cell
alone has none, so its two markers there come from the missing tap and not from the cell.

Why the whole-die report shows only four
----------------------------------------

In deep mode the deck reports a marker that a cell has at every placement once, in the cell, and
its report names one example placement for each variant of the cell (here one for each
orientation). scripts/drc_tiles.py places such markers at that example only. Tile 0,2 holds six
of the flops, three in N and three in FS, and its report names the ones at 2.322,70.74 (N) and
2.43,69.66 (FS). Tile 5,2 holds the other two, one of each flavour. The merged report therefore
shows the markers at four placements, while the tile reports still hold them, in the cell, for
the other four. For this reason each flop in the windows is given a cell of its own, and the
comparison reads the tile report for a placement that the merged report leaves empty.

The same holds for every cell that has markers of its own, so the 6,971 markers of the whole-die
run count a cell's markers once per variant and tile, not once per placement.

Result
------

The target passed. Every placement carries exactly the four markers of the cell alone, in the
cell's own coordinates, in both orientations and both flavours. In the cell, the markers are:

============== ================================== ================================================
Rule           Box in the cell (um)               Note
============== ================================== ================================================
LIG.SDT.S.8    (1.146,0.059;1.149,0.081)
V0.S.1         (0.71075,0.169;0.72925,0.189)      a stock rule of the draws, so not named in
                                                  runs/drc-r12.rst
V1.S.4         (0.16,0.08975;0.18,0.10825)
V1.S.4         (0.9,0.088;0.918,0.11)
ACTIVE.LUP.1   (0.046,0.027;1.358,0.108)          cell alone only, set aside
ACTIVE.LUP.1   (0.046,0.162;1.358,0.243)          cell alone only, set aside
============== ================================== ================================================

Markers inside each outline, from the window rerun and from the whole-die report
(window / whole die):

.. list-table::
   :header-rows: 1

   * - Placement
     - Flavour
     - Orientation
     - LIG.SDT.S.8
     - V0.S.1
     - V1.S.4
     - Whole-die report
   * - cell alone
     - R
     - N
     - 1
     - 1
     - 2
     -
   * - cell alone
     - R
     - FS
     - 1
     - 1
     - 2
     -
   * - cell alone
     - SL
     - FS
     - 1
     - 1
     - 2
     -
   * - ``u_apb_core_reset_sync.stage``
     - R
     - FS
     - 1 / 1
     - 1 / 1
     - 2 / 2
     - placed
   * - ``u_core_apb_reset_sync.stage``
     - R
     - N
     - 1 / 1
     - 1 / 1
     - 2 / 2
     - placed
   * - ``u_core_reset_sync.stage``
     - R
     - FS
     - 1 / 1
     - 1 / 1
     - 2 / 2
     - placed
   * - ``u_core_reset_sync.released``
     - SL
     - FS
     - 1 / 1
     - 1 / 1
     - 2 / 2
     - placed
   * - ``u_apb_core_reset_sync.released``
     - R
     - N
     - 1 / 0
     - 1 / 0
     - 2 / 0
     - in the cell, example at 2.322,70.74
   * - ``u_core_apb_reset_sync.released``
     - R
     - N
     - 1 / 0
     - 1 / 0
     - 2 / 0
     - in the cell, example at 2.322,70.74
   * - ``u_apb_reset_sync.released``
     - R
     - FS
     - 1 / 0
     - 1 / 0
     - 2 / 0
     - in the cell, example at 2.43,69.66
   * - ``u_apb_reset_sync.stage``
     - R
     - FS
     - 1 / 0
     - 1 / 0
     - 2 / 0
     - in the cell, example at 2.43,69.66

The last lines of the comparison (build/r12/drc_cell/compare.txt):

.. code-block:: none

   drc_cell: u_apb_reset_sync.released$_DFF_PN0_: window equal, whole die in the cell, example 2.43,69.66 of tile 0,2, equal
   drc_cell:   across the outline, not compared (window): V2.M3.AUX.2 4
   drc_cell: u_apb_reset_sync.stage$_DFF_PN0_: window equal, whole die in the cell, example 2.43,69.66 of tile 0,2, equal
   drc_cell: u_core_apb_reset_sync.released$_DFF_PN0_: window equal, whole die in the cell, example 2.322,70.74 of tile 0,2, equal
   drc_cell: u_core_apb_reset_sync.stage$_DFF_PN0_: window equal, whole die placed, equal
   drc_cell: u_core_reset_sync.released$_DFF_PN0_: window equal, whole die placed, equal
   drc_cell:   across the outline, not compared (window): ACTIVE.LUP.1 2
   drc_cell: u_core_reset_sync.stage$_DFF_PN0_: window equal, whole die placed, equal
   drc_cell:   across the outline, not compared (window): ACTIVE.LUP.1 2
   drc_cell: PASS, 8 placements carry exactly the markers of the cell alone (ACTIVE.LUP.1 set aside)

The 12 markers of V1.S.4 and LIG.SDT.S.8 in runs/drc-r12.rst are therefore the kit cell's own,
together with one V0.S.1 marker in each flop. The two rules remain outside every draw of the
sign-off on this layout, and how the sign-off's drc check would judge them was not run.

Not checked
-----------

* Markers that cross an outline are listed but not compared. The window rerun found 4
  V2.M3.AUX.2 markers across the bottom edge of ``u_apb_reset_sync.released`` (the cell has no
  V2, so they belong to the wiring above it), and ACTIVE.LUP.1 across the two eastern flops,
  whose 2 um windows hold no tap.
* ACTIVE.LUP.1 is not compared, and the windows hold only 2 um of context, like the tile borders
  of make drc-die, so rules of longer reach are not exact in them.
* The tiles of the whole-die run that hold the flops (0,2 and 5,2) were compared once with the
  same clips of this GDS, outside make: no polygon differs on any layer (labels were not
  compared).
* The whole-die report's counts were not recounted per placement, scripts/drc_tiles.py was not
  changed, and other kit cells were not examined. Release 1.1's whole-die run was not repeated.
* Whether the kit cell breaks the kit's design rules, rather than the deck's coding of them, was
  not judged.
