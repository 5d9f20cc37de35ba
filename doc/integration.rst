Wadmal-PSE integration
======================

The encoder carries four Wadmal-PSE engines. Each is one instance of ``wadmal_pse``, a
flat ASAP7 hard macro that holds its nine SRAM macros. It runs on the memory controller's
clock ``clk`` at 1,066 MHz and is configured over APB on its own 100 MHz clock ``pclk``.
This guide gives what you need to place the engines on the chip and connect them. The
function is in the specification, and the behaviour at the ports and the registers is in
the interface specification.

Every figure here names the run that made it. The runs are recorded in runs/, and the
figures of the whole sign-off runs in runs/signoff.csv. The block's own figures come from
sign-off run 3 (commit ad7d601, runs/signoff-3.rst) and from the project's measurements
(``make measure``) on the layout of that run, which is also the layout of sign-off run 2
(commit f2075c2, equal DEF). The figures of the views come from hand-off run 1
(runs/handoff-1.rst). It read back the views that ``make handoff`` wrote with the scripts
of commit d43d0ca from a routed layout built from the flow and constraints of commit
1da3ae0 and the RTL of commit 3c9a60f, an earlier layout than that of run 3. ``make
signoff`` in run 3 rebuilt the views from its own layout and read them back with the same
checks, which all passed (runs/signoff-3.rst). The delivered constraints and their timing
come from hand-off run 2 (runs/handoff-2.rst), which wrote and read back the views of the
release-1.0 layout with the scripts of commit 8a1a8f5.

The design is signed off. ``make signoff`` from a clean checkout of commit ad7d601 gave
SIGNOFF PASS, and the project's measurements, the read-back of the hand-off views and the
proof of the routed netlist against the RTL passed on the same layout.
Release 1.0 is commit dd9f944. Its ``make signoff`` and ``--release`` runs gave SIGNOFF
PASS on the same layout, with the same figures (runs/release-1.0.rst).

Release 1.1 (commit 6ff0b0e) is an ECO of the routed release-1.0 layout that adds ``ORDER``
(``CTRL`` bit 16, below under Throughput and the point source). The outline, pins, pin order,
grid and clock tree are unchanged, as the sign-off's frozen check of sign-off run 4 shows
(runs/signoff-4.rst), so the LEF's outline and pins are those of release 1.0. The netlist,
SPEF, GDS, DEF and Liberty views change with the 192 added cells. Hold at FF rose from
+5.1 ps to +10.0 ps and setup at SS stayed +30.5 ps. The figures in this guide that come
from sign-off run 3 hold for release 1.1 within those of runs/signoff-4.rst.

Release 1.2 (commit 7e78535) is a new layout of release 1.1's design, made to cut the
standard cells' power. Its function, ports, registers and ``ID`` are release 1.1's. The LEF's
outline, pins, pin order and top grid are release 1.1's, as the sign-off's frozen check of
sign-off run 5 shows (runs/signoff-5.rst), so the block drops into the same place of the
chip's floorplan. The netlist, SPEF, GDS, DEF, timing and power views are new, and the
clock tree is new: its arrival at the registers is 123 ps earlier at SS and 58 ps at FF than release
1.1's (see Clocks), so balance the chip's tree again with release 1.2's timing models. The
figures of this guide that come from sign-off run 3 hold for release 1.2 within those of
runs/signoff-5.rst and the tables below.

Release 1.3 adds a hold control to release 1.2, with which you stop an engine at a brick
boundary and learn when it has drained (``CTRL`` bit 17 ``HOLD`` and ``STATUS`` bit 1
``HELD``, below under Draining the engine). ``ID`` reads version 1.3, and a block that never
writes ``HOLD`` behaves as release 1.2. It is a metal-only ECO of release 1.2's routed
layout, which takes spare cells of that layout and changes only connections, so no cell is
added, removed, moved or resized. The LEF's frame (outline, pins and pin order) stays
release 1.2's, so the block keeps its place in the chip's floorplan. The timing and power
views are new, rebuilt from the ECO's layout, and so are the netlist, SPEF, DEF and GDS.
Release 1.3's sign-off run (runs/signoff-6.rst), whose frozen check holds the frame to release
1.2's layout, gave release 1.2's setup slack, power and drop (7.681 against 7.680 mW of
standard-cell power, 1.07% of drop), and hold at FF rose from +10.3 to +11.7 ps, so the
figures of this guide that name release 1.2 hold for release 1.3 too.

Release 1.4 mends a fault of the input port that releases 1.0 to 1.3 share, in which a brick
right behind a one-beat brick is lost (below under Throughput and the point source). ``ID``
reads version 1.4, and the ports, registers and hold control are release 1.3's. It is made
as a metal-only ECO of release 1.3's routed layout, so the LEF's frame is meant to stay
release 1.3's. Its sign-off run (runs/signoff-9.rst, commit e73c5dc) held the frame to release
1.3's layout (the frozen check passed with no cell added, removed, resized or moved and 18 nets
rerouted) and gave release 1.3's power and drop (7.681 mW of standard-cell power, 1.07% of
drop), setup +24.9 ps at SS against +25.7 ps, and hold +12.2 ps at FF against +11.7 ps, so the
figures of this guide that name release 1.2 or 1.3 hold for release 1.4 too.

