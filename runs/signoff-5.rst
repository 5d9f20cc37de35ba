Sign-off run 5: release 1.2, a new layout of release 1.1
========================================================

``make signoff`` ran from a clean checkout of commit 7e78535 on 8 cores, with an empty HOME,
in 83 minutes (4,965 s), with CI and the whole-die DRC run beside it for part of the time. It
rebuilt the release-1.0 layout and release 1.1's ECO, each equal to its release's checksums
(``make eco-base-check``, ``make eco-layout-check``), laid out release 1.2 with the flow of
flow/r12/, wrote its hand-off views and ran the whole sign-off of release 1.2
(signoff/wadmal_pse_r12.toml) with ``--record``, then the project's measurements on the
same layout. The DEF of release 1.2 equals, byte for byte, that of a trial build of the same
flow in another checkout.

An earlier run on commit c218be4 was stopped once its electrical check had failed: the power
recovery had downsized an inverter on the long wire to an SRAM data input to INVx1, which met
the slew limit on the router's extraction and missed it on the sign-off's (365 ps against
320 ps at SS). Commit 7e78535 keeps the drivers of SRAM pins out of the recovery; the
electrical check of that layout then passed on its own before this run started.

Result
------

.. code-block:: none

   PASS  frozen       8 of 8 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        39 of 39 items passed, 371 s
   PASS  power        4 of 4 items passed, 2026 s
   PASS  ir           2 of 2 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  gatesim      20 of 20 items passed, 3000 s
   PASS  mutants      2 of 2 items passed, 3157 s
   PASS  faults       5 of 5 items passed, 213 s
   SIGNOFF PASS wadmal_pse-r12: 30 passed; not applicable: antenna, rebuilt, levels, record
   clock tree: PASS (clk targets: tree cells, insertion at SS, skew at SS, port offset at SS, port offset at FF, SRAM lead at FF)
   hold buffers: PASS (2603, target at most 2900)
   power breakdown: PASS (153155 instances, 7.680 mW of standard cells)
   handoff-check: every read-back passed
   equiv-route: Verdict: EQUIVALENT (exit 0)
   7 passed, 2 failed

The two steps that failed were the project's own. ``make scan-shift`` and ``make
measure-idle`` stopped at the simulator, which had a model only of ICGx1, while release 1.2's
tree builder sizes the clock gates (ICGx2 to ICGx8DC). ``make records`` failed its count of
cells by step: the tree's log counts one leaf buffer for each of the nine SRAM clock pins that
the layout takes out when it hangs them back, and release 1.2's stages end with logs that the
script did not know. Commit 00ae709 maps every clock gate size on the one model and teaches
the cell count release 1.2's stages. ``make r12-check-measure`` and ``make
r12-check-records`` then ran with the scripts of that commit on the same build:

.. code-block:: none

   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 6.51% of cells, limit 25%)
   clock tree: PASS (port registers within the window at SS and FF)
   scan shift: PASS (17 chains, 153 to 760 flops)
   idle ratio: PASS (6.85%, limit 15%, routed layout)
   report_cells: PASS, the kinds add up to the placed cells
   setup at SS: +25.7 ps, from u_normal_pipeline.u_loop.square_operand[1][16] into a squarer's register
   hold at FF: +10.3 ps, from scan_in[12], in both modes
   Fanout: worst path through a replicated copy 32.3 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1 (run 4)
     - Source
   * - Standard-cell power of the workload at TT
     - 7.680 mW (54.677 less 46.998)
     - 8.599 mW
     - power
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 3.909, 2.425, 1.345 mW
     - 4.645, 2.513, 1.441 mW
     - power
   * - Setup at SS, func
     - +25.7 ps
     - +30.5 ps
     - slack
   * - Hold at FF and TT, both modes
     - +10.3 ps, +19.9 ps
     - +10.0 ps, +15.3 ps
     - slack
   * - Static IR drop
     - 1.07% (7.5 mV)
     - 0.63%
     - ir
   * - Cells, synthesized and placed
     - 51,750, 57,991
     - 51,750, 61,631
     - size, placement
   * - Cells in the ``clk`` tree; mean insertion and register skew at SS
     - 434; 232.7 ps; 32.6 ps
     - 1,743; 355.4 ps; 37.8 ps
     - ``make measure-clocks-r12``
   * - Port registers from the mean arrival, SS and FF
     - 16.6 ps, 13.1 ps
     - 6.1 ps, 11.6 ps
     - ``make measure-clocks-r12``
   * - SRAM clock lead at FF, least over each SRAM's input registers
     - 9.0 to 31.6 ps
     - 13.4 to 23.9 ps
     - ``make measure-clocks-r12``
   * - Hold buffers
     - 2,603
     - 5,883
     - ``make hold-buffers``
   * - SLVT share
     - 6.51%
     - 5.67%
     - ``make measure-vt``
   * - Normal latency
     - 62 cycles
     - 62 cycles
     - ``make measure-latency``
   * - Coverage, lines and branches; mutants, all and control
     - 99.4%, 99.3%; 96.7%, 100%
     - same
     - coverage, mutants
   * - Mean ``clk`` arrival at the registers in the views, SS and FF
     - 232.65 ps, 147.30 ps
     - 355.39 ps, 205.49 ps (hand-off run 2)
     - ``make handoff-check``

The hold buffers by the path they sit on:

.. code-block:: none

   scan input from the chain's previous flop, same clock leaf            0
   scan input from the chain's previous flop, different leaves         775
   into an SRAM input pin                                             1042
   from an input port                                                  207
   register to register, same leaf                                       0
   register to register, different leaves at one gate level            110
   register to register, across gate levels                            459
   other (into an output port)                                          10
   all                                                                2603

The SRAM clock pins lead their input registers by 9.0 ps (``u_labels0``) to 31.6 ps
(``u_neighbors0``) at FF, the least over each SRAM's registers, against the 60 ps over their
mean that flow/r12/cts_repair.tcl aims at; the repeaters start from the root gate's net, which
arrives too late for more. The SRAM inputs therefore keep 1,042 hold buffers in the channels.

Power by group, from the check's per-instance report (``make power-breakdown``): clock
network 3.481 mW, sequential 2.420 mW, combinational 1.677 mW, leakage 0.102 mW. The tree's
buffers took 2.19 mW and the clock gates 1.33 mW of the clock network. The power targets (7.0
and 3.2 mW) are missed; runs/power-2.rst has the three layouts tried.

Spares
------

The 616 spares (44 groups) were read in each check. Structure, crossings and equivalence
passed with them: the equivalence check compares the spare flops in functional mode, with
their outputs only on the scan chains, which end with them. The spare flops are on the chains
(``make scan-shift`` counts 12,310 scan flops, 88 of them spares, and the 16 ``clk`` chains
hold 759 or 760 flops). Timing, power and the hand-off read-back passed with them as any other
cell; their share of the power is 0.015 mW. The cells by step count them as a kind of their
own.

Not run in this run: the whole-die DRC (runs/drc-r12.rst), further ``--seed`` draws.
