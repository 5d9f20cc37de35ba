Release 1.1
===========

Release 1.1 of ``wadmal_pse`` is commit 6ff0b0e, the routed layout of release 1.0 (commit
dd9f944) after the ECO that adds ``CTRL.ORDER``. From a clean checkout of that commit,
``make signoff`` rebuilt every result and passed (sign-off run 4, runs/signoff-4.rst). Then

.. code-block:: none

   signoff run signoff/wadmal_pse_eco.toml --release --out build/signoff/release -j 8

judged the same build against the release bars, in the same checkout, whose only change was
runs/signoff.csv as run 4's ``--record`` had written it (equal to the committed file). It
took 46 minutes on 8 cores, with three DRC draws of 2 threads each running beside it
(runs/drc-seeds-2.rst).

An earlier ``--release`` run on the same build, started in the previous working session, was stopped by the
end of the working session after 24 checks had passed; it gave no verdict and is not counted.

Result
------

.. code-block:: none

   signoff 1.6d: wadmal_pse-eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       11 of 11 items passed, 363 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  slack        39 of 39 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  routing      6 of 6 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 1620 s
   PASS  power        4 of 4 items passed, 2014 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  gatesim      20 of 20 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 2670 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 33500 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2768 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt leaves out the other checks' lines, all PASS (placement, size, grid, structure,
design, crossings, electrical, parasitics, corners, coverage, bench, macros, exceptions,
constrained, clocks, sdc). Against sign-off run 4 the release run adds the record check,
which found all 22 figures within 2% of runs/signoff.csv, and its gate-level simulation ran
20 items. Not applicable were antenna (the kit has no antenna rules), rebuilt (no committed
view), levels (no hardened block inside) and faults (none listed). The drc check ran the
deck on the 80 windows of its default draw; the draws beyond it are in runs/drc-seeds-2.rst.
LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck. The
mutant draw kept survivor 7 (equivalent, proved by ``make prove-fetch-age``) at 29 of 30,
and the control draw caught 20 of 20.

The figures that the run printed:

.. code-block:: none

   bench_brick_cycles=58199 synth_cells=51750 die_area_um2=38245 core_area_um2=36563
   cell_area_um2=9974.5 wire_length_um=3.9837e+05 power_mw=55.573 period_ns=0.938
   setup_slack_ns=0.030511 hold_slack_ns=0.010015 timed_endpoints=54208 exceptions=18
   excepted_endpoints=480 max_delays_ns=0.938 brick_mpoints_per_s=18.758 die_aspect=1.2494

Figures of the release
----------------------

Those of the sign-off's checks come from this run; the project's measurements come from
``make signoff`` of run 4 on the same build.

=========================================  ======================  =====================
Target                                     Release 1.1             Limit
=========================================  ======================  =====================
Throughput                                 18.76 Mpoints/s         at least 15
Setup slack, worst (func, SS)              +30.5 ps                0
Hold slack, worst (func and shift, FF)     +10.0 ps                0
Normal latency                             62 cycles               at most 64
Idle power ratio (routed, extracted, TT)   7.66%                   at most 15%
SLVT share                                 5.67%                   at most 25%
Power (TT, workload window)                55.6 mW
Die                                        218.592 x 174.96 um     at most 38,245 um2
Die aspect                                 1.2494                  1.24 to 1.26
Cells, synthesized                         51,750                  about 50,000
ECO                                        192 cells added, 0 removed, resized or moved
=========================================  ======================  =====================
