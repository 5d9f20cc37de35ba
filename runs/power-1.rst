Power run 1: where release 1.1's power goes
===========================================

This run gives release 1.2 its starting figures. The layout is release 1.1's ECO'd layout
of a build of commit 15a8c00 (``build/flow/results/asap7/wadmal_pse/eco``, ``6_final.*``
of 2026-12-23 22:04 UTC). Its DEF was not compared with that of sign-off run 4. The
sign-off's power check ran alone on it with release 1.1's configuration, and the scripts
of release 1.2's measurements (``mk/measure_r12.mk``) read the same layout and the
check's per-instance report.

.. code-block:: none

   signoff run signoff/wadmal_pse_eco.toml --only power --out build/signoff/power_r11 -j 4
   make power-breakdown POWER_RUN=build/signoff/power_r11
   make measure-clocks-r12 LAYOUT_RESULTS=build/flow/results/asap7/wadmal_pse/eco R12_SRAM_LEAD=FF=30
   make hold-buffers LAYOUT_RESULTS=build/flow/results/asap7/wadmal_pse/eco

Power
-----

The power check passed in 1,072 s with 55.573 mW on the workload at TT, of which 46.974 mW
is ``macro_power_mw``. Its note says that the activity comes from a run without cell
delays, so glitch power is left out. ``scripts/power_breakdown.py`` sums the 153,474 rows
of ``power/instances.tsv``. The standard cells add up to 8.599 mW, which equals
``power_mw`` less ``macro_power_mw``. The SRAM rows of that file add up to 26.674 mW only,
so the macros are left out below.

A group takes the internal and switching power of its cells, and leakage is a group of its
own. The clock network is every clock gate (``ICG*``) and every cell of the tree builder
(``clkbuf_*``). The same cells taken from the clock script's walk give the same sums.
Sequential is the registers, and combinational is the rest. With their leakage put back,
the groups equal the check's own ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``.

========================  ========  ======  ==================
Group                     mW        Share   With leakage (mW)
========================  ========  ======  ==================
Clock network             4.631     53.8%   4.645
Sequential                2.478     28.8%   2.513
Combinational             1.398     16.3%   1.441
Leakage                   0.093     1.1%
Standard cells            8.599     100%
========================  ========  ======  ==================

A unit is the first part of an instance name (``u_*``). Synthesis leaves most gates and
the register clock gates without one, and the layout tool's own cells have none, so they
stand on lines of their own. The 1,751 ``BUFx12`` of the tree draw 3.931 mW, 85% of the
clock network.

==========================================  ========  ========
Unit, or cells without one                  Cells     mW
==========================================  ========  ========
Clock tree buffers                          1,751     3.931
Synthesis gates without a unit              26,355    0.917
``u_normal_pipeline``                       3,775     0.836
Register clock gates                        1,559     0.708
``u_neighbor_search``                       2,797     0.489
Synthesis inverters without a unit          10,053    0.257
``u_label_refine``                          508       0.248
``u_engine_control``                        157       0.208
Repair buffers and inverters                1,933     0.178
``u_component_walk``                        1,610     0.100
``u_result_output_port``                    70        0.092
``u_point_input_port``                      129       0.065
``u_neighbors0``, ``u_neighbors1``          1,046     0.125
Hold buffers of the flow                    5,828     0.060
``u_point_store``, ``u_normals``,           793       0.159
``u_hash_grid``
Others, 29 lines                                      0.224
==========================================  ========  ========

Clock tree
----------

``scripts/measure_clock_tree.py`` walks each clock from its port through every cell to the
register and SRAM clock pins. On ``clk`` it finds 1,743 ``BUFx12`` (as many as the tree
builder's log reports) and 1,565 clock gates: 35 at the first level (the root gate and 34
register gates of the free-running branch), 317 at the second (the five phase gates and 312
register gates under the root gate) and 1,213 at the third. ``pclk`` has
8 more buffers. The plan's 1,789 was not found. Arrivals are taken over the 12,073 ``clk``
registers, with the nine SRAM clock pins apart.

=========================================  ===========  ===========  ==================
Figure                                     SS           FF           Release 1.2 target
=========================================  ===========  ===========  ==================
Tree cells on ``clk``                      1,743                     500
Mean insertion, registers                  355.4 ps     205.6 ps     250 ps at SS
Register skew                              37.8 ps      29.1 ps      40 ps at SS
Skew with the SRAM clock pins              71.4 ps      41.9 ps
Port registers from the register mean      -6.1 to      +5.7 to      within 30 ps
                                           +2.1 ps      +11.6 ps
SRAM lead, earliest driver                 +24.8 to     +13.4 to
                                           +41.4 ps     +23.9 ps
=========================================  ===========  ===========  ==================

The register skew alone already meets 40 ps. The 70 ps of the plan is the skew with the
SRAM clock pins, which arrive 25 to 50 ps ahead of the registers that drive them. At FF the leads by the
earliest driver are +18.4 ps (``u_hash_grid``), +18.9, +23.9, +19.3 and +23.5 ps
(``u_labels0`` to ``u_labels3``), +13.4 and +16.0 ps (``u_neighbors0``, ``u_neighbors1``),
+17.7 ps (``u_normals``) and +22.0 ps (``u_point_store``).

Hold buffers
------------

``scripts/hold_buffers.py`` takes the worst hold path at FF through each cell named
``hold*``, with ``scan_en`` freed as in the flow's repair and the port delays counted from
the tree. Release 1.1 has 5,883:
5,828 of the flow's repair, as in release 1.0, and 55 of the ECO's hold step (50 on scan
inputs, 5 from input ports). The worst of these paths is +12.7 ps.

=============================================================  ========  ======  =========
Kind of path                                                   Buffers   Share   Endpoints
=============================================================  ========  ======  =========
Scan input from the chain's previous flop, same clock leaf     0         0%      0
Scan input from the chain's previous flop, different leaves    3,411     58.0%   2,750
Into an SRAM input pin                                         1,123     19.1%   801
From an input port                                             389       6.6%    100
Register to register, same leaf                                0         0%      0
Register to register, different leaves at one gate level       308       5.2%    263
Register to register, across gate levels                       652       11.1%   420
Other                                                          0         0%      0
=============================================================  ========  ======  =========

Misses and what was not checked
-------------------------------

Against release 1.2's targets, ``make measure-clocks-r12`` fails on the tree cells and the
mean insertion. With ``R12_SRAM_LEAD=FF=30``, an example only since the layout has not set
the lead target, every SRAM fails as well. ``make hold-buffers`` fails on 5,883 against
2,900. At FF the clock and hold scripts read both of the kit's ``SIMPLE_RVT`` libraries
(211120 and 250407), and the timer takes the delays from the later one, as ``make
measure-clocks`` always has. The breakdown
by unit was not carried to the gates without a unit through their connections.
