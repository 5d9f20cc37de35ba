Sign-off run 4: release 1.1, the ECO'd layout
=============================================

``make signoff`` ran from a clean checkout of commit 6ff0b0e on 8 cores in 78 minutes, with CI
and three DRC draws beside it. It rebuilt the release-1.0 layout, checked it equal to the
release's (``make eco-base-check``: 6_final.def and 5_2_route.odb equal to the checksums of
the build of commit dd9f944), ran the ECO to the merged GDS, wrote the hand-off views of the
ECO'd layout and ran the whole sign-off of release 1.1 (signoff/wadmal_pse_eco.toml) with
``--record``, then the project's measurements on the same layout.

An earlier run on commit 7bf4c18 was stopped after its sign-off's timing checks had passed:
its ECO'd DEF differed from the one built in the working tree, because the plan named the
copied nets in the order of a Python set, which follows the interpreter's hash seed.
Commit 6ff0b0e names them in a fixed order; two plans with different hash seeds then wrote
the same patch, and the working tree's rebuild gave the DEF of this run byte for byte.

Result
------

.. code-block:: none

   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 3063 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wadmal_pse-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   latency: PASS (62 cycles, limit 64)
   clock tree: PASS (port registers within the window at SS and FF)
   scan shift: PASS (17 chains, 153 to 755 flops)
   idle ratio: PASS (7.66%, limit 15%, routed layout)
   xcheck: PASS
   report_cells: PASS, the kinds add up to the placed cells
   Through: 423 endpoints behind the cells, worst setup slack 0.0339 ns
   Timing: shift_slow has 0 unconstrained endpoints
   handoff-check: every read-back passed
   equiv-route: Verdict: EQUIVALENT (exit 0), the hand-off netlist against release 1.1's RTL
   6 passed, 0 failed

The ECO
-------

The plan found the order check's result at one net (``_046031_``) by simulating the routed
netlist on 4,096 patterns; synthesis had kept no name for it, and two further nets behind
it (its inverse and a copy) follow it. It found 131 cells between the points and that net.
The patch that synthesis made of the second comparator, the select and the read-data terms
has 127 cells. The three new flops are copies of ``CTRL.PASSES[0]``, ``copy_passes[0]`` and
the engine's ``passes[0]`` with 2, 1 and 5 cells of their D cones (one inverter shared), on
the siblings' clock nets. The two ``clk`` flops joined the 754-flop chains from
``scan_in[3]`` and ``scan_in[4]``, about 32 um from their siblings. The insertion moved 30
new cells up to 7.6 um from where their connections lie, since no row was free nearer.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Nets routed again
     - Result
   * - insert (1_insert.odb)
     - 137 added (127 patch, 7 cone copies, 3 flops)
     - 262
     - every start cell locked, 3 splices, 3 stitches
   * - route (3_route.odb)
     -
     - 262
     - 0 router violations after 6 passes
   * - hold (4_hold.odb)
     - 55 BUFx2 added
     - 110
     - endpoints under 10 ps at FF: 55 before (worst +0.17 ps, on the copy bit's scan input),
       0 after (worst +10.01 ps); at TT: 0 before and after (+10.53, +15.25 ps); the same in
       both modes
   * - route (4_1_route.odb)
     -
     - 110
     - 0 router violations
   * - sign-off's frozen check
     - 192 added, 0 removed, 0 resized, 0 moved
     - 384 rerouted
     - 11 of 11 items

The hold step's cells sit on paths that the change did not touch, except the two new
``clk`` flops' scan inputs, which the stitch made the worst hold paths (+0.17 and +2.7 ps).
The ECO's layout steps took under two minutes together.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.0
   * - Setup at SS
     - +30.5 ps (same path)
     - +30.5 ps
   * - Worst setup through the new select, SS
     - +33.9 ps (``point_a[10]`` through ``eco_order_patch__251_`` to the inserter's queue)
     -
   * - Hold at FF, both modes
     - +10.0 ps
     - +5.1 ps
   * - Hold at TT
     - +15.3 ps
     - +10.5 ps
   * - Placed cells
     - 61,631
     - 61,439
   * - Utilization
     - 58.3%
     -
   * - Static IR drop
     - 0.63% (4.38 mV)
     - 0.63%
   * - Power at TT, workload
     - 55.6 mW (macros 47.0, an estimate)
     - 55.6 mW
   * - Idle ratio
     - 7.66%
     - 7.66%
   * - Port registers from the mean arrival
     - 16.6 ps
     - 16.6 ps
   * - Clock slew
     - 30.9 ps
     - 30.9 ps
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - DRC
     - 0 markers judged, 33,500 in stock rules (80 windows)
     - 0

The margins of release 1.0 are kept and nothing was traded. The figures of this run were
recorded in runs/signoff.csv under ``wadmal_pse-eco``.

Not run or unchecked
--------------------

The read-back of the hand-off views passed in every mode and corner with 0
unconstrained endpoints, including shift (review findings Y2 and Y3), and the proof of the
routed netlist against release 1.1's RTL passed with the hints of its synthesis. DRC ran on 80 of the 396 windows, as the command
chooses (runs/drc-seeds-1.rst). The hold repair of the flow itself (flow/route_hold.tcl) is
off in this run, since the base must equal release 1.0.
