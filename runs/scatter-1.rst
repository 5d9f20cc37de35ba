Scatter bricks, run 1
=====================

A brick of 1,024 points in 1,024 distinct cells fills all 1,024 slots of the hash grid, so
no bucket has a free slot and every lookup of the neighbor search reads D + 1 buckets. The
specification bounds such a brick at 27 x (D + 1) bucket reads for each cell. This run
measured in RTL simulation how many cycles two such bricks take, so that the encoder can
budget for them.

What was run
------------

``make measure-scatter`` (``make -f Makefile -f mk/scatter.mk measure-scatter
BUILD=build/scatter``, since the Makefile does not include the fragment yet) at commit
aa07dc5, after the bench folder had been deleted so that the bench was built again from
that commit. The bench ran in Verilator at the clk period of 0.938 ns with ``LANES`` = 2,
the RTL's default. Mode ``+test=scatter`` sent the two bricks of case ``scatter`` back to
back with no input gaps and ``m_axis_tready`` held at 1. The bricks are drawn uniformly
from the whole frame with seeds 116 and 117 (``model/gen_cases.py``), and the bucket reads
are the counts of ``python3 -m model.cycles scatter``.

The run checked all 2,048 result beats against the model and the ``BRICK_CYCLES``
register against the bench's count for the last brick. It took 13,408,765 clk cycles,
70.8 s of wall time for the simulation and 87 s with the build.

.. code-block:: none

   scatter: brick 0 took 7707130 cycles (7229.3 us)
   scatter: brick 1 took 5700943 cycles (5347.5 us)
   FIGURE scatter_interval_cycles 7707134
   run scatter: 13408765 clk cycles, 1257743 pclk cycles, 12577421.5 ns simulated
   BENCH PASS
   measure-scatter: 70.8 s wall

Results
-------

Brick cycles run from the first accepted beat to the last result beat.

=====  ====  ===  ======  ====================  ============  ==========  ===============
Brick  Seed  D    Probes  Bucket reads (model)  Cycles (RTL)  Time (ms)   Cycles per read
=====  ====  ===  ======  ====================  ============  ==========  ===============
0      116   249  27,513  6,878,250             7,707,130     7.23        1.121
1      117   183  27,552  5,069,568             5,700,943     5.35        1.125
=====  ====  ===  ======  ====================  ============  ==========  ===============

The interval between the first beats of the two bricks was 7,707,134 cycles. Brick 1's
first beat was taken 4 cycles after brick 0's last result, so a stream of such bricks
runs at one brick per brick time.

Every point of these bricks is alone in its 27 cells, so no list holds a neighbor. Tag
collisions still hand the lanes 2.46 and 1.73 candidates per query on average, which
they reject.

Why the search takes 30 cycles for 27 reads
-------------------------------------------

The probe sequencer issues one bucket read a cycle, but a probe's next bucket can only be
issued 5 cycles after the previous one, when its data has returned. Five probes are
therefore in flight at once. Of a cell's 27 probes, 25 run five at a time at one read a
cycle, and the last 2 run alone at two reads in 5 cycles. A cell then takes about
30 x (D + 1) cycles for its 27 x (D + 1) reads. This explanation comes from reading
``rtl/probe_sequencer.sv`` and was not traced in a waveform. It fits both bricks: 30/27 of
the bucket reads gives 7,642,500 and 5,632,853 cycles, and the remainders of 64,630 and
68,090 cycles are of the size of the normal, refinement and walk phases of a brick.

Bound
-----

A brick of 1,024 cells that all have 27 probes and D = 255 needs 7,077,888 bucket reads.
By the rule above it would take about 7,864,320 cycles for the search and about 7.93
million cycles (7.4 ms) in all. This is an estimate from the two measured bricks, not a
measurement. The integration guide's figure of at least 7.1 million cycles (6.6 ms) is a
lower bound that this run does not contradict, but you should budget for about 7.9 million
cycles a brick. The mode's watchdogs allow 9,000,000 cycles a brick.

Checks seen to fail
-------------------

Each check of the new mode and target was seen to fail once on a bad input, in scratch
copies outside the repository:

- one expected result beat changed (line 100 of the case's ``expect.hex``): ``BENCH FAIL``
  at brick 0 result 99, and ``measure-scatter: FAIL``
- the target run with ``SCATTER_ARGS=+test=apb``, which passes but prints no figure:
  ``measure-scatter: FAIL, no scatter_brick_cycles figure``
- the bench built with 5,000,000 cycles a brick: ``watchdog: no transfer for 5000000 clk
  cycles`` at clk 5,017,332
- the model test of the case, given the plane brick in place of the scatter bricks: both
  parameters fail

At the same commit ``make bench`` passed all 8 runs (workload interval 58,199 cycles, as
before), the sign-off's bench check alone passed its 12 items in 28 s, ``make
cases-check`` and ``make model-test`` (57 tests) passed, and the bench compiled and passed
its xcheck run in the four-state simulator.

Not measured
------------

- A brick built to reach the maximum displacement D = 255. Both bricks are random draws,
  and the bound above is extrapolated from them.
- More than two seeds. The specification gives D of 148 to 249 for such bricks from the
  model, and this run covered 249 and 183.
- Other lane counts, input gaps and output backpressure.
- The netlist. The run used the RTL only.
- The scatter mode in the four-state simulator. Only its compilation there was checked.
