Sign-off run 2
==============

``make signoff`` ran from a clean checkout of commit f2075c2: synthesis, the layout to the
merged GDS on the frozen outline, the hand-off views, the whole sign-off with ``--record``
(8 cores, 31 minutes of 35 in all) and the project's measurements. It wrote
runs/signoff.csv, which is committed with this record. Against run 1 (7e30f48) the commit
brings the reset synchronizer's test bypass as a kit AO22 cell (3c9a60f), the presetn to
apb_pready cut removed from the constraints (9c74f8b), the frozen outline (c97f0e9) and the
locked goals on die area and aspect (f2075c2).

.. code-block:: none

   FAIL  crossings    7 of 8 items passed, 216 s
           fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
   PASS  drc          3 of 3 items passed, 1684 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL wadmal_pse (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but crossings passed. The crossing entry of scheme ``other`` for rst_n and
presetn described the route by which the ports had reached functional flops past their
synchronizers, the redundant consensus term of the old bypass mux. The AO22 cell has no
such term, so the entry matched nothing and failed. Commit bb0da98 removes it, and a
crossings run on the same layout (``--only crossings --out build/signoff/x_cross``) then
passed 7 of 7. The whole sign-off has to be repeated on one commit.

The presetn to apb_pready cut
-----------------------------

Under func's case analysis (test_mode at 0) the only term of the bypass cell that carries
presetn is switched off, and the timer does not follow the synchronizers' asynchronous
clear into data paths. A probe on this layout that put ``set_max_delay 938 -from presetn
-to apb_pready`` in place of the cut reported no path from presetn to apb_pready. The cut
was removed rather than bounded, and the checks constrained, exceptions and sdc passed
without it (19, 3 and 23 items). presetn keeps its one-period bound to its synchronizers.

Figures
-------

========================================  ======================  ===================
Figure                                    Run 2 (f2075c2)         Limit
========================================  ======================  ===================
Setup slack, worst (func, SS)             +30.5 ps                0
Hold slack, worst (func and shift, FF)    +5.1 ps                 0
Port registers from the mean              16.6 ps                 30 ps
Clock slew at TT                          30.9 ps                 60 ps
Static drop, worst rail                   0.63% (4.38 mV)         2%
Power of the workload (TT)                55.6 mW
Mutants caught, all / control             86.7% / 95%             85% / 70%
Line and branch coverage                  99.4% / 99.3%           90%
Router violations                         0                       0
DRC markers judged                        0                       0
Cells in synthesis                        51,256                  150,000
Placed cells                              61,439
Die                                       218.592 x 174.96 um     38,245 um2
Die aspect                                1.2494                  1.24 to 1.26
Utilization of the final layout           58.2%
Throughput                                18.76 Mpoints/s         15
========================================  ======================  ===================

The project's measurements on the same layout (``make measure xcheck``):

.. code-block:: none

                                          FIGURE normal_latency_max 62
                                          FIGURE slvt_share_pct 5.68
                                          FIGURE idle_ratio_pct 7.66
                                          FIGURE scan_chain_flops 12219
                                          FIGURE scan_chains_broken 0
                                          FIGURE clk_ss_insertion_max_ps 375.0
                                          FIGURE clk_ss_skew_ps 71.3
                                          xcheck: PASS

Worst paths
-----------

``make records-paths`` on the run's timing reports:

.. code-block:: none

                                          func setup at SS: +30.5 ps
                                          from u_normal_pipeline.u_loop.square_operand[2][0]
                                          to                      u_normal_pipeline.u_loop.g_square[2].u_square.low_square_q[17]
                                          clock latency at launch 388.6 ps, at capture 325.8 ps, skew -62.8 ps
                                          data path 832.0 ps in 20 stages
                                          check terms (ps): clock uncertainty -28.0, clock reconvergence pessimism +40.3, library setup time -25.1
                                          func and shift hold at FF: +5.1 ps
                                          from scan_in[16] (input port clocked by pclk)
                                          to                      u_apb_regs.bricks[24] (SI pin, first flop of the pclk chain)
                                          clock latency at launch 36.6 ps, at capture 43.6 ps, skew +7.0 ps
                                          data path 25.8 ps: the port wire, the port buffer input1803 (BUFx4) and the wire into SI
                                          check terms (ps): clock uncertainty +8.0, library hold time +5.7

The setup path is a squarer of the normal pipeline's squaring loop, whose operand register
is clocked 62.8 ps after the squarer's result register. The next paths are the Newton step
of the reciprocal square root into its scale multipliers (+39.0 ps) and the orientation's
projection (+40.0 ps).

The hold path starts at the pclk scan input, whose minimum input delay of 0 counts from the
mean pclk arrival. The data reaches the first flop of the pclk chain through the port
buffer alone, and that flop hangs on another pclk leaf, 7.0 ps later than the reference
register. The flow's final report shows the same path at +5.1 ps under its 10 ps hold
margin, so hold repair saw it and left it; the reason was not found. The next hold path,
inside the clk domain, has +7.0 ps. Run 1's +3.3 ps hold path is the same one. Its reports were no longer on disk, so the
layout of 7e30f48 was rebuilt from a clean checkout (``make synth layout``) and timed by the
slack check alone (``--only slack``). The rebuilt layout gave exactly run 1's figures
(setup +23.747 ps, hold +3.271 ps), and ``make records-paths`` named the hold path:

.. code-block:: none

   hold at FF: +3.3 ps, path group pclk
     from scan_in[16] (input port clocked by pclk)
     to   u_apb_regs.bricks[27]
     clock latency at launch 36.3 ps, at capture 42.8 ps, skew +6.5 ps
     data path 23.4 ps: the port wire, the port buffer input1803 (BUFx2) and the wire into SI
     check terms (ps): clock uncertainty +8.0, library hold time +5.6

Placed cells by kind
--------------------

``make records-cells`` diffs the synthesis netlist against the DEF of each saved stage. The
51,256 synthesized cells become 61,439 placed cells (fill, decap, taps, endcaps and macros
apart). The column of run 1 comes from the layout of 7e30f48 rebuilt as above, whose
50,813 synthesized cells became 61,293 placed cells:

=========================  ==========================================  =======  =======
Made by                    Kind                                        Run 1    Run 2
=========================  ==========================================  =======  =======
synthesis                  logic, registers, inverters, clock gates    50,157   50,204
floorplan                  tie cells                                   104      103
global placement           repair inverters and buffers                1,779    1,540
global placement           scan enable tree                            603      603
global placement           port buffers, scan output gates             230      230
placement repair           repair buffers                              6        5
clock tree and repair      clock tree buffers                          1,818    1,751
clock tree and repair      hold buffers                                4,065    4,161
clock tree and repair      rebuilt logic, setup repair cells           839      1,173
global-route repair        hold buffers                                1,691    1,667
global-route repair        repair buffers                              1        2
total                      placed cells                                61,293   61,439
=========================  ==========================================  =======  =======

In run 2 the synthesis row is what survives of the 51,256 cells: the floorplan removed 158 synthesis
buffers and 2 tie cells, global placement 219 inverters, and the tree's repair 673 logic cells and
inverters that it rebuilt. Apart from the placed cells lie 3,162 endcaps, 1,275 taps,
57,611 decap cells, 29,887 fill cells and the 9 macros. Global placement resized 28,291
cells to another threshold voltage and 989 in drive, the tree's repair 6,026 and 1,269, and
the global-route repair 2,708 and 1,141.

What was not checked
--------------------

The antenna check is not applicable (the kit has no antenna rules), and DRC ran on 80 of
the die's 396 windows, as the command chooses. The 33,437 markers in rules that stock
blocks also break were not judged. The SRAM figures rest on typical-only views.