Outline
-------

The outline is frozen, so every netlist is built on the same die.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die, the block's boundary
     - 218.592 um x 174.96 um (38,244.9 um², aspect 1.2494)
   * - Core
     - 214.272 um x 170.64 um (36,563.4 um²)
   * - Margin between die and core
     - 2.16 um on every side

Sign-off run 3 (commit ad7d601) was built on this outline, and its goals on die area and
aspect passed. runs/signoff.csv gives its die and core areas. The abstract of hand-off run
1 has the same outline, and both timing models give it as their area. How the outline was
sized is derived in the Floorplan section of the specification.

The nine macros stand in one row, 84 um tall, along the north edge of the core. The logic
fills the band below them. Signals route on M2 to M7 inside the block, and its power grid
reaches up to M8 and M9.

Pins
----

Each interface has its own edge, which the layout flow holds fixed. The layers and counts
are those of the abstract of hand-off run 1.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
   * - Point input, AXI4-Stream
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 67
     - west
     - M4
   * - Configuration, APB
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - west
     - M4
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - west
     - M4
   * - Results, AXI4-Stream
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 35
     - east, below the macro row
     - M4
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - south
     - M5
   * - Supplies
     - ``VDD``, ``VSS``
     - 11 straps each
     - over the core
     - M9

A signal pin is 0.084 um deep and 0.024 um wide, on one layer, and touches its edge. In
hand-off run 1 the pins of the abstract, the DEF and the GDS (pin shapes and labels) agreed
for all 225 pins.

Only the edge of a pin is fixed. Its position along the edge is chosen by the pin placer
after global placement, so take the positions from the abstract (``wadmal_pse.lef``) of
the hand-off that you build with, and expect them to move when the layout is rebuilt.

Power pins and obstructions
---------------------------

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid. The straps run north to
south from y = 2.151 um to y = 172.809 um, in pairs of 1.6 um straps with a 1.2 um gap, at
both core edges, over each macro column and over each channel between columns. In hand-off
run 1 the ``VDD`` straps had their west edges at these distances from the west edge of the
die:

.. code-block:: none

   5.44, 29.28, 45.92, 65.44, 92.96, 126.24, 153.92, 173.28, 185.92, 199.36, 213.44 um

Each ``VSS`` strap lies 2.8 um west of its ``VDD`` strap. Connect your grid to every pair,
and take the positions from the abstract of your build.

The sign-off feeds the M9 pins along their whole length. If your grid feeds them from
bumps, the drop along M9 between the bumps adds to the block's own drop, and the block does
not budget it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction in the abstract
     - Free to the chip
   * - M1 to M7
     - the whole outline
     - nothing
   * - M8
     - 16 straps of 1.6 um over the macro row (y = 88.72 um to 171.52 um) and 154 via pads
       of 0.51 um x 0.496 um under the M9 straps in the logic band (y = 2.7 um to 86.0 um),
       14.2% of the outline
     - the rest of the logic band
   * - M9
     - the 22 pin straps, 15.7% of the outline
     - the space between the pairs
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - the whole outline
     - nothing

In hand-off run 1 the M8 and M9 obstructions matched the metal of the GDS on those layers
exactly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``clk``
     - 0.938 ns (1,066 MHz)
     - 10 ns
     - 28 ps
     - 8 ps
     - the LPDDR5X-8533 memory controller's clock
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps
     - 8 ps
     - the APB clock

``clk`` is shared with the memory controller, so the point input needs no clock crossing.
The point source and the patch packer must therefore run on the same ``clk`` as the engines.
``pclk`` is asynchronous to ``clk`` in both modes, and every crossing between them lies
inside the block.

