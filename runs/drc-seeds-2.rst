DRC draws 2: window coverage of the release-1.1 layout, and the deck over the whole die
=====================================================================================

Review finding Y4 asks that the sign-off's drc check, drawn again with ``--seed``, reach at
least 90% of the die's 396 windows. This record adds three draws to those of
runs/drc-seeds-1.rst, shows why further draws will not reach 90%, and records the stand-in:
the same deck run over the whole die.

The draws
---------

Three runs with ``--only drc --seed N`` (N = 4, 5, 6), each with its own ``--out`` and 2
threads, judged the ECO'd layout of commit 6ff0b0e in the build of sign-off run 4 (the same
DEF, and a GDS that differs from the one that seeds 1 to 3 read only in the dates of its
273 structure and library headers). They ran beside the ``--release`` run
(runs/release-1.1.rst) and took 45 to 47 minutes each. Each passed: no marker in a rule
that stock blocks do not break (32,602, 33,669 and 34,520 markers in the stock rules).
``make drc-seeds`` repeats the draws of seeds 1 to 6.

Sign-off run 4 and the release run drew the same 80 windows (their default draw), so seven
distinct draws checked 204 of the 396 windows (51.5%). The three new draws added 27.

.. code-block:: none

   drc_windows: 204 of 396 windows checked (51.5%)
   drc_windows: map, row 0 at the bottom ('#' checked, '.' not)
     17 .#....##.......#...##.
     16 ......##......##......
     15 .#...###......#.....#.
     14 .....###......###..#..
     13 .....###......###.....
     12 ##...###......#.#...#.
     11 ##...###......##...##.
     10 ##...###......##...##.
      9 ##...###......###..##.
      8 .#########.#.#########
      7 ############..########
      6 .######.#.###########.
      5 ##.#####.############.
      4 ...#########.#####....
      3 ...####.####.######...
      2 .#..###.###########...
      1 ....#...###########...
      0 ........####.####.....

Why the draws stop short
------------------------

``scripts/drc_windows.py --def`` counts the placed cells in each window (fill, taps and the
SRAMs left out) and the share of windows checked by that count:

.. code-block:: none

   drc_windows: windows checked, by the placed cells in them (no fill, taps or SRAMs)
     0            cells:   2 of 147 windows checked
     1 to 49      cells:  10 of  36 windows checked
     50 to 149    cells:  43 of  58 windows checked
     150 to 249   cells:  49 of  55 windows checked
     250 or more  cells: 100 of 100 windows checked

With 80 windows drawn evenly from 396, a window escapes seven draws with a chance of about
0.21, so about 117 of the 147 windows without a logic cell would have been checked; 2
were. The draw favours windows with logic in them, and the windows over the SRAM row and
in the empty corners of the core are almost never drawn. 90% of the die (357 windows)
would need more than 150 of the 183 windows with fewer than 50 cells, so further draws
will not reach it. This is the command's choice of windows, not something the project can
change without changing the design, so Y4 stays open as a ``tool:`` row in signoff/pending.

The stand-in: the deck over the whole die
-----------------------------------------

``make drc-die`` runs the flow's KLayout deck (the deck that the drc check runs, from the
platform's folder, unchanged) over the whole ECO'd GDS and places every marker in its
window. Over the whole die at once the deck ran on one core for most of its rules, and after
62 minutes, in the latch-up rule ``ACTIVE.LUP.1`` (which grows each active region by 30 um),
the system stopped it when memory ran out, at 13.3 GB. In 12
tiles of 54.6 x 58.3 um run side by side, nine passed that rule (the dense ones in 17 to
20 minutes), but three were stopped the same way at 6.1, 8.0 and 13.1 GB when the machine's
47 GB ran out. ``scripts/drc_tiles.py`` therefore clips the die
into 48 tiles of 27.3 x 29.2 um with 2 um borders, runs the deck on each in its own process,
eight at a time, and keeps each marker in the tile whose own box holds its centre. In a
trial clip of 12 x 12 um, every marker that the cut edges caused lay within 1.25 um of the
clip, and inside the 2 um border only markers of stock rules were
left. The check fails on a marker of any rule that none of the sign-off's draws reported
(those draws passed the drc check with the rules that they list), on a report it cannot
read, and on a tile that fails.

The run of ``make drc-die`` on the build of sign-off run 4 used scripts/drc_tiles.py of commit
52e9bf3 with 48 tiles (the setting that mk/drc_die.mk now holds) and took 59 minutes, eight
tiles at a time, the slowest tile 23 minutes. It kept 6,458 markers in 17 rules and left
115,367 in the borders out. ``scripts/drc_windows.py`` of commit 7ceff0c
placed them (it reads the deck's two rule names that lack a comma, ``LIG.LISD.S.7`` and
``LIG.SDT.S.8``, as the sign-off's marker list names them; read with the older script they
were reported as rules that no draw had, and the check failed; the build path is shortened):

.. code-block:: none

   drc_windows: whole die, build/eco/drc_die/tiles.lyrdb: markers by rule, in the windows the draws checked / not checked
     M4.S.5              2976 /     112  in 192 windows
     V5.M6.AUX.2          262 /     468  in 71 windows
     V7.M8.AUX.2          279 /     369  in 50 windows
     M5.S.5               548 /      42  in 93 windows
     V6.M7.AUX.2          136 /     184  in 38 windows
     LIG.LISD.S.7         128 /      48  in 30 windows
     V4.M5.AUX.2            0 /     144  in 17 windows
     M1.S.2               119 /      22  in 75 windows
     M5.W.2                 4 /     134  in 44 windows
     V2.M3.AUX.2           97 /      39  in 35 windows
     LIG.S.4-5            106 /      22  in 74 windows
     V0.S.1               105 /      23  in 81 windows
     M4.S.3                34 /       0  in 19 windows
     GATE.S.1              33 /       0  in 2 windows
     M4.S.4                12 /       0  in 9 windows
     V1.S.4                 8 /       0  in 3 windows
     LIG.SDT.S.8            4 /       0  in 3 windows
   drc_windows: whole die: 6458 markers in 17 rules

Every marker lies in a rule that the sign-off's draws reported and passed as one that stock
blocks break, so the stand-in passes: the 192 windows that no draw checked hold 1,607
markers, in 102 of them, all in those rules. The largest shares there are the via-to-metal
auxiliary rules on the upper layers and ``M5.W.2`` (134 markers, all in windows over
the SRAM row, rows 10 to 16), which the draws also hold (2 to 10 markers a draw).

What this does not show:

* The stand-in is the project's own check, not the sign-off's. It judges a rule as the
  draws' runs did, but a marker of a stock rule in a window that no draw checked is only
  counted, as the sign-off counts those in its windows.
* The counts of the whole-die run are far below the draws' own in the same windows (about
  33,000 a draw, mostly ``V2.M3.AUX.2`` and ``V5.M6.AUX.2``, against 6,458 over the whole
  die). How the sign-off clips and runs its windows was not examined, so the counts are not
  compared; only the rules are.
* A marker that needs more than 2 um of context across a tile's edge can be lost or made
  by the clip. The latch-up rule, which looks 30 um around, gave no marker in any tile.
