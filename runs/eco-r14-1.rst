ECO of release 1.4: the admit term and ID in release 1.3's spares
=================================================================

The ECO was built on release 1.3's routed database of the working build, which matched
eco/release-1.3.sha256, on 2026-12-24, from commit a508c88's scripts (tools/r14.mk,
flow/r14/patch.py). Every step of tools/r14.mk ran on 8 threads in about four minutes: plan,
pin moves, incremental routing, extraction and timing at SS, FF and TT one corner a session,
hold repair, the timing gate and the flow's final report. The sign-off's ``--only`` run below
judged that layout; the figures of the release are those of its sign-off run.

Logic
-----

The RTL change (eco/release-1.4/rtl.patch) adds ``~first_beat_accepted`` to the input's
``first_allowed_next`` and sets ``ID`` to 0x5053_0104. No register is added, so no spare flop
is taken and the scan chains keep release 1.3's lengths.

In the netlist, ``ready``'s next state is an AOI221 whose B pair is the barring term of a first
beat (an OR4) and ``first_next``'s next state. patch.py ORs ``first_beat_accepted`` into the one
input of that OR4 that no stream port reaches, so the late ``s_axis_tvalid`` path gains no
gate. The read data of ``ID`` differs in bits 0 to 2. A read of index 0 is decoded from
release 1.3's read strobe and address terms; it clears bits 0 and 1 and sets bit 2. Bit 1 takes
it through the free B pair of release 1.3's AO22 of ``paddr[3]`` and ``~HELD``, so that release
1.3's nets with wires on M6 and M7 keep their pins. The free spares beside the input port and
the read data registers are NOR, NAND, AOI, OAI and inverters, so each OR and AND is built from
those.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - New function
     - Place (um)
   * - ``spare_33_nor0``
     - NOR2x1
     - NOR of the first-beat bar and ``first_beat_accepted``
     - 12.204, 76.950
   * - ``spare_33_inv0``
     - INVx2
     - first-beat bar with ``first_beat_accepted``, into the OR4
     - 10.962, 77.490
   * - ``spare_34_nand0``
     - NAND2x1
     - NAND of the read strobe and address bits 4 and 2 low
     - 30.672, 77.760
   * - ``spare_34_nor0``
     - NOR2x1
     - read of ``ID``, also into the AO22 of read data bit 1
     - 30.348, 77.490
   * - ``spare_34_inv1``
     - INVx2
     - no read of ``ID``
     - 30.834, 76.950
   * - ``spare_33_inv1``
     - INVx2
     - read data bit 0's next state, inverted
     - 11.340, 76.950
   * - ``spare_33_aoi0``
     - AOI22x1
     - read data bit 0, cleared on a read of ``ID``
     - 11.610, 76.950
   * - ``spare_33_nand0``
     - NAND2x1
     - read data bit 2, set on a read of ``ID``
     - 11.178, 77.760

Eight of the 586 free spares were taken (414 free gates before the change, 406 after), two
groups west of the APB registers (doc/layout-spares-r14.png).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's ECO
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 at every step (make r14-check-records-cells)
   * - Pin edits, new nets
     - 27, 8
   * - Nets rerouted
     - 18 (the eight new nets and ten whose pins changed); the hold repair added none
   * - Scan chains
     - unchanged: 760 x 11, 759 x 5 on ``clk``, 155 on ``pclk``
   * - Layers changed (shapes)
     - M1 49, V1 49, M2 194, V2 66, M3 162, V3 35, M4 110, V4 34, M5 56, V5 2, M6 3
   * - Layers unchanged
     - V6, M7, V7, M8, V8, M9
   * - Setup at SS (this flow's extraction)
     - +24.8 ps, worst of the design; through the new nets +348.8 ps
   * - Hold at FF and TT
     - +11.3 ps and +19.6 ps; through the new nets at least +39.1 ps at FF

Each changed layer is a mask. No changed net had wire on M6 or M7 before the change, and the
global routes were kept to M2 to M5, but the router put three M6 shapes and two V5 vias on the
new net ``eco_r14_read_id``, whose 20 um run joins the two spare groups. M7 is unchanged this
time. An earlier plan took far AO22 spares (up to 47 um from their loads) and changed 44 M6
and 12 M7 shapes, so the plan takes near NOR, NAND and inverter spares instead.

Checks
------

.. code-block:: none

   make r14-layout                   (from the plan on, about four minutes on 8 threads)
   check_timing: PASS
   layers: PASS, unchanged: V7 M8 V8 M9
   make equiv-route EQ_ROUTED_NETLIST=.../r14/6_final.v ...   EQUIVALENT (exit 0), about a minute
   the same proof of release 1.3's 6_final.v against release 1.4's RTL  NOT-EQUIVALENT (exit 1)
   make equiv-r14-placed             EQUIVALENT (exit 0), 72 s

   signoff run signoff/wadmal_pse_r14.toml --only frozen,equiv,rtl,structure,crossings,slack,
     electrical,clocks,routing,placement --out build/so_r14_layout -j 6
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL wadmal_pse-r14 (not signed off): 10 passed   (26 min)

The sign-off's own reading of that layout: setup +24.9 ps at SS (release 1.3: +25.7 ps),
hold +12.2 ps at FF and +20.2 ps at TT in both modes (+11.7 ps, +20.2 ps), register skew at SS
29.9 ps, mean ``clk`` arrival at SS 233.2 ps, no cell added, removed, moved or resized, 18 nets
rerouted, no router violation. The setup figure moved by 0.8 ps on another path of the squaring
loop, which the ECO's nets do not touch, so coupling of the rerouted nets is the likely cause;
it was not traced further.