The block's own tree is built from its ``clk`` and ``pclk`` pins. The port budgets count
from the mean arrival at the block's registers, so balance the chip's tree so that the
registers of the point source and the patch packer see the ``clk`` edge when that mean
arrival does. The timing models carry the block's tree as its minimum and maximum clock
tree paths, which your tree builder can balance against. The figures below are those of
hand-off run 1, on the layout of commit 1da3ae0 named above. The model's paths are read at
0 ps input slew. The mean arrivals and the flat latencies come from timing of the block's
netlist and SPEF with 5% derates and an ideal slew at the clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk``, mean arrival at the registers
     - 335.8 ps
     - 195.3 ps
   * - ``clk``, minimum and maximum clock tree path of the model, rising edge
     - 276.7 ps, 363.4 ps
     - 163.5 ps, 214.6 ps
   * - ``clk``, minimum and maximum clock tree path of the model, falling edge
     - 296.3 ps, 385.3 ps
     - 168.5 ps, 222.6 ps
   * - ``clk``, latency over all sinks, macros included, flat timing
     - 263.0 ps to 381.8 ps
     - 155.3 ps to 225.2 ps
   * - ``pclk``, mean arrival at the registers
     - 59.6 ps
     - 36.1 ps
   * - ``pclk``, minimum and maximum clock tree path of the model, rising edge
     - 57.0 ps, 62.0 ps
     - 34.4 ps, 37.6 ps
   * - ``pclk``, latency over all sinks, flat timing
     - 54.2 ps to 65.1 ps
     - 32.7 ps to 39.5 ps
   * - ``clk``, minimum period of the model
     - 913.6 ps
     - 517.7 ps

On the layout of sign-off run 3 (commit ad7d601), the sign-off's clocks check held the port
registers within 16.6 ps of the mean ``clk`` arrival (limit 30 ps), with a clock slew of
30.9 ps at TT (limit 60 ps). ``make measure-clocks`` timed the same layout with its own
extraction and gave the ``clk`` insertion delays below, taken over every register and SRAM
clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay, mean
     - 355.3 ps
     - 205.5 ps
   * - ``clk`` insertion delay, maximum
     - 375.0 ps
     - 220.6 ps
   * - ``clk`` skew
     - 71.3 ps
     - 41.9 ps

Release 1.2's tree is new, so the arrival that the chip's tree balances to has moved. The
read-back of the views (``make handoff-check``) gives the mean arrival of the rising edge at
the registers, midway between early and late, with 5% derates: for release 1.2 from sign-off
run 5 (runs/signoff-5.rst), for release 1.1 from hand-off run 2 on the release-1.0 layout,
whose tree release 1.1 keeps but for three new sinks (runs/handoff-2.rst). Balance the
chip's tree again with release 1.2's timing models.

.. list-table::
   :header-rows: 1

   * - ``clk``, mean arrival at the registers
     - SS
     - FF
   * - Release 1.2
     - 232.7 ps
     - 147.3 ps
   * - Release 1.1
     - 355.4 ps
     - 205.5 ps

Release 1.3 keeps the cells of release 1.2's clock tree. Only the clock pins of the four
spare flops that take its new registers move, in metal, to the leaves that those registers
need. The read-back of release 1.3's views in sign-off run 6 gives the same mean arrivals as
release 1.2's, 232.7 ps at SS and 147.3 ps at FF for ``clk`` and 59.9 ps and 36.0 ps for
``pclk``, so a chip tree balanced to release 1.2 needs no change. Use release 1.3's timing
models all the same, since rerouting the leaves that the spare flops joined or left moved the
arrivals of their other registers slightly, enough that five scan inputs took a spare buffer
for hold (runs/eco-r13-1.rst).

Release 1.5's tree is new again: its root gate and the gates below it stand in one cluster near
the core's centre, and each of those gates drives a trunk of its own. The read-back of its views
in sign-off run 11 (runs/signoff-11.rst) gives a mean ``clk`` arrival at the registers of
240.7 ps at SS and 151.6 ps at FF, 8.0 ps and 4.3 ps later than release 1.4's, and 57.4 ps and
35.0 ps for ``pclk``. The pins, outline and top grid are release 1.4's, so the block drops into
the same place, but balance the chip's tree again with release 1.5's timing models and take its
new power views, since the block draws 6.40 mW of standard-cell power at the workload against
7.68 mW.

Time the chip with propagated clocks. With ideal clocks the timer takes the block's tree
out of the models' clock-to-output arcs (236 ps in place of 600 ps for ``m_axis_tvalid`` at
SS in hand-off run 1).

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a
two-flop synchronizer in each clock domain, so neither needs a timing relation to either
clock. They may be asserted and released in any order and at any time relative to each
other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 40 ns with both clocks running
     - Clears the whole ``clk`` domain. A brick in progress and any result beats not yet
       accepted are lost. APB stays usable, and ``CTRL``, ``VIEW`` and ``STATUS`` keep
       their values. ``BRICKS`` and ``BRICK_CYCLES`` read 0 once the status has been
       copied again. A kept ``HOLD`` at 1 keeps the engine held.
   * - ``presetn``
     - ``pclk``
     - 40 ns with both clocks running
     - Clears the APB registers to their reset values and the ``clk`` halves of the two
       handshakes, and holds ``apb_pready`` low. A brick in progress completes normally
       with the configuration that it latched, and its results are sent. From the fourth
       ``clk`` edge after the assertion, no first beat is accepted until the reset values
       have been copied. ``HOLD`` returns
       to 0, so a held engine admits bricks again once the reset values have been copied.

