Layout run 15-1: the gated clock distribution of release 1.5
===============================================================

Release 1.5 puts every clock load of the root gate behind a gate of its own (runs/rtl-15.rst):
nine SRAM wrapper gates, seven gates of the engine control, and the five phase gates. These
layouts place that network in release 1.4's pin frame and judge each idea at the clock tree, at
global routing and, for the promising ones, with the sign-off's power and slack checks. All ran
the committed flow in a scratch checkout of the layout branch whose rtl/ equals that of commit
78a2983 (release 1.5's RTL), with the netlist of ``make r15-synth`` (51,581 cells, 24 gates in
the RTL, byte-equal to the release build's), eight threads, and release 1.4's routed DEF of
sign-off run 9 as the pin frame.

.. code-block:: none

   make r15-layout R15_VARIANT=NAME R15_PIN_FRAME=<release 1.4's 6_final.def> R15_CORES=8
   make measure-clocks-r12 LAYOUT_RESULTS=<results>/NAME R12_SRAM_LEAD=FF=0
   make hold-buffers LAYOUT_RESULTS=<results>/NAME
   signoff run <release 1.5 configuration> --only power,slack -D layout=<results>/NAME --out OUT -j 6

Before the first layout, ``make clock-plan`` estimated the network from sign-off run 9's power
check and the gates' open shares at the workload (``make gate-shares``). The 129 tree cells below
release 1.4's root gate take 1.305 mW, nearly all of it in the fan-out to the 312 register gates
of the SRAM wrappers (1.14 mW) and in the engine control (0.16 mW). Gating each wrapper at its open
share (20% for the hash grid to 63% for the label copies) saves about 0.58 mW net of 0.08 mW of
new trunks and 18 trunk buffers, which puts ``clock_power_mw`` near 3.3 mW. The engine control
was counted at its most open gate (the cycle counter's low half, 98%), so its saving is left out
of that figure.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Standard cells, mW
     - ``clock_power_mw``
     - Setup SS, sign-off
     - Tree cells
     - Mean insertion SS
     - Skew SS
     - Least SRAM lead FF
     - Hold buffers
   * - 1
     - flow of b249f95: cluster gates placed at the weighted median, then left to the tree builder
     - 6.624
     - 2.967
     - +25.5
     - 371
     - 239.5
     - 28.6
     - +5.3
     - 2,917
   * - 2
     - cluster held in place (9a497be), at release 1.4's root gate place
     - 6.602
     - 2.983
     - +25.6
     - 423
     - 225.1
     - 28.7
     - −9.3 at SS
     - 3,668
   * - 3
     - delay cells for hold repair, stronger SRAM repeaters (b35ad9a)
     - not run
     - not run
     - not run
     - 417
     - 225.1
     - 42.2
     - +4.6
     - 2,656
   * - 4
     - release 1.2's SRAM repeaters again (7b85848)
     - 6.587
     - 2.981
     - +17.3
     - 423
     - 224.3
     - 30.2
     - −0.3
     - 2,664
   * - 5
     - six SRAM taps tried, the earliest kept
     - not run
     - not run
     - not run
     - 412
     - 223.2
     - 28.2
     - −1.0
     - 2,608
   * - 6
     - setup aim 30 ps, recovery floor 26 ps (60a07ca, the release's flow)
     - not run
     - not run
     - see below
     - 412
     - 223.5
     - 27.9
     - −1.2
     - 2,668

Release 1.4 (sign-off run 9) had 7.681 mW of standard cells, 3.910 mW of ``clock_power_mw``, 434
tree cells, 232.7 ps of mean insertion, 32.6 ps of skew, a least lead of 9.0 ps and 2,603 hold
buffers. Every layout here meets both power targets (7.0 and 3.2 mW). The macros' share of the
workload power fell from 46.998 to 33.78 mW as well, because the SRAM clocks now stop with their
wrappers, but that figure rests on the typical-only SRAM views.

What each run showed
--------------------

1. The tree builder moves every clock gate to the centre of its loads. The root gate went back
   to release 1.4's place and the 21 gates below it to their units, so the trunks below the root
   gate still ran in 98% of the cycles. The power targets were met even so, since the wrapper
   gates now stop the 312 register gates below them, but the structure was not the cluster.
2. Held in place (placement status FIRM), the gates kept their size too, and the tree builder
   sized none of them: with ICGx1 gates the tree's latency reached 290 to 349 ps at the tree
   step. The script now sizes the root gate ICGx8DC and the others ICGx4 before it holds them.
   At the place of least activity-weighted trunk length (149, 110 um, 745 um weighted) the
   farthest loads lay 210 um away and the latency reached 235 to 302 ps, more than the 250 ps of
   mean insertion allows. At release 1.4's root gate place near the core's centre (102, 86 um,
   795 um weighted, 7% more) it was 212 to 264 ps. The cluster stands there.
3. The platform bars every ``*xp*`` cell, the delay cells HB1xp67 to HB4xp67 among them, so the
   repair behind the tree strung 3,480 RVT BUFx2 cells. Freed for that repair, the delay cells
   took the hold buffers from 3,668 to 2,656. Stronger SRAM repeaters (BUFx16f every 60 um)
   loaded the wrapper trunks at their taps, made the wrappers' own registers up to 13 ps later
   (skew 42.2 ps) and gave no lead, so release 1.2's repeaters stayed.
4. The sign-off read setup 4.7 ps below the router's extraction (+17.3 against +22.1 ps), on a
   free-running path from ``u_result_output_port.output_valid`` to the status copy.
5. The tap chosen from one distance guess came later for some wrappers than a tap at the trunk's
   end. Trying the six earliest guesses and keeping the earliest lifted no lead above zero.
6. Repairs aiming at 30 ps and a recovery floor of 26 ps gave +25.4 ps in the router's own report.

SRAM lead
---------

A wrapper's gate stands in the cluster, and its registers reach the macro through the same trunk,
then through one register gate and a leaf net. At FF the wrapper gates' outputs arrive at about 86
to 98 ps and the wrapper registers at 138 to 147 ps, so an SRAM clock on the wrapper's trunk can
lead its registers only by what the register gate and the leaf take, less its own repeaters: about
20 ps at best, and 60 ps would need the SRAM clock ahead of its own wrapper gate. The shortfall is
paid in hold buffers at the SRAM inputs (1,016 to 1,076 of them with the delay cells), within the
2,900 limit. Two macros (``u_normals`` and ``u_point_store``) still clock up to 1.2 ps after the
earliest register that drives them, against release 1.2's aim of no SRAM late. Their inputs meet
hold through the hold buffers, and the miss is listed.

What was not covered
--------------------

* The power of layouts 3, 5 and 6 was not measured apart. Layout 6 is the release's flow, and
  the release's sign-off run measures it.
* The SRAM views are typical only, so every SRAM figure and the macros' power are estimates.
* The clock activity inside the new wrapper trunks was not measured by layout; ``make
  measure-clock-activity`` on the release's run does that.
