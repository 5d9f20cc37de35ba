Wadmal-PSE integration
======================

The encoder carries four Wadmal-PSE engines. Each is one instance of ``wadmal_pse``, a
flat ASAP7 hard macro that holds its nine SRAM macros. It runs on the memory controller's
clock ``clk`` at 1,066 MHz and is configured over APB on its own 100 MHz clock ``pclk``.
This guide gives what you need to place the engines on the chip and connect them. The
function is in the specification (doc/specification.rst), and the behaviour at the ports
and the registers is in the interface specification (doc/interface.rst).

Every figure here names the run that made it. The runs are recorded in runs/, and the
figures of the whole sign-off runs in runs/signoff.csv. The design is not signed off.
Sign-off run 1 (commit 7e30f48) passed every check but drc, which failed on 45 M7 via pads
of the power grid. Commit b868df6 fixed them, and a run limited to drc, routing, grid,
power, ir, slack and macros passed on its layout (run grid-fix in runs/README.rst). A whole
sign-off run on one commit is still to come.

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

Sign-off run 1 (commit 7e30f48) was built on this outline, and runs/signoff.csv gives its
die and core areas. How the outline was sized is derived in the Floorplan section of the
specification.

The nine macros stand in one row, 84 um tall, along the north edge of the core. The logic
fills the band below them. The block uses M1 to M7 for signals and M8 and M9 for its power
grid.

Pins
----

Each interface has its own edge, which the layout flow holds fixed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Count
     - Edge
   * - Point input, AXI4-Stream
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 67
     - west
   * - Configuration, APB
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - west
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - west
   * - Results, AXI4-Stream
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 35
     - east, below the macro row
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - south
   * - Supplies
     - ``VDD``, ``VSS``
     - 2
     - M9 straps over the core

The flow asks for the west and east pins on M4 and the south pins on M5
(``IO_PLACER_H`` and ``IO_PLACER_V`` in flow/config.mk). The layers and positions in a
built abstract have not yet been measured.

Only the edge of a pin is fixed. Its position along the edge is chosen by the pin placer
after global placement, so take the positions from the abstract (``wadmal_pse.lef``) of
the hand-off that you build with, and expect them to move when the layout is rebuilt.
The four engines of one build share one abstract.

Power pins and obstructions
---------------------------

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid. The straps run north to
south in pairs of 1.6 um straps, 1.2 um apart, at both core edges, over each macro column
and over each channel between columns. In layout run 2 (flow of commit b868df6) the
centres of the pairs lay at these distances from the west edge of the core:

.. code-block:: none

   2.7, 26.6, 43.3, 62.7, 90.3, 123.6, 151.3, 170.7, 183.2, 196.7, 210.8 um

Add the 2.16 um margin for distances from the west edge of the die. Connect your M9 or
bump grid to every pair.

The sign-off feeds the M9 pins along their whole length. If your grid feeds them from
bumps, the drop along M9 between the bumps adds to the block's own drop, and the block does
not budget it.

The obstructions of the abstract have not yet been measured. Until they are, route
nothing of the chip over the block.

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

The block's own tree is built from its ``clk`` pin. Balance the chip's tree so that the
registers of the point source and the patch packer see the ``clk`` edge when the
engine's registers do. The figures of the block's tree are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``clk`` insertion delay at SS, latest register
     - 362.7 ps
     - sign-off run 1 (commit 7e30f48), ``make measure-clocks``
   * - ``clk`` skew at SS
     - 68.7 ps
     - sign-off run 1, ``make measure-clocks``
   * - Port registers from the mean ``clk`` arrival
     - 16.5 ps (limit 30 ps)
     - sign-off run 1, clocks check
   * - Clock slew at the register pins, TT
     - 24.2 ps (limit 60 ps)
     - sign-off run 1

The insertion delay at FF and the mean insertion delay at SS and FF have not yet been
measured for a hand-off. The ``pclk`` insertion delay has not been measured either.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a
two-flop synchronizer in each clock domain, so neither needs a timing relation to either
clock. They may be asserted and released in any order and at any time relative to each other.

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
       copied again.
   * - ``presetn``
     - ``pclk``
     - 40 ns with both clocks running
     - Clears the APB registers to their reset values and the ``clk`` halves of the two
       handshakes, and holds ``apb_pready`` low. A brick in progress completes normally with the configuration that it
       latched, and its results are sent.

The 40 ns cover two synchronizer edges, the clock gate's latch and one clearing edge in
the slower clock (four ``pclk`` periods), and the same in ``clk`` for the second
synchronizer of each handshake.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the moment ``rst_n`` is asserted, and ``apb_pready`` from the
moment ``presetn`` is asserted. After ``rst_n`` ends, ``s_axis_tready`` stays low for the
256 cycles of the hash grid clear and until the configuration has been copied from the
APB registers. After ``presetn`` ends, the reset values of ``CTRL`` and ``VIEW`` are
copied to the engine, and no new brick is accepted until they have arrived.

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
block. Sign-off run 1 (commit 7e30f48) met every budget at SS and FF with a worst setup
slack of +23.7 ps and a worst hold slack of +3.3 ps. The layout of commit b868df6 gave
+34.3 ps and +7.5 ps in the limited run.

``rst_n`` and ``presetn`` are bounded to one ``clk`` period (0.938 ns) from the pin to
their synchronizers, and their hold checks are cut, because the synchronizers release them.
Every path between ``clk`` and ``pclk`` is bounded to one ``clk`` period inside the block.

