Lockstep of releases 1.4 and 1.5, run 1
=======================================

Release 1.5 keeps release 1.4's function and adds clock gates and register enables for power.
Each new or narrowed enable must change no value, so release 1.5 is run beside release 1.4 over
the locked bench's twelve runs, and every register of release 1.4 is compared with the register
of the same hierarchical name in release 1.5 in every cycle. A register that a new enable stops
must hold release 1.4's value.

How the run is built
--------------------

The locked bench instantiates ``wadmal_pse`` from release 1.5's RTL as ``dut``.
``scripts/lockstep.py prepare`` writes into the build folder:

- a copy of release 1.4's RTL with every module renamed with the suffix ``_r14``. Verilator
  reads the copy alone and must find every module of the hierarchy under its new name;
- the register list ``registers.tsv``. Verilator's elaborated tree of release 1.4
  (``--json-only``) gives every variable that a clocked process assigns with ``<=``. Its clock
  is traced through the ``clock_gate`` instances to ``clk`` or ``pclk``, and a register on any
  other clock stops the step. The nine macro models are part of the hierarchy, so their
  memory arrays and read ports are compared as well;
- the checker ``lockstep_check.sv``, which is bound into ``wadmal_pse``. It instantiates
  ``wadmal_pse_r14`` on the same ports, both clocks included, and on every rising edge of a
  register's clock compares the register (every element of an array) with ``!==``, in four
  states, against ``wadmal_pse.<same name>``. It compares the eight outputs on both clocks.
  Values are taken with ``$sampled``, so a gated clock's extra delta cycles cannot race the
  comparison. At the start it also checks that the simulator gives both releases the listed
  number of register bits.

A register of release 1.4 that release 1.5 lacks, or holds in another width or array shape,
stops the step before any simulation. A register that release 1.5 no longer assigns in a
clocked process is noted and still compared. Each run passes when the bench ends in ``BENCH
PASS`` and the checker prints ``LOCKSTEP PASS`` after comparing the listed number of registers.
Mismatches are counted per register, and the first twenty are printed with their edge and
time. The runs and their plusargs come from design.json, with ``+period_ns`` added last as
the sign-off does. The simulator runs in four states with four threads (tools/lockstep.mk).

.. code-block:: none

   make lockstep                     # all twelve runs, logs in build/lockstep/logs/
   make lockstep-run RUN=resets      # one run, named as in make r14-bench
   make lockstep-fault               # the checker seen failing (below)

Release 1.4's sources default to ``build/r14/src/rtl`` from ``make r14-src``, and release 1.5's
to ``rtl/``. Both can be given as ``R14_RTL_DIR`` and ``R15_RTL_DIR``, and ``make
lockstep-export REF=commit TO=folder`` writes the ``rtl/`` of any commit into a folder. At
the commits of this run ``make r14-src`` does not build, because ``rtl/`` already holds release
1.4 and its patches no longer apply, so every run below took release 1.4 from commit 9e9410b:

.. code-block:: none

   make lockstep-export REF=9e9410b TO=build/lockstep/export/r14
   make lockstep-export REF=cba6d8c TO=build/lockstep/export/r15
   make lockstep R14_RTL_DIR=build/lockstep/export/r14/rtl R15_RTL_DIR=build/lockstep/export/r15/rtl

The run on release 1.5 was made at commit bf2f686, the others at e189548, whose checker and
register list are the same (bf2f686 only adds the list of release 1.5's gates to the step's
output and to ``registers.tsv``). All ran on four threads.

What is compared
----------------

Release 1.4 has 535 registers with 275,631 bits. Of these, 517 with 12,463 bits are in its
RTL and 18 are the memory arrays and read ports of the nine macro models. Each rising edge of
``clk`` takes 3,146 comparisons (3,138 registers and array elements, and the outputs), each
rising edge of ``pclk`` 35.

==============================================  =========  ===========
Clock, gates above the register                 Registers  Bits
==============================================  =========  ===========
``clk``, free-running                           42         334
``clk``, ``u_root_gate``                        78         2,303
``clk``, ``u_root_gate``, macro models          18         263,168
``clk``, ``u_root_gate``, ``u_loader_gate``     38         860
``clk``, ``u_root_gate``, ``u_search_gate``     96         2,795
``clk``, ``u_root_gate``, ``u_normal_gate``     157        3,894
``clk``, ``u_root_gate``, ``u_refine_gate``     40         508
``clk``, ``u_root_gate``, ``u_walk_gate``       39         1,610
``pclk``                                        27         159
==============================================  =========  ===========

The checker seen failing
------------------------

``make lockstep-fault`` plants ``tests/faults/loader_gate_without_reset.patch`` in a copy of
release 1.4, takes that copy as release 1.5 and runs ``resets``. The patch drops ``~rst_n`` from
``loader_enable``, so an ``rst_n`` asserted while the loader's gate is shut resets the loader
one edge late. The target passes only if the bench passes and the lockstep run fails on
``u_brick_loader.state``:

