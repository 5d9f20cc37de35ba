ECO trials of release 1.3: the HOLD control in release 1.2's spares
==================================================================

The ECO was built up on release 1.2's routed database of the working build in /work/main, on
2026-12-24, before sign-off run 6. Each trial ran the steps of tools/r13.mk from the plan on,
on 8 threads, in about four minutes: plan (flow/r13/patch.py), pin moves, incremental routing,
extraction and timing at SS, FF and TT one corner a session, then the flow's final report.
The sign-off's ``--only`` runs named below judged the trial layouts; the figures of the
release are those of run 6.

Mapping
-------

The patch needs 21 gates and four registers. patch.py finds the nets it takes in release 1.2's
netlist by the structure it expects around named registers (``point_order``'s AO32 next state,
``busy``'s OAI22, the launch gate of the status copy, the AO21 of ``s_axis_tready``), and
three by their function in a bit-parallel simulation of the netlist: the engine's admit term
together with the loader's wait for a first beat, the APB read strobe, and the read of
``CTRL``. Each gate goes to the nearest free spare of a kind that can stand in for it (an
OAI22 with two inputs left on the tie net is a NAND2, an AO22 with both B inputs low an AND2,
an AOI22 with paired inputs a NOR2). No cell is added, removed, moved or resized.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - first plan, routing unrestricted
     - 66 nets rerouted, and only those (the DEFs differ in exactly those nets); M1 to M7
       changed, M6 and M7 also where old nets had wires. ``u_apb_regs.hold``'s input from
       ``apb_pwdata[17]`` had 9.90 ps of hold at FF against the 10 ps margin, so the plan
       puts a spare buffer ahead of its D pin (23.3 ps after).
   * - 1
     - proof of the edited netlist by the equivalence checker against release 1.3's RTL
     - with the spare flops under their own names, no verdict after 16 minutes (stopped);
       on a copy with the four flops named after their registers, EQUIVALENT in about 90 s.
       The routed-netlist proof of make signoff reads such a copy.
   * - 2
     - detailed routing with the top layer at M5
     - the router routes again every net with wire above M5 (3,759 nets, DRT-9675) and
       started with 48,852 violations; stopped.
   * - 3
     - M6 and M7 covered by obstructions during detailed routing
     - 10,015 violations against the existing wires; stopped.
   * - 4
     - global routes of the changed nets kept to M2 to M5, detailed routing with the flow's
       layers; spares whose clock leaf or scan net reaches M6 or M7 not taken
     - no changed net had wire on M6 or M7 before; the router still put 93 M6 and 12 M7
       shapes on new routes.
   * - 4
     - the sign-off's ``equiv``, ``crossings``, ``frozen``, ``structure``
     - ``equiv`` undecided for ``spare_33_flop0``, an unused spare whose output is the scan
       input of the spare that took ``u_status_sync.copy_held``; the crossing entries named
       the RTL registers, which the netlist does not have. The plan now takes a clk spare
       only where its scan input comes from a register of the reference, and the entries
       name the spare flops (patch.py checks that they do).
   * - 5
     - that plan
     - ``equiv``, ``crossings``, ``frozen`` and ``structure`` passed. The path from the
       engine's admit term through HELD's change to ``u_status_sync.dirty`` had 20.1 ps of
       setup at SS, the design's worst; HELD's gates were rearranged so that the late admit
       term enters last (155 ps after).
   * - 6
     - hold repair at 10 ps
     - three scan inputs whose clock leaf had been rerouted were 0.1 to 0.4 ps under the
       margin at FF, and flow/r13/hold_fix.py put a spare buffer ahead of each. The
       sign-off's ``slack`` passed, but its hold at FF was +9.5 ps (``scan_in[3]`` into
       ``u_normal_pipeline.u_rsqrt.u_refine.middle_q[19]``), which this flow's extraction
       read at 10.2 ps.
   * - 7
     - hold repair at 11 ps
     - five spare buffers; the sign-off's ``frozen``, ``equiv``, ``crossings``,
       ``structure``, ``placement``, ``routing``, ``electrical``, ``slack``, ``corners`` and
       ``parasitics`` passed, with setup +25.7 ps at SS and hold +11.7 ps at FF and
       +20.2 ps at TT.

On trial 7's layout, with the scripts of commit 956482d, the project's steps passed one by
one: cells by kind (30 of 528 spares in use, as the plans name them), scan shift (16 clk
chains of 759 and 760 flops, the pclk chain 155), four-state run, SLVT share 6.51%, idle
ratio 6.86%, the clock tree against release 1.2's targets, 2,603 hold buffers, and the
hand-off read-back with 0 unconstrained endpoints in every mode.

What was not tried
------------------

Keeping M6 and M7 unchanged would need the new routes spliced into the DEF by hand, which was
not tried; the layers that changed are recorded in run 6. No other hold margin than 10 and
11 ps was tried.
