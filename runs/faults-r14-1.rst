Release 1.4 faults, run 1
=========================

Release 1.4 mends the input port's admit term. In releases 1.0 to 1.3, when a one-beat brick
(``s_axis_tlast`` on a first beat) is accepted in cycle A, the input still reads the engine idle
in A+1 and raises ``s_axis_tready`` for a first beat in A+2, while the engine is already loading.
That brick's first-beat event is lost, and the engine hangs until ``rst_n``. Release 1.4 adds
``~first_beat_accepted`` to ``first_allowed_next`` (eco/release-1.4/rtl.patch) and reads ID
0x5053_0104. This run judged release 1.4's copy (``make r14-src``) with its own sign-off
configuration, signoff/wadmal_pse_r14.toml, and the bench patches of release 1.4, which add the
``one_beat_brick`` and ``dropped_bricks`` runs to design.json.

The configuration carries release 1.3's limits, macros, crossings and faults over to
``build/r14/src``, and its [frozen] table keeps release 1.3's routed layout
(``r13/6_final.def``): ports, pins, pin order, outline, placement, base layers and V7 to M9.
Release 1.3's fault ``hold_old_id`` no longer applies, because the ID line has changed, so
``admit_old_id`` takes its place. Four faults of the admit term were added, each an RTL patch in
tests/faults/ planted in the copy. The design was not changed.

All runs were made in a checkout of commit a1d571a (this configuration and the faults, merged
with the bench patches of e6414fd), beside the locked limits, on at most four cores.

Faults
------

.. code-block:: none

   make r14-src
   signoff run signoff/wadmal_pse_r14.toml --only faults --out build/so_r14_faults -j 4
   PASS  faults       14 of 14 items passed, 1106 s

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - Fails
     - Seen
   * - ``admit_r13``
     - admit_r13.patch (release 1.3's admit term)
     - ``bench:run/test=one_beat_brick,seed=13``
     - watchdog at 100,000 clk cycles, 1 of 1 bricks loaded, 0 of 1024 results
   * - ``admit_framing_only``
     - admit_framing_only.patch (release 1.3's term, and the sequencer keeps a first-beat event
       seen while loading unless the brick is dropped for its order)
     - ``bench:run/test=dropped_bricks,seed=14``
     - case "one beat, order, then order_x": no first result of the brick whose first beat was
       taken at clk 40199 within 78,213 counted cycles
   * - ``admit_one_cycle_short``
     - admit_one_cycle_short.patch (``first_beat_accepted`` in the combinational
       ``s_axis_tready`` gate, which closes A+1 but not A+2)
     - ``bench:run/test=one_beat_brick,seed=13``
     - watchdog at 100,000 clk cycles, 0 of 1024 results
   * - ``admit_old_id``
     - admit_old_id.patch (ID 0x5053_0103)
     - ``bench:run/test=apb,seed=6``
     - ``ID reads 50530103, expected 50530104``
   * - ``order_*`` (5), ``hold_*`` (4)
     - release 1.3's patches, unchanged
     - the shared runs ``order,order_resets`` and ``hold,hold_resets``
     - each caught, as in release 1.3
   * - ``hold_held_every_cycle``
     - held_copied_every_cycle.patch and .py on release 1.4's DEF
     - ``crossings:unlisted/func``
     - 16 crossings with no [[crossing]] entry, as in release 1.3

The framing-only fault restarts the cycle count and stays busy from the kept first beat, so that
it passes ``one_beat_brick`` (a one-beat brick dropped for framing) and fails only the order
shape of ``dropped_bricks``. This was seen with ``make r14-bench-run`` on its patched copy:

.. code-block:: none

   bench one_beat_brick: PASS
   BENCH FAIL [111070.9 ns clk 118412] dropped_bricks: brick whose first beat was taken at
     clk 40199 has 0 of 1024 results at the end of the run
   BENCH FAIL [111070.9 ns clk 118412] dropped_bricks: the   order bit of a dropped brick was
     never read in STATUS
   bench dropped_bricks: FAIL

A first draft without that restart still delivered the brick but failed
``one_beat_brick`` on ``BRICK_CYCLES`` (29,548 against 29,805 measured). Before the bench
patches were merged, each fault was also run by ``make r14-bench-run`` on its own patched copy
(``make r14-src BUILD=...``, then ``patch``). The clean copy then failed ``one_beat_brick`` only
in the bench's old per-brick accounting, while ``admit_r13`` and ``admit_one_cycle_short`` hit
the watchdog with no result, and the framing-only fault hung only in a local one-beat order
case that was not committed.

The crossings fault read release 1.4's DEF as the layout flow left it at 19:33 UTC (SHA-256
``f64cc6d70b5f...``), copied into this checkout's build folder.

Proofs
------

``make prove-held-terms`` now runs the proofs of both releases. Release 1.3's four are as
before. For release 1.4, HELD without its input-buffer term is proved equal for any source,
with no restriction on one-beat bricks, and its control plants release 1.3's admit term
(admit_r13.patch) on both sides. A third pair proves that release 1.4's next ``ready`` equals
the one that release 1.3's admit term gives, in every state reachable by a source that never
sends a one-beat brick. The script first holds the two releases' sources equal but for the ID
and that term, so both designs then pass through the same states with the same
``s_axis_tready``, and such a source sees release 1.3's results, throughput and latency.

.. code-block:: none

   make prove-held-terms                                   (52 s wall, both releases)
   PASS release 1.3: result_term proved 3 s, result_term_control fails (frame 102) 10 s,
        input_term proved 25 s, input_term_control fails (frame 29) 1 s
   PASS release 1.4: result_term proved 10 s, result_term_control fails (frame 46) 6 s,
        input_term proved 12 s (any source), input_term_control fails (frame 29) 1 s,
        admit_term proved 1 s (no one-beat brick), admit_term_control fails (frame 18) 1 s

With a time limit of 1 s, three of release 1.4's proofs were undecided and the script failed.
Given release 1.3's sources as release 1.4's, or a baseline that also differs in
engine_control.sv, it stopped before any proof.

Function checks
---------------

Lock and design also passed at f34c8a5, before the bench patches were merged. On a1d571a:

.. code-block:: none

   signoff run signoff/wadmal_pse_r14.toml --only lock,design,bench --out build/so_r14_bench -j 4
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        16 of 16 items passed, 116 s
     note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

   signoff run signoff/wadmal_pse_r14.toml --only coverage --out build/so_r14_coverage -j 4
   PASS  coverage     3 of 3 items passed, 166 s
     lines: 99.418 % (at least 90), 2392 of 2406 covered
     branches: 99.31 % (at least 90), 1008 of 1015 covered

   signoff run signoff/wadmal_pse_r14.toml --only mutants --out build/so_r14_mutants -j 4
   PASS  mutants      2 of 2 items passed, 649 s
     all: 96.667 % (at least 85), 29 of 30 caught
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 7 (all): component_walk.sv:135: '!rst_n || start' stuck at 0, in the logic
       of u_component_walk.fetch_age

The one survivor is release 1.2's mutant 7, in component_walk.sv, which no release patch
touches. ``make prove-fetch-age`` proves it equal to component_walk (it was not run again
here). Coverage and mutants gave the same figures at aa645f4, before the dropped_bricks run
was merged (mutants 512 s).

What was not checked
--------------------

Only the lock, design, bench, coverage, mutants and faults checks were run. Gatesim, the logic
checks (equiv, rtl, frozen, crossings apart from the fault) and the layout, timing and deck
checks of release 1.4's layout were not run here. The bench's runs take 47 s together, over the
40 s that the sign-off asks for.