The 40 ns cover two synchronizer edges, the clock gate's latch and one clearing edge in
the slower clock (four ``pclk`` periods), and the same in ``clk`` for the second
synchronizer of each handshake. The second synchronizer stays asserted for two edges after
the release, which covers the two flops behind it that bring its assertion onto an edge.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` and
``m_axis_tvalid`` fall when ``rst_n`` is asserted, and ``apb_pready`` when ``presetn`` is
asserted, through the synchronizers' asynchronous clear. After ``rst_n`` ends,
``s_axis_tready`` stays low for the 256 cycles of the hash grid clear and until the
configuration has been copied from the APB registers. After ``presetn`` ends, the reset
values of ``CTRL`` and ``VIEW`` are copied to the engine, and no new brick is accepted until
they have arrived.

The fall of these outputs takes the times below. They were measured in hand-off run 1 with
the timer told to follow the synchronizers' clear arcs, which neither the models nor the
sign-off's timing do.

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - ``rst_n`` to ``s_axis_tready``
     - 536 ps
     - 286 ps
   * - ``rst_n`` to ``m_axis_tvalid``
     - 506 ps
     - 264 ps
   * - ``presetn`` to ``apb_pready``
     - 353 ps
     - 170 ps

These paths have no clock, so no check holds them to a cycle. A ``clk`` edge that comes
less than 536 ps (SS) after the assertion of ``rst_n`` can still see ``s_axis_tready`` at 1.
Measured against the port budgets, ``rst_n`` to ``s_axis_tready`` takes 68 ps more than the
468 ps that the output delay leaves, and ``presetn`` to ``apb_pready`` cannot meet a bound
of one ``clk`` period once the 4.5 ns output delay is counted.

Port timing
-----------

The budgets count from the mean ``clk`` or ``pclk`` arrival at the block's registers, not
from the clock pin. An input delay of 470 ps gives your source 470 ps from that edge to
the pin, and an output delay of 470 ps leaves your receiver 470 ps from the pin to its
register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (func)
     - Output delay (func)
     - Load on outputs
   * - ``s_axis_*``
     - ``clk``
     - 470 ps
     - 470 ps
     - 10 fF
   * - ``m_axis_*``
     - ``clk``
     - 375 ps
     - 375 ps
     - 4 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 10 fF
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 281.4 ps (30%)
     - 281.4 ps (30%)
     - 10 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 3 ns (30%)
     - 3 ns (30%)
     - 10 fF
   * - every port in shift
     - both
     - 3 ns
     - 3 ns
     - 10 fF

In sign-off every input is driven by ``BUFx2_ASAP7_75t_R``. The point source sits across
the die, which is why its budget is the largest at ``clk``, and the patch packer abuts the
block.

The delivered constraints (``func.sdc``, ``shift.sdc`` and ``wadmal_pse.sdc``) are plain
SDC, written from the block's constraints as loaded on the routed layout, so your flow
needs nothing beyond them. Every port delay names its clock and, with ``-reference_pin``,
the clock pin of one register whose arrival lies at the mean clock arrival of the block's
registers at both SS and FF. The register is chosen anew whenever the views are written,
so take the names from the constraints of the hand-off that you build with. In hand-off
run 2 they were these:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Off the mean arrival, SS and FF
   * - ``clk``
     - ``u_label_refine.point[1]$_SDFFE_PP0P_/CLK``
     - -0.02 ps and -0.11 ps
   * - ``pclk``
     - ``u_apb_regs.brick_cycles[8]$_SDFFE_PP0P_/CLK``
     - -0.01 ps and -0.01 ps

The constraints that the sign-off itself reads (constraints/func.sdc and
constraints/shift.sdc) choose these pins through a helper of the sign-off installation,
which your flow does not need.

The minimum input and output delays are 0 on every port. Your inputs must therefore not
change before the clock edge reaches the block's registers, and your receivers must meet
hold with the block's outputs changing at that edge at the earliest. The worst hold path of
the block at FF is of this kind. It runs from ``scan_in[16]`` through the port buffer alone
into the first flop of the ``pclk`` chain, with a slack of +5.1 ps in sign-off run 3 (commit
ad7d601). Timed without a port driver, it misses hold at FF: by 0.91 ps on the layout of
hand-off run 1, by 1.94 ps on the layout of sign-off run 3 and the release run
(``make handoff-check``, mode ``model``), and by 1.96 ps under the written constraints of
hand-off run 2. Drive ``scan_in[16]`` with a cell no faster than the ``BUFx2_ASAP7_75t_R``
that the constraints assume, or time the hold of this path at the chip level with your own
driver.

``rst_n`` and ``presetn`` are bounded to one ``clk`` period (0.938 ns) from the pin to
their synchronizers, and their hold checks are cut, because the synchronizers release them.
Every path between ``clk`` and ``pclk`` is bounded to one ``clk`` period inside the block.

Sign-off run 3 (commit ad7d601) timed its routed layout with the sign-off's own extraction.
Hand-off run 2 timed the netlist and the SPEF of the release-1.0 views under the delivered
constraints, in OpenSTA. It left no endpoint unconstrained in either mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack, sign-off run 3
     - Hold slack, sign-off run 3
     - Setup slack, hand-off run 2
     - Hold slack, hand-off run 2
   * - func, SS
     - +30.5 ps
     - +24.7 ps
     - +26.02 ps
     - +23.55 ps
   * - func, FF
     - +250.2 ps
     - +5.1 ps
     - +250.21 ps
     - +5.18 ps
   * - shift, SS
     - +747.1 ps
     - +24.7 ps
     - +747.81 ps
     - +23.55 ps
   * - shift, FF
     - +848.5 ps
     - +5.1 ps
     - +848.34 ps
     - +5.18 ps

The shift constraints of the hand-off hold the test enable (``SE``) of every clock gate at
0, one ``set_case_analysis`` line for each of the 1,565 gates at the end of ``shift.sdc``.
OpenSTA passes no rising edge through an ``ICGx1_ASAP7_75t_L`` or ``ICGx1_ASAP7_75t_R``
whose ``SE`` is held at 1, which ``scan_en`` does in shift. Without these lines it leaves
the registers behind the gates unclocked, and 26,166 endpoints untimed on this layout.
With ``SE`` at 0 the clock passes each gate as in func, so every register is timed at its
real clock arrival, and the gates' enable checks are timed as well, although on the
tester ``scan_en`` holds the gates open. The value of 0 overrides the 1 that ``scan_en``
carries on the same nets, so a timer that keeps the propagated constant may warn there.
If your timer passes the clock through a gate with ``SE`` at 1, the lines change no clock
arrival in its results and only add the enable checks. The gates' list is written from the layout with the views, so take it
from the hand-off that you build with.

Timing models
-------------

The hand-off holds a Liberty model for SS, 0.63 V and 100 C (``wadmal_pse_slow.lib``) and
one for FF, 0.77 V and 0 C (``wadmal_pse_fast.lib``). Each is written from the routed
layout with its own parasitics, in a session that loads only its own corner's libraries,
so the fast model keeps the fast clock-to-output delays. They are written from the
functional constraints without their ``set_driving_cell`` lines, because a model would
otherwise count the sign-off's port driver into every arc. Give the real drivers in your
own constraints. The models cover the functional mode only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs at both corners
   * - 79 ``clk`` inputs: ``s_axis_tdata`` (60 bits), ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``, ``scan_in[15:0]``
     - setup and hold against ``clk``
   * - 46 ``pclk`` inputs: ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[29:0]``, ``scan_in[16]``
     - setup and hold against ``pclk``
   * - 35 ``clk`` outputs: ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``s_axis_tready``
     - clock to output from ``clk``, early and late
   * - 34 ``pclk`` outputs: ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - clock to output from ``pclk``
   * - ``clk``, ``pclk``
     - minimum and maximum clock tree path, minimum period, pulse width
   * - ``rst_n``, ``presetn``
     - setup against ``clk`` and against ``pclk`` (the one-period bound), no hold

The models leave out these:

* 25 ports have no arc. They are ``scan_en`` and ``test_mode`` (held at 0 in func), every
  ``scan_out`` (held low by ``scan_en``), the ignored bits ``s_axis_tdata[31:30]`` and
  ``[63:62]``, and ``apb_pwdata[31:30]``, which no register keeps.
* The crossings between ``clk`` and ``pclk`` lie inside the block and have no arcs.
* The asynchronous reset paths to the outputs have no arcs. Their times are under Resets.
* The shift mode has no model. Time it with the netlist, the SPEF and ``shift.sdc`` of
  the hand-off.
* Path exceptions with ``-to`` or ``-through`` are left out by the model writer. None in
  the functional constraints of these views touches a port arc.

Note the following when you time the chip with the models:

* The arcs hold delays without derates. Apply the chip's 5% to the macro's cell delays
  (early 0.95, late 1.05). With that, the output arrivals through the models of hand-off
  run 1 came within 3 ps (late) and 0.6 ps (early) of flat timing of the block, over 138
  arrivals.
* The output pins carry the block's own wire and pin load as their capacitance (up to
  11.6 fF on ``m_axis_*``), and the delay tables start at that load.
* With both models loaded in one session, a power report gives the macro's leakage for the
  first corner read only.

Scan
----

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` from ``scan_in[15:0]`` to
``scan_out[15:0]`` and are balanced within one flop. Chain 16 runs on ``pclk`` from
``scan_in[16]`` to ``scan_out[16]``. On the layout of sign-off run 3 (commit ad7d601),
``make scan-shift`` shifted a pattern through all 17 chains, 12,219 flops in all, with none
broken. In release 1.3 the two new ``pclk`` registers take spare flops from two different
``clk`` chains of the longer length, so chain 16 is two flops longer and chains 0 to 15 stay
within one flop. Take the chains from the hand-off that you build with.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``presetn``
     - Clocks
   * - func
     - 0
     - 0
     - free
     - ``clk`` 1,066 MHz, ``pclk`` 100 MHz
   * - shift
     - 1
     - 1
     - held at 1
     - both at 100 MHz

