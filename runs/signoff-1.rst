Sign-off run 1
==============

``make signoff`` ran from a clean checkout of commit 7e30f48 (RTL last changed in 0ad70c2,
``LANES`` = 2): synthesis, the layout to the merged GDS, the hand-off views, the whole
sign-off with ``--record`` (8 cores, about 32 minutes) and the project's measurements. It
wrote runs/signoff.csv.

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 1742 s
           fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm' at (186.72, 58.39) ...
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  mutants      2 of 2 items passed, 1929 s
   SIGNOFF FAIL wadmal_pse (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but drc passed. The M7 shapes were the landing pads of the via stacks from
the M6 straps to the M9 mesh, 1.51 um wide where the deck allows 0.64 um. Commit b868df6
splits those stacks so that no M7 pad is wider than the rule. The layout of b868df6 was
rebuilt from a clean checkout and judged by a second run limited to drc, routing, grid,
power, ir, slack and macros (``--out build/signoff/grid_fix``). The whole sign-off was not
repeated on b868df6.

Figures
-------

=================================  ===================  ===================
Figure                             Run 1 (7e30f48)      Limit
=================================  ===================  ===================
Setup slack, worst mode and corner  +23.7 ps            0
Hold slack, worst                   +3.3 ps             0
Port registers from the mean        16.5 ps             30 ps
Clock slew at TT                    24.2 ps             60 ps
Static drop, VDD / VSS              0.58% / 0.51%       2%
Power of the workload (TT)          55.4 mW             
Mutants caught, all / control       87% / 95%           85% / 70%
Line and branch coverage            99.4% / 99.2%       90%
Router violations                   0                   0
Cells in synthesis                  50,813              100,000 x 1.5
Placed cells                        61,293
Utilization of the final layout     58.1%
Throughput                          18.76 Mpoints/s     15
=================================  ===================  ===================

The project's measurements on the same layout:

.. code-block:: none

   FIGURE normal_latency_max 62
   FIGURE slvt_share_pct 3.38
   FIGURE idle_ratio_pct 8.25
   FIGURE scan_chain_flops 12219
   FIGURE scan_chains_broken 0
   FIGURE clk_ss_skew_ps 68.7
   FIGURE clk_ss_insertion_max_ps 362.7
   xcheck: PASS

Hold came out 5.3 ps tighter than in layout-1 (+8.6 ps) with the new grid, and setup is
unchanged. The drop fell from 3.2% on VSS in the earlier full run (commit aa9a564, where
the grid pitches had been derived from the SRAMs' current density alone) to 0.58%, after
the grid was derived from the workload's loads and the macros were fed over M8.

The limited run on b868df6 gave:

.. code-block:: none

   PASS  slack        39 of 39 items passed, 508 s
   PASS  routing      6 of 6 items passed, 704 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1231 s
   SIGNOFF PARTIAL wadmal_pse (not signed off): 7 passed; not run: lock, design, bench, ...

with setup +34.3 ps, hold +7.5 ps, a drop of 0.66% on VDD and 0.69% on VSS, and no router
violation. The checks it left out (the function, logic and other timing groups) read the
RTL, the netlist and the constraints, which b868df6 did not change, and they passed in run
1. A whole run on one commit is still needed before the design is signed off.
