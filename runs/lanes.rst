LANES trial synthesis
=====================

The number of distance lanes in ``neighbor_search`` is the design's main area parameter.
This trial synthesized the whole top at ``LANES`` = 2, 4 and 8 and counted the cells of
each unit, so that the value can be chosen by the plan's rule: the cell count nearest
50,000 among the values that keep the brick interval within about 69,000 cycles and the
normal latency within 64 cycles.

What was run
------------

``make synth-lanes`` on the RTL of commit 6933795, exported from the repository, so that
uncommitted edits in the working tree did not enter. Each run synthesized for
``constraints/func.sdc`` at SS (0.63 V, 100 C) with LVT cells, registers kept by name and
inferred clock gates, as ``make synth`` does, but with every unit kept as a module so that
its cells can be counted. Each run took about 10 s on 8 threads.

The counts include buffers, inverters, clock gates and the nine SRAM macros, which are
counted in their wrappers. Keeping the units apart costs some cells: the flat synthesis
of the same commit at ``LANES`` = 4 has 51,827 cells against 53,119 here.

Cells by unit
-------------

=================================================  ========  ========  ========
Unit instance                                       LANES=2   LANES=4   LANES=8
=================================================  ========  ========  ========
``u_point_input_port``                                  244       244       247
``u_result_output_port``                                270       230       231
``u_apb_regs``                                          537       536       548
``u_config_sync``, ``u_status_sync``                    306       304       304
``u_engine_control``                                    661       651       661
``u_brick_loader``                                    3,001     2,995     3,058
``u_neighbor_search``                                10,904    11,781    17,530
``u_normal_pipeline``                                20,344    20,156    20,490
``u_label_refine``                                    2,781     2,793     2,832
``u_component_walk``                                  8,475     8,629     8,653
SRAM wrappers with their macros (nine)                4,525     4,525     4,525
Top level (reset synchronizers, unit clock gates)       277       275       275
**Total**                                            52,325    53,119    59,354
Registers                                            12,195    12,156    13,005
Worst slack by the synthesis estimate (ps)              -62       -54       -46
=================================================  ========  ========  ========

Only the search changes much with the lanes: each lane costs about 440 cells
from two to four, and eight lanes add a second sorted list, about 5,700 cells more. The
other units move by less than 2%, or by a few dozen cells in the small ones, which is
the spread of synthesis itself.

Interval and latency
--------------------

When the trial was first recorded, no run record or commit message gave the interval of a
whole brick. The workload run of the top-level testbench has since measured it at two and
four lanes (commit dd4b0db, which also set the default to two lanes). Eight lanes have not
been run, so their interval stays open.

==========  ===========  =========================  ===================
LANES       Cells        Brick interval (cycles)    Normal latency
==========  ===========  =========================  ===================
2           52,325       58,199                     at most 62
4           53,119       55,039                     at most 62
8           59,354       open                       at most 62
==========  ===========  =========================  ===================

The latency of at most 62 cycles is the normal pipeline's as built (commit 807e184). It
does not depend on ``LANES``, because the pipeline accepts a point's last neighbor only
when a squaring-loop slot is reserved and stalls the search otherwise.

Choice
------

All three values keep the latency within 64 cycles, and both measured intervals lie well
within 69,000 cycles. Two lanes come nearest 50,000 cells (2,325 over), so the rule picks
``LANES`` = 2. Two lanes give 18.8 Mpoints/s on the workload against the 15 Mpoints/s that
the specification asks. Eight lanes would lose on cells whatever their interval.

The two values differ by only 794 cells, so the choice rests on a margin within the spread
of synthesis settings. A repeat of the trial on commit 08f9fd1 kept the order:

==========  ===========  ===========
LANES       6933795      08f9fd1
==========  ===========  ===========
2           52,325       52,094
4           53,119       53,378
8           59,354       58,581
==========  ===========  ===========

Not checked
-----------

The interval at eight lanes was not measured. The trial counts were not placed, so the
cells that layout adds (buffers, hold buffers at the SRAM inputs, scan flops) are not in
them.
