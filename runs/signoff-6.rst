Sign-off run 6: release 1.3, the HOLD control by a metal-only ECO of release 1.2
================================================================================

``make signoff SIGNOFF_JOBS=12`` ran from a clean checkout of commit 956482d on 2026-12-24,
from 05:42 to 07:25 (102 minutes 52 seconds) UTC, with the DRC run on the ECO's tiles (3 processes at the lowest
priority) and the other engineers' CI and measurement trials beside it for part of the time.
It rebuilt the release-1.0 layout, release 1.1's ECO and release 1.2's layout, each equal to
its release's checksums (``make eco-base-check``, ``make eco-layout-check``, ``make
r12-layout-check``), built release 1.3's copy and its synthesis, made the ECO on release 1.2's
routed database, ran the whole sign-off of release 1.3 (signoff/wadmal_pse_r13.toml) with
``--record``, then the project's steps on the same layout. Release 1.3's DEF and routed
database equal, byte for byte, those of trial 7 in another checkout (runs/eco-r13-1.rst).
The lock check was not applicable, since the checkout had no locked limits beside it to
compare with; the release run (runs/release-1.3.rst) ran it.

Result
------

.. code-block:: none

   PASS  frozen       10 of 10 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  crossings    7 of 7 items passed, 266 s
   PASS  slack        39 of 39 items passed, 371 s
   PASS  power        4 of 4 items passed, 2310 s
   PASS  drc          3 of 3 items passed, 2684 s
   PASS  ir           2 of 2 items passed, 2751 s
   PASS  mutants      2 of 2 items passed, 2770 s
   PASS  gatesim      24 of 24 items passed, 2861 s
   PASS  faults       10 of 10 items passed, 330 s
   SIGNOFF PASS wadmal_pse-r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   latency: PASS (62 cycles, limit 64)
   vt share: PASS (SLVT 6.51% of cells, limit 25%)
   scan shift: PASS (17 chains, 155 to 760 flops)
   idle ratio: PASS (6.86%, limit 15%, routed layout)
   clock tree: PASS (clk targets: tree cells, insertion at SS, skew at SS, port offset at SS, port offset at FF, SRAM lead at FF)
   hold buffers: PASS (2603, target at most 2900)
   power breakdown: PASS (153155 instances, 7.681 mW of standard cells)
   xcheck: PASS
   report_cells: PASS, release 1.2's cells are kept, and the spares in use are the plan's
   records, paths: setup at SS +25.7 ps, hold at FF +11.7 ps; through spare_* +111.5 ps
   handoff-check: every read-back passed (0 unconstrained endpoints in func, shift and model at slow and fast)
   equiv-route: Verdict: EQUIVALENT (exit 0)
   10 passed, 0 failed

The ECO
-------

The frozen check against release 1.2's routed DEF passed every item (ports, pins, pin order,
outline, placement, base layers, and the layers V7, M8, V8 and M9) with 0 cells added,
removed, resized or moved and 83 nets rerouted: 21 new nets of the patch, 5 of the hold
repair, and the 57 existing nets whose pins changed (the tie nets of the used spares, the
clock leaves that the spare flops left or joined, the scan nets round the moved flops and the
nets that gained a load). ``make r13-report`` compared the wires of the two DEFs: M1 to M7
and V1 to V6 changed, V7 to M9 did not (shapes changed, by layer):

=====  ==============
Layer  Shapes changed
=====  ==============
M1     254
V1     254
M2     1355
V2     521
M3     1264
V3     216
M4     620
V4     159
M5     380
V5     54
M6     93
V6     8
M7     12
=====  ==============


The used spares, as flow/r13/report.py wrote them from the run's plans (the new function of
each gate, the place of the spare and its distance to its farthest load):

