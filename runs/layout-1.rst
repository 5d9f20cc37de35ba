Layout run 1: netlist to merged GDS
===================================

This run took ``wadmal_pse`` from the synthesis netlist through the clock tree, global and
detailed routing, filler cells and the final report to ``6_final.def`` and the merged
``6_final.gds``. The netlist was synthesized from a clean export of commit c5a66e3, whose RTL
was last changed in dd4b0db (``LANES`` = 2): 50,538 cells and 12,227 registers. The
constraints came from the same commit, and the flow and its hooks were those of commit
f46782e. Every step ran on 8 threads.

Stages
------

``make layout`` took 1 min 43 s from the netlist to the GDS. The times below are those of the
flow's own logs.

=====================================================  ========  ===============================
Stage                                                  Time (s)  Database
=====================================================  ========  ===============================
Floorplan, scan swap, macros, taps, power grid         7.4       ``2_floorplan.odb``
Global placement, scan stitching, pins                 11.8      ``3_3_place_gp.odb``
Placement repair and legalization                      9.5       ``3_place.odb``
Clock tree, constraints read again, timing repair      19.8      ``4_cts.odb``
Global route with repair                               8.7       ``5_1_grt.odb``
Detailed route                                         6.1       ``5_2_route.odb``
Filler cells                                           1.0       ``5_route.odb``
Final report, DEF                                      6.0       ``6_final.odb``, ``6_final.def``
GDS merge                                              8.4       ``6_final.gds``
=====================================================  ========  ===============================

Timing after each stage
-----------------------

The first five rows come from ``make layout-timing`` on each database, with one corner's
libraries loaded at a time: placement wires up to the tree, global routes, then the router's
own extraction. The row before repair comes from a second run of the same netlist to the
tree that saved the database ahead of repair. Slacks are in ps. Setup is at SS and hold at FF
in both modes. TNS was 0 wherever the WNS is positive.

=======================  ==========  ===============  ===============  ===============  ===============
Stage                    Clocks      Setup func SS    Hold func FF     Hold shift FF    SRAM inputs
                                                                                        missing hold
=======================  ==========  ===============  ===============  ===============  ===============
Global placement         ideal       +12.1            -15.1 (-5,679)   -15.1 (-5,676)   695 of 1,114
Tree, before repair      propagated  -4.3 (-4.3)      -35.2 (-8,263)   -35.2 (-8,258)   0 (+0.5)
Tree, after repair       propagated  +18.5            +10.0            +10.0            0 (+10.9)
Global route             propagated  +10.9            +9.7             +9.7             0 (+12.8)
Routed, extracted        propagated  +17.0            +8.5             +8.5             0 (+11.5)
=======================  ==========  ===============  ===============  ===============  ===============

Before repair the worst hold path ran from ``scan_in[12]`` to the first flop of its chain
(-52.0 ps at SS). Sign-off's own extraction of ``6_final.def`` (``--only
slack,electrical,clocks``) passed all three groups:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 316 s
   PASS  slack        39 of 39 items passed, 316 s
   PASS  clocks       16 of 16 items passed, 656 s
   figures: period_ns=0.938 setup_slack_ns=0.023811 hold_slack_ns=0.008647

==========================================  ========================  ========
Sign-off figure                             Value                     Limit
==========================================  ========================  ========
Setup slack func, SS / TT / FF (ps)         +23.8 / +177.8 / +247.7   0
Setup slack shift, SS (ps)                  +719.7                    0
Hold slack func and shift, FF / TT / SS     +8.6 / +12.5 / +22.0      0
Clock skew (ps)                             34.3
Port registers from the mean arrival (ps)   16.1                      30
Clock slew at the pins, TT (ps)             24.4                      60
Clock latency, SS (ps)                      344
==========================================  ========================  ========

Clock tree and the SRAM clocks
------------------------------

The tree holds 1,789 buffers on ``clk`` and 7 on ``pclk``, all ``BUFx12`` in LVT, below the
root gate, the 5 phase gates and 1,559 register gates. The registers on port paths, on the
free-running branch, stay within 16 ps of the mean arrival of all ``clk`` registers at every
corner, so no buffer was inserted by hand.

The placed timing left the SRAM clock pins to the tree: with ideal clocks 695 of the 1,114
SRAM inputs missed hold at FF, by up to 15.1 ps. The tree clocked every SRAM ahead of the
registers that drive its inputs, by 16 to 29 ps at FF and 36 to 50 ps at SS against the
earliest of them, and before any repair no SRAM input missed hold (worst +0.5 ps at FF). Hold
repair with its 10 ps margin then put one buffer in front of 36 of the 1,123 SRAM input pins.
The SRAMs are therefore clocked by the tree as it builds them, and no channel space is set
aside for hold buffers. Clocking them 60 ps ahead, as the plan allowed, was not needed. The
routed layout keeps the lead at 19 to 27 ps at FF, and hold at the SRAM inputs is +11.5 ps
there.

