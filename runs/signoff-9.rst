Sign-off run 9: release 1.4, the admit term mended by a metal-only ECO of release 1.3
=====================================================================================

``make signoff`` ran from a clean checkout of commit e73c5dc on 2026-12-24 and 25, with the
locked limits beside it, from 22:35 to 00:55 UTC (140 minutes 20 seconds), with nothing else of this project running until its
sign-off had passed (the release run then started beside its last project steps). It rebuilt
the release-1.0 layout, release 1.1's ECO, release 1.2's layout and release 1.3's ECO, each
equal to its release's checksums (``make eco-base-check``, ``eco-layout-check``,
``r12-layout-check``, ``r13-layout-check``), built release 1.4's copy and its synthesis, made
release 1.4's ECO on release 1.3's routed database, ran the whole sign-off of release 1.4
(signoff/wadmal_pse_r14.toml) with ``--record``, then the project's steps on the same layout.
Release 1.4's DEF and routed database equal, byte for byte, those of the ECO's record in the
working build (runs/eco-r14-1.rst); eco/release-1.4.sha256 now holds them, and ``make
r14-layout-check`` compares a rebuild with it.

Result
------

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 301 s
   PASS  frozen       10 of 10 items passed, 365 s
   PASS  crossings    7 of 7 items passed, 386 s
   PASS  slack        39 of 39 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  bench        16 of 16 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 2979 s
   PASS  power        4 of 4 items passed, 3956 s
   PASS  drc          3 of 3 items passed, 4074 s
   PASS  ir           2 of 2 items passed, 4291 s
   PASS  gatesim      24 of 24 items passed, 4516 s
   PASS  mutants      2 of 2 items passed, 4554 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 770 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wadmal_pse-r14: 30 passed; not applicable: antenna, rebuilt, levels, record
   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 6.51% of cells, limit 25%)
   scan shift: PASS (17 chains, 155 to 760 flops)
   idle ratio: PASS (6.86%, limit 15%, routed layout)
   clock tree: PASS (clk targets: tree cells, insertion at SS, skew at SS, port offset at SS, port offset at FF, SRAM lead at FF)
   hold buffers: PASS (2603, target at most 2900)
   power breakdown: PASS (153155 instances, 7.681 mW of standard cells)
   xcheck: PASS
   report_cells: PASS, release 1.2's cells are kept, and the spares in use are the plan's
   Through: 108 endpoints behind the cells, worst setup slack 0.1075 ns   (spare_*)
   handoff-check: every read-back passed (0 unconstrained endpoints in func, shift and model at slow and fast)
   equiv-route: Verdict: EQUIVALENT (exit 0)
   10 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 9)
     - Release 1.3 (run 6)
   * - Setup at SS
     - +24.9 ps (``u_core_reset_sync.released`` to ``matrix_entry[1][1]``)
     - +25.7 ps
   * - Hold at FF, TT (both modes)
     - +12.2 ps, +20.2 ps
     - +11.7 ps, +20.2 ps
   * - Frozen check
     - 0 cells added, removed, resized or moved, 18 nets rerouted
     - 0, 83 nets
   * - Workload power at TT, standard cells, clock
     - 54.679 mW, 7.681 mW, 3.910 mW
     - 54.679 mW, 7.681 mW, 3.910 mW
   * - Static drop, VSS and VDD
     - 1.07% (7.5 mV), 0.82%
     - 1.07%
   * - Register skew and mean ``clk`` insertion at SS
     - 32.6 ps, 232.7 ps (434 tree cells)
     - 32.6 ps, 232.7 ps
   * - Port registers from the mean, SS and FF
     - 16.5 ps, 13.1 ps
     - 16.5 ps, 13.1 ps
   * - Least SRAM lead at FF
     - 9.0 ps (``u_labels0``)
     - 9.0 ps
   * - Coverage, lines and branches
     - 99.42%, 99.31%
     - 99.4%, 99.3%
   * - Mutants, all and control
     - 29 of 30, 20 of 20 (survivor 7)
     - 29 of 30, 20 of 20
   * - Faults
     - 14 of 14
     - 10 of 10 (11 of 11 in run 8)
   * - Throughput
     - 18.76 Mpoints/s (``brick_cycles`` 58,199)
     - 18.76 Mpoints/s

The setup figure moved by 0.8 ps on a path that the ECO's nets do not touch; its cause was not
traced (runs/eco-r14-1.rst). The DRC check ran on 80 of the die's 396 windows, as in run 6;
how many of the 147 windows without a logic cell it reached was not counted (finding Y4, tb/pending).
Release 1.2's misses stay: standard-cell power 7.681 mW against 7.0, clock power 3.910 mW
against 3.2, and the SRAM lead aim of 60 ps. The frozen check compares with release 1.3's
routed DEF and passed on ports, pins, pin order, outline, placement, base layers and V7 to M9.
