DRC of release 1.5's layout: the sign-off's draw, a second draw and the whole die
==================================================================================

Finding Y4 is open as a ``tool:`` row: the sign-off's drc check runs the flow's KLayout deck on a
draw of the die's 10 um windows, 80 of 396, and the draw favours windows with logic. This run
tried the row again on release 1.5's layout, the layout of sign-off run 11 (clean checkout of
896462c), and ran the whole-die stand-in on it for the first time.

.. code-block:: none

   make drc-die-r15 -j2 DRC_TILE_JOBS=8 DRC_SEED_THREADS=4

at commit 8c66d08 in run 11's checkout and build. It ran the drc check with ``--seed 1``
(``signoff run signoff/wadmal_pse_r15.toml --only drc --seed 1 --out build/signoff/drc_r15_seed1
-j 4``), the deck over the whole die in 48 tiles with 2 um borders (scripts/drc_tiles.py, eight
processes, about 41 minutes), and scripts/drc_windows.py on run 11's draw, the seed's draw and
the whole-die report. Nothing else ran on the machine.

The draws
---------

Run 11's drc check passed (3 of 3 items) with 34,032 markers in 16 rules that it reads as those
of stock blocks. Its draw checked 80 windows, 1 of the 144 windows without a logic cell. The
release run on the same build drew the same 80 windows. The draw of seed 1 passed too
(3 of 3 items, 776 s, 31,350 stock markers in 15 rules, none judged):

.. code-block:: none

   drc_windows: build/signoff/wadmal_pse-r15: 80 windows, 80 distinct
   drc_windows: build/signoff/drc_r15_seed1: 80 windows, 79 distinct
   drc_windows: 132 of 396 windows checked (33.3%)
   drc_windows: windows checked, by the placed cells in them (no fill, taps or SRAMs)
     0            cells:   1 of 144 windows checked
     1 to 49      cells:   3 of  36 windows checked
     50 to 149    cells:  17 of  59 windows checked
     150 to 249   cells:  36 of  53 windows checked
     250 or more  cells:  75 of 104 windows checked

As on releases 1.1 to 1.4, a new draw adds windows with logic and none of the windows over the
SRAMs and in the empty corners, so Y4 stays a ``tool:`` row.

Seeds 2 to 6
------------

Y4 was tried again with five more draws on the same build, after its checkout was brought to
commit 8a975e5 (documents only since 8c66d08; the layout was not rebuilt):

.. code-block:: none

   make drc-seeds-r15 -j2 DRC_R15_SEEDS="2 3" DRC_SEED_THREADS=2
   make drc-seeds-r15 -j3 DRC_R15_SEEDS="4 5 6" DRC_SEED_THREADS=4
   make drc-die-r15 DRC_R15_SEEDS="1 2 3 4 5 6"

Seeds 2 and 3 ran beside a CI run of this repository (1,912 and 1,985 s), seeds 4 to 6 side by
side with nothing else (1,305, 1,307 and 1,296 s). Each passed (3 of 3 items), with 32,795,
33,396, 33,666, 33,447 and 33,447 markers in 14 to 17 rules that the check reads as those of
stock blocks and does not judge. Each draw checked 80 distinct windows. Together with run 11's
draw and seed 1's:

.. code-block:: none

   drc_windows: 201 of 396 windows checked (50.8%)
   drc_windows: windows checked, by the placed cells in them (no fill, taps or SRAMs)
     0            cells:   2 of 144 windows checked
     1 to 49      cells:   7 of  36 windows checked
     50 to 149    cells:  38 of  59 windows checked
     150 to 249   cells:  51 of  53 windows checked
     250 or more  cells: 103 of 104 windows checked

Seven draws reach nearly every window with 150 or more cells and 2 of the 144 without one, as
on release 1.1 (204 windows, 2 of 147), so Y4 stays a ``tool:`` row. The whole-die run's
17 rules are each reported as stock by at least one of the seven draws; GATE.S.1 by the draws
of seeds 1, 3 and 6. Since this run ``DRC_R15_SEEDS`` defaults to seeds 1 to 6.

The whole die
-------------

The deck ran unchanged over the whole die. Each clip is flattened, so every marker counts at
its own place (runs/drc-r12.rst, "Counts at every placement"). It kept 149,309 markers in 17
rules (171,167 in the borders left out). Every rule is one that a draw reported and read as
stock, so the stand-in passes:

