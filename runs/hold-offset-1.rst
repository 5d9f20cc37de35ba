Hold offset 1: the ECO's timing against the sign-off's (finding N4)
===================================================================

Release 1.3's ECO repairs hold to 11 ps at FF and TT (``R13_FIX_HOLD_PS``) and gates its layout
at 10 ps (``R13_MIN_HOLD_PS``), because in trial 6 (runs/eco-r13-1.rst) the sign-off read the
repaired scan input ``scan_in[3]`` into ``u_normal_pipeline.u_rsqrt.u_refine.middle_q[19]`` at
+9.5 ps where the ECO's own timing read +10.2 ps. This run finds the cause on release 1.3's
routed layout, the layout of sign-off run 6 (956482d).

What was run
------------

The sign-off's parasitics and slacks are those of ``signoff run signoff/wadmal_pse_r13.toml
--only slack,power`` on that layout, started on 2026-12-24 at 14:39 (slack passed, 39 of 39
items). Then, at commit face4d8:

.. code-block:: none

   make measure-hold-offset R13_RESULTS=<release 1.3's results> R13_TIMING_RUN=<that run> MEASURE_THREADS=3
   make measure-hold-offset ... HOLD_OFFSET_CORNER=TT
   make measure-hold-offset ... HOLD_OFFSET_MODE=shift

The target times one corner twice with ``scripts/hold_offset.tcl``. The flow's reading
repeats the session of flow/r13/timing.tcl in the router's timer: that corner's libraries
only, the routed database ``3_route.odb``, one scene for each mode, the SPEF read once ahead
of the constraints. The sign-off's reading times ``6_final.def`` in openroad, one mode a
session, with the SPEF read again after the constraints and the sign-off's own copies of the
sequential libraries. Both read the sign-off's SPEF of the corner. ``scripts/hold_offset.py``
compares every hold endpoint of the mode, and the named paths stage by stage
(``report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins}``).
It fails if an endpoint that the flow reads at or over its repair (11 ps) is under the
target (10 ps) in the sign-off's reading.

The openroad reading equals the sign-off's own listing within 0.001 ps on every hold
endpoint of the three runs (27,148 in the functional mode, 27,142 in shift), so it stands in
for the sign-off in the stage comparison below.

Cause
-----

The candidates were checked in turn:

* Extraction. The ECO's SPEF of ``3_route`` and the sign-off's FF SPEF differ only in their
  ``*DATE`` line. The flow's reading with the sign-off's SPEF is the ECO's own figure
  (+11.29 ps worst, as in ``3_route.fast.log``).
* Libraries. Both sessions read one corner. The sign-off reads its own copies of the
  sequential libraries, in which the clock gates' GCLK arcs have no ``when`` condition. In
  the functional mode openroad read the same slacks from the kit's libraries as from the
  copies. In shift mode, with the kit's libraries, openroad timed only 587 of the 27,142 hold
  endpoints, since a clock gate whose SE is held at 1 passes no clock edge there. The router's
  timer times all 27,142 from the kit's libraries, as the sign-off does from its copies.
* Port driver. Both apply ``BUFx2_ASAP7_75t_R`` from the constraints. The port stage is
  2.21 ps in both; the flow's timer prints it as 2.06 ps of driver and 0.15 ps of wire.
* Clock arrival. This is where the paths part.

On the sign-off's worst hold path, ``scan_in[11]`` into the scan input of
``u_normal_pipeline.u_loop.accumulator[3][22]``, each data stage's delay agrees within
0.001 ps and the capture clock within 0.05 ps. The launch clock does not: the input delay counts from a
different register.

.. code-block:: none

   stage                                     flow (ps)   sign-off (ps)
   u_root_gate.u_cell/GCLK                       44.77       44.77
   u_search_gate / u_normal_gate GCLK            65.60       66.29
   reference pin, early arrival                 135.34      134.64
     flow:     u_neighbor_search.u_fetch.scan_high[9][2]$_DFFE_PP_/CLK
     sign-off: u_normal_pipeline.u_rsqrt.g_scale[1].u_scale.low_q[16]$_DFFE_PP_/CLK
   scan_in[11] at the flop's SI                 193.58      192.87
   capture clock at the flop's CLK              165.85      165.82
   slack                                         12.41       11.74

