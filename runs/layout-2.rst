Layout run 2: power grid sized from the workload
=================================================

This run rebuilt the power grid of ``wadmal_pse`` and took the layout again from the netlist
to the merged GDS. The netlist is the one of layout run 1 (synthesized from a clean export of
commit c5a66e3, RTL last changed in dd4b0db, ``LANES`` = 2). The flow is that of commit
b868df6, which differs from layout run 1 only in ``flow/pdn.tcl``. ``make layout`` took
1 min 36 s on 8 threads.

Cause
-----

The first grid took the current density of the densest SRAM (5.42 uA/um² at 0.63 V) over
the whole core and split the budget between rails, M5 and M6 with models that left out the
edges of the core, the vias and the macro feed. It then failed in three kinds of places, none
of them where the model looked:

* the ``VDD`` rails at the west and east core edges, which reached their first strap only
  after 21 um (the root clock buffer sits at x = 2.7 um),
* the rails in the macro channels, whose SRAM port registers and clock buffers sit at the pin
  edges, up to 10 um from the nearest strap,
* the label copies, whose 4.15 mW in 351 um² reached M9 through 0.5 um M5 straps and 12 um
  of M6.

The sign-off's ``ir`` check of layout run 1 (in a whole sign-off run on the same layout)
failed on ``VSS``. ``VDD`` passed with 1.85% (12.9 mV) at ``clkbuf_0_clk`` (2.7, 84.0):

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 2243 s
           fail drop/VSS: 3.245 % (at most 2), 22.7 mV at u_labels2.u_macro (212.252, 151.584)

Its power report gives 55.4 mW at TT: 8.45 mW in the standard cells and 47.0 mW in the
macros (their Liberty power of 2.95 to 3.00 mW each plus the power that the specification
adds). Per area the macros draw far more than the logic: 11.8 uW/um² in a label copy, 2.5 in
a neighbor list and 0.36 over the core outside the macros and their halos. The logic matters
only at its point loads: a top-level clock buffer draws 40 uW on 2 um of one rail pair, and
the port registers of an SRAM with their clock buffer 53 uW on 7 um. The flow's final report reads 5.70% because its
default activity drives the adder trees of the normal pipeline far harder than the workload
does (66.8 mW in all, at SS).

Fix
---

``flow/pdn.tcl`` now sizes each level from those loads at the sign-off's power corner
(0.7 V), with the cells' SS leakage (0.73 mW) added as a margin, for 70% of the 2% limit
(9.8 mV): 65% to the rails, 10% to the straps, 15% to the mesh and 10% to the vias. It prints the largest pitches that this allows and then fits the
straps to the floorplan:

.. code-block:: none

   Power grid: 0.55 uA/um2 in 23723 um2 of cells, pitches at most M5 15.4, M6 15.1, M8 11.9 um,
     M9 gaps 44.9 um, edge pairs 3.1 um from the halo
   Power grid: M5 pairs 14.976 um apart, M6 13.696 um (7 in the band), M8 11.200 um, vias 0.93 mV,
     M9 pairs at 2.7, 26.6, 43.3, 62.7, 90.3, 123.6, 151.3, 170.7, 183.2, 196.7, 210.8

============  =====================================================================================
Layer         Grid
============  =====================================================================================
M1, M2        cell rails, 18 nm
M5            VSS and VDD pairs of 0.216 um straps from both core edges, clear of the channel in
              front of each macro pin edge, plus one pair 3.1 um outside the halo of every pin edge
M5 (macro)    four sets of 0.504 um straps over each macro, at least 1 um (label copies) to 4 um
              from its pin edge
M6            pairs of 0.544 um straps in the logic band only, with a pair at its bottom and top
M8            pairs of 1.6 um straps over the macro row only, joined to M5 by stacks of three rows
              of cuts
M9            pairs of 1.6 um straps at both core edges, over each macro column and over each
              channel; they carry the ``VDD`` and ``VSS`` pins
============  =====================================================================================

