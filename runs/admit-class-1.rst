Release 1.4: the class of dropped bricks that loses the next brick
==================================================================

This record derives, from the RTL of releases 1.0 to 1.3 (which share the input port's RTL), every
dropped-brick shape whose last beat can open the input to a first beat that the engine will not
take, and the cycle window of each. The bench run ``dropped_bricks`` offers each shape with a good
brick behind it (runs/dropped-bricks-1.rst), and its results on each release agree with the table.

The derivation reads the RTL of ``point_input_port``, ``brick_loader`` and ``engine_control``
of release 1.3. The input registers ``ready`` one cycle ahead. For a first beat it needs
``first_allowed_next``, which in release 1.3 is ``accept_first & loader_expect_first &
empty_next & ~first_flag_next``. The engine takes a first-beat event (``first_beat_accepted``)
only while it is idle, and leaves idle at the end of the cycle in which it takes one. Once the
input accepts any beat, ``wake`` keeps the engine's root clock running in the next cycle, so
the event of a first beat accepted in cycle A is always taken in A+1. A first beat is lost
exactly when it is accepted in a cycle in which the engine is no longer idle, although ``ready``
was computed from an idle engine one cycle before.

In the table, A is the cycle in which the dropped brick's first beat is accepted and L the cycle
of its last beat (the one with ``s_axis_tlast``, or beat 511 of an over-long brick).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Shape
     - What closes or opens the input after L
     - Window in release 1.3
   * - One-beat brick, framing (``tlast`` on beat 0)
     - L = A. ``first_flag_next`` closes A+1. In A+1 the loader takes the beat, so the buffer is
       empty, and the engine takes the event, but ``accept_first`` and ``loader_expect_first``
       still read idle, so ``ready`` is 1 in A+2 while the engine is already loading. From A+2
       ``accept_first`` is 0 until the grid clear of the drop has ended.
     - A+2: a first beat offered 0 or 1 cycles after L is lost
   * - One-beat brick with an order error on beat 0
     - The same beat at the input (the loader's order check is not seen there)
     - A+2, as above
   * - Order error on beat 0 without ``tlast``
     - The loader discards up to ``tlast``; ``loader_expect_first`` is 0 while it discards, and
       the engine is in its load or drop phase from A+2, so ``ready`` for a first beat stays 0
       until both are idle again
     - none
   * - Order error on beat 1 with ``tlast`` (two beats)
     - L = A+1 at the earliest. In A+1 the buffer still holds beat 1, so ``empty_next`` is 0; from
       A+2 the engine is loading, so ``accept_first`` is 0
     - none
   * - Short brick of two or more beats
     - As above: in L either the buffer holds the last beat (L = A+1) or the engine is already
       loading (L > A+1)
     - none
   * - Over-long brick (no ``tlast`` on beat 511)
     - Dropped at beat 511 and discarded up to ``tlast``, as for the order error on beat 0
     - none
   * - Drop while ``HOLD`` changes
     - ``HOLD`` only gates ``s_axis_tready`` for a first beat, so it can close the window of a
       one-beat brick but never open another. The one-beat brick fails only if the copy's
       ``HOLD`` reads 0 in A+2
     - A+2 of a one-beat brick, with ``HOLD`` at 0 then

Every later first beat, including one offered in the last cycles of the grid clear or just after
it, is accepted only once the engine is idle with no event pending, so it is taken.

Release 1.4 adds ``~first_beat_accepted`` to ``first_allowed_next``. ``first_beat_accepted`` is 1
in A+1, so ``ready`` is 0 in A+2, and from A+2 on ``accept_first`` is 0. The term can only change
``ready`` in a cycle in which ``first_beat_accepted`` is 1 and the next beat is again a first beat
(``first_next_next``). That is the cycle after a one-beat brick's beat, or the cycle after a first
beat when beat 1 carries ``tlast``, in which the buffer is not empty and ``ready`` is already 0.
A source that sends no one-beat brick therefore sees release 1.3's ``s_axis_tready`` in every cycle,
and its results, throughput and latency are release 1.3's.
