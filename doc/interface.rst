Wadmal-PSE interface
====================

This document gives what you see at the ports of ``wadmal_pse`` and in its registers,
fully enough to build a testbench from. The function behind the ports is in the
specification. It describes release 1.4, which reads version 1.4 in ``ID`` and admits a
first beat only once the engine has taken the previous first beat's event, so a brick right
behind a one-beat brick is no longer lost. Release 1.1 added ``ORDER`` (``CTRL`` bit 16) to
release 1.0, release 1.2 changed the layout only, and release 1.3 added ``HOLD`` (``CTRL``
bit 17) and ``HELD`` (``STATUS`` bit 1). A block whose ``HOLD`` is never written behaves as
release 1.2, apart from ``ID`` and the admission of a first beat.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - west
     - main clock, 0.938 ns
   * - ``rst_n``
     - in
     - asynchronous
     - west
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     -
     - west
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - asynchronous
     - west
     - reset of the ``pclk`` domain, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - ``clk``
     - west
     - two points per beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - ``clk``
     - west
     - AXI4-Stream point input
   * - ``s_axis_tready``
     - out
     - ``clk``
     - west
     -
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - east
     - one result per beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - ``clk``
     - east
     - AXI4-Stream results
   * - ``m_axis_tready``
     - in
     - ``clk``
     - east
     -
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - west
     - APB requester side
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - west
     - APB completer side
   * - ``scan_en``, ``test_mode``
     - in
     - static in each mode
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[16:0]``
     - in
     - ``clk`` (0 to 15), ``pclk`` (16)
     - south
     - scan chain inputs
   * - ``scan_out[16:0]``
     - out
     - ``clk`` (0 to 15), ``pclk`` (16)
     - south
     - scan chain outputs, 0 in ``func``

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's registers. Every input is
driven by ``BUFx2_ASAP7_75t_R``. Outputs see 10 fF, except 4 fF on the result outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (func)
     - Output delay (func)
     - Reason
   * - ``s_axis_*``
     - 470 ps
     - 470 ps
     - the point source is across the die
   * - ``m_axis_*``
     - 375 ps
     - 375 ps
     - the patch packer abuts the block
   * - ``apb_*``
     - 4.5 ns
     - 4.5 ns
     -
   * - ``scan_*``
     - 30% of the period
     - 30% of the period
     -
   * - every port in ``shift``
     - 3 ns
     - 3 ns
     -

Point input
-----------

The point input is an AXI4-Stream slave. A beat is accepted on a rising ``clk`` edge at
which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Content
   * - 9:0, 19:10, 29:20
     - x, y and z of the first point (index 2k in beat k)
   * - 31:30
     - ignored
   * - 41:32, 51:42, 61:52
     - x, y and z of the second point (index 2k+1)
   * - 63:62
     - ignored

A brick is 512 beats with ``s_axis_tlast`` on beat 511 only, and its points are in
Morton order with x (``CTRL.ORDER`` at 0) or z (``ORDER`` at 1) in the lowest bit of each
group of three (see the specification). For example, with x lowest a brick may send
(1, 0, 0) and then (0, 0, 1), whose codes are 1 and 4. With z lowest their codes are 4
and 1, so it must send them the other way round.

