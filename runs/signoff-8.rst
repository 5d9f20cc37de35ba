Sign-off run 8: release 1.3's function checks with the review's new tests and fault
====================================================================================

The review of release 1.3 added a fault (``hold_held_every_cycle``, which the crossings check
must catch), the bench task of the ``one_beat_brick`` run (a patch in eco/release-1.3/, in
the bench source that every run compiles, though the run itself stays out of design.json)
and two rows of tb/pending. It did not change release 1.3's layout, so the checks that these
touch ran on that layout alone:

.. code-block:: none

   make r13-src
   signoff run signoff/wadmal_pse_r13.toml --only lock,design,bench,coverage,mutants,gatesim,crossings,faults \
     --record --out build/signoff/r13_n2 -j 12

It ran in the main checkout beside the locked limits, on 2026-12-24 from 16:12 to 16:50 UTC,
with the configuration, patches and tb/pending of commit 26a27c7, and read release 1.3's DEF
(SHA-256 ``fe3b11068748...``, equal to sign-off run 6's and to eco/release-1.3.sha256).

Result
------

.. code-block:: none

   signoff 1.6d: wadmal_pse-r13 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  crossings    7 of 7 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  gatesim      24 of 24 items passed, 1827 s
   PASS  faults       11 of 11 items passed, 431 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL wadmal_pse-r13 (not signed off): 8 passed; not applicable: record

   faults: hold_held_every_cycle: caught by crossings:unlisted/func: 16 crossings with no
     [[crossing]] entry: spare_22_flop1 (clk) to spare_23_flop0 (pclk), ...

========================= ================= =================
Figure                    Run 6             Run 8
========================= ================= =================
Coverage, lines           99.4%             99.418%
Coverage, branches        99.3%             99.31%
Mutants, all              96.7% (29 of 30)  96.667% (29 of 30)
Mutants, control          100% (20 of 20)   100% (20 of 20)
Faults                    10 of 10          11 of 11
Bench brick interval      58,199 cycles     58,199 cycles
========================= ================= =================

The recorded figures equal run 6's, so runs/signoff.csv did not change. The verdict is
PARTIAL because only these checks ran. Release 1.3's whole sign-off and release run stand as
runs 6 and runs/release-1.3.rst, since the layout and every other input of those checks are
unchanged.

What was not run
----------------

The layout checks were not run again, and the ``one_beat_brick`` run is not among the bench
runs (tb/pending, row N6), because release 1.3 fails it.