The shift clock is 100 MHz on both ``clk`` and ``pclk``, so your test clock must reach the
engines' ``clk`` pins in place of the controller's clock while the chains shift.
``test_mode`` bypasses the reset synchronizers, so that scan controls every reset, and holds
every SRAM enable low. The RTL's assertions check the function only while ``test_mode`` and
``scan_en`` are 0, so they stay quiet in a simulation that shifts during a brick. Keep ``rst_n`` and ``presetn`` at 1 while the chains shift, because
with the synchronizers bypassed they act on the flops at once. ``scan_en`` opens every
clock gate and selects the scan input of every flop. ``scan_out`` is gated by ``scan_en``,
so it is 0 in func. The kit's scan flop has only an inverted output, so every stage of a
chain inverts. The constraints hold two modes, func and shift. Capture cycles with
``scan_en`` at 0 and ``test_mode`` at 1 have no constraints of their own.

Throughput and the point source
-------------------------------

The point source must send the points of a brick in Morton order. Release 1.1 takes the
bit order from ``ORDER`` (``CTRL`` bit 16). At 0, the reset value and the only order of
release 1.0, x is in the lowest bit of each group of three: bit 3i of the code is x[i], bit
3i+1 is y[i] and bit 3i+2 is z[i]. At 1, z is in the lowest bit: bit 3i is z[i] and bit
3i+2 is x[i]. For example (1, 0, 0) has code 1 and (0, 0, 1) has code 4 with x lowest, and
4 and 1 with z lowest. Equal codes are legal. A brick in which a code falls below its
predecessor's is dropped, sets the order error in ``STATUS`` and gives no results, so a
source whose bit order differs from ``ORDER`` loses nearly every brick. Which order the
encoder's point source uses has not been confirmed, so set ``ORDER`` to match it.

