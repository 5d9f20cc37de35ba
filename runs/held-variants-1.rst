HELD variants, run 1
====================

Three hand-made variants of release 1.3's ``HELD`` logic pass every bench run: (a) ``HELD``
without the result-beat term (``~result_waiting`` dropped), (b) ``HELD`` without the
input-buffer term (``input_empty`` dropped), and (c) ``STATUS.HELD`` loaded from the ``clk``
domain's ``HELD`` in every ``pclk`` cycle instead of from the status snapshot. This run decided
for each whether a check can see it, or whether it is equal to the design at the ports. The
variants are ``tests/faults/held_without_result_term.patch``,
``tests/faults/held_without_input_term.patch`` and ``tests/faults/held_copied_every_cycle.patch``,
which apply to ``build/r13/src`` after the release patches. The design was not changed.

All runs were made in a checkout of a091c71, with the files of commit 05bc5fe (the
proof script, the fault entry and patches, and the bench patch), on at most four cores.

Variant (c): the crossings check
--------------------------------

``STATUS.HELD`` of release 1.3 is the spare flop ``spare_23_flop0``, whose D the ECO wired to
the snapshot select ``eco_held_next``. ``tests/faults/held_copied_every_cycle.py`` moves that D
pin onto ``eco_held_live``, the net that the snapshot flop ``spare_34_flop1`` takes, in a copy
of release 1.3's routed DEF. The bit then loses its ``pclk`` reset as well, which the crossing
does not depend on. The clean layout is a byte-equal copy of the main build's
``r13/6_final.def`` (sha256 ``fe3b1106...c338``).

.. code-block:: none

   signoff run signoff/wadmal_pse_r13.toml --only crossings --out build/so_crossings_clean -j 2
   PASS  crossings    7 of 7 items passed, 102 s

   signoff run signoff/wadmal_pse_r13.toml --only crossings -D layout=build/held_copy_layout \
     --out build/so_crossings_held_copy -j 1
   FAIL  crossings    5 of 7 items passed, 149 s
     fail unlisted/func: 16 crossings with no [[crossing]] entry: spare_22_flop1 (clk) to
       spare_23_flop0 (pclk), u_brick_loader.discard (clk) to spare_23_flop0 (pclk),
       u_brick_loader.started (clk) to spare_23_flop0 (pclk) and 9 more.
     fail qualified/u_status_sync.copy_busy: spare_34_flop1, spare_23_flop0: matches no
       crossing that an earlier entry has not taken

The variant is the fault ``hold_held_every_cycle`` of ``signoff/wadmal_pse_r13.toml``, which
names ``crossings:unlisted/func``. Its build patches the RTL copy and moves the pin in the
fault's copy of the DEF, so that the netlist differs from release 1.3's in that one
connection.

Variants (a) and (b): proofs
----------------------------

