DRC draws 1: window coverage of the release-1.1 layout
======================================================

Each run of the sign-off's drc check runs the deck on 80 of the die's 396 windows of about
10 um, drawn by its seed. Three runs with ``--only drc --seed N`` (N = 1, 2, 3), each with
its own ``--out`` and 2 threads, judged the ECO'd layout of commit 6ff0b0e (the DEF of sign-off
run 4, byte for byte) beside the sign-off run, which drew its own 80. A first draw with seed
1 on the layout of commit 7bf4c18, whose ECO nets were named apart, is not counted. Each run
took about 40 minutes with the machine loaded. ``scripts/drc_windows.py`` found the windows
from the window layouts that each run left.

Every run passed: no marker in a rule that stock blocks do not break. The markers in stock
rules are listed by the script (about 33,000 a run, mostly via-to-metal auxiliary rules and
M1 and LIG spacing).

Coverage
--------

The four draws together checked 177 of the 396 windows (44.7%), short of the 90% that
review finding Y4 asks for, so the finding stays open. About 8 further draws would be
needed at 80 windows each. The script fails under 90%, as it did here:

.. code-block:: none

   drc_windows: build/signoff/drc_seed1: 80 windows, 80 distinct
   drc_windows: build/signoff/drc_seed2: 80 windows, 80 distinct
   drc_windows: build/signoff/drc_seed3: 80 windows, 80 distinct
   drc_windows: /work/so5/build/signoff/wadmal_pse-eco: 80 windows, 79 distinct
   drc_windows: 177 of 396 windows checked (44.7%)
   drc_windows: map, row 0 at the bottom ('#' checked, '.' not)
     17 ......##.......#...##.
     16 .......#..............
     15 .#...#.#......#.....#.
     14 .....###......###.....
     13 ......##........#.....
     12 .#....##........#...#.
     11 ##...###......##...##.
     10 ##...###.......#...#..
      9 ##....##......###..##.
      8 .########..#.#########
      7 #########.#...########
      6 .####.#.#.#.#########.
      5 ##.####..############.
      4 ...#########.#####....
      3 ....###.##...######...
      2 .#..###.##########....
      1 ........###########...
      0 .........###.####.....
   drc_windows: not checked (column, row): 0,0 1,0 2,0 3,0 4,0 5,0 6,0 7,0 8,0 12,0 17,0 18,0 19,0 20,0 21,0 0,1 1,1 2,1 3,1 4,1 5,1 6,1 7,1 19,1 20,1 21,1 0,2 2,2 3,2 7,2 18,2 19,2 20,2 21,2 0,3 1,3 2,3 3,3 7,3 10,3 11,3 12,3 19,3 20,3 21,3 0,4 1,4 2,4 12,4 18,4 19,4 20,4 21,4 2,5 7,5 8,5 21,5 0,6 5,6 7,6 9,6 11,6 21,6 9,7 11,7 12,7 13,7 0,8 9,8 10,8 12,8 2,9 3,9 4,9 5,9 8,9 9,9 10,9 11,9 12,9 13,9 17,9 18,9 21,9 2,10 3,10 4,10 8,10 9,10 10,10 11,10 12,10 13,10 14,10 16,10 17,10 18,10 20,10 21,10 2,11 3,11 4,11 8,11 9,11 10,11 11,11 12,11 13,11 16,11 17,11 18,11 21,11 0,12 2,12 3,12 4,12 5,12 8,12 9,12 10,12 11,12 12,12 13,12 14,12 15,12 17,12 18,12 19,12 21,12 0,13 1,13 2,13 3,13 4,13 5,13 8,13 9,13 10,13 11,13 12,13 13,13 14,13 15,13 17,13 18,13 19,13 20,13 21,13 0,14 1,14 2,14 3,14 4,14 8,14 9,14 10,14 11,14 12,14 13,14 17,14 18,14 19,14 20,14 21,14 0,15 2,15 3,15 4,15 6,15 8,15 9,15 10,15 11,15 12,15 13,15 15,15 16,15 17,15 18,15 19,15 21,15 0,16 1,16 2,16 3,16 4,16 5,16 6,16 8,16 9,16 10,16 11,16 12,16 13,16 14,16 15,16 16,16 17,16 18,16 19,16 20,16 21,16 0,17 1,17 2,17 3,17 4,17 5,17 8,17 9,17 10,17 11,17 12,17 13,17 14,17 16,17 17,17 18,17 21,17
   drc_windows: FAIL, under 90% of the windows