If the source builds its codes with z lowest, write ``ORDER`` = 1 before the first brick,
in the same ``CTRL`` write as the passes and weight you use, and hold the source until that
write has completed on APB. The write completes only after the engine has taken the new
values, so every brick whose first beat comes later is checked in the new order. A write
during a brick applies from the next brick, so change ``ORDER`` only between bricks, for
example while the engine is held (see Draining the engine).
``presetn`` returns ``CTRL`` to its reset value (x lowest), so write ``ORDER`` again after
every ``presetn`` before sending more bricks. ``rst_n`` alone keeps ``CTRL``, and the
engine takes the kept ``ORDER`` again when it leaves reset. A source with x lowest can
leave ``ORDER`` at 0, and a block that is never written behaves exactly as release 1.0.
A beat carries two points, the first in bits 29:0 and the second in bits 61:32,
each with x in the low 10 bits, then y and z. A brick is 512 beats with ``s_axis_tlast``
on the last.

Releases 1.0, 1.1, 1.2 and 1.3 share a fault of the input port (design review N6). When a
one-beat brick (``s_axis_tlast`` on a first beat) is accepted, the input can accept the next
brick's first beat two cycles later, before the engine has left idle on the one-beat brick's
event. The engine then ignores that brick's start, so the brick is loaded but never
processed, and no result comes out until ``rst_n`` is asserted. The bench runs
``one_beat_brick`` and ``dropped_bricks`` fail on each of releases 1.0, 1.1, 1.2 and 1.3: the
good brick is lost when its first beat is offered 0 or 1 cycles after the one-beat brick's
beat (runs/dropped-bricks-1.rst, ``make dropped-bricks-releases``). Every other shape of
dropped brick keeps the input closed until the grid clear ends (runs/admit-class-1.rst).

With one of these releases the point source must do one of the following:

* never send a one-beat brick, or
* leave ``s_axis_tvalid`` low for at least two ``clk`` cycles after a one-beat brick's beat is
  accepted. The next first beat then waits for the hash grid clear, and its brick is loaded,
  processed and sent in full.

In the same runs, a first beat offered two cycles after the one-beat brick's beat waited for
the clear and its brick was processed on every release.

If the source cannot promise either, treat a framing error in ``STATUS`` followed by a brick
without results as a stuck engine and assert ``rst_n`` (see Resets).

Release 1.4 admits a first beat only when no first-beat event still waits for the engine. A
dropped brick's beats are discarded up to its ``s_axis_tlast``, the hash grid is cleared, and
the next brick is loaded, processed and sent in full, whatever the cycle in which its first
beat is offered. With release 1.4 the source needs neither rule.

