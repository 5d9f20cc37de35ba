Release 1.0
===========

Release 1.0 of ``wadmal_pse`` is commit dd9f944. From a clean checkout of that commit,
``make signoff`` rebuilt every result and ran the whole sign-off with the project's
measurements, the run records, the read-back of the hand-off views and the proof of the
routed netlist (8 cores, 47 minutes, with CI running beside it for 9 of them). Then
``signoff run signoff/wadmal_pse.toml --release --out build/signoff/release -j 8`` judged
the same build against the release bars.

``make signoff``
----------------

.. code-block:: none

   SIGNOFF PASS wadmal_pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 5.68% of cells, limit 25%)
   clock tree: PASS (port registers within the window at SS and FF)
   scan shift: PASS (17 chains, 152 to 755 flops)
   idle ratio: PASS (7.66%, limit 15%, routed layout)
   xcheck: PASS
   report_cells: PASS, the kinds add up to the placed cells
   Fanout: worst path through a replicated copy 127.2 ps
   handoff-check: every read-back passed
   equiv-route: proved equal (exit 0), tools/logs/equivalence.txt
   6 passed, 0 failed

The target that proves the routed netlist was renamed ``equiv-route`` after this run, and its verdict lines are in tools/logs/equivalence.txt.

The figures written to runs/signoff.csv equal those of sign-off runs 2 and 3, and the
routed DEF equals theirs, so every figure of runs/signoff-3.rst holds for the release.
The mutant draw keeps survivor 7 (equivalent, proved by ``make prove-fetch-age``) and
control survivor 110 (one cycle more for each refinement pass), at 29 of 30 and 19 of 20.

``--release``
-------------

.. code-block:: none

   PASS  gatesim      16 of 16 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1775 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wadmal_pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run passed every check that had something to judge, 33 minutes on 8 cores.
Against the runs without ``--release`` it adds the record check, which found all 22
figures within 2% of runs/signoff.csv. Not applicable were frozen (no ECO), antenna (the
kit has no antenna rules), rebuilt (no committed view), levels (no hardened block inside)
and faults (none listed). DRC ran on 80 of the die's 396 windows, as the command chooses,
and LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck.

Figures of the release
----------------------

=========================================  ======================  =====================
Target                                     Release 1.0             Limit
=========================================  ======================  =====================
Throughput                                 18.76 Mpoints/s         at least 15
Setup slack, worst (func, SS)              +30.5 ps                0
Hold slack, worst (func and shift, FF)     +5.1 ps                 0
Normal latency                             62 cycles               at most 64
Idle power ratio (routed, extracted, TT)   7.66%                   at most 15%
SLVT share                                 5.68%                   at most 25%
Static drop, worst rail                    0.63% (4.38 mV)         at most 2%
Port registers from the mean               16.6 ps                 30 ps
Die                                        218.592 x 174.96 um     at most 38,245 um2
Die aspect                                 1.2494                  1.24 to 1.26
Cells, synthesized and placed              51,256 and 61,439       about 50,000
Mutants caught, all and control            96.7% and 95%           85% and 70%
Lines and branches covered                 99.4% and 99.3%         90%
=========================================  ======================  =====================

The normal latency comes from ``make measure-latency`` (scripts/measure_latency.py), the
largest count that the normal pipeline's unit bench prints in its runs ``full``, ``gaps``
and ``reset``. The idle ratio comes from ``make measure-idle``
(scripts/measure_idle_ratio.py), which simulates the routed netlist on the bench's
``workload`` run and compares the standard-cell power of its idle and load windows with
the layout's extracted parasitics at TT. The specification says how both are measured.

What is open
------------

signoff/pending is empty. The README lists the open items: survivors 7 and 110 of the
mutant draw, the Morton bit order still to be confirmed against the encoder's point
source, the probe time of random bricks of 1,024 distinct cells that no run has measured,
the figures that rest on the SRAMs' typical-only views, the reset assertion that reaches
the ports untimed, and the sign-off helper that the delivered constraints source.