==============  ===================  ================================================================================================  ===============  ==================
Spare           Cell                 New function                                                                                      Place (um)       Farthest load (um)
==============  ===================  ================================================================================================  ===============  ==================
spare_22_nand0  NAND2x1_ASAP7_75t_L  NAND of the pclk reset and pwdata[17]                                                             11.178, 56.160   0.7
spare_22_oai0   OAI22x1_ASAP7_75t_L  next state of HOLD (load, keep, reset)                                                            11.610, 56.430   0.9
spare_22_buf0   BUFx4_ASAP7_75t_L    hold delay ahead of HOLD's D pin                                                                  12.258, 56.160   1.3
spare_22_inv1   INVx2_ASAP7_75t_L    HOLD in true polarity, into the clk copy                                                          12.204, 55.350   1.2
spare_33_mux0   AO22x1_ASAP7_75t_L   copy usable and HOLD not taken, into s_axis_tready                                                11.664, 76.680   3.5
spare_22_nor0   NOR2x1_ASAP7_75t_L   copy valid and HOLD taken                                                                         10.854, 55.890   1.6
spare_22_mux0   AO22x1_ASAP7_75t_L   ... and the remote reset released                                                                 11.664, 55.080   61.9
spare_35_mux0   AO22x1_ASAP7_75t_L   input buffer empty                                                                                50.598, 76.680   39.0
spare_41_mux0   AO22x1_ASAP7_75t_L   no result beat waiting                                                                            167.508, 76.680  77.9
spare_37_mux0   AO22x1_ASAP7_75t_L   buffer empty and no result beat                                                                   89.586, 76.680   40.3
spare_35_oai0   OAI22x1_ASAP7_75t_L  NAND of HOLD taken and empty                                                                      50.598, 78.030   20.6
spare_34_aoi0   AOI22x1_ASAP7_75t_L  HELD, with the engine's admit and loader terms                                                    31.104, 76.950   0.9
spare_34_xor0   XOR2x1_ASAP7_75t_L   XNOR of HELD and its snapshot                                                                     31.050, 77.760   19.7
spare_33_oai0   OAI22x1_ASAP7_75t_L  status dirty or HELD changed                                                                      11.610, 78.030   6.1
spare_23_oai0   OAI22x1_ASAP7_75t_L  next state of STATUS.HELD in pclk                                                                 31.104, 56.430   0.9
spare_11_oai0   OAI22x1_ASAP7_75t_L  CTRL read data bit 17                                                                             11.610, 33.750   31.9
spare_23_mux0   AO22x1_ASAP7_75t_L   read strobe with the pclk reset                                                                   31.158, 55.080   1.6
spare_22_aoi0   AOI22x1_ASAP7_75t_L  address bits 4 and 2 low                                                                          11.610, 55.350   19.9
spare_23_nand0  NAND2x1_ASAP7_75t_L  NAND of the ID and STATUS read terms                                                              30.672, 56.160   22.3
spare_34_mux0   AO22x1_ASAP7_75t_L   address bit 3 and HELD low                                                                        31.158, 76.680   1.4
spare_34_oai0   OAI22x1_ASAP7_75t_L  read data bit 1 (ID, STATUS.HELD)                                                                 31.104, 78.030   35.7
spare_22_flop0  SDFHx1_ASAP7_75t_L   u_apb_regs.hold                                                                                   11.232, 55.890   14.4
spare_23_flop0  SDFHx1_ASAP7_75t_L   u_apb_regs.held                                                                                   30.726, 55.890   29.8
spare_22_flop1  SDFHx1_ASAP7_75t_L   u_config_sync.copy_hold                                                                           11.232, 55.620   12.9
spare_34_flop1  SDFHx1_ASAP7_75t_L   u_status_sync.copy_held                                                                           30.726, 77.220   36.2
spare_22_buf1   BUFx4_ASAP7_75t_L    hold delay ahead of u_config_sync.copy_view[25]$_DFFE_PP_/SI                                      11.718, 56.700   4.4
spare_8_buf0    BUFx4_ASAP7_75t_L    hold delay ahead of u_normal_pipeline.u_loop.g_multiplier[0].u_multiplier.high_q[7]$_DFFE_PP_/SI  167.562, 11.880  7.3
spare_23_buf0   BUFx4_ASAP7_75t_L    hold delay ahead of u_neighbor_search.u_probe.read_step[3][1]$_DFFE_PP_/SI                        31.752, 56.160   11.3
spare_2_buf0    BUFx4_ASAP7_75t_L    hold delay ahead of u_normal_pipeline.u_rsqrt.u_refine.middle_q[19]$_DFFE_PP_/SI                  50.652, 11.880   5.6
spare_3_buf0    BUFx4_ASAP7_75t_L    hold delay ahead of u_normal_pipeline.u_rsqrt.seed_square_q[9]$_DFFE_PP_/SI                       70.146, 11.880   11.2
==============  ===================  ================================================================================================  ===============  ==================

The unused spares of each group stay on their tie nets. The chains that
changed (make scan-shift held all 17 to these lengths and found none broken):

===========  ============  ===========
Chain        Flops before  Flops after
===========  ============  ===========
scan_in[0]   760           759
scan_in[1]   760           759
scan_in[16]  153           155
===========  ============  ===========

Timing
------

Setup at SS is +25.7 ps, on release 1.2's worst path (``square_operand[1][16]`` into a
squarer's register); through the spares the worst is +111.5 ps, from
``u_config_sync.valid`` through the new term of ``s_axis_tready``. Hold is +11.7 ps at FF
(``scan_in[11]`` into ``u_normal_pipeline.u_loop.accumulator[3][22]``) and +20.2 ps at TT,
in both modes. The clock tree keeps release 1.2's cells and figures: 434 tree cells, mean
insertion 232.7 ps at SS, register skew 32.6 ps, port registers within 16.5 ps (SS) and
13.1 ps (FF) of the mean arrival, and the least SRAM clock lead 9.0 ps at FF
(``make measure-clocks-r12``; the sign-off's own port skew is 14.6 ps).

Power and drop
--------------

The workload's power is 54.68 mW, of which 7.681 mW is standard cells (release 1.2: 7.680)
and 3.910 mW the clock network (3.909); static drop 1.07% (7.5 mV). Both of release 1.2's power
targets stay missed, as a metal-only change cannot lower them.

What was not checked
--------------------

The drc check ran the deck on 80 of the die's 396 windows, as for release 1.2 (finding Y4);
``make drc-eco-r13`` covers the tiles of the changed wires (runs/drc-r13.rst). The antenna,
rebuilt and levels checks do not apply to this block, and the record check runs only with
``--release``.
