Error bit of a dropped brick, fault run 1
=========================================

The bench accounts for every brick (runs/dropped-bricks-1.rst). When its loader rules drop a
brick, ``brick_dropped`` requires the bench's own copy of that kind's sticky bit
(``sticky_framing`` or ``sticky_order``) to be clear, unless an ``rst_n`` came between, so that
the bit in ``STATUS`` can show this drop alone. Finding U1 (Wadmal-PSE architecture, section
"Release 1.5", review of release 1.4) notes that this half of the accounting had never been
seen to fail on a bad input. This run plants design faults in a copy of release 1.4's RTL and
looks for the faults that reach it.

How a design can reach the check
--------------------------------

The check reads the bench's copy of the bits, not the design's ``STATUS``. The bench sets its
copy when its loader rules drop a brick, and clears it when its own write of 1 to ``STATUS``
completes or ``presetn`` is asserted. A design therefore reaches the check only through timing,
in the case streams with two drops of one kind (the ``framing``, ``order`` and ``resend`` cases
of the ``errors`` run). After each drop the bench reads ``STATUS`` until the drop's bit shows,
at most 40 times, and then clears it. If the design shows the bit too late, the next drop comes
first. In a passing run the ``order`` case leaves the least time:

==================  ============  ========================  ============
Case                First drop    Bit read and cleared      Second drop
==================  ============  ========================  ============
``framing``         569.8 ns      640.2 ns                  1,445.9 ns
``order``           56,337.7 ns   56,420.2 ns               56,889.2 ns
``resend``          112,530.5 ns  112,600.2 ns              169,046.8 ns
==================  ============  ========================  ============

A bit that shows in ``STATUS`` more than about 470 ns after the first drop of the ``order``
case fails this check. A bit that never shows fails the bench's read loop as well, about 810 ns
after its drop (the 40 reads of the ``framing`` case below).

Faults tried
------------

Each fault is one changed line in ``rtl/apb_regs.sv`` of commit 9e9410b, in a copy of
``rtl/``. The bench ran on each copy in the four-state simulator, with the command that
tools/sim.mk gives release 1.4's bench runs and the copy's file list. The times in the table
above are those of release 1.4's own ``errors`` run in the same simulator.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure in the ``errors`` run
     - This check?
   * - framing bit not cleared by a write of 1:
       ``framing_error <= framing_error | (status_take & status_framing)``
     - ``framing, error bricks: STATUS 00000100 BRICKS 0, expected STATUS 00000000 BRICKS 0``
       at 3,330.2 ns
     - no
   * - framing bit set by every status copy that shows ``BUSY``, without a drop:
       ``... | (status_take & (status_framing | status_busy))``
     - ``framing, good brick after the write of 1: STATUS 00000100 BRICKS 1, expected STATUS
       00000000 BRICKS 1`` at 57,450.2 ns
     - no
   * - framing bit never taken from the status copy:
       ``framing_error <= framing_error & ~(status_clear & pwdata[8])``
     - ``framing: STATUS 00000001, the framing bit of a dropped brick never set`` at 1,380.2 ns,
       before the second drop at 1,445.9 ns
     - no
   * - order bit never taken from the status copy
       (``tests/faults/status_order_not_taken.patch``)
     - ``order: brick dropped by an order error while STATUS still holds an earlier drop's
       bit, so its own bit cannot be seen`` at 56,889.2 ns (clk 60649)
     - yes

The first two are the plain ways to break a bit: set without a drop, and not cleared. The
bench's status checks catch both, and neither can reach this check, because the bench's copy of
the bits never follows the design's.

The order bit that is never taken fails this check first, at the second drop of the ``order``
case. The read loop then reports ``the order bit of a dropped brick never set`` for both drops
(57,380.2 and 58,340.2 ns), and the Morton order checks find ``STATUS`` without its order bit.
The same copy also fails ``apb``, ``sweep``, ``order,order_resets``, ``hold,hold_resets`` and
``dropped_bricks`` on their status reads, and passes the other six runs.

The sign-off's fault check confirms it with Verilator. A configuration in the build folder,
``build/u1/signoff/include_check.toml``, judges ``design.json`` (release 1.4's sources at this
commit) and includes the locked limits and the fault entry below:

.. code-block:: toml

   include = ["signoff/wadmal_pse.limits.toml", "signoff/wadmal_pse_r15_faults.toml"]
   name = "wadmal_pse-u1"
   design = "design.json"
   # and the three [[macro]] entries of signoff/wadmal_pse_r14.toml

.. code-block:: none

   signoff run build/u1/signoff/include_check.toml --only faults --out build/signoff/u1_faults -j 4
   PASS  faults       1 of 1 items passed, 203 s
     caught by bench:run/test=errors,seed=5: BENCH FAIL [56892.0 ns clk 60652] errors: order:
     brick dropped by an order error while STATUS still holds an earlier drop's bit, so its own
     bit cannot be seen

The clean copy passed all twelve runs, and the patched copy failed the same six runs as in the
four-state simulator. Verilator reaches the second drop three cycles later, with the same
message. The run was made at commit e189548.

Fault entry
-----------

The run above read the entry from a file of its own at e189548. Release 1.5's configuration,
``signoff/wadmal_pse_r15.toml``, now holds it among its faults:

.. code-block:: toml

   [[fault]]
   name = "status_order_not_taken"
   patch = "tests/faults/status_order_not_taken.patch"
   fails = "bench:run/test=errors,seed=5"

A configuration that judges a copy in the build folder plants the patch there instead, as
release 1.4's does with ``build = "patch -p1 -s -d build/r14/src < tests/faults/status_order_not_taken.patch"``.

What stays open
---------------

The check has now been seen failing on a bad input, but not alone. Every fault tried that
reaches it is also caught later in the same run by the read loop or by a status comparison. A
fault that only this check catches needs a bit that shows in ``STATUS`` between about 470 and
810 ns after the first drop of the ``order`` case. The natural delays are shorter, as estimated
from the engine's phases in the passing run: a drop reported at the end of its grid clear
would show about 240 ns after it, and one reported with the next brick's first beat about
475 ns after it, just before the bench's write completes. Neither was planted. Release 1.4's
sign-off configuration was not changed or run.
