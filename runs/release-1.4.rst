Release 1.4
===========

Release 1.4 of ``wadmal_pse`` mends the input port's admit term, which releases 1.0 to 1.3
share, by a metal-only ECO of release 1.3's routed layout (``ID`` 0x5053_0104). From a clean
checkout of commit e73c5dc, ``make signoff`` rebuilt every result and its sign-off and project
steps passed (sign-off run 9, runs/signoff-9.rst). Then

.. code-block:: none

   signoff run signoff/wadmal_pse_r14.toml --release --out build/signoff/release-1.4 -j 12

judged the same build against the release bars, in the same checkout beside the locked
limits, whose only change was runs/signoff.csv as run 9's ``--record`` had written it (the file
committed later). It started at 00:36 UTC on 2026-12-25, while run 9's last project steps (the
records, the hand-off views and their read-back, and the routed netlist's proof, about 20
minutes) were still going, and took 68 minutes (00:36 to 01:44 UTC). The Y4 row of
tb/pending, a ``tool:`` row of the project's own, stayed on the list.

Result
------

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 246 s
   PASS  bench        16 of 16 items passed, 271 s
   PASS  crossings    7 of 7 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        39 of 39 items passed, 375 s
   PASS  corners      11 of 11 items passed, 381 s
   PASS  macros       15 of 15 items passed, 381 s
   PASS  frozen       10 of 10 items passed, 399 s
   PASS  coverage     3 of 3 items passed, 441 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 644 s
   PASS  exceptions   3 of 3 items passed, 1043 s
   PASS  constrained  19 of 19 items passed, 1045 s
   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  sdc          23 of 23 items passed, 1046 s
   PASS  routing      6 of 6 items passed, 1446 s
   PASS  power        4 of 4 items passed, 2605 s
   PASS  drc          3 of 3 items passed, 3024 s
   PASS  ir           2 of 2 items passed, 3088 s
   PASS  mutants      2 of 2 items passed, 3172 s
   PASS  gatesim      24 of 24 items passed, 3298 s
   PASS  rtl          7 of 7 items passed, 3507 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 560 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse-r14: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal run 9's: setup +24.9 ps at SS, hold +12.2 ps at FF, 54.679 mW on the
workload at TT with 7.681 mW of standard cells and 3.910 mW of clock power, drop 1.07%, and the
frozen check's 0 cells added, removed, resized or moved with 18 nets rerouted; the record check
compared 22 figures with run 9's and passed. Release 1.2's power targets (7.0 and 3.2 mW) and
its SRAM clock lead aim stay missed, as the README lists them.