Timing models
-------------

The hand-off holds a Liberty model for SS (``wadmal_pse_slow.lib``) and one for FF
(``wadmal_pse_fast.lib``). Each is written from the routed layout with its own parasitics,
with one corner's libraries loaded at a time, so the fast model keeps the fast
clock-to-output delays. They are written from the functional constraints without their
``set_driving_cell`` lines, because a model would otherwise count the sign-off's port
driver into every arc. Give the real drivers in your own constraints.

The models cover the functional mode only. The arcs that they hold, and which of the
crossings and the asynchronous reset paths they leave out, have not yet been measured.
For the shift mode, time the netlist and its SPEF with constraints/shift.sdc.

Scan
----

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` from ``scan_in[15:0]`` to
``scan_out[15:0]`` and are balanced within one flop. Chain 16 runs on ``pclk`` from
``scan_in[16]`` to ``scan_out[16]``. Sign-off run 1 (commit 7e30f48) shifted a pattern
through all 17 chains, 12,219 flops in all, with none broken (``make scan-shift``).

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
every SRAM enable low. Keep ``rst_n`` and ``presetn`` at 1 while the chains shift, because
with the synchronizers bypassed they act on the flops at once. ``scan_en`` opens every
clock gate and selects the scan input of every flop. ``scan_out`` is gated by ``scan_en``,
so it is 0 in func. The kit's scan flop has only an inverted output, so every stage of a
chain inverts. The constraints hold two modes, func and shift. Capture cycles with
``scan_en`` at 0 and ``test_mode`` at 1 have no constraints of their own.

Throughput and the point source
-------------------------------

The point source must send the points of a brick in Morton order with x in the lowest bit
of each group of three. Bit 3i of the code is x[i], bit 3i+1 is y[i] and bit 3i+2 is z[i].
For example (1, 0, 0) has code 1 and (0, 0, 1) has code 4, so (1, 0, 0) goes first. Equal
codes are legal. A brick in which a code falls below its predecessor's is dropped, sets the
order error in ``STATUS`` and gives no results, so a source with another bit order loses
nearly every brick. Whether the encoder's point source uses this order has not been
confirmed. A beat carries two points, the first in bits 29:0 and the second in bits 61:32,
each with x in the low 10 bits, then y and z. A brick is 512 beats with ``s_axis_tlast``
on the last.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Interval between bricks of surface samples, back to back
     - 58,199 ``clk`` cycles (limit 72,000)
     - sign-off run 1 (commit 7e30f48), bench run ``workload``
   * - Throughput of one engine
     - 18.76 Mpoints/s (limit 15)
     - sign-off run 1

A brick with far more occupied cells than a surface is legal and slower. The worst case
that the specification bounds is a brick of 1,024 distinct cells, one point each. Its
neighbor search reads at most 27 x (D + 1) buckets for each occupied cell, where D is the
longest displacement of any insert and is below 256. That gives at most about 7.1 million
bucket reads for the brick. The search issues at most one bucket read a cycle, so a brick
that reaches the bound takes at least 7.1 million cycles (6.6 ms). The reference model
counts 4 to 7 million bucket reads for uniform random bricks of 1,024 cells, and a lattice
of one point per cell keeps D at 0 to 3. No run has measured the cycles of a brick at the
bound, so the worst brick time has not yet been measured. Budget the encoder for bricks of
several milliseconds whenever its source can send scattered points.

Power and static drop
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the workload at TT, whole block
     - 55.4 mW
     - sign-off run 1 (commit 7e30f48), power check with bench run ``workload``
   * - Split between standard cells and macros
     - 8.45 mW and 47.0 mW
     - whole sign-off run on the layout of layout run 1 (commit aa9a564), from
       runs/layout-2.rst
   * - Idle standard-cell power, as a share of the workload's
     - 8.25% (limit 15%)
     - sign-off run 1, ``make measure-idle`` (routed, extracted, TT)
   * - Static drop ``VDD`` / ``VSS``
     - 0.66% / 0.69% (limit 2%)
     - grid-fix run (commit b868df6)
   * - Static drop ``VDD`` / ``VSS`` on the earlier grid
     - 0.58% / 0.51%
     - sign-off run 1 (commit 7e30f48)

Idle means no brick queued with the APB clock running, and the root clock gate then stops
the whole ``clk`` domain but its free-running branch. The idle power of the block in mW has
not yet been recorded.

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
  10% derate at SS and FF, among them the hold at the SRAM inputs (+11.5 ps at FF in layout
  run 1),
* the macros' 47.0 mW of the workload's power, and with them the block's 55.4 mW,
* the static drop, whose largest loads are the macros.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout into build/handoff. It needs a routed
layout, so run ``make synth layout handoff`` from a clean checkout, or ``make signoff``,
which also runs the whole sign-off. The SS and FF models are written in separate sessions.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``wadmal_pse.gds``
     - merged layout
   * - ``wadmal_pse.lef``
     - abstract with pins and obstructions
   * - ``wadmal_pse_slow.lib``, ``wadmal_pse_fast.lib``
     - timing models at SS and FF
   * - ``wadmal_pse.v``
     - routed netlist
   * - ``wadmal_pse.def``
     - routed layout
   * - ``wadmal_pse.spef``
     - parasitics of the routed layout
   * - ``wadmal_pse.sdc``
     - functional constraints without the port drivers, as the models were written
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of both modes

The views are not committed. Build them from the commit that you integrate.
