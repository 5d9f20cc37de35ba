SRAM clock leads of release 1.3 and an earlier tap (P5)
=======================================================

Each SRAM clock pin hangs on the root gate's output through a chain of its own
``BUFx6f_ASAP7_75t_SL`` repeaters, one for each 40 um of the way (flow/r12/cts_repair.tcl),
three to five of them, since the nine SRAMs stand along the north edge and the root gate at
the centre. The chain was aimed at a lead of 60 ps over the mean of each SRAM's input
registers at FF. Release 1.2 reached 9.0 to 31.6 ps (runs/signoff-5.rst), and release 1.3's
metal-only ECO kept its clock tree.

What was run
------------

``make measure-sram-clock`` at commit 86f732e, on release 1.3's routed layout (the layout of
sign-off run 6) with the parasitics of the sign-off's ``--only slack,power`` run of
2026-12-24 14:39:

.. code-block:: none

   make measure-sram-clock R13_RESULTS=<release 1.3's results> R13_TIMING_RUN=<that run> MEASURE_THREADS=3

``scripts/sram_clock.tcl`` times the final DEF in openroad in the functional mode, one corner
a session as the sign-off does, with the kit's FF or SS libraries and the sign-off's SPEF of
that corner. Its slacks equal the sign-off's own listing where they were compared
(``u_labels0`` ``addr_in[5]`` hold at FF 24.52 ps, ``u_labels2`` output setup at SS
630.72 ps). ``scripts/sram_clock.py`` writes the table. Arrivals are midway between early and
late. The input registers are those that launch the SRAM's address, data and enable pins,
and the lead is taken from the earliest of them, as ``make measure-clocks-r12`` takes it.
That target read the least lead as 9.0 ps on the same layout with its own extraction, and
this run reads 9.5 ps (``u_labels0``). The SRAM views are typical only, timed with the
constraints' 10% derate, so every slack at an SRAM pin is an estimate. The arrivals are not.

The tree at FF and SS:

.. code-block:: none

   corner  clock root buffer (clkbuf_0_clk)  root gate in  root gate out  root gate delay  one repeater
   FF      13.2 ps                           35.8 ps       48.5 ps        12.7 ps          16 to 19 ps
   SS      25.3 ps                           55.2 ps       81.5 ps        26.3 ps          26 to 31 ps

