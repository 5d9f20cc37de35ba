Power run 4: clock activity of release 1.5 at the workload
==========================================================

This run measures release 1.5's clock network as power run 3 measured release 1.3's
(runs/power-3.rst), on the layout and power check of sign-off run 10 (runs/signoff-10.rst,
commit 19b0fa2). ``make measure-clock-activity`` read that run's routed netlist, activity file and
per-instance power, and ran the bench's workload once more on rtl/ with the probe around it
(``BENCH PASS``). It ran from the working tree at commit b8eb378, whose script differs from
19b0fa2's only in a constant probe for groups made of spare flops alone, which release 1.5's
layout has and release 1.3's had not.

.. code-block:: none

   make measure-clock-activity CLOCK_ACTIVITY_RUN=<run 10's folder> CLOCK_ACTIVITY_FILES=rtl/files.f \
     CLOCK_ACTIVITY_BENCH='tb/pse_apb_master.sv tb/pse_port_monitor.sv tb/wadmal_pse_tb.sv'

(``make measure-clock-activity-r15`` does the same on the folder of ``make signoff``.) The
power check gave 40.331 mW at TT, 33.784 mW of it in the macros, so the standard cells take
6.547 mW (limit 7.0) with ``clock_power_mw`` 2.946 mW (limit 3.2). Release 1.3 gave 7.681 and
3.910 mW.

Where the clock power goes
--------------------------

The parts are those of power run 3: the free-running branch, the nets that the root gate
drives directly, the trunks below the next level of gates (phase gates in release 1.3, the 21
gates of the cluster in release 1.5), and what lies below the register gates. Tree cells
belong to the nearest gate above them.

.. list-table::
   :header-rows: 1

   * - Part of the ``clk`` network
     - Release 1.3: tree cells, tree mW, gates mW
     - Release 1.5: tree cells, tree mW, gates mW
   * - Free-running branch
     - 23, 0.230, 0
     - 21, 0.201, 0
   * - Below the root gate, above the next gates
     - 129, 1.303, 0.025
     - 5, 0.037, 0.014
   * - Below the next gates, above the register gates
     - 280, 0.994, 0.393
     - 376, 1.464, 0.050
   * - Below the register gates
     - 2, 0, 0.882
     - 10, 0, 1.097
   * - Total
     - 434, 2.528, 1.299
     - 412, 1.703, 1.162

The tree above the register gates fell from 2.528 to 1.703 mW. Below the root gate it now
takes 1.501 mW (0.037 mW on the root gate's own nets in the cluster, and 1.464 mW in the
trunks below the 21 gates), against 1.303 mW on the root gate's nets alone in release 1.3,
where a further 0.994 mW ran below the phase gates. The registers' clock pins take 1.508 mW
(1.714 mW in release 1.3), since the engine control's 157 registers and the wrappers' request
flags are now clocked only when they load. The register gates take more (1.097 against
0.882 mW) because 312 of them, once below the root gate, now count below the wrapper gates.

Gates at the root
-----------------

The root gate is open in 98.4% of the cycles. Each gate of the cluster, its open share of all
``clk`` cycles, and the tree below it:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Tree cells
     - Tree, mW
   * - ``u_normal_gate``
     - 37.2%
     - 65
     - 0.473
   * - ``u_search_gate``
     - 37.1%
     - 53
     - 0.370
   * - ``u_refine_gate``
     - 54.5%
     - 11
     - 0.105
   * - ``u_walk_gate``
     - 5.5%
     - 103
     - 0.046
   * - ``u_loader_gate``
     - 1.8%
     - 25
     - 0.006
   * - nine wrapper gates (``u_gate``)
     - 20.1% (hash grid) to 63.2% (label copies)
     - 6 to 15 each, 83 in all
     - 0.022 to 0.069 each, 0.465 in all
   * - ``u_engine_control.u_cycle_counter.u_low_gate``
     - 98.3%
     - 2
     - 0.019
   * - six other gates of the engine control
     - 0% to 0.1%
     - 34 in all
     - 0.000

The figures come from build/clock_activity/gates.csv of this run, written by
scripts/clock_activity.py. Its top twenty idle groups now hold 0.469 mW of idle clock power
(0.669 mW in power run 3), and all groups 0.683 mW (0.993 mW).

What the run did not cover
--------------------------

* As in power run 3, the idle shares come from the RTL, whose equality with the routed netlist
  rests on sign-off run 10's proofs, and the clock-pin power is a fit (1.2 to 2.5% of the
  registers' internal power unexplained).
* The macros' power (33.784 mW against 46.998 mW in release 1.3) follows their clock toggles
  in typical-only views, so it is an estimate.
* ``pclk`` and workloads other than the bench's were not measured.