.. code-block:: none

   drc_windows: whole die, build/r15/drc_die/tiles.lyrdb: markers by rule, in the windows the draws checked / not checked
     V2.M3.AUX.2        18802 /   22982  in 286 windows
     V4.M5.AUX.2          637 /   36011  in 126 windows
     V5.M6.AUX.2        11198 /   15471  in 381 windows
     M1.S.2              7415 /    4936  in 243 windows
     LIG.S.4-5           7380 /    4938  in 243 windows
     V7.M8.AUX.2         1990 /    6948  in 298 windows
     V6.M7.AUX.2          933 /    3393  in 225 windows
     M4.S.5              1916 /    1024  in 199 windows
     V0.S.1              1006 /     777  in 224 windows
     LIG.LISD.S.7         344 /     420  in 90 windows
     M5.S.5               312 /     218  in 103 windows
     M5.W.2                 2 /     136  in 44 windows
     GATE.S.1              44 /       0  in 1 windows
     M4.S.3                31 /       9  in 24 windows
     V1.S.4                 4 /      12  in 2 windows
     M4.S.4                 9 /       3  in 9 windows
     LIG.SDT.S.8            2 /       6  in 2 windows
   drc_windows: whole die: 149309 markers in 17 rules

- V1.S.4 and LIG.SDT.S.8 (16 and 8 markers) are the markers inside the reset synchronizer flops
  (``DFFASRHQNx1``) that runs/drc-cell-1.rst found to be the kit cell's own. Run 11's draw
  reached one of their two windows and reported both rules as stock; on release 1.2 no draw
  did, and the stand-in failed on them.
- GATE.S.1 is new against release 1.2's whole-die run. Its 44 markers, 11 at each of four
  places, lie in the row at y = 86.94 um at the east edge (x 214.74 to 216.02 um, window 21,8),
  the last row below the halo of ``u_labels3``'s SRAM, whose rows hold no cells. Each place
  is a half-site filler (``FILLERxp5``) between two output buffers of the result port
  (``HB1xp67``). The same three cells stand together at 24 other places of the die, in rows
  with cells above and below, without a marker. Run 11's draw did not reach that window, so
  run 11's draw alone would have left the stand-in failing on it; the draws of seeds 1, 3
  and 6 reached it and read the rule as stock. "The GATE.S.1 markers" below gives the cause.
- The other 14 rules are those of release 1.2's whole-die run. The counts at every placement
  are close to release 1.2's (149,895 in 16 rules).

The GATE.S.1 markers
--------------------

The flow's deck states GATE.S.1 as "Exact horizontal GATE pitch: 54nm". It takes the spaces of
under 100 nm between gate lines, measured by projection, outside the fins, and reports those
that are not exactly 34 nm wide (a 20 nm gate on the 54 nm pitch). The gate lines of abutting
rows overlap and merge, so a line runs the height of a column of rows and ends only where a
row has no cell.

``make drc-gate-ends-r15`` (scripts/gate_ends.py, run at commit 383e046 in the same checkout and
build, 20 s) merges the gate layer of the final GDS and lists every gate line that ends short of both of its neighbours at the pitch while they go on,
beside the whole-die run's markers of the rule:

.. code-block:: none

   gate_ends: 3968 merged gate lines, 4 exposed ends between two longer neighbours
     gate x 214.775 ends at y 87.2150, neighbours reach 87.2155; facing edges x 214.741 to 214.829; cells FILLERxp5_ASAP7_75t_R, HB1xp67_ASAP7_75t_R
     gate x 215.045 ends at y 87.2150, neighbours reach 87.2155; facing edges x 215.011 to 215.099; cells FILLERxp5_ASAP7_75t_R, HB1xp67_ASAP7_75t_R
     gate x 215.315 ends at y 87.2150, neighbours reach 87.2155; facing edges x 215.281 to 215.369; cells FILLERxp5_ASAP7_75t_R, HB1xp67_ASAP7_75t_R
     gate x 215.963 ends at y 87.2150, neighbours reach 87.2155; facing edges x 215.929 to 216.017; cells FILLERxp5_ASAP7_75t_R, HB1xp67_ASAP7_75t_R
   gate_ends: 44 GATE.S.1 markers at 4 places
     x 214.741 to 214.829: 11 markers
     x 215.011 to 215.099: 11 markers
     x 215.281 to 215.369: 11 markers
     x 215.929 to 216.017: 11 markers

In the kit's layouts the half-site filler draws its gate to 275 nm above the cell's origin and
``HB1xp67`` draws its four to 275.5 nm. In the row at y = 86.94 um the row above holds no cell
(the halo of ``u_labels3``'s SRAM), so the lines end there, and at each filler the two buffer
gates on either side go on 0.5 nm past the filler's: over that half nanometre they face each
other 88 nm apart with no gate between. The deck reports the pair, cut by the fins into 11
markers. The four such ends on the die are exactly the four places of the 44 markers. Where a
row above holds cells, their gates continue the lines and no end is exposed. The markers
therefore come from the two kit cells' own drawn gate lengths at a row that ends, not from a
wire or a placement off the site grid.

What was not done
-----------------

- The DRC of the whole die stays the project's stand-in; no draw reaches the windows over the
  SRAMs and in the empty corners.
