Release 1.2
===========

Release 1.2 of ``wadmal_pse`` is a new layout of release 1.1's design in release 1.1's pin
frame. From a clean checkout of commit 7e78535, ``make signoff`` rebuilt every result and its
sign-off passed (sign-off run 5, runs/signoff-5.rst). Then

.. code-block:: none

   signoff run signoff/wadmal_pse_r12.toml --release --out build/signoff/release -j 8

judged the same build against the release bars, in the same checkout, whose changes were
runs/signoff.csv as run 5's ``--record`` had written it (the file committed later) and
tb/pending without the locked row ``*``, which let the layout list items while it was
closed. The Y4 row, a ``tool:`` row of the project's own, stayed on the list; the release
run counted nothing open with it. While this run went on, the checkout also took the
measurement scripts of commit 00ae709 (no source, bench, constraint or layout file changed).
It took 60 minutes on 8 cores, with CI, the rerun of run 5's failed measurements and the
whole-die DRC run beside it.

Result
------

.. code-block:: none

   signoff 1.6d: wadmal_pse-r12 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  frozen       8 of 8 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        39 of 39 items passed, 365 s
   PASS  power        4 of 4 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 2527 s
   PASS  gatesim      20 of 20 items passed, 3104 s
   PASS  drc          3 of 3 items passed, 3212 s
   PASS  mutants      2 of 2 items passed, 3355 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 238 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse-r12: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal run 5's (the record check holds them within 2%): setup +25.7 ps at SS,
hold +10.3 ps at FF, 54.677 mW on the workload at TT with 7.680 mW of standard cells and
3.909 mW of clock power, drop 1.07%. The release's power targets (7.0 and 3.2 mW) are not
met; runs/power-2.rst and the README list them.