Taking M6 off the macro row leaves its tracks to the signals that cross the macros, and the
macros reach M9 through M8, which carries no signal. Full stacks from M5 to M8 took a third of
the M6 tracks over the macros and gave up to 7 overflow edges, so they hold three rows of cuts.
The stacks from M6 to M9 hold five columns. A stack as wide as M9 leaves a 1.6 um M7 pad, and
the whole sign-off run on layout run 1 flagged 47 of them (rule M7.W.2, at most 0.64 um).

Results
-------

The sign-off's ``power`` and ``ir`` checks passed on a copy of the layout
(``build/pdn_snap``). The worst cells are clock buffers by the pin edge of ``u_neighbors1``
(``VDD``, 3.72 mV at 144.0, 114.8) and at the west core edge (``VSS``, 3.75 mV at 8.6, 65.9):

.. code-block:: none

   PASS  power        4 of 4 items passed, 508 s
   PASS  ir           2 of 2 items passed, 658 s
   figures: power_mw=55.445
   ir/VDD.log: Percentage drop  : 0.53 %
   ir/VSS.log: Percentage drop  : 0.54 %

The flow's own analysis, given the power of each instance from the sign-off's power report of
layout run 1 (matched by name, 220 new cells at 1 uW), read 0.75% on ``VDD`` and 0.70% on
``VSS`` on the new layout. That run was made outside the repository and is not part of the
flow. The final report itself still uses the default activity.

.. code-block:: none

   Net              : VDD
   Total power      : 6.77e-02 W
   Worstcase IR drop: 1.75e-02 V
   Percentage drop  : 2.78 %

=====================================  ===================  ===================
Figure                                 Layout run 1         Layout run 2
=====================================  ===================  ===================
Sign-off drop VDD, workload at TT      1.85% (12.9 mV)      0.53% (3.7 mV)
Sign-off drop VSS, workload at TT      3.25% (22.7 mV)      0.54% (3.7 mV)
Final report VDD / VSS, default, SS    5.70% / 5.56%        2.78% / 2.52%
Overflow, first route / end            4 / 1                7 / 1
Router violations                      0                    0
Setup slack, SS (sign-off, ps)         +23.8                +22.6
Hold slack, FF (sign-off, ps)          +8.6                 +4.8
Cells without taps, fillers, decaps    60,613               60,632
=====================================  ===================  ===================

The sign-off's ``slack`` and ``electrical`` checks on the same copy passed (39 and 13 items).
The worst setup path runs inside the normal pipeline's orientation step at SS, and the worst
hold path from ``scan_in[16]`` to the first flop of the ``pclk`` chain at FF, in both modes:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        39 of 39 items passed, 294 s
   figures: period_ns=0.938 setup_slack_ns=0.022566 hold_slack_ns=0.004772

The edge left over the derated capacity moved from (37.6, 69.0) to a vertical edge at
(199.2, 53.9) in the logic band, with free tracks:

.. code-block:: none

   route gate: 7 gcell edges over the derated capacity after the first route, 1 at the end, 0 of them over their tracks
   route gate: setup slack 12.3 (least -28.0), hold slack 10.0 (least 0.0)

Failed or not checked
---------------------

* The sign-off's ``drc``, ``grid``, ``routing`` and ``lvs`` groups were not run on this
  layout. The M7 width was checked here only by reading the via definitions of the DEF (M7
  pads of at most 0.49 um). The record of the first whole sign-off run reports ``drc``,
  ``routing`` and ``grid`` passing with the grid of b868df6 on a later netlist.
* The final report's drop (2.78% at the default activity) stays above 2%. Its worst cells
  are in the adder trees of the normal pipeline (x near 130 um, y near 11 um), which the
  default activity drives far beyond the workload.
* The loads in ``flow/pdn.tcl`` are the figures of layout run 1's sign-off. A new netlist or
  workload needs them read again from its power report.
* The M9 straps are fed along their length, as the sign-off feeds the pins. A parent that
  feeds them from bumps adds its own M9 drop, which this block does not budget.
* The macro powers rest on typical-only views and the specification's added power, so the
  drop figures are estimates.
* Trial grids that differed only slightly gave 1 to 7 derated edges at the end, most of them
  at the west pin edge of ``u_neighbors0``. The count is sensitive to small changes.
* The specification's floorplan section still describes M6 and M8 as spanning the whole core.