An earlier tap was estimated from these delays. A tap ahead of the root gate with a gate of
its own (which the SRAM clocks need, so that they stop with the engine) has the root gate's
delay and the same repeaters from the centre, so it gives nothing. A tap from the free-running
branch at the clock's first buffer, by the west edge, skips the trunk to the centre (22.6 ps
at FF) through a gate of its own, but lays the repeaters from the west edge, so it helps only
the two western SRAMs. An ungated tap ahead of the root gate gives every SRAM the root gate's
delay (12.7 ps at FF, 26.3 ps at SS) and lets the SRAM clocks and their repeaters run while
the engine idles, which the idle ratio would then have to carry (not measured).

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Corner
     - SRAM clock (ps)
     - Input registers, earliest (mean) (ps)
     - Lead (ps)
     - Input hold (ps, est.)
     - Output setup (ps, est.)
     - Gated tap: arrival, gain (ps)
     - Ungated tap: arrival, gain (ps)
     - Lead, gated / ungated tap (ps)
     - Output setup, gated / ungated tap (ps, est.)
   * - Point store
     - ``u_point_store.u_macro``
     - FF
     - 128.5
     - 143.3 (148.9)
     - +14.8
     - 19.5
     - 645.8
     - 73.9, 54.7
     - 61.2, 67.3
     - +69.4 / +82.1
     - 700.4 / 713.1
   * - Point store
     - ``u_point_store.u_macro``
     - SS
     - 209.2
     - 232.4 (235.8)
     - +23.2
     - 93.7
     - 629.2
     - 128.2, 81.0
     - 101.9, 107.3
     - +104.2 / +130.5
     - 710.2 / 736.5
   * - Hash grid
     - ``u_hash_grid.u_macro``
     - FF
     - 117.7
     - 140.5 (145.4)
     - +22.8
     - 25.5
     - 660.6
     - 95.1, 22.6
     - 82.4, 35.3
     - +45.4 / +58.1
     - 683.2 / 695.9
   * - Hash grid
     - ``u_hash_grid.u_macro``
     - SS
     - 190.2
     - 228.2 (234.2)
     - +38.0
     - 100.1
     - 653.6
     - 160.3, 29.9
     - 134.0, 56.2
     - +67.9 / +94.2
     - 683.5 / 709.8
   * - Neighbor lists
     - ``u_neighbors0.u_macro``
     - FF
     - 106.4
     - 139.7 (143.8)
     - +33.3
     - 27.6
     - 653.9
     - 106.4, 0.0
     - 93.8, 12.7
     - +33.3 / +45.9
     - 653.9 / 666.6
   * - Neighbor lists
     - ``u_neighbors0.u_macro``
     - SS
     - 173.7
     - 218.6 (226.1)
     - +44.9
     - 101.5
     - 651.0
     - 173.7, 0.0
     - 147.4, 26.3
     - +44.9 / +71.2
     - 651.0 / 677.3
   * - Neighbor lists
     - ``u_neighbors1.u_macro``
     - FF
     - 118.0
     - 140.8 (149.1)
     - +22.8
     - 23.5
     - 663.0
     - 118.0, 0.0
     - 105.3, 12.7
     - +22.8 / +35.5
     - 663.0 / 675.7
   * - Neighbor lists
     - ``u_neighbors1.u_macro``
     - SS
     - 192.2
     - 227.1 (232.3)
     - +34.9
     - 93.0
     - 652.4
     - 192.2, 0.0
     - 165.9, 26.3
     - +34.9 / +61.2
     - 652.4 / 678.7
   * - Normals
     - ``u_normals.u_macro``
     - FF
     - 120.9
     - 146.2 (153.1)
     - +25.4
     - 24.9
     - 662.6
     - 120.9, 0.0
     - 108.2, 12.7
     - +25.4 / +38.0
     - 662.6 / 675.3
   * - Normals
     - ``u_normals.u_macro``
     - SS
     - 193.5
     - 227.2 (236.2)
     - +33.7
     - 95.4
     - 654.0
     - 193.5, 0.0
     - 167.2, 26.3
     - +33.7 / +60.0
     - 654.0 / 680.3
   * - Labels
     - ``u_labels0.u_macro``
     - FF
     - 133.3
     - 142.9 (151.7)
     - +9.5
     - 24.5
     - 653.5
     - 133.3, 0.0
     - 120.7, 12.7
     - +9.5 / +22.2
     - 653.5 / 666.2
   * - Labels
     - ``u_labels0.u_macro``
     - SS
     - 210.4
     - 230.7 (235.5)
     - +20.3
     - 104.0
     - 635.0
     - 210.4, 0.0
     - 184.1, 26.3
     - +20.3 / +46.6
     - 635.0 / 661.3
   * - Labels
     - ``u_labels1.u_macro``
     - FF
     - 119.1
     - 141.7 (148.4)
     - +22.6
     - 28.5
     - 672.6
     - 119.1, 0.0
     - 106.4, 12.7
     - +22.6 / +35.2
     - 672.6 / 685.3
   * - Labels
     - ``u_labels1.u_macro``
     - SS
     - 189.0
     - 229.9 (233.1)
     - +41.0
     - 113.8
     - 664.2
     - 189.0, 0.0
     - 162.7, 26.3
     - +41.0 / +67.3
     - 664.2 / 690.5
   * - Labels
     - ``u_labels2.u_macro``
     - FF
     - 134.6
     - 147.2 (154.0)
     - +12.6
     - 22.8
     - 652.3
     - 134.6, 0.0
     - 121.9, 12.7
     - +12.6 / +25.3
     - 652.3 / 664.9
   * - Labels
     - ``u_labels2.u_macro``
     - SS
     - 213.8
     - 233.2 (237.6)
     - +19.4
     - 97.0
     - 630.7
     - 213.8, 0.0
     - 187.4, 26.3
     - +19.4 / +45.8
     - 630.7 / 657.0
   * - Labels
     - ``u_labels3.u_macro``
     - FF
     - 121.5
     - 141.8 (148.1)
     - +20.3
     - 22.7
     - 667.1
     - 121.5, 0.0
     - 108.8, 12.7
     - +20.3 / +33.0
     - 667.1 / 679.8
   * - Labels
     - ``u_labels3.u_macro``
     - SS
     - 193.9
     - 230.0 (232.1)
     - +36.1
     - 95.2
     - 653.4
     - 193.9, 0.0
     - 167.6, 26.3
     - +36.1 / +62.4
     - 653.4 / 679.7

The lead that the SRAMs most need is at FF, where ``u_labels0`` (+9.5 ps) and ``u_labels2``
(+12.6 ps) are least. No tap reaches the aim of 60 ps there: an ungated tap brings them to
+22.2 and +25.3 ps, and a gated one nothing. Only ``u_point_store`` (+69.4 ps) passes the aim
with a gated tap from the west edge, and ``u_hash_grid`` reaches +45.4 ps. The time is in the
repeater chains themselves, 58 to 86 ps at FF from the root gate to the pin.

An earlier SRAM clock gives its output paths setup, since they launch earlier: the SRAM
clock-to-output into its read-data registers has 629 to 664 ps of setup at SS now and gains
the tap's gain. It takes the same amount from the SRAM inputs' setup at SS (462 ps least now,
at ``u_neighbors0``, and 383 ps with the ungated tap, at ``u_point_store``) and from the
outputs' hold (134 ps least at FF now and 84 ps with the ungated tap; at SS, 97 ps now at
``u_neighbors0`` and 22 ps with the ungated tap at ``u_point_store``). None of these reaches a
limit. Each slack was moved by the whole gain, to first order: the change of common clock
path and of the derate on the shorter path was not estimated.

Not run: no tap was built or timed, the idle power of an ungated tap was not estimated, and
the enable path of a gate by the west edge was not timed. The hold buffers that a larger lead
would free (1,042 into SRAM inputs in release 1.2's layout, runs/signoff-5.rst) were not
counted again.
