Runs
====

Each row is one run that reached a stage worth recording. Slacks are in ps, setup at SS
and hold at FF in the functional mode, from the run's own timing unless the row says
sign-off. Overflow counts gcell edges over the router's derated capacity after global
routing. A record of each run that decided something is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells, area
     - Record
   * - LANES trial
     - 6933795
     - synthesis at LANES 2, 4, 8
     - −62, −54, −46 (estimate)
     -
     -
     -
     -
     - 52,325, 53,119, 59,354 cells
     - lanes.rst
   * - place-1
     - netlist of 23:07 (LANES 4); the exact commit was not recorded
     - global placement, ideal clocks
     - −6.8
     - −6.8
     - −12.7 (676 SRAM inputs)
     - 0 in a trial route
     -
     - 51,827 cells, utilization 53.6%
     - layout-1.rst (placed timing)
   * - layout-1
     - RTL dd4b0db, flow f46782e
     - merged GDS
     - +23.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 1
     - 0
     - 60,604 cells placed
     - layout-1.rst
   * - layout-2
     - RTL dd4b0db, flow b868df6
     - merged GDS, grid rebuilt
     - +22.6 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 1
     - 0
     - 60,632 cells placed; drop 0.53% / 0.54% (sign-off)
     - layout-2.rst
   * - signoff-1
     - 7e30f48
     - GDS and the whole sign-off: 27 checks pass, drc fails (M7.W.2)
     - +23.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 1
     - 0
     - 50,813 cells synthesized, 61,293 placed
     - signoff-1.rst
   * - grid-fix
     - b868df6
     - GDS, sign-off limited to drc, routing, grid, power, ir, slack, macros: all pass
     - +34.3 (sign-off)
     - 0
     - +7.5 (sign-off)
     - not read
     - 0
     - 61,293 placed (same netlist)
     - signoff-1.rst
   * - signoff-2
     - f2075c2
     - GDS on the frozen outline and the whole sign-off: 27 checks pass, crossings fails (an entry that matches nothing)
     - +30.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - 0
     - 51,256 cells synthesized, 61,439 placed
     - signoff-2.rst
   * - handoff-1
     - scripts of d43d0ca, layout of 1da3ae0's flow and 3c9a60f's RTL
     - hand-off views written and read back, routed netlist proved equal to the RTL
     - +26.7 (sta, views' SDC)
     - 0
     - +6.5 (sta, views' SDC)
     -
     -
     - views of the routed layout
     - handoff-1.rst
   * - signoff-3
     - ad7d601
     - GDS, the whole sign-off: SIGNOFF PASS (28 checks), measurements, hand-off read-back, routed netlist proved
     - +30.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - 0
     - 51,256 cells synthesized, 61,439 placed
     - signoff-3.rst
   * - release-1.0
     - dd9f944
     - GDS, ``make signoff`` (SIGNOFF PASS, 28 checks) and ``--release`` (SIGNOFF PASS, 29 checks with record)
     - +30.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - 0
     - 51,256 cells synthesized, 61,439 placed
     - release-1.0.rst
   * - scatter-1
     - aa07dc5 (RTL of the release)
     - RTL simulation of two bricks of 1,024 scattered cells
     -
     -
     -
     -
     -
     - 7,707,130 and 5,700,943 cycles
     - scatter-1.rst
   * - scatter-2
     - d861f5d (RTL with the three-axis bucket function)
     - RTL simulation of the two scattered bricks of scatter-1
     -
     -
     -
     -
     -
     - 7,273,636 and 5,486,847 cycles
     - scatter-2.rst
   * - handoff-2
     - 8a1a8f5 (scripts), layout of release 1.0
     - hand-off views with plain SDC read back, 0 unconstrained endpoints in every mode
     - +26.0 (sta, views' SDC)
     - 0
     - +5.2 (sta, views' SDC)
     -
     -
     - views of the routed layout
     - handoff-2.rst
   * - signoff-4
     - 6ff0b0e
     - release-1.0 layout rebuilt equal, ECO to GDS, the whole sign-off of release 1.1: SIGNOFF PASS (29 checks), measurements, hand-off read-back, routed netlist proved
     - +30.5 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not read
     - 0
     - 51,750 cells synthesized, 61,631 placed (192 added by the ECO)
     - signoff-4.rst
   * - drc-seeds-1
     - 6ff0b0e
     - three further DRC draws on the layout of signoff-4: 177 of 396 windows with run 4's
     -
     -
     -
     -
     - 0
     -
     - drc-seeds-1.rst
   * - release-1.1
     - 6ff0b0e
     - ``--release`` on the build of signoff-4: SIGNOFF PASS (30 checks, record included)
     - +30.5 (sign-off)
     - 0
     - +10.0 (sign-off)
     -
     - 0
     - 51,750 cells synthesized
     - release-1.1.rst
   * - drc-seeds-2
     - 6ff0b0e (layout), 52e9bf3 and 7ceff0c (scripts)
     - three further DRC draws (204 of 396 windows with the earlier ones), and the flow's deck over the whole die in 48 tiles
     -
     -
     -
     -
     - 0 judged; whole die 6,458 markers, all in the draws' 17 stock rules
     -
     - drc-seeds-2.rst
   * - power-1
     - 15a8c00 (layout), 4217bc8 (scripts)
     - the power check alone on release 1.1's layout, and release 1.2's measurements of it
     -
     -
     -
     -
     -
     - 5,883 hold buffers, 1,743 tree cells on clk
     - power-1.rst
   * - power-2
     - c218be4 and trials of its settings
     - three layouts of release 1.2 for power, the power check alone on each
     -
     -
     -
     -
     -
     - 7.68, 7.54, 7.47 mW of standard cells; 434, 420, 667 tree cells
     - power-2.rst
   * - signoff-5
     - 7e78535
     - releases 1.0 and 1.1 rebuilt equal, release 1.2's layout, its whole sign-off: SIGNOFF PASS (30 checks), measurements (scan shift, idle ratio and cells by step again with the scripts of 00ae709), hand-off read-back, routed netlist proved
     - +25.7 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 51,750 cells synthesized, 57,991 placed (616 spares, 2,603 hold buffers)
     - signoff-5.rst
   * - drc-r12
     - 7e78535 (layout of signoff-5)
     - the flow's DRC deck over the whole die of release 1.2 in 48 tiles, against run 5's draw: 6,971 markers in 16 rules; fails on two rules (12 markers inside the reset synchronizer flops) that the one draw did not report
     -
     -
     -
     -
     -
     -
     - drc-r12.rst
   * - release-1.2
     - 7e78535
     - ``--release`` on the build of signoff-5: SIGNOFF PASS (31 checks, record included)
     - +25.7 (sign-off)
     - 0
     - +10.3 (sign-off)
     -
     - 0
     - 51,750 cells synthesized, 57,991 placed
     - release-1.2.rst
   * - drc-cell-1
     - f2b15a9 (scripts), release 1.2's layout of drc-r12
     - the flow's DRC deck on the reset synchronizers' flop alone and in a window round each of its eight placements: PASS, every placement carries the lone cell's 4 markers (V1.S.4 2, LIG.SDT.S.8 1, V0.S.1 1); the whole-die report places them at 4 placements only
     -
     -
     -
     -
     -
     -
     - drc-cell-1.rst
   * - eco-r13 trials
     - working copies between 0b4fcda and 956482d
     - release 1.3's ECO on release 1.2's routed layout in seven trials (plan, routing layers, equivalence, hold repair), judged by the sign-off's ``--only`` runs
     - +20.1 to +25.7 (sign-off)
     -
     - +9.5 to +11.7 (sign-off)
     -
     - 0
     - 0 cells added, removed, resized or moved; 66 to 83 nets rerouted
     - eco-r13-1.rst
   * - signoff-6
     - 956482d
     - releases 1.0 to 1.2 rebuilt equal, release 1.3's ECO, its whole sign-off: SIGNOFF PASS (29 checks), every project step passed in the same run (10 of 10)
     - +25.7 (sign-off)
     - 0
     - +11.7 (sign-off)
     -
     - 0
     - 51,684 cells synthesized (the copy), 57,991 placed; 30 spares used, 83 nets rerouted
     - signoff-6.rst
   * - release-1.3
     - 956482d
     - ``--release`` on the build of signoff-6: SIGNOFF PASS (31 checks, lock and record included)
     - +25.7 (sign-off)
     - 0
     - +11.7 (sign-off)
     -
     - 0
     - 51,684 cells synthesized, 57,991 placed
     - release-1.3.rst
   * - drc-r13
     - layout of signoff-6
     - the flow's DRC deck on the 21 tiles that hold the ECO's changed wires, held to release 1.2's tiles: 32 new markers, 30 in stock rules, 2 in V5.M5.EN.1 inside the via cell VIA_VIA56 (FAIL, not analysed)
     -
     -
     -
     -
     -
     -
     - drc-r13.rst
   * - signoff-7
     - 956482d (build of signoff-6)
     - release 1.2's whole sign-off and every project step on release 1.2's layout: SIGNOFF PASS (30 checks), 9 of 9 steps passed
     - +25.7 (sign-off)
     - 0
     - +10.3 (sign-off)
     -
     - 0
     - 51,750 cells synthesized, 57,991 placed
     - signoff-7.rst
   * - ci-1
     - a091c71
     - CI (.ci/run) alone from a fresh clone with an empty HOME: 28 of 28 steps passed in 12 min 48 s; again at 9b3986f, 32 of 32 in 18 min 27 s; alone at 2744bce, 44 of 44 in 14 min 50 s
     -
     -
     -
     -
     -
     -
     - ci-1.rst
   * - power-3
     - 16e4cd6 (scripts), release 1.3's layout (DEF fe3b1106)
     - the power and slack checks on release 1.3's layout, and the clock activity of every clock gate and the operands' unused toggles at the workload
     - +25.7 (sign-off)
     - 0
     - +11.7 (sign-off)
     -
     -
     - 7.681 mW of standard cells, 3.910 mW clock; enables on the 20 idlest groups save at most 0.662 mW
     - power-3.rst
   * - drc-r13, rerun
     - 9926d5e (scripts), saved tile reports of drc-r13 and drc-r12
     - the two V5.M5.EN.1 markers lie in vias that the tile clips cut in their borders; the deck on 6 um windows round 49 placements of VIA_VIA56 and on each whole die's M5, V5 and M6 finds none; compared by placed markers of each tile's own box, 78 new markers, all in stock rules (PASS)
     -
     -
     -
     -
     -
     -
     - drc-r13.rst
   * - drc-r12, recount
     - 9926d5e (scripts), saved tile reports of drc-r12
     - every marker counted at every placement of its cell: 149,895 markers in 16 rules on release 1.2's whole die (6,971 per cell variant before), 149,969 on release 1.3's
     -
     -
     -
     -
     -
     -
     - drc-r12.rst
   * - held-variants-1
     - 05bc5fe, release 1.3's layout of signoff-6
     - three HELD variants: STATUS.HELD copied every cycle fails crossings (unlisted/func); HELD without the result-beat or the input-buffer term proved equal; faults 11 of 11; one_beat_brick run fails on release 1.3 (open)
     -
     -
     -
     -
     -
     -
     - held-variants-1.rst
   * - hold-offset-1
     - face4d8 (scripts), release 1.3's layout of signoff-6
     - ``make measure-hold-offset`` at FF and TT: the ECO's hold as its own timing and as the sign-off read it, every endpoint; at FF the clk ports read 0.30 to 0.75 ps higher by the ECO, from another register as the port budgets' reference (PASS)
     -
     -
     - +11.29 (ECO), +11.74 (sign-off)
     -
     -
     -
     - hold-offset-1.rst
   * - signoff-8
     - 26a27c7 (files of the run), release 1.3's layout of signoff-6
     - lock, design, bench, coverage, crossings, mutants, gatesim and faults on release 1.3's layout with the review's fault and bench task: 8 passed (faults 11 of 11), SIGNOFF PARTIAL, figures equal to run 6's
     -
     -
     -
     -
     -
     -
     - signoff-8.rst
   * - faults-r14-1
     - a1d571a, release 1.4's DEF as first routed
     - release 1.4's lock, design, bench, coverage, mutants and faults: all passed (faults 14 of 14, mutants 29 of 30 and 20 of 20); HELD's input-buffer term proved for any source, and the admit term proved equal to release 1.3's without one-beat bricks
     -
     -
     -
     -
     -
     -
     - faults-r14-1.rst
   * - eco-r14-1
     - a508c88 (scripts), release 1.3's routed layout
     - release 1.4's ECO: eight spare gates, no flop, 27 pin edits, 18 nets rerouted, no cell changed, three M6 shapes; routed netlist EQUIVALENT, release 1.3's NOT-EQUIVALENT to release 1.4's RTL; ten layout checks of the sign-off passed
     - +24.9 (sign-off)
     -
     - +12.2 (sign-off)
     -
     - 0
     - 57,991 placed, none changed
     - eco-r14-1.rst
   * - dropped-bricks-1
     - 6dcb467
     - one_beat_brick and dropped_bricks on the RTL of releases 1.0 to 1.4: 1.0 to 1.3 lose the brick behind a one-beat brick at offsets 0 and 1, 1.4 passes both; twelve runs in 32.6 s
     -
     -
     -
     -
     -
     -
     - dropped-bricks-1.rst
   * - admit-class-1
     - 4b8e965 (RTL of releases 1.0 to 1.3)
     - derivation of the dropped-brick shapes and their cycle windows; only a one-beat brick opens the input in A+2
     -
     -
     -
     -
     -
     -
     - admit-class-1.rst
   * - signoff-9
     - e73c5dc (clean checkout), release 1.4
     - ``make signoff``: releases 1.0 to 1.3 rebuilt to their checksums, release 1.4's ECO, SIGNOFF PASS (30 passed, faults 14 of 14) and every project step passed (10 of 10)
     - +24.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     -
     - 0
     - 57,991 placed, none changed; 8 spares used, 18 nets rerouted
     - signoff-9.rst
   * - release-1.4
     - e73c5dc, run 9's build
     - ``signoff run --release``: SIGNOFF PASS (31 passed, record 22 of 22)
     - +24.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     -
     - 0
     - as run 9
     - release-1.4.rst
   * - rtl-15
     - cba6d8c (RTL), 72b117c (proofs)
     - release 1.5's RTL: every load of the root gate a clock gate (21), synthesis of 51,581 cells and 1,574 clock gates, proved equal to release 1.4's RTL and to its own, twelve bench runs passed
     - −343.9 (synthesis, ideal clocks)
     -
     -
     -
     -
     - 51,581 cells, 12,234 registers
     - rtl-15.rst
   * - layout-r15 1 to 6
     - b249f95 to 60a07ca, RTL of 78a2983
     - release 1.5's layouts: cluster free or held, its place, delay cells for hold, SRAM taps, setup aim; all met both power targets where measured
     - +17.3 to +25.6 (sign-off, layouts 1, 2, 4)
     - 0
     - +10.3 to +11.7 (sign-off)
     - 0
     -
     - 59,500 to 59,600 placed
     - layout-r15-1.rst
   * - signoff-10
     - 19b0fa2 (clean checkout), release 1.5
     - ``make signoff``: releases 1.0 to 1.4 rebuilt to their checksums, release 1.5's layout, SIGNOFF FAIL (29 passed, faults 16 of 17: one fault's command broke on the copy); project steps 10 of 12 (the SRAM lead missed)
     - +30.3 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0
     - 59,574 placed, 9,541 um²
     - signoff-10.rst
   * - power-4
     - 19b0fa2 (run 10's layout), script of b8eb378
     - clock activity of release 1.5: tree above the register gates 1.703 mW (2.528 in power run 3), standard cells 6.547 mW, clock 2.946 mW
     -
     -
     -
     -
     -
     -
     - power-4.rst
   * - lockstep-1
     - c5790df (release 1.5's RTL of cba6d8c against release 1.4's of 9e9410b)
     - twelve bench runs with both releases, 535 registers compared in every cycle, all passed; two planted gate faults that the bench passes fail it
     -
     -
     -
     -
     -
     -
     - lockstep-1.rst
   * - faults-u1
     - c2a0da9
     - ``status_order_not_taken`` fails the bench's dropped-brick bit check first, in the errors run
     -
     -
     -
     -
     -
     -
     - faults-u1.rst
   * - layout-r15-2, 1 to 3
     - rtl/ of 9c12234 (reset and assertion fixes), flows of 6dec677 to 4180ec9
     - release 1.5's layout with one to three SRAM clock chain styles: least SRAM lead −0.9, +0.9 and +6.7 ps at FF, 369 to 372 tree cells
     - +29.4 to +29.8 (sign-off, layouts 1 and 3)
     -
     - +10.7 to +12.5 (sign-off)
     -
     -
     - not recorded
     - layout-r15-2.rst
   * - layout-r15-2, 4 to 9
     - rtl/ of 66c24dc (all fixes), flows of 4180ec9 to 11357a5
     - the bucket function's netlist: 528 tree cells at 30 um clusters; 390 to 514 cells at 35 to 40 um; the release's flow (36 um, 12 ps on port paths) 390 cells, lead +8.6 ps, 2,567 hold buffers
     - +29.2 and +31.9 (sign-off, layouts 4 and 8)
     -
     - +9.7 and +11.7 (sign-off)
     -
     -
     - 52,275 synthesized
     - layout-r15-2.rst
   * - signoff-11
     - 896462c (clean checkout), release 1.5 with its fixes
     - ``make signoff``: releases 1.0 to 1.4 rebuilt to their checksums, release 1.5's layout, SIGNOFF PASS (30 passed, faults 17 of 17); every project step passed
     - +31.9 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 58,414 placed, 9,451 um²
     - signoff-11.rst
   * - release-1.5
     - 896462c (run 11's build)
     - ``signoff run signoff/wadmal_pse_r15.toml --release``: SIGNOFF PASS, 31 passed
     - +31.9 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 58,414 placed
     - release-1.5.rst
   * - drc-r15
     - 8c66d08 (seed 1, whole die), 8a975e5 (seeds 2 to 6), 383e046 (gate ends); release 1.5's layout of signoff-11
     - ``make drc-die-r15``: drc draws with ``--seed`` 1 to 6 (each a pass) and the flow's DRC deck over the whole die in 48 tiles: 149,309 markers in 17 rules, every rule one that run 11's draw or a seed's reported as stock; the seven draws checked 201 of 396 windows, 2 of the 144 without a logic cell. ``make drc-gate-ends-r15``: GATE.S.1's 44 markers are the four places where a half-site filler's gate ends 0.5 nm short of its neighbours' at a row with no cells above
     -
     -
     -
     -
     -
     -
     - drc-r15.rst
