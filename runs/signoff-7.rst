Sign-off run 7: release 1.2 whole, at release 1.3's commit
=========================================================

After sign-off run 6, ``make signoff-release-1.2 SIGNOFF_JOBS=12`` ran in the same clean
checkout of commit 956482d, on run 6's build, from 08:45 to 09:51 UTC (66 minutes), with the
DRC run on the ECO's tiles beside it. It found release 1.2's layout already built and equal
to eco/release-1.2.sha256, wrote release 1.2's hand-off views, ran release 1.2's whole
sign-off (signoff/wadmal_pse_r12.toml) with ``--record`` and every project step of release
1.2 on the same layout. Every step passed in this one run (finding V1); in sign-off run 5 at
7e78535 three of them had failed on script gaps that commit 00ae709 fixed.

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wadmal_pse-r12: 30 passed; not applicable: antenna, rebuilt, levels, record
   latency: PASS (62 cycles, limit 64)
   scan shift: PASS (17 chains, 153 to 760 flops)
   idle ratio: PASS (6.85%, limit 15%, routed layout)
   clock tree: PASS (clk targets: tree cells, insertion at SS, skew at SS, port offset at SS, port offset at FF, SRAM lead at FF)
   hold buffers: PASS (2603, target at most 2900)
   power breakdown: PASS (153155 instances, 7.680 mW of standard cells)
   xcheck: PASS
   report_cells: PASS, the kinds add up to the placed cells
   9 passed, 0 failed (signoff-full, measure, measure-clocks-r12, hold-buffers, power-breakdown, xcheck, records, handoff-check, equiv-route)

The figures equal run 5's: setup +25.7 ps at SS, hold +10.3 ps at FF, 54.677 mW on the
workload with 3.909 mW of clock power. The record rewrote release 1.2's rows of
runs/signoff.csv with the same values. Release 1.2's power targets stay missed.
