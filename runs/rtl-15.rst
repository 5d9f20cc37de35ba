Release 1.5 RTL: clock gates below the root gate
=================================================

Release 1.5 keeps release 1.4's function and ID (0x5053_0104). Its RTL changes only where
the clock runs. In release 1.4 the root gate's output ``clk_root`` drives 183 registers, the
nine SRAM clock pins and 317 gates, and power run 3 (power-3.rst) found 1.30 mW of tree
power below it with the root gate open in 98.4% of the cycles. In release 1.5 every load of
``clk_root`` is a clock gate, so that the layout can put the root gate and the gates of the
next level in one cluster at the clock root. The result port's data registers, which sit on
the free-running clock, take local gates of their own.

Every new gate is an instance of ``clock_gate`` with its test enable on ``scan_en``. Each
enable that holds a register with a synchronous reset includes the synchronized ``rst_n``
(never ``presetn``), so that the gate is open while the reset is asserted. No enable is
registered, so the first edge after the reset sees the same enable as any other edge, and
``m_axis_tready`` acts on the result port's gates in its own cycle.

The synthesis and the bench runs below were made on a work tree whose ``rtl/`` equals commit
cba6d8c, with the make files of 02e5f82. No later commit changes ``rtl/``, ``tb/`` or the
synthesis script. The enable slacks, the root loads and the gating trial come from the same
netlist at the commits that added their targets (a080304, f7b22ab, 2ef7f44), and the proofs
were run at 72b117c. Release 1.4's figures come from a copy of 9e9410b, built in a folder of
its own with the same commands.

The gates
---------

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers behind it
     - Power run 3 (clock, idle, saving)
     - Proof
   * - ``u_<memory>.u_gate`` in each of the nine SRAM wrappers
     - ``~rst_n | ce | request_ce | request_we | macro_read``
     - ``request_ce``, ``request_we``, ``macro_read``, the register gates of ``request_addr``,
       ``request_wdata`` and ``rdata``, and the macro's ``clk``
     - 27 registers and nine SRAM clocks on ``clk_root``, 312 register gates below it (no
       group of its own; part of the 1.30 mW of tree below the root gate)
     - registers: re-expression; macro clock: see below
   * - ``u_engine_control.u_sequence_gate``
     - any edge that changes the sequencer: reset, a pulse to clear, ``clear_busy ^ clear_seen``
       or an event of the current phase
     - ``phase``, ``busy``, the start and finish flags, ``clear_wait``, ``clear_seen``,
       ``status_event`` (15)
     - part of the root gate's registers (clocked 98.4%, changing 1.3% for the unit)
     - re-expression
   * - ``u_engine_control.u_config_gate``
     - ``~rst_n | brick_start``
     - ``view``, ``weight``, ``passes``, ``point_order`` (43)
     - groups 6 and 16: 0.056 and 0.015 mW, idle 100%, saving 0.055 and 0.014 mW
     - re-expression
   * - ``u_engine_control.u_brick_cycles_gate``
     - ``~rst_n | brick_complete``
     - ``brick_cycles`` (32)
     - group 5: 0.059 mW, idle 100%, saving 0.059 mW
     - re-expression
   * - ``u_engine_control.u_brick_counter.u_low_gate``
     - ``~rst_n | restart | increment`` (``brick_complete``)
     - ``low``, ``low_full`` (17)
     - group 10: 0.030 mW, idle 100%, saving 0.029 mW
     - re-expression
   * - ``u_engine_control.u_brick_counter.u_high_gate``
     - ``~rst_n | restart | (increment & low_full)``
     - ``high`` (16)
     - group 8: 0.030 mW, idle 100%, saving 0.029 mW
     - re-expression
   * - ``u_engine_control.u_cycle_counter.u_low_gate``
     - ``~rst_n | restart | increment`` (``brick_start``, ``count_enable``)
     - ``low``, ``low_full`` (17)
     - part of the root gate's registers; changes in every cycle of a brick
     - re-expression
   * - ``u_engine_control.u_cycle_counter.u_high_gate``
     - ``~rst_n | restart | (increment & low_full)``
     - ``high`` (16)
     - group 9: 0.030 mW, idle 100%, saving 0.029 mW
     - re-expression
   * - ``u_result_output_port.u_data_gate``
     - ``~rst_n | load_from_skid | load_from_walk``
     - ``m_axis_tdata``, ``m_axis_tlast`` (33)
     - group 4: 0.066 mW, idle 98.3%, saving 0.064 mW
     - re-expression
   * - ``u_result_output_port.u_skid_gate``
     - ``load_skid``
     - ``skid_data``, ``skid_last`` (33)
     - group 3: 0.066 mW, idle 100%, saving 0.065 mW
     - re-expression

