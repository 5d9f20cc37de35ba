Power run 3: clock activity of release 1.3 at the workload
===========================================================

Release 1.2's layouts missed the power targets (7.0 mW of standard cells and 3.2 mW of
``clock_power_mw`` at TT), and runs/power-2.rst put the limit in the clock activity of the
registers. This run measures, on release 1.3's routed layout and without a change to the RTL or
the layout, where register enables and held operands would pay in the next layout. It covers
``clk`` only.

The sign-off's power check ran on release 1.3's routed layout (the DEF that it read has the
SHA-256 ``fe3b11068748988f...``, release 1.3's ``6_final.def``, equal to that of sign-off run
6 and held to it by ``make r13-layout-check``) together with the slack check. Both passed, with setup
+25.7 ps at SS and hold +11.7 ps at FF. The power check gives 54.679 mW on
the workload at TT, of which 46.998 mW is ``macro_power_mw``, so the standard cells take
7.681 mW, with ``clock_power_mw`` 3.910 mW and ``sequential_power_mw`` 2.425 mW. Its
activity comes from the workload run of the routed netlist without cell delays (235,857
``clk`` cycles in 221,234.5 ns, four bricks and the idle window), and it annotated 100% of
243,420 pins. ``make measure-clock-activity`` at 16e4cd6 read that run's outputs and ran the
bench's workload once more with a probe around it, as described below. The same target at
7f69924 gave the same figures and the same per-gate table.

.. code-block:: none

   signoff run signoff/wadmal_pse_r13.toml --only slack,power --out $RUN -j 6
   make measure-clock-activity CLOCK_ACTIVITY_RUN=$RUN
   make clock-activity-test

``$RUN`` is the run's output folder.

Method
------

``scripts/clock_activity.py`` walks ``clk`` from its port through the routed netlist that the
check wrote (``layout/final.v``). Every register belongs to the nearest clock gate above it,
and every tree cell to the nearest gate above it, so the cells below a gate are those between
it and the next gates. The check's own activity file (``activity/activity.tcl``, toggle rate
and share of time high of every pin) gives each gate's clocked share, the toggle rate of its
output clock against that of ``clk``, and each register's clocked cycles (half its clock
pin's toggles) and changes (its output's toggles). Power comes from the check's
``power/instances.tsv``. That file does not split a register's internal power by pin, so the
clock-pin power is taken from a least-squares fit, for each register cell, of every
register's internal power against its clock, output and data toggle rates. For
``SDFHx1_ASAP7_75t_R`` (11,492 registers) the fit gives 0.588 fJ per clock toggle, 1.00 fJ per
output toggle and 0.43 fJ per data toggle, and leaves 2.7% of their internal power
unexplained.

Toggle counts alone cannot say in how many cycles none of a group's registers changes, since
the registers of a word usually change together. They bound a group's idle share only, from
above by one less the largest change share of its registers and from below by one less their
sum, and they cannot tell an operand's used toggles from its unused ones at all. The script
therefore writes a probe bench (``build/clock_activity/clock_group_probe.sv``), which
``scripts/operand_activity_tb.sv`` includes around the bench's workload run on release 1.3's
RTL (the copy that ``make r13-src`` writes into ``build/r13/src``), run by the simulator on two
threads as ``MEASURE_SIM`` sets them. The probe counts, for each
group, the cycles in which any bit of its RTL variables changes, and for each operand the
toggles in relation to the enable that uses it. The run repeats the sign-off's workload
(the same four bricks, ``BENCH PASS``) and counts 235,753 cycles from the release of the
first reset. It runs on the RTL, not on the routed netlist, because the probe names RTL
variables. Register values are the same in both where the routed netlist equals this RTL,
which sign-off run 6 proved for its build of release 1.3 and this run did not prove again.