The constraints count every port budget from ``at_mean_arrival``, the sign-off's helper,
which names the register nearest the mean clock arrival as ``-reference_pin``. In the
router's timer the helper uses its own fallback procedures, which leave out macros by the
``is_macro`` property. The fakeram instances are ``is_memory`` and not ``is_macro``, so there
the nine SRAM clock pins join the mean: 12,168 sinks against the sign-off's 12,159, and a
mean of 148.141 ps against 148.154 ps at FF. 185 registers lie within 0.05 ps of the mean,
so a shift of 0.013 ps names another one. Their mean arrivals are alike, but their early
arrivals span 134.56 to 136.52 ps, and the hold of every clk input port counts from the
early arrival. The flow therefore reads the clk ports 0.30 to 0.75 ps higher than the
sign-off (median +0.66 ps over 167 endpoints), in both modes. Trial 6's 0.7 ps is of the
same size; its database was not kept, so that endpoint was not timed again.

At TT the two timers also name different registers
(``u_point_store.request_wdata[22]`` against ``u_neighbor_search.u_writer.even_half[22]``),
whose early arrivals happen to lie 0.06 ps apart, so the clk ports read alike there (−0.59 to
+0.04 ps). The 124 registers within 0.05 ps of the mean at TT span 2.40 ps of early arrival.

Other differences
-----------------

The flow reads lower than the sign-off in three places, which only makes it repair more:

* Output ports: the 35 clk outputs 21 ps lower, the 34 pclk outputs up to 3 ps lower. For an
  output's minimum delay the flow's timer counts from the reference pin's late arrival,
  openroad from its early arrival.
* ``apb_pwdata[8]`` into ``u_apb_regs.framing_error``: 11.29 against 18.76 ps, the flow's
  worst hold. The ``OA332x1_ASAP7_75t_R`` on the path takes 9.58 ps in the flow's timer and
  16.86 ps in openroad, which pick different ones of the cell's state-dependent arcs.
* 2,180 register endpoints read more than 1 ps lower, up to 19.9 ps, through such cells.

Where the flow reads higher than the sign-off away from the ports, the endpoints have large
slack: at most +0.95 ps at FF in the functional mode, +4.36 ps in shift and +3.50 ps at TT,
all on endpoints with more than 85 ps of hold, such as the clock gates' enables from
``u_status_sync.dirty``. On the endpoints under 21 ps at the sign-off the flow reads at most
0.68 ps higher at FF and 0.01 ps at TT.

Result
------

.. list-table::
   :header-rows: 1

   * - Hold, functional mode
     - Flow, FF
     - Sign-off, FF
     - Flow, TT
     - Sign-off, TT
   * - ``accumulator[3][22]`` SI from ``scan_in[11]``
     - +12.41 ps
     - +11.74 ps
     - +31.97 ps
     - +32.06 ps
   * - ``read_step[3][1]`` SI from ``scan_in[2]`` (repaired by ``spare_23_buf0``)
     - +27.01 ps
     - +26.26 ps
     - +43.93 ps
     - +44.01 ps
   * - ``framing_error`` D from ``apb_pwdata[8]``
     - +11.29 ps
     - +18.76 ps
     - +19.60 ps
     - +29.38 ps
   * - worst of the layout
     - +11.29 ps
     - +11.74 ps
     - +19.60 ps
     - +20.17 ps
   * - clk input ports, flow less sign-off
     - +0.30 to +0.75 ps
     -
     - −0.59 to +0.04 ps
     -

Shift mode at FF reads as the functional mode on these endpoints. All three runs pass.

The ECO's scripts and gate stay as they are, with the repair at 11 ps and the extra
picosecond kept for this cause: the reference pin of the clk port budgets. A change to
flow/r13/timing.tcl or to its reading would redo the ECO's stages and could change release
1.3's layout. On this layout the offset is within the picosecond, but that is no bound, since
the register nearest the mean changes with any change of the tree or its wires, and the
candidates differ in early arrival by up to 1.96 ps at FF and 2.40 ps at TT. ``make
measure-hold-offset`` fails when an endpoint that the flow repaired past 11 ps is under 10 ps
in the sign-off's reading. A later ECO on this layout should run it on its own result at FF
and TT, or time its hold repair in openroad from the DEF with the sign-off's library copies,
which matched the sign-off on every endpoint.

Not checked
-----------

Shift mode was compared at FF only, not at TT. Trial 6's layout was not timed again. Which
state-dependent arcs of ``OA332x1`` and similar cells each timer takes was not traced in the
timers' sources; only the delays they report were compared.
