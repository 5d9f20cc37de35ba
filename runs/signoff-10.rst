Sign-off run 10: release 1.5, the gated clock distribution
==========================================================

``make signoff`` ran from a clean checkout of commit 19b0fa2 on 2026-12-25, with the locked
limits beside it, from 05:26 to 07:20 UTC (114 minutes). It rebuilt the layouts of releases 1.0
to 1.4, each equal to its release's checksums (``make eco-base-check``, ``eco-layout-check``,
``r12-layout-check``, ``r13-layout-check``, ``r14-layout-check``), synthesized rtl/, laid out
release 1.5 in release 1.4's pin frame, ran the whole sign-off of release 1.5
(signoff/wadmal_pse_r15.toml) with ``--record``, then the project's steps on the same layout.
CI ran beside it at a lower priority for the first 27 minutes. Release 1.5's DEF equals, byte
for byte, that of layout 6 of runs/layout-r15-1.rst.

The run did not sign off. One of the 17 planted faults, ``config_gate_without_reset``, ended
with exit 2 before its simulation: its command rebuilt release 1.4's copy from the patched
rtl/, and the planted change stopped rtl/ from taking back release 1.5's patch. Every other
check passed. Commit b8eb378 keeps release 1.4's built copy in that fault's run; the faults
check alone, on this run's build at b8eb378, is below. The project step
``measure-clocks-r12`` failed on the SRAM lead, as layout 6 had shown.

Result
------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  crossings    7 of 7 items passed, 404 s
   PASS  slack        39 of 39 items passed, 421 s
   PASS  frozen       8 of 8 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  routing      6 of 6 items passed, 1285 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 2535 s
   PASS  ir           2 of 2 items passed, 2646 s
   PASS  mutants      2 of 2 items passed, 2721 s
   PASS  gatesim      24 of 24 items passed, 2885 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       16 of 17 items passed, 462 s
           fail config_gate_without_reset: the command exited with 2 and did not print 'LOCKSTEP MISMATCH'
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wadmal_pse-r15 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The other passing checks (placement, size, grid, structure, macros, parasitics, electrical,
corners, exceptions, constrained, clocks, sdc) are omitted above. The project's steps:

.. code-block:: none

   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 8.62% of cells, limit 25%)
   scan shift: PASS (17 chains, 155 to 760 flops)
   idle ratio: PASS (7.93%, limit 15%, routed layout)
   clock tree: FAIL (2 misses)   u_normals and u_point_store lead their drivers by -0.8 and -1.2 ps at FF
   hold buffers: PASS (2668, target at most 2900)
   handoff-check: every read-back passed   (0 unconstrained endpoints in func, shift and model)
   equiv-route: EQUIVALENT (exit 0)
   lockstep: all 12 runs passed
   r15-root-loads: PASS
   failed steps: signoff-full measure-clocks-r12

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (this run)
     - Release 1.4 (run 9)
   * - Standard-cell power at TT (``power_mw`` less ``macro_power_mw``)
     - 6.547 mW
     - 7.681 mW
   * - ``clock_power_mw``
     - 2.946 mW
     - 3.910 mW
   * - Macros' power (typical-only views, an estimate)
     - 33.784 mW
     - 46.998 mW
   * - Setup at SS, hold at FF and TT
     - +30.3 ps, +12.2 ps, +20.1 ps
     - +24.9 ps, +12.2 ps, +20.2 ps
   * - Static drop
     - 1.10% (7.7 mV)
     - 1.07%
   * - Tree cells, mean insertion at SS, register skew at SS
     - 412, 223.5 ps, 27.9 ps
     - 434, 232.7 ps, 32.6 ps
   * - Port registers from the mean, SS and FF
     - 12.4 ps, 13.5 ps
     - 16.5 ps, 13.1 ps
   * - Least SRAM lead at FF
     - −1.2 ps (``u_point_store``)
     - +9.0 ps
   * - Hold buffers
     - 2,668 (1,055 at SRAM inputs)
     - 2,603
   * - Throughput, latency, idle ratio, SLVT share
     - 18.76 Mpoints/s, 62 cycles, 7.93%, 8.62%
     - 18.76, 62, 6.86%, 6.51%
   * - Coverage, lines and branches
     - 99.38%, 98.64%
     - 99.42%, 99.31%
   * - Mutants, all and control
     - 93.3% (28 of 30), 100%
     - 96.7%, 100%
   * - Placed cells, cell area
     - 59,574, 9,541 um²
     - 57,991
   * - Scan chains
     - 760 x 15, 759 x 1 on ``clk``, 155 on ``pclk``
     - 760 x 11, 759 x 5, 155

The two surviving mutants are release 1.4's survivor in ``fetch_age`` and a new one in the
split counter, whose high half never takes the carry. The locked bench counts no more than a
few bricks, so it cannot reach a carry at 65,536 bricks; ``make split-counter-test`` (commit
a9569cf) runs the counter past two carries and fails on that mutant. The coverage of branches
fell from 99.31% to 98.64%, since the new gates' enables add branches that the bench takes in
one direction only.

Faults again
------------

.. code-block:: none

   signoff run signoff/wadmal_pse_r15.toml --only faults --out build/signoff/faults-r15 -j 8

The run on this run's build from commit b8eb378 (whose configuration differs from 19b0fa2's only
in that fault's command and its needs) gave

.. code-block:: none

   PASS  faults       17 of 17 items passed, 593 s

so each of the 17 faults fails its bench run or, for ``config_gate_without_reset``, the lockstep
run.

What was not covered
--------------------

* No ``make signoff`` of one commit has passed for release 1.5: this run failed on the fault's
  command, and the next must repeat it from a clean checkout of a commit with b8eb378's fix.
* The ``--release`` run was not made.
* The SRAM figures and the macros' power rest on typical-only views.
