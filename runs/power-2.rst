Power run 2: three layouts of release 1.2 against the power targets
===================================================================

Release 1.2 aims at 7.0 mW of standard-cell power on the workload at TT (the power check's
``power_mw`` less ``macro_power_mw``) and 3.2 mW of ``clock_power_mw``, from release 1.1's
8.599 mW and 4.645 mW (runs/power-1.rst). Three layouts of release 1.1's netlist were built
with the flow of release 1.2, each changing the clock network, the largest group, for a
reason found in the power report of the one before. Each layout ran the sign-off's power
check alone with release 1.1's configuration (``--only power -D layout=FOLDER``), and
``make measure-clocks-r12`` and ``scripts/power_breakdown.py`` read the same layout. None
met either power target. The release keeps the first, the only one that meets the tree's
targets.

.. code-block:: none

   make r12-layout R12_VARIANT=NAME [settings below]
   signoff run signoff/wadmal_pse_eco.toml --only power -D layout=FOLDER --out OUT -j 3
   scripts/power_breakdown.py OUT/power/instances.tsv --figures OUT/report.json
   make measure-clocks-r12 LAYOUT_RESULTS=FOLDER

1. The flow as committed at c218be4 (SLVT tree buffers of every size, clock gates free to
   be sized). Its DEF equals that of sign-off run 5's first build, before the recovery
   left SRAM drivers alone. The tree builder sized most register gates ICGx3, and the
   gates took 1.34 mW, the tree's buffers 2.18 mW.
2. Register gates limited to ICGx1 and ICGx2 (``CLOCK_GATE_BARRED`` set to every larger
   ICG), since the ICGx3 gates' internal power was 0.69 mW.
3. As 2, with LVT tree buffers in place of SLVT (``CTS_BUF_LIST``), for their lower
   internal power.

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard cells, mW
     - ``clock_power_mw``
     - Tree cells
     - Mean insertion at SS
     - Register skew at SS
   * - release 1.1 (runs/power-1.rst)
     - 8.599
     - 4.645
     - 1,743
     - 355.4 ps
     - 37.8 ps
   * - 1
     - 7.678
     - 3.908
     - 434
     - 232.2 ps
     - 32.7 ps
   * - 2
     - 7.538
     - 3.753
     - 420
     - 285.6 ps
     - 68.1 ps
   * - 3
     - 7.466
     - 3.694
     - 667
     - 312.6 ps
     - 83.0 ps

Smaller gates and slower buffers saved 0.14 and 0.21 mW but broke the tree's own targets of
250 ps and 40 ps, since the tree builder then needed more levels and balanced them worse.
What limits the clock network is the clock pins themselves at the workload's activity: in
layout 1 the registers' clock-pin power alone is 2.19 mW (the sequential group), and the
tree's buffers spend 1.37 mW of their 2.18 mW switching the wires and pins below them. A
further cut needs less clock activity, that is, more registers under enables in the RTL,
which this release did not change.

Not run: the whole sign-off on layouts 2 and 3, and a power check with the recovery's
changed SRAM drivers (the sign-off run records that figure).