A group is the set of register gates that share one enable net and one parent gate (1,560
register gates form 240 such groups). Registers that sit directly below the root gate, a
phase gate or the free-running branch form one group per RTL variable, since each variable
could take an enable of its own. The idle share of a group is the share of its clocked cycles
in which none of its variables changes. The saving of an enable that stops the group in those
cycles is estimated as the idle share times the group's clock power (its registers'
clock-pin power, the switching power of its register gates' outputs, and its share of the
tree cells that serve only its registers), less the input-clock power of a new gate (0.41 fJ
per input clock toggle, fitted over the register gates) where the group has no gate of its
own. It assumes an enable that is high in exactly the cycles in which the group changes, so
it is the most that such an enable can save. These are the main lines of the make target's
output:

.. code-block:: none

   clock activity: SDFHx1_ASAP7_75t_R: 0.588 fJ per clock toggle, 0.999 per output toggle, 0.428 per data toggle, 2.7% unexplained, 11492 registers
   clock activity: register clock gates: 0.408 fJ per input clock toggle, 1.03 per output toggle
   FIGURE clock_activity_top20_idle_mw 0.669
   FIGURE clock_activity_top20_saving_mw 0.662
   FIGURE clock_activity_all_idle_mw 0.993
   FIGURE clock_activity_pin_mw 1.714
   clock activity: PASS (456 groups, top 20 idle 0.669 mW)
   FIGURE operand_unused_cone_mw 0.0424
   operand activity: PASS (16 operands, 0.0424 mW of cone power on unused toggles)

Where the clock power goes
--------------------------

