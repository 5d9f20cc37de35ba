Release 1.5
===========

Release 1.5 of ``wadmal_pse`` keeps release 1.4's function and ``ID`` (0x5053_0104) on a new
layout in release 1.4's pin frame, with a gated clock distribution for power and the fixes of the
bucket function, the reset crossings and the assertions. From a clean checkout of commit 896462c,
``make signoff`` rebuilt every result and its sign-off and project steps passed (sign-off run
11, runs/signoff-11.rst). Then

.. code-block:: none

   signoff run signoff/wadmal_pse_r15.toml --release --out build/signoff/release-1.5 -j 12

judged the same build against the release bars, in the same checkout beside the locked limits,
whose only changes were runs/signoff.csv as run 11's ``--record`` had written it and the two
layout pictures that ``make r15-pictures`` drew during the run (both committed later). It
started at 21:54 UTC on 2026-12-25, while run 11's last project steps (the records, the hand-off
views and their read-back, the routed netlist's proof, the lockstep run and the floor bricks)
were still going, and ended by 22:40 UTC. The Y4 row of tb/pending, a ``tool:`` row of the
project's own, stayed on the list.

Result
------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  frozen       8 of 8 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        39 of 39 items passed, 219 s
   PASS  crossings    7 of 7 items passed, 221 s
   PASS  corners      11 of 11 items passed, 221 s
   PASS  macros       15 of 15 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 643 s
   PASS  clocks       16 of 16 items passed, 643 s
   PASS  constrained  19 of 19 items passed, 643 s
   PASS  sdc          23 of 23 items passed, 643 s
   PASS  routing      6 of 6 items passed, 1289 s
   PASS  rtl          7 of 7 items passed, 1634 s
   PASS  power        4 of 4 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  ir           2 of 2 items passed, 2170 s
   PASS  mutants      2 of 2 items passed, 2407 s
   PASS  gatesim      24 of 24 items passed, 2449 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 322 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse-r15: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are those of run 11 (runs/signoff-11.rst), on the same layout.

What was not covered
--------------------

* The SRAM views are typical only, so the macros' power and every SRAM timing figure are
  estimates.