A re-expression is a register whose next value is the same function of the present state and
inputs as in release 1.4: in every cycle in which its gate is shut, release 1.4 would have
loaded the value that it already holds. This holds for each register on its own, without an
invariant of the design. ``request_we`` is in each wrapper gate's enable for that reason
alone. It adds no cycle, since it is set only with ``request_ce``, but without it the hold of
``request_we`` would rest on that invariant. The sequencer's gate opens on
``clear_busy ^ clear_seen``, which covers both the rise of ``clear_seen`` and ``clear_done``.
The counters' high halves now add 1 under ``increment && low_full`` where release 1.4 added
``low_full`` under ``increment``, which gives the same value. No change narrows an enable,
so no register relies on an invariant.

The split counters carry their gates inside ``split_counter`` (``u_low_gate``,
``u_high_gate``), where their enables are formed. The names that the locked bench and its
proofs read (``phase``, ``u_cycle_counter.low`` and ``low_full``, ``clk_root``,
``root_enable`` and the others) are unchanged. New ``scan_en`` ports were added to the SRAM
wrappers, ``engine_control``, ``split_counter`` and ``result_output_port`` only. The five
processing units keep their port lists, because the control unit bench (``tb/unit``)
stands them in with those lists.

After synthesis, ``clk_root`` drives the 21 gates and nothing else: the five phase gates,
nine wrapper gates and seven gates of the engine control. ``make r15-root-loads`` checks
this, and it fails on release 1.4's netlist:

.. code-block:: none

   root-loads: u_root_gate.u_cell drives 21 clock gates in build/synth/wadmal_pse.v
   root-loads: PASS every load is a clock gate
   (release 1.4) root-loads: u_root_gate.u_cell drives 9 SRAMs, 317 clock gates, 183 registers
   (release 1.4) root-loads: FAIL 192 loads that are not clock gates

Synthesis
---------

.. code-block:: none

   make synth SYNTH_THREADS=4

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (9e9410b)
     - Release 1.5 (cba6d8c)
   * - Cells
     - 51,174
     - 51,581
   * - Registers
     - 12,234
     - 12,234
   * - Clock gates (inferred LVT, instantiated RVT)
     - 1,556 (1,550, 6)
     - 1,574 (1,550, 24)
   * - Loads of ``clk_root``
     - 183 registers, 317 gates, 9 SRAM clocks
     - 21 gates
   * - Worst slack by ideal clocks, func / shift
     - −360.4 / +750.0 ps
     - −343.9 / +763.3 ps

Both netlists hold the same 12,234 registers by name (``registers.tsv``). The cell count
differs by 0.8%, spread over many cell types, since synthesis times the whole design anew.
The worst path of both ends in the normal pipeline's multiply loop, before the layout's
repair.

``make r15-gate-enables`` times the 24 instantiated gates' enables in the same netlist. The
least slack is +157.8 ps at ``u_labels2.u_gate`` (from ``u_label_refine.phase``), followed
by the other label and neighbor wrappers (+186.6 to +201.8 ps). The engine control's gates
have +300.5 ps or more and the result port's +317.6 ps (from ``m_axis_tready``). These are
ideal clocks. A gate in the root cluster sees its clock about 150 ps ahead of the leaf
registers, so the wrapper gates of the label memories have the least margin left for the
layout.

Proofs
------

.. code-block:: none

   make r15-equiv         synthesis netlist against rtl/                        equal, exit 0, 71 s
   make r15-equiv-r14     the same netlist against release 1.4's RTL (9e9410b)  equal, exit 0, 14 min

Both verdicts are quoted in tools/logs/equivalence.txt. The equivalence checker compares a
macro's clock pin like any other pin. A first run of the
second proof on the netlist as synthesized therefore ended NOT-EQUIVALENT (exit 1), and the
points that it listed as different were the nine SRAM clock pins. The proof against release
1.4 now runs on a copy of the netlist in which each macro takes its clock from the input of
its wrapper's gate. Every register, every gate and every other macro pin is compared as
synthesized. The removed SRAM
edges are those in which the gate is shut. The gate's enable holds ``request_ce``, so the
macro's ``ce_in`` (``request_ce & ~test_mode``) is low in each of them, and such an edge
neither writes nor starts a read. The read data it would leave behind is captured only in
the cycle marked by ``macro_read``, which follows a read edge. The first proof shows that
the netlist keeps this gating of the RTL. That an SRAM edge with ``ce_in`` low changes
nothing that is read is a property of the macro, not of the netlist, and no proof covers it.