Both runs pass on release 1.4 and are among its sign-off's bench runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Interval between bricks of surface samples, back to back
     - 58,199 ``clk`` cycles (limit 72,000)
     - sign-off run 3 (commit ad7d601), bench run ``workload``
   * - Throughput of one engine
     - 18.76 Mpoints/s (limit 15)
     - sign-off run 3

A brick with far more occupied cells than a surface is legal and slower. The worst case
that the specification bounds is a brick of 1,024 distinct cells, one point each. Its
neighbor search reads at most 27 x (D + 1) buckets for each occupied cell, where D is the
longest displacement of any insert and is below 256. That gives at most about 7.1 million
bucket reads for the brick. The search issues at most one bucket read a cycle, so a brick
that reaches the bound takes at least 7.1 million cycles (6.6 ms). A brick of one point
per cell on an aligned block of cells keeps D at 0.

Scatter run 2 (runs/scatter-2.rst) timed two bricks of 1,024 points in 1,024 distinct
cells, drawn uniformly over the frame, on the RTL. Every result matched the reference model.

.. list-table::
   :header-rows: 1

   * - Brick
     - Longest displacement D
     - Bucket reads (model)
     - Cycles
     - Time at 1,066 MHz
   * - 0
     - 235
     - 6,493,068
     - 7,273,636
     - 6.82 ms
   * - 1
     - 176
     - 4,876,704
     - 5,486,847
     - 5.15 ms

Both bricks took about 1.12 cycles for each bucket read. At that rate a brick at the bound
(D = 255) would take about 7.9 million cycles (7.4 ms), an estimate that no run has
measured. Budget the encoder for 7.9 million cycles a brick whenever its source can send
scattered points.

Draining the engine
-------------------

From release 1.3 you can stop an engine at a brick boundary and know when it has drained,
without relying on the point source to stop sending. You need this before you reset an
engine, stop its ``clk`` through a sparse frame or change its configuration between frames.
Drain and restart an engine in this order:

#. Write ``CTRL`` with ``HOLD`` (bit 17) at 1, together with the passes, weight and ``ORDER``
   that you use, because the write sets every field of ``CTRL``. Once the engine has taken
   the copy, ``s_axis_tready`` stays 0 for the first beat of any new brick. A brick already
   started is loaded, processed and sent to the end, and the beats of a dropped brick are
   still discarded up to its ``s_axis_tlast``.
#. Read ``STATUS`` until ``HELD`` (bit 1) reads 1. The engine is then empty, and it stays
   empty until you write ``HOLD`` at 0. A brick in progress keeps ``HELD`` at 0 until the
   patch packer has accepted its last result beat.
#. Stop ``clk``, reset the engine, or write the next frame's configuration. Keep ``HOLD`` at
   1 in every ``CTRL`` write of this step.
#. Restart ``clk``, or assert ``rst_n``, before you write ``CTRL`` or ``VIEW``.
#. Write ``CTRL`` with ``HOLD`` at 0. The engine admits bricks from the arrival of the copy,
   which can come before the write completes on APB, and ``HELD`` falls with the next
   status copy, at most ten ``pclk`` cycles later.

Step 4 keeps your APB bus from hanging. A write of ``CTRL`` or ``VIEW`` completes only once
the engine's ``clk`` domain has taken the copy, or at once while ``rst_n`` is asserted. With
``clk`` stopped and ``rst_n`` released, ``apb_pready`` stays 0 until ``clk`` runs again.
Every other access completes with ``clk`` stopped, so you can still read ``STATUS`` and
``ID``. If you assert ``rst_n`` while ``clk`` is stopped, restart ``clk`` before you release
it, because every reset needs 40 ns with both clocks running.

``rst_n`` alone keeps ``HOLD``, which the engine takes again with the configuration copy
after the reset, so a held engine admits no brick across it. ``STATUS`` keeps its last copy
while ``rst_n`` is asserted. The first status copy after the release sets ``HELD`` to 0,
and it returns to 1 once the configuration copy has arrived and the 256-cycle hash grid
clear has finished.

``presetn`` returns ``HOLD`` to 0, and the engine admits bricks again once the reset values
have been copied. To hold the engine again after ``presetn``, repeat steps 1 and 2. A brick
offered before your write reaches the engine can still be admitted.

A beat that the source keeps offering to a held engine opens the root clock gate, as any
valid input beat does. The held engine is therefore idle in the sense of Power and static
drop only while nothing is offered or ``clk`` is stopped.