``s_axis_tready`` is 0 while a configuration copy is pending, while the hash grid is
cleared (256 cycles after ``rst_n`` ends and after each dropped brick), while ``rst_n`` is
asserted (from the assertion on), and while the loader is busy with an earlier brick. It is
also 0 for the first beat of a brick while the engine's copy of ``HOLD`` is 1 (see `Hold
and drain`_). The source may insert gaps between beats at any point. A brick whose framing
or order is wrong is dropped as the specification describes, and the matching error bit is
set in ``STATUS``.

A first beat is admitted only into an empty input buffer of an idle engine with no
first-beat event pending. The engine takes the event of an accepted first beat at the
earliest one cycle later, so ``s_axis_tready`` stays 0 for a first beat offered right
behind a one-beat brick (``s_axis_tlast`` on a first beat). A dropped brick's beats are
discarded up to its ``s_axis_tlast``, the hash grid is cleared, and the next brick is
loaded, processed and sent in full, whatever the cycle in which its first beat is offered.
Every accepted first beat ends in its own error event (an error bit set in ``STATUS``) or in
1,024 result beats, unless a reset ends it first.

Results
-------

The result output is an AXI4-Stream master. ``m_axis_tvalid`` stays 1 and
``m_axis_tdata`` and ``m_axis_tlast`` stay stable until the beat is accepted.
``m_axis_tready`` may be held low for any time, including across idle periods. There is
one beat for each point of a completed brick, in the order of the component walk, and
``m_axis_tlast`` is 1 on the 1,024th beat of the brick.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_tdata``
     - Content
   * - 9:0
     - point index
   * - 12:10
     - plane, 0 to 5 for +x, +y, +z, −x, −y, −z
   * - 22:13
     - component number, from 0 in seed order within the brick
   * - 23
     - 1 on the first beat of a component (its seed point)
   * - 31:24
     - 0

Registers
---------

The registers are on APB in the ``pclk`` domain. Every access phase ends with
``apb_pready`` at 1 in the cycle it completes. Every access other than a write of ``CTRL``
or ``VIEW`` completes without a wait state.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Reset value
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x5053_0104
     - block identifier 0x5053 in 31:16, version 1.4 in 15:0 (0x0103 in release 1.3,
       0x0101 in releases 1.1 and 1.2, 0x0100 in release 1.0)
   * - 0x004
     - ``CTRL``
     - read, write
     - 0x0000_600A
     - passes in 3:0 (0 runs one pass), weight in 15:8 (0x60 is 3.0), ``ORDER`` in 16
       (0 for x lowest, 1 for z lowest), ``HOLD`` in 17 (1 admits no new brick), other
       bits read 0
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0x0000_0000
     - busy in 0 and ``HELD`` in 1 (read only), framing error in 8, order error in 9
       (sticky)
   * - 0x00C
     - ``BRICKS``
     - read
     - 0
     - bricks completed, wrapping at 2^32
   * - 0x010
     - ``BRICK_CYCLES``
     - read
     - 0
     - ``clk`` cycles from the acceptance of the last completed brick's first beat to the
       acceptance of its last result beat (the number of ``clk`` edges after the first
       beat's edge, up to and including the last result beat's)
   * - 0x014
     - ``VIEW``
     - read, write
     - 0x2008_0200
     - viewpoint x in 9:0, y in 19:10, z in 29:20 (512 each after reset), other bits read 0

Writes to ``ID``, ``BRICKS`` and ``BRICK_CYCLES`` are ignored and complete without error.
An access to any other offset, or to an offset whose two low bits are not 0, completes
at once with ``apb_pslverr`` at 1, and a read returns 0. ``apb_pslverr`` is 0 in every
other completed access.

``STATUS``, ``BRICKS`` and ``BRICK_CYCLES`` show the last status copied from the ``clk``
domain. A copy follows every change of the engine's status within ten ``pclk`` cycles,
so ``busy`` rises a few cycles after a brick's first beat is accepted and falls a few
cycles after its last result beat, or after it is dropped. In the same way ``HELD`` rises a
few cycles after a held engine has drained, and it falls a few cycles after a write of
``HOLD`` at 0. A read of ``STATUS`` returns one copy whole, so its ``busy`` and ``HELD``
always come from the same snapshot.

Hold and drain
--------------

Write ``CTRL`` with ``HOLD`` at 1 to stop the engine at the next brick boundary. The write
sets every field of ``CTRL``, so give it the passes, weight and ``ORDER`` that you use. From
the cycle in which the engine takes the copy, ``s_axis_tready`` stays 0 wherever it would
admit the first beat of a brick. A brick whose first beat was accepted earlier runs to the
end and sends all its results, and the beats of a dropped brick are still accepted and
discarded up to its ``s_axis_tlast``. ``HOLD`` acts for as long as it is 1, and no brick
latches it.

``HELD`` is 1 when the engine has taken ``HOLD`` at 1 and nothing of a brick is left: no
beat in the input buffer, the loader waiting for a first beat (not discarding), the engine
idle with its hash grid clear finished, and no result beat waiting. Once ``HELD`` reads 1
the engine is empty, and it stays empty until ``HOLD`` is written 0.

A write of ``CTRL`` or ``VIEW`` completes only once the ``clk`` domain has taken its copy,
or at once while ``rst_n`` is asserted (from the fourth ``pclk`` edge after its assertion),
so it never completes while ``clk`` is stopped and
``rst_n`` released. Every other access completes with ``clk`` stopped. Use the hold in this
order:

#. Write ``CTRL`` with ``HOLD`` at 1.
#. Read ``STATUS`` until ``HELD`` reads 1.
#. Stop ``clk``, reset the engine, or write the next configuration with ``HOLD`` kept at 1.
#. Restart ``clk``, or assert ``rst_n``, before any write of ``CTRL`` or ``VIEW``, a write of
   ``HOLD`` at 0 included.
#. Write ``CTRL`` with ``HOLD`` at 0. ``HELD`` falls with the next status copy.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or
resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write of ``CTRL`` or ``VIEW`` and a brick's first beat
     - The write waits (``apb_pready`` 0) until the ``clk`` domain has taken the new
       values, and ``s_axis_tready`` is 0 while the copy is pending. A brick whose first
       beat is accepted after the write has completed uses the new values. A brick
       whose first beat was accepted before the write began uses the old values. For a
       first beat accepted while the write waits, either is possible.
   * - A write of ``CTRL`` or ``VIEW`` during a brick
     - The brick in progress keeps the values it latched at its first beat, and the
       order check of every one of its beats uses its latched ``ORDER``. The next brick
       uses the new values.
   * - Writes of ``CTRL`` and then ``VIEW``, back to back, and a brick offered at once
     - A brick whose first beat is accepted after the ``VIEW`` write has completed uses
       both new values. One accepted earlier follows the rule of each write, so it can use
       the old values, or the new ``CTRL`` values with the old ``VIEW``.
   * - A write of ``CTRL`` or ``VIEW`` while ``rst_n`` is asserted
     - From the fourth ``pclk`` edge after the assertion on, the write completes at once,
       with ``clk`` running or stopped and with any value of ``HOLD``. A write whose setup
       phase ends at one of the first three edges waits until then. Every field of the
       write is written at one edge, and the values are copied to the ``clk`` domain when
       it leaves reset.
   * - A write of ``CTRL`` or ``VIEW`` while ``clk`` is stopped and ``rst_n`` is released
     - The write waits (``apb_pready`` 0) until ``clk`` runs again and the copy has been
       taken, or until ``rst_n`` is asserted, which completes it at once. Reads and the
       other writes complete normally with ``clk`` stopped.
   * - A write of ``HOLD`` at 1 during a brick
     - The brick is loaded, processed and sent to the end with the values that it latched.
       From the arrival of the copy on, no first beat of a new brick is accepted. ``HELD``
       rises once the brick's last result beat has been accepted, so it waits as long as
       ``m_axis_tready`` is held at 0.
   * - A write of ``HOLD`` at 1 and a brick's first beat offered in the same cycle
     - As for any ``CTRL`` write, ``s_axis_tready`` is 0 in the cycle in which the copy is
       taken. A first beat accepted before that cycle starts a brick that runs to the end,
       and from that cycle on none is accepted. For a first beat offered while the write
       waits either is possible, and ``HELD`` rises only once the engine is empty.
   * - A write of ``HOLD`` at 1 while the beats of a dropped brick are discarded
     - The discard goes on. Beats are accepted and discarded up to and including the beat
       with ``s_axis_tlast``. The beat after it is the first of a new brick and is not
       accepted once the copy has arrived. ``HELD`` rises once the last discarded beat
       has been taken and the hash grid clear has finished.
   * - A write of ``CTRL`` with ``HOLD`` kept at 1, or of ``VIEW``, while held
     - The write completes once the copy has been taken, so ``clk`` must run. ``HELD``
       stays 1, and the first brick after the release uses the new values. A ``CTRL``
       write with bit 17 at 0 releases the input.
   * - A write of ``HOLD`` at 0 and a brick offered at once
     - The first beat can be accepted from the cycle after the copy has been taken, which
       may come before the write completes on APB. ``HELD`` falls with the next status
       copy, at most ten ``pclk`` cycles later, so ``STATUS`` can show ``HELD`` at 1 while the
       brick is loaded. ``HELD`` at 1 means an empty engine only while ``HOLD`` is 1.
   * - A write of 1 to a ``STATUS`` error bit and a new error event in the same ``pclk`` cycle
     - The bit stays set.
   * - A write of 1 to a ``STATUS`` error bit with no new event
     - The bit clears and stays clear until the next error event. A later clean brick
       does not set it again.
   * - A read of ``STATUS`` while ``HELD`` changes
     - The read returns either the old or the new status copy, whole. A ``HELD`` of 1 was
       always taken from an empty engine that held ``HOLD`` at 1.
   * - Output backpressure
     - While ``m_axis_tready`` is 0 the walk stops and the beat is held. Once the walk's
       small buffer is full, the brick's processing stalls. The input stays closed to
       the next brick until the brick's last result beat has been accepted.
   * - A framing or order error
     - The brick is dropped, one error bit is set (order takes precedence on one beat),
       no result is sent and ``BRICKS`` does not change. If the failing beat had no
       ``s_axis_tlast``, beats are accepted and discarded up to and including the next
       beat with ``s_axis_tlast``. The hash grid is then cleared before the next brick,
       which is loaded, processed and sent in full.
   * - A one-beat brick (``s_axis_tlast`` on a first beat) and the next brick's first beat
       offered right behind it
     - The one-beat brick is dropped for framing. The next first beat waits
       (``s_axis_tready`` 0) until the engine has taken the one-beat brick's first-beat
       event and the hash grid clear has finished, and that brick is then loaded,
       processed and sent in full. Releases 1.0 to 1.3 can accept that first beat two
       cycles after the one-beat brick's beat, and then they load the brick but never
       process it, so no result is sent until ``rst_n`` is asserted.
   * - ``rst_n`` asserted
     - From the assertion on, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, once the
       asynchronous clear has reached the ports (the integration guide gives the delay).
       The brick in progress and any result beats not yet accepted are lost. APB stays
       usable.
   * - ``rst_n`` released
     - For 256 cycles (the hash grid clear) and until the configuration copy has
       arrived, ``s_axis_tready`` stays 0. The first beat after that, with ``HOLD`` at 0,
       is the first beat of a brick. The status copy then sets ``BRICKS`` and
       ``BRICK_CYCLES`` to 0 and ``busy`` to 0.
   * - ``presetn`` asserted
     - From the assertion on, ``apb_pready`` is 0, once the asynchronous clear has reached
       the port. The registers take their reset values.
       A brick in progress in the ``clk`` domain continues and completes normally, and
       its results are sent. ``s_axis_tready`` changes only at ``clk`` edges. A first
       beat can still be accepted at the first three ``clk`` edges after the assertion,
       and its brick is processed and sent in full. From the fourth edge on, no first
       beat is accepted until the reset values have been copied after the release.
   * - ``presetn`` released
     - The first access phase after the release completes normally. An access whose setup
       phase ends at one of the first two ``pclk`` edges after the release waits until the
       synchronizer releases the registers, so it takes up to two wait states. The reset values
       of ``CTRL`` and ``VIEW`` are copied to the ``clk`` domain, so ``ORDER`` is back at
       x lowest and ``HOLD`` at 0, and no first beat of a new brick is accepted until they
       have arrived. The status is copied again, so ``BRICKS`` and ``BRICK_CYCLES`` show the
       engine's counts within a few cycles.
   * - ``rst_n`` asserted and released alone while held
     - ``CTRL`` keeps ``HOLD`` at 1, and the configuration copy after the release carries
       it again, so no brick is admitted across the reset. ``STATUS`` keeps ``HELD`` at 1
       while ``rst_n`` is asserted. The first status copy after the release sets it to 0,
       and it returns to 1 once the configuration copy has arrived and the 256-cycle hash
       grid clear has finished.
   * - ``presetn`` asserted and released alone while held
     - ``HOLD`` returns to 0 and ``STATUS`` to its reset value, so ``HELD`` reads 0. The
       input admits bricks again once the reset values have been copied. A write of
       ``HOLD`` at 1 just after the release may reach the engine after that copy, so a
       brick offered meanwhile can be admitted. Wait for ``HELD`` again before you rely
       on an empty engine.

Resets
------

Each reset must be held low for at least 40 ns with both clocks running. The two may
be asserted and released in any order and at any time relative to each other.