.. code-block:: none

   make lockstep-fault R14_RTL_DIR=build/lockstep/export/r14/rtl
   LOCKSTEP MISMATCH u_brick_loader.state at clk edge 27441 (25739.189 ns): release 1.4 0, release 1.5 2
   LOCKSTEP FAIL: 1 mismatches in 1 registers and outputs
   lockstep resets: FAIL (lockstep did not pass), 4.0 s wall
   lockstep-fault: PASS, the bench passed and the lockstep run failed on u_brick_loader.state

The bench asserted ``rst_n`` at 25,737.5 ns, while the brick's results were leaving. All twelve
runs of the same copy (``make lockstep ... R15_RTL_DIR=build/lockstep-fault/src/rtl``) end in
``BENCH PASS``, and only ``resets`` fails the comparison, because no other run asserts
``rst_n`` while the loader's gate is shut.

A fault in one of release 1.5's own enables was planted the same way.
``tests/faults/config_gate_without_reset.patch`` drops ``~rst_n`` from the enable of the new
gate ``u_config_gate``, so ``passes``, ``weight``, ``point_order`` and ``view`` keep their
values through ``rst_n`` (unknown after power-on) until the next first beat loads them:

.. code-block:: none

   make lockstep-fault R14_RTL_DIR=build/lockstep/export/r14/rtl R15_RTL_DIR=build/lockstep/export/r15/rtl \
     LOCKSTEP_FAULT=tests/faults/config_gate_without_reset.patch \
     LOCKSTEP_FAULT_BASE=build/lockstep/export/r15/rtl LOCKSTEP_FAULT_REGISTER=u_engine_control.passes \
     LOCKSTEP_FAULT_DIR=build/lockstep-fault15
   LOCKSTEP MISMATCH u_engine_control.passes at clk edge 3 (2.345 ns): release 1.4 a, release 1.5 x
   LOCKSTEP FAIL: 2324 mismatches in 4 registers and outputs
   lockstep-fault: PASS, the bench passed and the lockstep run failed on u_engine_control.passes

Over all twelve runs of that copy the bench passes in each and the comparison fails in each.

Results on release 1.5
----------------------

Release 1.5's RTL was taken from commit cba6d8c, the head of the RTL branch at the time. Its two
commits after 9e9410b gate the engine control's sequencer, working configuration,
``brick_cycles`` and each counter half, each SRAM wrapper with its macro, and the result port's
``m_axis_tdata`` and ``skid_data``. Every register of release 1.4 was found in release 1.5 with
the same shape, release 1.5 has no register that release 1.4 lacks, and 100 of the 535 are
clocked through a new gate:

=============================================================  =========  ========
Gate of release 1.5                                            Registers  Bits
=============================================================  =========  ========
``u_engine_control.u_sequence_gate``                           13         15
``u_engine_control.u_config_gate``                             4          43
``u_engine_control.u_brick_cycles_gate``                       1          32
``u_low_gate``, ``u_high_gate`` of both counters               6          66
``u_gate`` of the nine SRAM wrappers, with the macro models    72         265,315
``u_result_output_port.u_data_gate``, ``u_skid_gate``          4          66
=============================================================  =========  ========

All gates but the result port's stand below ``u_root_gate``. All twelve runs passed:

==================  ==========  ==========  ==============  ===========
Run                 clk edges   pclk edges  Comparisons     Wall time
==================  ==========  ==========  ==============  ===========
workload            235,861     22,124      742,793,046     15.3 s
table               429,092     40,249      1,351,332,147   32.4 s
surface             300,550     28,192      946,517,020     19.1 s
config              263,426     24,710      829,603,046     15.1 s
errors              281,685     26,422      887,105,780     20.2 s
apb                 8,631       810         27,181,476      0.9 s
resets              30,877      2,897       97,240,437      4.2 s
sweep               145,226     13,623      457,357,801     9.2 s
order+order_resets  175,067     16,422      551,335,552     12.1 s
hold+hold_resets    325,960     30,630      1,026,542,210   19.9 s
one_beat_brick      30,436      2,855       95,851,581      3.3 s
dropped_bricks      279,866     26,252      881,377,256     18.7 s
Total               2,506,677   235,186     7,894,237,352   170.4 s
==================  ==========  ==========  ==============  ===========

The wall time of a run includes building the simulation when ``build/lockstep/cache`` does
not yet hold it. ``make lockstep`` took 3 minutes 13 seconds in all, with the preparation, on a
machine shared with other jobs. Release 1.4 against itself gave the same counts in every run,
all passing, in 3 minutes 20 seconds (``LOCKSTEP_DIR=build/lockstep-self`` and
``R15_RTL_DIR`` set to release 1.4).

What was not checked
--------------------

The latches of the clock gates are not registers and are not compared. A gate is judged by the
registers below it. A register that only release 1.5 has would not be compared, and release
1.5 at cba6d8c has none. The run is zero-delay RTL, so it says nothing of the timing of the new
enables. An enable computed a cycle ahead for timing (Design review of the Wadmal-PSE plan,
finding W2) is judged here by its function alone. ``+verilator+rand+reset+2`` of the ``sweep``
run has no effect in the four-state simulator, where every register starts unknown in both
releases. The checker compares from time 0, before the first reset, in every run.