Power and static drop
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the workload at TT, whole block
     - 55.6 mW
     - sign-off run 3 (commit ad7d601), power check with bench run ``workload``
   * - SRAM macros
     - 47.0 mW
     - sign-off run 3
   * - Standard cells, the rest of the whole block
     - 8.6 mW
     - sign-off run 3
   * - Clock network, part of the standard cells
     - 4.64 mW
     - sign-off run 3
   * - Leakage at TT, whole block
     - 1.25 mW
     - sign-off run 3
   * - Idle standard-cell power, as a share of that of the workload's load window
     - 7.66% (0.65 mW of 8.49 mW, limit 15%)
     - ``make measure-idle`` on the layout of sign-off run 3 (routed, extracted, TT)
   * - Leakage at SS, whole block (SRAMs, standard cells)
     - 1.89 mW (1.16 mW, 0.73 mW)
     - hand-off run 1, SS model
   * - Leakage at FF, whole block (SRAMs, standard cells)
     - 1.21 mW (1.16 mW, 0.05 mW)
     - hand-off run 1, FF model
   * - Static drop, worst rail
     - 0.63%, 4.38 mV (limit 2%)
     - sign-off run 3

Idle means no brick queued with the APB clock running. The root clock gate then stops the
whole ``clk`` domain but its free-running branch. The idle measurement leaves the SRAMs
out, so the idle power of the whole block has not been recorded.

The drop is taken at the sign-off's power corner (TT, 0.7 V). Each macro draws its Liberty
power at the workload's activity plus the power that the specification adds for its size.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Added power
     - Load in the grid's sizing
   * - fakeram7_256x32
     - 4
     - 1.2 mW
     - 4.15 mW
   * - fakeram_256x128
     - 3
     - 2.5 mW
     - 5.48 mW
   * - fakeram7_256x256
     - 2
     - 4.0 mW
     - 7.00 mW

The loads in the last column are those of the power report of layout run 1's sign-off run,
on which flow/pdn.tcl sizes the grid. The drop limit applies to each level of the
hierarchy in turn, and the drops of the chip and the block add, so the chip's own drop to
the M9 pins comes on top of the block's.

Estimates
---------

The SRAM macros have typical views only. The following figures rest on them and are
estimates:

* the timing of every path into and out of the SRAMs, taken from the typical views with a
  10% derate at SS and FF, among them the hold at the SRAM inputs (+11.0 ps at FF in
  sign-off run 3),
* the macros' 47.0 mW of the workload's power, and with them the block's 55.6 mW,
* the static drop, whose largest loads are the macros,
* the SRAMs' 1.16 mW of leakage in both models, the same at SS and FF because it comes from
  the typical view.

Hand-off views
--------------

The views are not committed. Build them from the commit that you integrate:

.. code-block:: none

   make synth layout     # netlist and routed layout in build/flow
   make handoff          # views in build/handoff
   make handoff-check    # read-back in build/handoff_check
   make equiv-route    # routed netlist against the RTL

``make handoff`` needs a routed layout and fails if any of its files is older than the
database. It first writes the constraints of each mode from the layout, with both corners
loaded, and then the SS and FF views in separate sessions. ``make handoff-check`` reads
the views back as the chip would: the abstract and both models around an empty top, the
GDS against the abstract and the DEF, and the constraints with the netlist and the SPEF in
both modes at both corners, with the models' output arrivals compared against flat timing.
The timing read-back runs in a session that holds nothing of the sign-off's installation.
It fails on a constraint file that needs the sign-off's helper, on any unconstrained
endpoint, on a register that no rising clock edge reaches, and on a reference pin more
than 1 ps from the mean arrival of its clock's registers (the SRAMs left out), which
catches constraints written from another layout. ``HANDOFF_LAYOUT`` names the routed
layout folder to hand off (by default that of ``make layout``), and ``HANDOFF_DIR`` and
``HANDOFF_CHECK_DIR`` the folders of the views and the read-back.
``make equiv-route`` proves the routed netlist equal to the RTL with ``scan_en`` held at
0, the scan outputs taken off and the SRAMs compared at their pins. It found them
equivalent in hand-off run 1 and in sign-off run 3. ``make signoff`` runs all four steps
together with the whole sign-off. In sign-off run 3 the read-back gave the same pins,
layers and checks as hand-off run 1 (runs/signoff-3.rst). The other facts of the views in
this guide are those of hand-off run 1, which read the layout of commit 1da3ae0 with the
RTL of 3c9a60f.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``wadmal_pse.gds``
     - merged layout
   * - ``wadmal_pse.lef``
     - abstract with pins and obstructions
   * - ``wadmal_pse_slow.lib``, ``wadmal_pse_fast.lib``
     - timing models at SS and FF, with the outline as area and the leakage of the corner
   * - ``wadmal_pse.v``
     - routed netlist without taps, fillers and decaps
   * - ``wadmal_pse.def``
     - routed layout
   * - ``wadmal_pse.spef``
     - parasitics of the routed layout
   * - ``wadmal_pse.sdc``
     - ``func.sdc`` without the port drivers, as the models were written
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of both modes as plain SDC, with the reference pins of this
       layout, and in shift the clock gates' test enables held at 0
   * - ``manifest.txt``
     - commit, local changes, dates of the layout files and a hash of every view
   * - ``work/``
     - logs and intermediate files of the constraint and corner sessions
