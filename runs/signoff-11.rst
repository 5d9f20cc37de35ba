Sign-off run 11: release 1.5 with the fixes of its RTL
======================================================

``make signoff SIGNOFF_JOBS=12`` ran from a clean checkout of commit 896462c on 2026-12-25, with
the locked limits beside it and no ``HOME``, from 20:41 UTC. It rebuilt the layouts of releases
1.0 to 1.4, each equal to its release's checksums (``make eco-base-check``,
``eco-layout-check``, ``r12-layout-check``, ``r13-layout-check``, ``r14-layout-check``), built
release 1.4's copy with the fixes (``make r14f-src``), synthesized rtl/, laid out release 1.5 in
release 1.4's pin frame, ran the whole sign-off of release 1.5 (signoff/wadmal_pse_r15.toml)
with ``--record`` (2,890 s), then the project's steps on the same layout. Release 1.5's DEF
equals, byte for byte, that of layout 10 of runs/layout-r15-2.rst.

An earlier run from a clean checkout of 6461ec8 was stopped after its electrical check failed on
one net's slew (340 ps against 320 ps at SS), and commit 4dbd1e2 added the slew repair that this
run's layout went through (runs/layout-r15-2.rst, layout 10).

Result
------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  frozen       8 of 8 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 207 s
   PASS  slack        39 of 39 items passed, 223 s
   PASS  corners      11 of 11 items passed, 226 s
   PASS  macros       15 of 15 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  routing      6 of 6 items passed, 518 s
   PASS  constrained  19 of 19 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  sdc          23 of 23 items passed, 558 s
   PASS  power        4 of 4 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  rtl          7 of 7 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  mutants      2 of 2 items passed, 2427 s
   PASS  gatesim      24 of 24 items passed, 2486 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 392 s
   N/A   rebuilt, antenna, levels, record
   SIGNOFF PASS wadmal_pse-r15: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's steps, in the order they ran:

.. code-block:: none

   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 6.78% of cells, limit 25%)
   scan shift: PASS (17 chains, 157 to 761 flops)
   idle ratio: PASS (6.31%, limit 15%, routed layout)
   clock tree: PASS (clk targets: tree cells, insertion at SS, skew at SS, port offset at SS,
               port offset at FF, SRAM lead at FF)
   hold buffers: PASS (2567, target at most 2900)
   power breakdown: PASS (153978 instances, 6.401 mW of standard cells)
   handoff-check: every read-back passed (0 unconstrained endpoints in func, shift and model)
   equiv-route: EQUIVALENT (exit 0)
   lockstep: all 12 runs passed
   r15-root-loads: PASS
   floor-test: passed at LANES 2 4 8 (worst interval 58,970, 54,475 and 54,478 cycles;
               lattices 72,154 cycles)
   reset-edges-test: PASS (the planted faults fail)
   all steps: 14 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 10
   * - Standard-cell power, ``clock_power_mw``
     - 6.401 mW, 2.879 mW
     - 6.547 mW, 2.946 mW
   * - Setup at SS, hold at FF and TT
     - +31.9 ps, +11.7 ps, +20.0 ps
     - +30.3 ps, +12.2 ps, +20.1 ps
   * - Tree cells, mean insertion and skew at SS
     - 390, 240.7 ps, 27.2 ps
     - 412, 223.5 ps, 27.9 ps
   * - Port registers from the mean, SS and FF
     - 10.3 ps, 11.2 ps
     - 12.4 ps, 13.5 ps
   * - Least SRAM lead at FF
     - +8.6 ps
     - −1.2 ps (missed)
   * - Hold buffers
     - 2,567 (786 at SRAM inputs)
     - 2,668 (1,055)
   * - Throughput, latency, idle ratio, SLVT share
     - 18.91 Mpoints/s, 62 cycles, 6.31%, 6.78%
     - 18.76, 62, 7.93%, 8.62%
   * - Floor bricks, worst interval at ``LANES`` 2, 4, 8
     - 58,970, 54,475, 54,478 cycles
     - not run (91,438 at ``LANES`` 2 on 6dec677's RTL)
   * - Static IR drop
     - 0.96% (6.7 mV)
     - 1.10% (7.7 mV)
   * - Coverage, lines and branches
     - 99.26%, 98.83%
     - 99.38%, 98.64%
   * - Mutants, all and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - Cells synthesized, placed
     - 52,266, 58,414
     - 51,581, 59,574
   * - Scan chains
     - 760 x 15, 761 x 1, 157 on ``pclk``
     - 760 x 15, 759 x 1, 155

The workload's brick takes 57,722 cycles (58,199 in run 10), because the new bucket function
gives its bricks shorter probe runs. The two survivors are those of run 10: ``fetch_age``'s reset
(``make prove-fetch-age``) and the split counter's carry (``make split-counter-test``).

What was not covered
--------------------

* The SRAM views are typical only, so the macros' power (33.84 mW) and every SRAM timing figure
  are estimates.
* The sign-off's DRC checks the windows that it draws; ``make drc-die`` was not run on this
  layout, and the Y4 row was not tried again on this run's draw.
* ``make measure-clock-activity-r15`` was not run on this layout.
