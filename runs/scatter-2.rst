Scatter bricks, run 2
=====================

This run repeated scatter run 1 on the RTL of commit d861f5d, whose bucket function is the
three-axis net of the specification's hash grid section, to give the integration guide the
figures of that function.

What was run
------------

The top-level bench of ``rtl/`` and ``tb/`` at commit d861f5d, built by ``make bench-build``
with ``BENCH_LISTS`` naming ``rtl/files.f``, ran ``+test=scatter +seed=9`` at the clk period
of 0.938 ns with ``LANES`` = 2. The case is ``scatter`` as regenerated at that commit (seeds
116 and 117, unchanged points). The bucket reads are the reference model's counts of the
27 probes of every cell. The run checked all 2,048 result beats against the model.

.. code-block:: none

   scatter: brick 0 took 7273636 cycles (6822.7 us)
   scatter: brick 1 took 5486847 cycles (5146.7 us)
   FIGURE scatter_interval_cycles 7273640
   run scatter: 12761174 clk cycles, 1196999 pclk cycles, 11969981.5 ns simulated
   BENCH PASS

Results
-------

=====  ====  =============  ======  ====================  ============  =========  ===============
Brick  Seed  D (run 1)      Probes  Bucket reads (model)  Cycles (RTL)  Time (ms)  Cycles per read
=====  ====  =============  ======  ====================  ============  =========  ===============
0      116   235 (249)      27,513  6,493,068             7,273,636     6.82       1.120
1      117   176 (183)      27,552  4,876,704             5,486,847     5.15       1.125
=====  ====  =============  ======  ====================  ============  =========  ===============

The cost of a bucket read is that of run 1, so the estimate of about 7.9 million cycles for
a brick at the bound (D = 255) stands. Uniformly scattered cells fill the buckets no more
evenly with one XOR-linear function than with another, so D moves only by chance.

Not run: ``make measure-scatter``, which builds release 1.2's bench on its copy.