The walk finds 1,566 clock gates (the root gate, five phase gates and 1,560 register gates),
434 tree cells and 12,159 registers on ``clk``. The gates and tree cells take 3.827 mW
(the check's ``clock_power_mw`` of 3.910 mW also holds ``pclk`` and leakage). The registers
take 2.401 mW, of which 1.714 mW is clock-pin power by the fit.

.. list-table::
   :header-rows: 1

   * - Part of the ``clk`` network
     - Gates
     - Registers
     - Tree cells
     - Tree, mW
     - Gates, mW
     - Register clock pins, mW
   * - Free-running branch
     - 0
     - 92
     - 23
     - 0.230
     - 0
     - 0.116
   * - Below the root gate, above the phase gates
     - 1
     - 183
     - 129
     - 1.303
     - 0.025
     - 0.226
   * - Below the five phase gates, above the register gates
     - 5
     - 1,641
     - 278
     - 0.994
     - 0.009
     - 0.268
   * - Below the register gates
     - 1,560
     - 10,243
     - 4
     - 0.000
     - 1.266
     - 1.103
   * - Total
     - 1,566
     - 12,159
     - 434
     - 2.528
     - 1.300
     - 1.714

The root gate is open in 98.4% of the cycles and the phase gates in 37.2% (normal pipeline),
37.1% (search), 54.5% (refinement), 5.5% (walk) and 1.8% (loader). Of the 10,243 registers
behind register gates, 6,378 are clocked in fewer than 5% of the cycles and 313 in half of
them or more. Every register gate drives its registers directly, 6.6 on average and 11 at
most, and one enable is served by up to 30 gates. The input clocks of the 1,560 gates
take about 0.64 mW by the fit. The table below gives each unit's registers. Clocked is the
mean share of cycles in which a register's clock pulses, and changing is the share of those
clocked cycles in which its value changes (output toggles over clocked cycles). The last
column holds the register gates whose registers are mostly in the unit. The root, phase and
free-running parts of the network (2.561 mW) are left out of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clocked
     - Changing
     - Clock pins, mW
     - Register gates, mW
   * - ``u_normal_pipeline``
     - 3,737
     - 9.8%
     - 33.6%
     - 0.463
     - 0.466
   * - ``u_neighbor_search``
     - 2,795
     - 8.8%
     - 21.3%
     - 0.312
     - 0.225
   * - ``u_engine_control``
     - 157
     - 98.4%
     - 1.3%
     - 0.194
     - 0
   * - ``u_label_refine``
     - 508
     - 27.5%
     - 18.4%
     - 0.175
     - 0.125
   * - ``u_result_output_port``
     - 70
     - 100%
     - 0.1%
     - 0.088
     - 0
   * - ``u_component_walk``
     - 1,610
     - 4.1%
     - 3.9%
     - 0.084
     - 0.009
   * - ``u_point_input_port``
     - 129
     - 40.2%
     - 0.2%
     - 0.065
     - 0.038
   * - SRAM wrappers (nine)
     - 2,083
     - 5.5% to 34.1%
     - 6.8% to 17.5%
     - 0.296
     - 0.384
   * - ``u_brick_loader``
     - 860
     - 0.7%
     - 11.2%
     - 0.007
     - 0.004
   * - Spare flops and others
     - 210
     - 8.3% to 100%
     - 0%
     - 0.033
     - 0.015

The per-gate figures (registers by RTL variable, unit, parent, enable net, clocked share,
enable's share of time high, changing share, clock-pin, register, gate and tree power) are in
runs/power-3-gates.csv, which is ``build/clock_activity/gates.csv`` of this run, written by
``scripts/clock_activity.py``.

Cause
-----

Two things keep the registers' clock running. First, synthesis put none of the 1,792 ``clk``
registers whose synchronous reset or clear takes priority over their enable (``$_SDFFE_`` and
``$_SDFF_`` registers in the netlist) behind a register gate. They are 1,792 of the 1,916
registers without one, such as the working configuration, the brick counters and the visited
bitmap, and they are clocked with their root or phase gate in every cycle. Second,
SRAM read data and list registers are loaded far more often than their values change: the
label copies' read data is loaded in 57% of the cycles and changes in 2.2% of those loads,
because the refinement reads the same label word again for neighbors in one word. The
enables of the multipliers and squarers are already tight: the loop's operands change only
on an issue and are used in the next cycle.

The tree above the register gates (2.53 mW, two thirds of the clock network) runs whenever
its root or phase gate is open and cannot be cut by register enables. Its share below the
root gate alone is 1.30 mW, clocked in 98.4% of the cycles.

Groups with the most idle clock power
-------------------------------------

The 20 groups below take 0.669 mW of clock power in cycles in which their value does not
change (0.918 mW in all), and enables that stop them in those cycles would save at most
0.662 mW: 0.472 mW of register clock-pin power (the check's sequential group) and 0.197 mW of
gate and tree power (``clock_power_mw``), less 0.007 mW for new gates. Over all 456 groups the
idle clock power is 0.993 mW and the saving at most 0.892 mW. The enable is named from the RTL
of ``build/r13/src/rtl``, and a register with a synchronous reset keeps the reset in its enable.

.. list-table::
   :header-rows: 1

   * - #
     - Registers (unit)
     - Clocked
     - Changing
     - Idle
     - Clock, mW
     - Saving, mW
     - Enable that would stop them
   * - 1
     - ``slot_data``, ``slot_last`` of one input slot, 61 (``u_point_input_port``)
     - 73.1%
     - 0.06%
     - 98.8%
     - 0.070
     - 0.069
     - ``accept`` in place of the offered-beat term. The RTL loads any offered beat so that the late ``s_axis_tvalid`` passes only one gate, and this enable costs that slack
   * - 2
     - ``u_visited.rows``, 1,024 (``u_component_walk``)
     - 5.5%
     - 0.05%
     - 68.2%
     - 0.099
     - 0.067
     - per row of ``visited_map``: ``clear || mark_valid && mark_index[9:5] == row``. With one gate per row the idle share is at least 98.3% and the saving about 0.095 mW
   * - 3
     - ``skid_data``, 32 (``u_result_output_port``)
     - 100%
     - 0%
     - 100%
     - 0.066
     - 0.065
     - ``load_skid``, already its RTL enable, which synthesis left ungated
   * - 4
     - ``m_axis_tdata``, 32 (``u_result_output_port``)
     - 100%
     - 0.19%
     - 98.3%
     - 0.066
     - 0.064
     - ``load_from_skid || load_from_walk``
   * - 5
     - ``brick_cycles``, 32 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.059
     - 0.059
     - ``brick_complete``
   * - 6
     - ``view``, 30 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.056
     - 0.055
     - ``brick_start``
   * - 7
     - ``list_key``, 180 (``u_neighbor_search``, ``neighbor_list``)
     - 37.1%
     - 13.8%
     - 32.9%
     - 0.120
     - 0.039
     - per entry j: ``sort_valid && (sort_last || less[j][0])`` with ``start``. Per entry the idle share is at most 88.9%
   * - 8
     - ``u_brick_counter.high``, 16 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.030
     - 0.029
     - ``restart || increment && low_full`` of ``split_counter``
   * - 9
     - ``u_cycle_counter.high``, 16 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.030
     - 0.029
     - ``restart || increment && low_full`` of ``split_counter``
   * - 10
     - ``u_brick_counter.low``, 16 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.030
     - 0.029
     - ``restart || increment`` (``brick_complete``)
   * - 11
     - ``rdata``, 120 (``u_normals``)
     - 17.4%
     - 8.07%
     - 78.5%
     - 0.032
     - 0.025
     - ``nm_ce`` of ``label_refine`` only when ``point[1:0] == 0``, since the four points of a word read it in turn and the read data holds
   * - 12
     - ``rdata``, 24 (``u_labels1``)
     - 57.3%
     - 2.25%
     - 89.6%
     - 0.022
     - 0.020
     - ``labels_ce[1]`` of ``label_refine`` only when the copy's word address differs from its last read (a new address register, cleared by ``write_now`` and by the walk's reads)
   * - 13
     - ``rdata``, 24 (``u_labels3``)
     - 57.2%
     - 2.32%
     - 89.2%
     - 0.021
     - 0.019
     - as 12, ``labels_ce[3]``
   * - 14
     - ``rdata``, 24 (``u_labels0``)
     - 57.3%
     - 2.17%
     - 90.0%
     - 0.021
     - 0.019
     - as 12, ``labels_ce[0]``
   * - 15
     - ``rdata``, 24 (``u_labels2``)
     - 57.3%
     - 2.27%
     - 89.5%
     - 0.021
     - 0.019
     - as 12, ``labels_ce[2]``
   * - 16
     - ``weight``, 8 (``u_engine_control``)
     - 98.4%
     - 0%
     - 100%
     - 0.015
     - 0.014
     - ``brick_start``
   * - 17
     - ``rdata``, 192 (``u_neighbors1``)
     - 9.6%
     - 17.1%
     - 46.3%
     - 0.029
     - 0.013
     - ``nb1_ce`` of ``label_refine`` only when ``next_point[0] == 0``, since two points share a list word
   * - 18
     - ``list_offset``, 99, and two spare flops (``u_neighbor_search``, ``neighbor_list``)
     - 29.7%
     - 25.7%
     - 22.1%
     - 0.048
     - 0.011
     - per entry j: ``sort_valid && !sort_last && less[j][0]``
   * - 19
     - ``rdata``, 151 (``u_neighbors0``)
     - 9.6%
     - 17.9%
     - 46.2%
     - 0.023
     - 0.010
     - as 17, ``nb0_ce``
   * - 20
     - ``low_q``, ``middle_q``, ``high_q`` of the loop's three multipliers, 145 (``u_normal_pipeline``)
     - 26.0%
     - 33.3%
     - 12.5%
     - 0.061
     - 0.008
     - none cheaper than ``op_valid``: the idle cycles repeat equal products, which only a compare of the operands would find

Groups 1 to 10 and 16 account for 0.518 mW and need no change of function, only enables that
synthesis maps to gates. Groups 11 to 15, 17 and 19 (0.126 mW) change when the memories are read and
would also cut SRAM reads, which this run cannot value, since the fakeram views give each
macro the same internal power (2.82 mW) whatever its reads.

Operand toggles while the result is unused
------------------------------------------

For each operand below, the enable of the register that takes the operand's result is named
from the RTL. A toggle of an operand bit is unused when that enable stays low in every cycle
while the bit keeps its new value. Cycles with a change and the enable low is the simpler
count of cycles in which the operand changes while its consumer does not load. The cone is
every combinational cell reached from the operand registers up to the next registers, gates
and macros, and its power is that of the check's per-instance report. Cones overlap (the
covariance sums also feed their own adders, and the point-store word also feeds the probe
sequencer and the walk), and the power on unused toggles is the cone power times the unused
share of the operand's bit toggles, which assumes that the cone's power follows its operands'
toggles.

.. list-table::
   :header-rows: 1

   * - Operand registers
     - Used by
     - Bits
     - Used cycles
     - Cycles with a change
     - With the enable low
     - Unused bit toggles
     - Cone cells
     - Cone, mW
     - Unused, mW
   * - Covariance beat offset (``list_offset`` of the list writer)
     - ``beat_take``
     - 9
     - 20.8%
     - 21.8%
     - 1.79%
     - 2.9%
     - 689
     - 0.026
     - 0.001
   * - Covariance sums (``count``, ``first_sum``, ``square_sum``, ``cross_sum``)
     - ``sums_valid``
     - 70
     - 1.7%
     - 20.8%
     - 19.10%
     - 74.9%
     - 1,000
     - 0.049
     - 0.036
   * - Loop squarer operands (``square_operand``)
     - ``op_valid``
     - 54
     - 26.1%
     - 26.0%
     - 0%
     - 0%
     - 1,043
     - 0.112
     - 0
   * - Loop multiplier operands (``cross_operand_a``, ``_b``)
     - ``op_valid``
     - 108
     - 26.1%
     - 26.0%
     - 0%
     - 0%
     - 2,333
     - 0.246
     - 0
   * - Loop partial products (second stage)
     - ``mh_valid``
     - 381
     - 26.1%
     - 26.0%
     - 0%
     - 0%
     - 830
     - 0.062
     - 0
   * - Reciprocal square root: squarer operands
     - ``valid[2]``
     - 54
     - 1.7%
     - 1.7%
     - 0%
     - 0%
     - 1,045
     - 0.007
     - 0
   * - Reciprocal square root: refinement operands
     - ``valid[6]``
     - 32
     - 1.7%
     - 1.7%
     - 0%
     - 0%
     - 542
     - 0.005
     - 0
   * - Reciprocal square root: Newton step operands
     - ``valid[8]``
     - 34
     - 1.7%
     - 1.7%
     - 0%
     - 0%
     - 480
     - 0.004
     - 0
   * - Reciprocal square root: scaling operands
     - ``valid[10]``
     - 72
     - 1.7%
     - 1.7%
     - 0%
     - 0%
     - 2,072
     - 0.017
     - 0
   * - Orientation projection (``normal``, ``view_offset``)
     - ``valid[1]``
     - 63
     - 1.7%
     - 1.7%
     - 0%
     - 0%
     - 942
     - 0.004
     - 0
   * - Distance lanes: point-store word (``u_point_store.rdata``)
     - ``lane_valid && lane_active[0]``
     - 128
     - 31.5%
     - 20.2%
     - 1.27%
     - 5.0%
     - 589
     - 0.032
     - 0.002
   * - Distance lanes: query cell, index and coordinates
     - ``lane_valid && lane_active[0]``
     - 76
     - 31.5%
     - 31.5%
     - 0%
     - 0%
     - 487
     - 0.023
     - 0
   * - Label vote: label words of the four copies
     - ``delay_valid[2]``
     - 128
     - 52.1%
     - 9.4%
     - 0.87%
     - 9.0%
     - 191
     - 0.008
     - 0.001
   * - Label vote: lane selects (``delay``)
     - ``delay_valid[2]``
     - 16
     - 52.1%
     - 52.1%
     - 0%
     - 0%
     - 152
     - 0.018
     - 0
   * - Plane scores: vote counts (``counts``)
     - ``count_valid``
     - 24
     - 17.4%
     - 52.1%
     - 34.75%
     - 48.0%
     - 491
     - 0.006
     - 0.003
   * - Plane scores: normal word and tag
     - ``count_valid``
     - 134
     - 17.4%
     - 21.1%
     - 3.73%
     - 0%
     - 351
     - 0.024
     - 0

The operands of the multipliers and squarers, of the lanes' query and of the vote's selects
already hold still between uses, as Variable Word Width Computation for Low Power (Section III,
ALU) describes: every toggle is used. What toggles unused is 0.042 mW of cone power in all,
0.036 mW of it in the covariance sums, which change with every beat while the moment products
(``count * square_sum`` and the others) are taken once per list. Holding the products' inputs
still outside ``sums_valid`` is the only operand change here worth its cells. The lanes'
unused toggles are point-store reads for the probe sequencer and the walk, and the vote's are
the walk's label reads. Note that the activity has no glitches, so the multipliers' cone power
is a lower figure, but their toggles are all used.

SRAM clock tap (P5)
-------------------

The SRAM clocks were measured on the same layout and the same run's parasitics by ``make
measure-sram-clock`` (runs/sram-clock-1.rst, which gives both corners and every slack). Each
SRAM clock pin hangs on the root gate's output through three to five repeaters of its own.
The table gives FF, where the lead binds. Slacks at SRAM pins are estimates, since the SRAM
views are typical only.

.. list-table::
   :header-rows: 1

   * - SRAM
     - SRAM clock at FF (ps)
     - Earliest input register (ps)
     - Lead now (ps)
     - Lead, ungated tap (ps)
   * - ``u_point_store``
     - 128.5
     - 143.3
     - +14.8
     - +82.1 (+69.4 with a gated tap at the west edge)
   * - ``u_hash_grid``
     - 117.7
     - 140.5
     - +22.8
     - +58.1 (+45.4 gated, west edge)
   * - ``u_neighbors0``
     - 106.4
     - 139.7
     - +33.3
     - +45.9
   * - ``u_neighbors1``
     - 118.0
     - 140.8
     - +22.8
     - +35.5
   * - ``u_normals``
     - 120.9
     - 146.2
     - +25.4
     - +38.0
   * - ``u_labels0``
     - 133.3
     - 142.9
     - +9.5
     - +22.2
   * - ``u_labels1``
     - 119.1
     - 141.7
     - +22.6
     - +35.2
   * - ``u_labels2``
     - 134.6
     - 147.2
     - +12.6
     - +25.3
   * - ``u_labels3``
     - 121.5
     - 141.8
     - +20.3
     - +33.0

A tap ahead of the root gate with a gate of its own gives nothing, because the new gate has
the root gate's delay and the repeaters still start at the centre. A gated tap at the clock's
first buffer by the west edge skips the trunk, so it helps only the point store and the hash
grid. An ungated tap ahead of the root gate gives every SRAM the root gate's delay, 12.7 ps at
FF and 26.3 ps at SS, but keeps the SRAM clocks and their repeaters running while the engine
idles, and that idle power was not estimated. No tap brings the two late label SRAMs near the
60 ps aim: most of their delay is in the repeater chains (58 to 86 ps at FF), so P5 needs the
SRAMs' clock taps placed nearer to them, or fewer repeaters, in the next layout.

An earlier SRAM clock adds setup to the SRAM output paths (629 to 664 ps at SS now) rather
than taking it. What it takes is input setup at SS (462 ps least now, 383 ps with the ungated
tap) and output hold (134 ps least at FF now, 84 ps with the ungated tap; 97 and 22 ps at SS,
both at the point store). None of these reaches a limit.

What the run did not cover
--------------------------

* ``pclk`` and its registers, and any workload but the bench's (the four bricks of its
  workload case, then the idle window). Sparse frames and the idle ratio were not measured here.
* The idle shares come from a run on the RTL, not on the routed netlist. The equality of the
  two rests on sign-off run 6, not on this run. A group that holds only part of an RTL variable
  is counted as changing whenever any bit of the variable changes, which lowers its idle share.
* The savings are estimates: each assumes an enable that is high in exactly the cycles in
  which its group changes, a clock power that scales with the clocked cycles, and the fitted
  clock-pin energy. The power of the enable logic, timing of the new enables (group 1 sits on
  the input path), the tree that the flow would build for the new gates and the hold buffers
  it needs were not estimated.
* The clock-pin power is a fit, not a report of the power check, and leaves 1.3% to 2.7% of
  the registers' internal power unexplained.
* Glitch power is not in the activity, so the operand cones' power is low by that part.
* No figure here rests on the SRAM views, but their read power could not be valued: the
  fakeram views are typical only and give a constant internal power, so the reads that groups
  11 to 15, 17 and 19 would save are not counted.
* The hand-off and the remaining sign-off checks were not run. The SRAM clock tap is an
  estimate from the tree's delays (runs/sram-clock-1.rst), not a layout.