``HELD`` feeds only the status copy, so a variant whose ``HELD`` equals the design's in every
reachable state is equal at the ports. ``make prove-held-terms`` (``tb/formal/prove_held_terms.py``)
builds, for each variant, one copy of release 1.3's top with an extra output that is the
design's ``HELD`` XOR the variant's (read from the fault's patch), and proves that output 0 with
property directed reachability. Both clocks and both resets are free signals (clk2fflogic), the
start is all zeros, which the reset synchronizers read as an asserted reset, and scan is off.
The hash inserter, search, normal pipeline, refinement and memories have free outputs in every
cycle, as do the loader's order, framing and run-joining compares, so the proofs cover any value
those could give. The ports, both copies, the registers, the loader's control and the sequencer
are the RTL as written.

Two restrictions are stated in the script and checked by its controls:

* For (a), the walk offers no result beat in the cycle of its start, nor after the beat with
  ``res_last`` has been handed over until its next start. The interface gives each brick 1,024
  beats with ``m_axis_tlast`` on the last, so a walk that breaks this fails every bench run.
  With a free walk (control) the proof fails.
* For (b), the source sends no one-beat brick (``s_axis_tlast`` on a first beat). With any
  source (control) the proof fails, through the fault described next.

.. code-block:: none

   make prove-held-terms                                   (24 s wall)
   prove-held-terms: PASS result_term: proved (expected proved; 169 inputs, 148 flops, 668 AND nodes)
   prove-held-terms: PASS result_term_control: fails, HELD differs in frame 102 (expected fails; ...)
   prove-held-terms: PASS input_term: proved (expected proved; 161 inputs, 142 flops, 628 AND nodes)
   prove-held-terms: PASS input_term_control: fails, HELD differs in frame 29 (expected fails; ...)
   prove-held-terms: PASS HELD without its result-beat term and without its input-buffer term
     proved equal, controls shown different

With a time limit of 2 s the script reported two proofs undecided and failed, as it must.
An earlier draft gave each load of a free output its own free value (free inputs were made
after flattening), which let the walk's last beat differ between the output port and the
walk's own check; the counterexample showed it, and the free values are now made once per
net.

A fault of the design: a brick right behind a one-beat brick is lost
--------------------------------------------------------------------

The control of (b) found a case in which ``HELD`` without its input-buffer term differs, and
it needs a fault of the input port that release 1.2 already has. When the first beat of a brick
carries ``s_axis_tlast`` (accepted in cycle A), the input's ready for the next first beat is
computed in cycle A+1 from the loader still waiting for a first beat and the engine still idle,
both of which change only at the end of A+1. ``s_axis_tready`` is therefore 1 for a first beat
in cycle A+2, while the engine is already in its load phase. The engine takes a first-beat
event only when idle, so that brick's event is lost: the one-beat brick is dropped for framing,
the grid is cleared, the loader then loads the waiting brick, and the engine stays idle. No
result is sent. During the window after the clear in which the beat waits in the input buffer
with the engine idle, (b) would show ``HELD`` at 1.

``eco/release-1.3/tests-one-beat-brick.patch`` adds the bench run ``one_beat_brick``, which
offers the framing probe and case ``cfg_p1`` back to back. It is not in design.json and not in
``make r13-bench``, because release 1.3 fails it:

.. code-block:: none

   make r13-bench-run RUN=one_beat_brick                   (2 min 25 s with the bench build)
   [400.1 ns clk 426] cfg_p1: brick dropped at beat 0 by a framing error
   [1274.3 ns clk 1358] cfg_p1: brick 0 loaded, first beat at clk 428
   BENCH FAIL [93800.5 ns clk 100000] one_beat_brick: watchdog: run longer than 100000 clk
     cycles; cfg_p1: 1 of 1 bricks loaded, 0 of 1024 results
   bench one_beat_brick: FAIL

This is a miss of the design against the interface (a dropped brick is followed by the grid
clear and then the next brick), not of release 1.3's change. It stays open here. Once it is
mended, the run can join design.json, and (b) becomes provable for any source.

Result
------

.. list-table::
   :header-rows: 1

   * - Variant
     - Seen at the ports
     - Caught by
     - Fault entry
   * - (a) no result-beat term
     - no
     - proof ``result_term``, control ``result_term_control``
     - none (proved)
   * - (b) no input-buffer term
     - only after a one-beat brick with a brick right behind it, which the design loses
     - proof ``input_term`` (no one-beat brick), control ``input_term_control``
     - none (proved)
   * - (c) copy every cycle
     - a crossing without a synchronized qualifier
     - ``crossings:unlisted/func``
     - ``hold_held_every_cycle``

The sign-off's faults check on ``build/r13/src`` with the new entry:

.. code-block:: none

   signoff run signoff/wadmal_pse_r13.toml --only faults --out build/so_faults -j 4
   PASS  faults       11 of 11 items passed, 936 s
   hold_held_every_cycle pass: caught by crossings:unlisted/func: 16 crossings with no
     [[crossing]] entry: spare_22_flop1 (clk) to spare_23_flop0 (pclk), ...

The ten earlier faults were caught as before, and ``hold_held_every_cycle`` failed
``crossings:unlisted/func``, which passed on the clean copy. A first run of the same check
(11 of 11, 896 s) lost its folder to a mistaken second start with the same ``--out``, so the
check was run again on the final files.

What was not checked
--------------------

No bench run was added to design.json, so the sign-off's bench, gatesim, coverage and mutants
run the same twelve runs as before. They build a bench whose source now also holds the
``one_beat_brick`` task. Of those, only the bench was run again:

.. code-block:: none

   signoff run signoff/wadmal_pse_r13.toml --only lock,design,bench \
     --out build/so_bench -j 4
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  bench        16 of 16 items passed, 96 s

Gatesim, coverage and mutants were not run again. The proofs do not
cover scan mode, and they take the units with free outputs as able to give any value, which
includes the real ones. Whether the walk keeps its contract is left to the bench. The
variant (c) was judged only by the crossings check, on a netlist edited from the routed DEF,
not by synthesis of the patched RTL.
