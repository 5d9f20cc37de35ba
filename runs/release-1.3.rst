Release 1.3
===========

Release 1.3 of ``wadmal_pse`` adds the hold control ``CTRL.HOLD`` and ``STATUS.HELD`` to
release 1.2 by a metal-only ECO of its routed layout. From a clean checkout of commit 956482d,
``make signoff`` rebuilt every result and its sign-off and project steps passed (sign-off run
6, runs/signoff-6.rst). Then

.. code-block:: none

   signoff run signoff/wadmal_pse_r13.toml --release --out build/signoff/release-1.3 -j 12

judged the same build against the release bars, from a second checkout of 956482d beside the
locked limits (so that the lock check ran), whose build folder is run 6's and whose only change
was runs/signoff.csv as run 6's ``--record`` had written it (the file committed later). The Y4
row of tb/pending, a ``tool:`` row of the project's own, stayed on the list; the release run
counted nothing open with it. It took 52 minutes (07:27 to 08:20 UTC) with CI's check of
commit 1d4509a (19 minutes) and the DRC run on the ECO's tiles beside it.

Result
------

.. code-block:: none

   signoff 1.6d: wadmal_pse-r13 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 512 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  slack        39 of 39 items passed, 446 s
   PASS  power        4 of 4 items passed, 2332 s
   PASS  ir           2 of 2 items passed, 2737 s
   PASS  gatesim      24 of 24 items passed, 2796 s
   PASS  drc          3 of 3 items passed, 2817 s
   PASS  mutants      2 of 2 items passed, 2875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 258 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse-r13: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal run 6's: setup +25.7 ps at SS, hold +11.7 ps at FF, 54.679 mW on the
workload at TT with 7.681 mW of standard cells and 3.910 mW of clock power, drop 1.07%, and
the frozen check's 0 cells added, removed, resized or moved with 83 nets rerouted. Release
1.2's power targets (7.0 and 3.2 mW) and its SRAM clock lead aim stay missed, as the README
lists them.
