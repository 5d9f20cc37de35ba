Layout run 15-2: release 1.5 with the fixes of the bucket function and the reset crossings
==========================================================================================

The fixes change the synthesized netlist in three places: the bucket function's XOR terms in the
loader and the search (rtl/cell_hash.sv), a pair of flops behind each foreign reset synchronizer
(rtl/wadmal_pse.sv), and nothing else that synthesis keeps, since the assertions' new input is
read by assertions alone. The netlist of ``make r15-synth`` holds 52,275 cells (51,581 before).
These layouts ran the committed flow of the named commit, eight threads, with release 1.4's
routed DEF of the same build as the pin frame, and were judged as in layout run 15-1:

.. code-block:: none

   make r15-layout R15_VARIANT=NAME [CTS_CLUSTER_DIAMETER=UM]
   make r15-check-measure-clocks-r12 R15_VARIANT=NAME
   make r15-check-hold-buffers R15_VARIANT=NAME
   signoff run signoff/wadmal_pse_r15.toml --only slack,power -D layout=<results>/NAME --out OUT -j 6

Layouts 1 to 3 have the reset and assertion fixes alone (commit 9c12234's rtl/), layouts 4 to 9
the bucket function as well (rtl/ of 66c24dc, which later commits keep).

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Tree cells
     - Mean insertion, skew SS
     - Least SRAM lead FF
     - Hold buffers
     - Setup SS, hold FF (sign-off)
     - Standard cells, ``clock_power_mw``
   * - 1
     - release 1.5's flow of 6dec677
     - 372
     - 228.0, 24.4
     - −0.9 (``u_hash_grid``)
     - 2,760
     - +29.8, +12.5
     - not broken down
   * - 2
     - a second SRAM chain style, BUFx12f every 60 um
     - 371
     - 228.7, 25.1
     - +0.9
     - 2,678
     - not run
     - not run
   * - 3
     - a third style, BUFx16f every 90 um (4180ec9)
     - 369
     - 227.3, 25.1
     - +6.7
     - 2,568
     - +29.4, +10.7
     - 6.509, 3.006
   * - 4
     - layout 3's flow on the bucket function's netlist
     - 528
     - 237.8, 28.6
     - +5.3
     - 2,690
     - +29.2, +9.7
     - 6.590, 3.053
   * - 5
     - layout 4's placement, clusters of 40 um
     - 391
     - 231.4, 31.8
     - −6.0 (``u_hash_grid``)
     - 2,803
     - not run
     - not run
   * - 6
     - layout 4's placement, clusters of 35 um
     - 500
     - 232.7, 26.4
     - +9.8
     - 2,605
     - not run
     - not run
   * - 7
     - layout 5 with a fourth chain style led by a BUFx12f
     - 390
     - 231.9, 33.1
     - +1.4
     - 2,839
     - not run
     - not run
   * - 8
     - clusters of 36 um, 12 ps of routed hold on port paths (11357a5)
     - 390
     - 240.7, 27.2
     - +8.6
     - 2,567
     - +31.9, +11.7
     - see the sign-off run
   * - 9
     - layout 8's flow with clusters of 38 um
     - 514
     - 230.6, 22.0
     - +2.6
     - 2,402
     - not run
     - not run
   * - 10
     - layout 8 with the slew repair after the routed hold repair (896462c), the release's flow
     - 390
     - 240.7, 27.2
     - +8.6
     - 2,567
     - +31.9, +11.7
     - see the sign-off run

What each run showed
--------------------

1. With the reset and assertion fixes alone, the flow of sign-off run 10 again left the far
   macros clocking about 1 ps after their earliest driving register at FF (``u_hash_grid``
   −0.9 ps, ``u_point_store`` +0.6 ps).
2. and 3. The flow hangs each SRAM clock on the earliest of six tree points through a chain of
   repeaters, one BUFx6f every 40 um. The flow now tries each tap with BUFx12f every 60 um and
   BUFx16f every 90 um as well, each behind a first BUFx6f so that the tap's own load does not
   change, and keeps the earliest. The stronger chains brought the clocks of ``u_hash_grid``,
   ``u_point_store`` and ``u_normals`` 8 to 11 ps earlier, and every macro then led its drivers.
4. The bucket function's netlist moved the placement enough that the tree builder put 443 leaf
   buffers under its 30 um clusters (305 in layout 3), most of them BUFx2 and BUFx3 below the
   walk and normal phase gates, and the tree reached 528 cells against the 500 allowed. The
   sign-off also read a ``scan_in[2]`` path at 9.7 ps of hold at FF, where the routed hold stage's
   own extraction read exactly 10.0 ps.
5. to 7. Wider clusters took the tree back to about 390 cells, but the tree's count does not
   fall steadily with the cluster size (500 cells at 35 um, 391 at 40 um), and the SRAM lead and
   the skew moved by several ps with each tree.
8. With clusters of 36 um, and the routed hold stage keeping 12 ps on paths from input ports,
   every clock target and both slack targets were met with margin: 390 tree cells, 240.7 ps of
   mean insertion, 27.2 ps of skew, a least lead of +8.6 ps (``u_hash_grid``), 2,567 hold buffers,
   and the sign-off's +31.9 ps of setup and +11.7 ps of hold. The worst hold path is now a
   register pair in the search, so the port margin did its work.
9. At 38 um the tree builder again took the many small leaf buffers (514 cells), so the count
   rests on which of two trees the builder settles on, not on a margin in the settings.
10. A sign-off of layout 8's flow from a clean checkout of 6461ec8, whose layout equalled layout
    8 byte for byte, failed the electrical check: a net into ``u_neighbors0`` and
    ``u_neighbors1`` (``request_wdata[250]``) reached 340 ps of slew at SS against 320 ps, where
    the router's own extraction had read it under the limit. The run was stopped there. A slew
    margin of 10% in global routing's repair alone (layout 8's placement and tree) gave 369 ps on
    another net instead, at the input of a buffer that a timing repair had added
    (``rebuffer1898``). The flow now repairs slews on
    the routed layout: ``flow/eco/slew.tcl`` reads the open extractor's wires with the SS
    libraries alone and buffers each net over 300 ps at its driver. On layout 8 it buffered three
    nets (2, 31 and 44 loads), and the electrical check then passed 13 of 13 with setup and hold
    unchanged. The clock figures stay those of layout 8, since the stage runs after the tree
    and its buffers carry no clock. This is the release's flow.

