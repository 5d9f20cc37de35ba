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

Result
------

.. code-block:: none

   drc_tiles: 3944 markers kept in 14 rules, 77761 in the borders left out
   drc_compare: M3.W.1: 0 new, 1 gone
   drc_compare: M4.S.5: 26 new, 6 gone (a stock rule of the sign-off)
   drc_compare: M5.S.5: 4 new, 0 gone (a stock rule of the sign-off)
   drc_compare: V1.M1.EN.1: 0 new, 3 gone
   drc_compare: V5.M5.EN.1: 2 new, 0 gone
   drc_compare: FAIL, 2 new markers in rules beyond the stock ones: V5.M5.EN.1

New markers lie in tiles 0,1 (12), 0,2 (9), 1,2 (9) and 2,2 (2), where the ECO's spares and
new wires are; the other 17 tiles are unchanged. 30 of them are in M4.S.5 and M5.S.5, which
the sign-off's draw of run 6 (80 windows) read as stock. The two V5.M5.EN.1 markers (via 5
enclosure by M5) are reported inside the via cell ``VIA_VIA56``, in tiles where release 1.2's
clip had no such via; whether they are the via cell's own, as its placements elsewhere on the
die would show, or a real enclosure fault of the ECO's new M5 to M6 vias was not analysed
before the release. The stand-in therefore fails, and release 1.3's sign-off drc check,
whose draw did not reach these tiles' windows, passed. This stays open.

The comparison keys a marker inside a kit cell by the cell's name without its variant number,
since the two clips number a cell's variants differently (keyed with the numbers, 1,233
renamed markers looked new, each with a gone twin), and a marker of the tile's own wires by
its place. A new marker passes only in a rule that the sign-off's drc check of run 6 read as
stock (14 rules); the tests in tests/r13 see a new marker of another rule, a missing report
and a renamed variant handled.

What was not checked
--------------------

The tiles without a changed wire were not run again; their clips are release 1.2's, which the
whole-die run of runs/drc-r12.rst checked. The markers that the stand-in places at a kit cell's
example placement only (runs/drc-cell-1.rst) are compared the same way in both layouts, so the
comparison does not see a change inside a cell that only a second placement of it would show;
the ECO moves no cell, so none is expected.