Bench
-----

.. code-block:: none

   make r15-bench
   bench: all 12 runs passed

   signoff run signoff/wadmal_pse_r15.toml --only lock,design,bench -j 4 --out build/so_r15
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 106 s
   SIGNOFF PARTIAL wadmal_pse-r15 (not signed off): 3 passed

Each run's log, less the simulator's own closing lines, is equal to that of release 1.4's
copy, ``FIGURE brick_cycles 58199`` included. The twelve runs took 41.3 s together, and
release 1.4's copy 39.6 s right after on the same machine, which other jobs shared. ``make xcheck`` (four states, from an
unknown start) passes. ``signoff/wadmal_pse_r15.toml`` reads ``design.json`` and holds no
layout, crossing or fault entries yet.

What was left out
-----------------

Synthesis gives no register gate to an enable that reads the synchronized reset, whether
the reset ranks above the enable or inside it, because the reset synchronizer passes the raw
``rst_n`` through in test mode. ``make r15-gating-trial`` synthesizes a 32-bit register
written as ``if (!rst_n || en) q <= rst_n ? d : '0;`` with the settings of the synthesis
script:

.. code-block:: none

   gating_trial.tcl: bypass 1: 0 clock gates for the 32 bits of q
   gating_trial.tcl: bypass 0: 5 clock gates for the 32 bits of q

The synthesis note behind these lines is in tools/logs/gating_trial.txt. The same rewrite
of the visited rows gave the same netlist as without it, so it was
dropped. Such registers can only be gated by an instance of ``clock_gate``, which needs
``scan_en`` at the module.

.. list-table::
   :header-rows: 1

   * - Group
     - Power run 3 (clock, idle, saving)
     - Why it is left
   * - 1, ``slot_data`` of the input port
     - 0.070 mW, 98.8%, 0.069 mW
     - ``accept`` in place of the offered-beat term would leave the slot unloaded on a beat
       that is offered and not taken, so the register would differ from release 1.4's. It
       also costs slack on the late ``s_axis_tvalid`` path
   * - 2, ``u_visited.rows``
     - 0.099 mW, 68.2%, 0.067 mW
     - the reset and clear are in the enable, so only an instantiated gate could serve.
       ``tb/formal/prove_fetch_age.py`` builds the walk from its four files alone, and the
       control unit bench fixes ``component_walk``'s ports, so no gate or ``scan_en`` can go in
   * - 7 and 18, ``list_key`` and ``list_offset``
     - 0.120 and 0.048 mW, 32.9% and 22.1%, 0.039 and 0.011 mW
     - ``list_key`` has ``start`` and the reset in its enable, and ``neighbor_search``'s ports
       are fixed as for the walk. Both per-entry enables hold only while the list and the batch
       stay sorted, so they would need a proof of that invariant. Group 18 alone (0.011 mW at
       most) did not justify one, and none was attempted
   * - 11 to 15, 17 and 19, SRAM read data
     - 0.021 to 0.032 mW each, at most 0.126 mW saved in all
     - the narrowed enable is the read request, so ``request_ce``, ``macro_read`` and the
       SRAM pins would differ from release 1.4's in the skipped cycles
   * - 20, the loop's multiplier outputs
     - 0.061 mW, 12.5%, 0.008 mW
     - no enable cheaper than ``op_valid``, as power run 3 says

What was not run
----------------

* No layout, power or clock-activity measurement of release 1.5. The savings above are power
  run 3's upper estimates on release 1.3's layout, not measured on this RTL.
* No lockstep run of releases 1.4 and 1.5, coverage, mutants, gate-level simulation or
  planted faults of the new enables.
* ``make unit-control`` does not build on this branch, for release 1.4 as for release 1.5:
  the control bench's stand-in ``brick_loader`` has no ``point_order`` port, which release
  1.4's top connects. Its lint of the whole design passes.
* The HELD proofs (``make prove-held-terms``) read the release copies in ``build/r13`` and
  ``build/r14``. ``make r14-src`` stops on this branch, because release 1.3's patches no
  longer apply to ``rtl/`` and ``tb/``, which already hold them, so these proofs were not run
  on release 1.5's RTL.
* The enables were timed by ideal clocks in the synthesis netlist only. Their slack in the
  root cluster, 150 ps earlier, is for the layout to show.