The two kinds of tree, read afterwards
--------------------------------------

At commit 6cfd622 (scripts/clock_leaf_slews.tcl, run by ``make r15-leaf-slews
R15_VARIANT=NAME``) the tree-stage databases (``4_1_cts.odb``) kept from these layouts were
read again with the SS libraries and wires estimated from the placement. The script counts the
register clock pins (SRAMs left out) whose slew is over 38 ps and climbs from each through the
tree's buffers to the clock gate above it. The tree builder's log says that where the rows have room its leaves aim at
37.5 ps at the registers.

.. code-block:: none

   layout (clusters)       tree buffers  leaf buffers  pins over 38 ps of 12,326   worst
   4 (30 um)                        527           443           0
   6 (35 um)                        500           416           0
   8 and 10 (36 um)                 389           330         842, 467 under u_walk_gate,   44.9 ps
                                                                181 under u_search_gate
   9 (38 um)                        513           432           0
   5 and 7 (40 um)                  389           330         585, 252 under u_walk_gate,   44.6 ps
                                                                103 under u_search_gate
   1 to 3 (30 um, old netlist)      368           305           0

So at the builder's own aim the trees of 500 cells and more are those in which every leaf meets
it, and the trees of 389 buffers are those in which it left leaves over it, up to 19 registers
of a leaf at up to 45 ps, most below the walk and search phase gates (1,193 and 649 loads).

At commit 0f9f8ee, ``make r15-cts-trials R15_VARIANT=r15`` in sign-off run 11's build repeated
the tree stage alone on the release's own placement for six cluster spans, once at the builder's
aim and once with ``CTS_TRIAL_SLEW=45`` (``-max_slew 45``), about half a minute a trial at eight
threads. The builder's own figures, before the repair behind the tree:

.. code-block:: none

   span    own aim (37.5 ps)                          -max_slew 45
   um      buffers  leaves  skew  largest slew        buffers  leaves  skew  largest slew
   30          527     443  52.6          37.4            474     407  56.5          45.5
   33          517     432  51.6          37.5            447     384  52.5          44.0
   35          500     416  54.6          37.5            323     274  72.2          45.2
   36          389     330  69.3          45.5            325     272  68.9          45.2
   38          513     432  53.2          37.5            319     262  74.7          45.2
   40          389     330  63.5          45.6            461     398  57.9          45.4

The trials at 30, 35, 36, 38 and 40 um at the builder's aim give the same counts as layouts 4,
6, 8, 9 and 5, which had their own runs of the flow: on one placement the tree stage alone picks
the family. With an
aim of 45 ps the count still falls into two families (about 320 and 450 to 475 buffers), at other
spans, and every tree then reaches the aim, so the leaves' slew does not tell the families apart
there. The cause of the jump was not found. An aim of 45 ps with spans of 35 to 38 um gave the
smallest trees, but with skews of 69 to 75 ps before the repair; it was not laid out further.

What was not covered
--------------------

* Why the tree builder's count jumps between two families of tree as the cluster span changes,
  with its own leaf slew aim or with 45 ps, was not explained. The release's flow is judged on its own layout, which the sign-off rebuilds exactly
  at eight threads.
* Layouts 2, 5, 6, 7 and 9 had no sign-off slack or power check, and no layout but 8 and 10
  had the electrical check.
* The SRAM views are typical only, so the SRAM lead and every SRAM figure are estimates.
