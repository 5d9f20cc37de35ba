Sign-off run 3
==============

``make signoff`` ran from a clean checkout of commit ad7d601 (8 cores, 42
minutes in all, 30 of them in the sign-off): synthesis, the layout to the merged GDS, the
hand-off views, the whole sign-off with ``--record``, the project's measurements, the
four-state simulation, the run records, the read-back of the hand-off views and the proof
of the routed netlist. Since run 2 the commit removes the stale crossing entry (bb0da98)
and adds the clusters case to the bench (ad973df, 233afbf). The layout is the one of run 2:
its DEF is equal byte for byte.

.. code-block:: none

   PASS  crossings    7 of 7 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 1813 s
           note: survivor 7 (all): rtl/component_walk.sv:135: '!rst_n || start' stuck at 0, in the logic of u_component_walk.fetch_age
           note: survivor 110 (control): rtl/label_refine.sv:147: the arm 'if (pending_valid) begin' is never taken, in the logic of u_label_refine.prime_wait
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wadmal_pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first whole run that passes on one commit. The figures it wrote to
runs/signoff.csv equal those of run 2, so the committed file is unchanged.

Figures
-------

Every timing, power and size figure equals run 2's (runs/signoff-2.rst), since the layout
is the same. What changed is the mutant draw, which now catches 29 of 30 mutants over all
modules (96.7%) and 19 of 20 in control logic (95%). The clusters case caught survivors 6,
14 and 21 of run 2. Survivor 7 is equivalent to the design, which ``make prove-fetch-age``
proves for component_walk alone, while the command's own proof stays undecided. Survivor
110 adds one cycle to each refinement pass after the first and changes no result.

========================================  ======================  ===================
Figure                                    Run 3 (ad7d601)         Limit
========================================  ======================  ===================
Setup slack, worst (func, SS)             +30.5 ps                0
Hold slack, worst (func and shift, FF)    +5.1 ps                 0
Port registers from the mean              16.6 ps                 30 ps
Clock slew at TT                          30.9 ps                 60 ps
Static drop, worst rail                   0.63% (4.38 mV)         2%
Power of the workload (TT)                55.6 mW
Mutants caught, all / control             96.7% / 95%             85% / 70%
Line and branch coverage                  99.4% / 99.3%           90%
Router violations                         0                       0
DRC markers judged                        0                       0
Cells in synthesis                        51,256                  150,000
Placed cells                              61,439
Die                                       218.592 x 174.96 um     38,245 um2
Die aspect                                1.2494                  1.24 to 1.26
Throughput                                18.76 Mpoints/s         15
========================================  ======================  ===================

The project's measurements and checks on the same layout:

.. code-block:: none

   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 5.68% of cells, limit 25%)
   clock tree: PASS (port registers within the window at SS and FF)
   scan shift: PASS (17 chains, 152 to 755 flops)
   idle ratio: PASS (7.66%, limit 15%, routed layout)
   xcheck: PASS
   report_cells: PASS, the kinds add up to the placed cells
   handoff-check: every read-back passed
   equiv-route: proved equal (exit 0), tools/logs/equivalence.txt

The target that proves the routed netlist was renamed ``equiv-route`` after this run, and its verdict lines are in tools/logs/equivalence.txt.

The worst setup path at SS (+30.5 ps, ``u_loop.square_operand[2][0]`` to
``g_square[2].u_square.low_square_q[17]``), the worst hold path at FF (+5.1 ps, ``scan_in[16]``
to ``u_apb_regs.bricks[24]``) and the placed cells by kind are those of run 2, where they
are explained.

Margins
-------

Against the last layout judged before today, that of commit b868df6 (the limited run in
runs/signoff-1.rst, same outline and grid), setup fell from +34.3 ps to +30.5 ps and hold
from +7.5 ps to +5.1 ps. The outline, the grid and the flow's settings are the same in
both (the frozen outline is the one that b868df6 derived). The netlist changed: the kit
bypass cell and the removed cut (3c9a60f, 9c74f8b) gave synthesis other
constraints, and it built 51,256 cells in place of 50,813. Both slacks remain positive,
and no target was traded for another.

Hand-off read-back
------------------

The read-back of the views of this layout gave the same results as hand-off run 1:

.. code-block:: none

   Abstract: 152 pins west on M4, 35 pins east on M4, 36 pins south on M5
   Abstract: 1 pins POWER on M9, 1 pins GROUND on M9
   Abstract read-back: 1373 checks, 0 failed
   check_gds: 225 pins found with shape and label, 225 compared with the DEF
   Timing: func_slow setup 26.02 ps, hold 23.55 ps
   Timing: func_fast setup 249.10 ps, hold 5.20 ps
   Timing: shift_slow has 26166 unconstrained endpoints

The hand-off timing uses the flow's own extraction, which gives 4.5 ps less setup slack
than the sign-off's. In shift mode, OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so the registers behind the gates are untimed there. The
sign-off's own timing does time them, and passed.

What was not checked
--------------------

The antenna check is not applicable (the kit has no antenna rules). DRC ran on 80 of the
die's 396 windows, as the command chooses, and the markers in rules that stock blocks also
break were not judged. The SRAM figures rest on typical-only views.