Cells and threshold voltages
----------------------------

Counts leave out taps and filler cells. The netlist is all LVT except the six RVT cells of
the clock gate wrapper.

=========================  ======  =====  =====  =====
Database                   Cells   LVT    RVT    SLVT
=========================  ======  =====  =====  =====
Netlist (``1_synth``)      50,529  100%   0%     0%
Global placement           53,280  42.2%  51.8%  5.9%
Tree, after repair         58,974  41.2%  53.4%  5.4%
Routed                     60,604  39.5%  56.1%  4.3%
=========================  ======  =====  =====  =====

The timing-driven global placement turned 27,619 cells to RVT where their paths had slack.
The flops, the clock gates and the clock tree stay LVT. The RVT cells are logic with slack and
most of the 5,537 hold buffers (3,889 from the tree stage, 1,649 from the global route).
SLVT is 4.3%, under the 25% cap. Setup still closes with 23.8 ps at SS, and every repair step
swaps cells back to LVT or SLVT where a path needs it. At TT, with the flow's default
activity, the standard cells leak 81 uW against 103 uW with every RVT cell swapped to LVT,
and their internal power is 1.2 mW lower. The mix is kept. These power figures are estimates
with the default activity and the typical-only SRAM views, not the workload's.

Global route
------------

The flow keeps 25% of every routing layer for detailed routing. The first global route left 4
gcell edges over that derated capacity and the route after repair left 1, with free tracks on
each and none over its tracks (``tools/route_gate.py``):

.. code-block:: none

   route gate: 4 gcell edges over the derated capacity after the first route, 1 at the end, 0 of them over their tracks
   route gate: setup slack 11.7 (least -28.0), hold slack 10.0 (least 0.0)

These edges lie in gcell columns under an M5 power strap, where the strap and the M2 to M5
via stacks below it take the M3 and M5 tracks, at the mouths of the macro channels. Two
changes were tried on the previous netlist and dropped. A 45% density cap over the channels
pushed the logic to their mouths: 4 edges over, and one area at 102% of what detailed routing
can fill. A placement density of 0.50 in place of 0.60 left 3 edges over. With free tracks on
every such edge and setup and hold met, detailed routing was started. Layers M2 to M7 carry
the signals, and the power grid uses M8 and M9 as well.

Detailed routing and sign-off fixes
-----------------------------------

============================================  ======  =====  ======================================
Miss                                          Before  After  Fix
============================================  ======  =====  ======================================
Router violations (M4 spacing)                2       0      stacked label macros 0.48 um apart
Sign-off ``port_buffers`` (scan outputs)      17      0      a dont_touch buffer on each scan_out
============================================  ======  =====  ======================================

The two violations sat at the joint of the abutting label macros:

.. code-block:: none

   violation type: Metal Spacing
   	srcs: net:_012157_ inst:u_labels1.u_macro
   	bbox = (192.1720, 132.9600) - (192.1960, 133.0080) on Layer M4

The first sign-off run, on a layout of the previous netlist (commit de092b0, ``LANES`` = 4),
failed with ``fail port_buffers: 17 ports meet logic with no buffer or pad between:
scan_out[0], ...``, because the flow buffers no output that case analysis holds constant. Its
slack and clocks groups passed (setup +27.6 ps, hold +6.3 ps, port registers within 17.7 ps).

Failed or not checked
---------------------

* Static drop. The final report's own analysis, at SS with the flow's default activity
  (66.8 mW) and every M9 strap as a source, gives 5.70% on ``VDD`` and 5.56% on ``VSS``
  against the 2% limit. The worst cells are in the bottom rows under the normal pipeline
  (x near 150 um, y near 3 um). The strap pitches were derived from the SRAMs' current
  density, and the logic band seems to draw more. Sign-off's ``ir`` check, with the workload's
  power and the real sources, was not run.
* Not run: every sign-off group but slack, electrical and clocks, among them placement, grid,
  routing, antenna, power, ir, drc, lvs and crossings.
* No metal fill: the platform has no fill rules. Filler and decap cells fill the rows.
* Paths through the SRAMs rest on their typical-only views and are estimates.
* The router's extraction gave +17.0 ps of setup and +8.5 ps of hold, against sign-off's
  +23.8 and +8.6 ps. Hold repair keeps a 10 ps margin.
