Dropped bricks, run 1
=====================

Every release up to 1.3 loses the brick that follows a one-beat brick when its first beat is
accepted two edges after the one-beat brick's beat. The input computes its ready for a first
beat from the engine's idle state and the loader, and in the cycle after the one-beat beat both
still read idle, so the input opens for one cycle while the engine is leaving idle. A first beat
taken in that cycle raises an event that the engine, now in its load phase, ignores. The brick
is loaded after the grid clear and never processed, and no result leaves until ``rst_n``.
Release 1.4's RTL patch adds ``~first_beat_accepted`` to the admit term. This run adds the
testbench for release 1.4 and runs it on the RTL of every release.

All runs were made in a checkout of commit 6dcb467 (branch ``r14-bench``) with
``BENCH_JOBS=6``. The RTL of release 1.4 is ``eco/release-1.4/rtl.patch`` as committed in
29cc118.

.. code-block:: none

   make r14-bench BENCH_JOBS=6
   make r14-runs-check
   make dropped-bricks-releases BENCH_JOBS=6
   make r14-bench-poppy R14_POPPY_RUNS="one_beat_brick dropped_bricks" XCHECK_THREADS=3
   signoff run <copy of signoff/wadmal_pse_r13.toml naming build/r14/src/design.json> \
     --only design,bench -j 4

What the bench checks
---------------------

Brick accounting runs in every bench run. Each first beat that the bench's loader rules
accept opens a record, which ends in one of three ways:

- The loader rules drop the brick. Its error bit (framing or order) must be clear in the bench's
  model when the drop happens, so that the bit can show this drop alone, and a later read of
  ``STATUS`` must show it before the run ends. In a case stream with more than one drop (the
  ``framing``, ``order`` and ``resend`` cases of the ``errors`` run) the bench reads ``STATUS``
  after each drop until the bit shows, expects no other new bit, and clears it with a write
  of 1. Every other test reads ``STATUS`` after each dropped brick and clears the bit before
  the next drop of the same kind, or asserts a reset between the two.
- The brick is loaded. Its first result must arrive within its cycle bound less 5,000 cycles,
  and its 1,024th result within the bound, or the run fails at once with a message that names
  the brick. Cycles in which the source offers no beat of a brick still loading, or the sink
  holds a result beat back, are not counted.
- ``rst_n`` is asserted, which ends every open brick and excuses the error bit of a drop
  before it. ``presetn`` clears ``STATUS`` and so excuses only the error bits.

Neither half is enough alone: ``rst_n`` loses a brick without an error bit, ``presetn`` clears
an error bit, and the sticky framing bit of a one-beat brick would cover the brick lost behind
it.

The bound is taken from the brick budget of the specification (Processing a brick): load 900
cycles, search 20,000, 3,212 cycles a pass (Refinement), walk 5,000 and margin 14,100. The
search gets 20,000 cycles for every 11,340 bucket reads and point-store words, which are the
probes of a 420-cell surface brick. The bench counts the brick's bucket reads as 27 x (D + 1) a
cell (Hash grid), with the cells and D from its own model of the hash grid's inserts, and the
words as, for each point, the words of the occupied cells around its own. The passes are those
of ``CTRL`` at the first beat, or of a ``CTRL`` write in progress if that is higher. With c
cells, D, w words and p passes, the bound in cycles is

.. code-block:: none

   900 + 20,000 x ceil((27 x c x (D + 1) + w) / 11,340) + 3,212 x p + 5,000 + 14,100

=================================== ====== ===== ======== ====== ========= ===============
Brick                               Cells  D     Words    Passes Bound     Measured
=================================== ====== ===== ======== ====== ========= ===============
``order_x`` (the good brick of T2)  369    0     23,498   1      83,212    29,297
``workload`` plane                  369    0     23,498   10     112,120   57,539
``cfg_p1`` (box)                    329    4     19,472   1      143,212   29,548
``full_table``, D = 3               1,024  3     44,252   10     332,120   192,913
``sparse``                          10     0     50,595   10     152,120   146,169
=================================== ====== ===== ======== ====== ========= ===============

The measured column is the brick time from the first beat to the last result, with the bench's
stalls and input gaps included. ``sparse`` carries 6,000 cycles of sink stalls and random input
gaps, which the bound does not count, and is the closest case.

The ``dropped_bricks`` run
--------------------------

The run takes ``order_x`` (one pass) as the good brick and makes every dropped brick from its
beats, or from the bench's order probes where a point pair must fall. It first drops one brick of
each of nine shapes with nothing behind it and records the edges, counted from the dropped
brick's last beat, at which ``s_axis_tready`` would take a first beat. It then offers the good
brick behind nine drops and checks its 1,024 results against the model. The offsets count edges
after the last beat of the dropped brick: offset 0 is a first beat offered back to back, and
"reopen - 1" and "reopen + 1" are offered in the last cycle of the grid clear and in the first
cycle after the input has opened.

The run has 27 bricks: nine drops with nothing behind them, and nine drops each with a good
brick. The plan asked for about fifty, with offsets 0 to 4 for every shape, four offsets around
the clear and several ``HOLD`` writes across it. Each good brick takes about 29,300 cycles,
almost all of it in the search, so fifty bricks did not fit the 40 s that the twelve runs may
take together. A first version had 25 good bricks and a second 16 (commit f21a17b), and the
sign-off's bench check took 43.3 s and 40.9 s with them, so the run was cut to the nine cases
below. The second version's cases were run on every release and are listed after the final
ones.

Results on each release
-----------------------

``make dropped-bricks-releases`` builds release 1.4's bench on the RTL of release 1.0
(``build/base/src``), of releases 1.1 and 1.2 (``rtl/``, one RTL), of release 1.3
(``build/r13/src``) and of release 1.4, with ``+id=`` for each release's ``ID`` and
``+hold_absent`` where ``HOLD`` does not exist. ``dropped_bricks`` runs with ``+survey``, which
asserts ``rst_n`` after a lost brick and goes on, so that every case is reported. The target
fails unless releases 1.0 to 1.3 fail both runs and release 1.4 passes them, and a bench that
does not build or a run that ends without a verdict fails it too. It passed in 37 minutes, most
of them in the four builds.

For a drop with nothing offered behind it, the table gives the edges at which the input is open,
counted from the dropped brick's last beat and watched up to edge 700. For a case, it gives the
edge at which the good brick's first beat was taken, and "lost" where its results never came.

========================== =============== ========= ========= ========= ======
Dropped brick              Offered at      1.0       1.1, 1.2  1.3       1.4
========================== =============== ========= ========= ========= ======
one beat, framing          nothing offered 2, 261 on 2, 261 on 2, 261 on 261 on
one beat, order            nothing offered 2, 261 on 2, 261 on 2, 261 on 261 on
order at beat 0, 3 beats   nothing offered 261 on    261 on    261 on    261 on
order at beat 0, 301 beats nothing offered 4 on      4 on      4 on      4 on
order at beat 1 with tlast nothing offered 261 on    261 on    261 on    261 on
short, 2 beats             nothing offered 261 on    261 on    261 on    261 on
short, 200 beats           nothing offered 263 on    263 on    263 on    263 on
over-long, 513 beats       nothing offered 260 on    260 on    260 on    260 on
over-long, 812 beats       nothing offered 4 on      4 on      4 on      4 on
one beat, framing          0               2, lost   2, lost   2, lost   261
one beat, framing          1               2, lost   2, lost   2, lost   261
one beat, framing          2               261       261       261       261
one beat, order            0               2, lost   2, lost   2, lost   261
order at beat 0, 301 beats 0               4         4         4         4
order at beat 1 with tlast reopen + 1      262       262       262       262
short, 2 beats             reopen - 1      261       261       261       261
over-long, 812 beats       0               4         4         4         4
one beat, framing          0, at a release not run   not run   2, lost   261
========================== =============== ========= ========= ========= ======

The second version (16 cases, commit f21a17b) gave the same edges for the cases that both
versions hold. Its whole table follows. Its ``HOLD`` window case wrote ``HOLD`` 1 during the
clear and 0 with its setup phase 12 cycles before the reopen edge.

========================== =================== ========= ========= ========= ======
Dropped brick              Offered at          1.0       1.1, 1.2  1.3       1.4
========================== =================== ========= ========= ========= ======
one beat, framing          nothing offered     2, 261 on 2, 261 on 2, 261 on 261 on
one beat, order            nothing offered     2, 261 on 2, 261 on 2, 261 on 261 on
order at beat 0, 3 beats   nothing offered     261 on    261 on    261 on    261 on
order at beat 0, 301 beats nothing offered     4 on      4 on      4 on      4 on
order at beat 1 with tlast nothing offered     261 on    261 on    261 on    261 on
short, 2 beats             nothing offered     261 on    261 on    261 on    261 on
short, 200 beats           nothing offered     263 on    263 on    263 on    263 on
over-long, 513 beats       nothing offered     260 on    260 on    260 on    260 on
over-long, 812 beats       nothing offered     4 on      4 on      4 on      4 on
one beat, framing          0                   2, lost   2, lost   2, lost   261
one beat, framing          1                   2, lost   2, lost   2, lost   261
one beat, framing          2                   261       261       261       261
one beat, framing          3                   261       261       261       261
one beat, framing          4                   261       261       261       261
one beat, order            0                   2, lost   2, lost   2, lost   261
one beat, order            1                   2, lost   2, lost   2, lost   261
order at beat 0, 3 beats   0                   261       261       261       261
order at beat 0, 301 beats 0                   4         4         4         4
order at beat 1 with tlast reopen - 2          261       261       261       261
order at beat 1 with tlast reopen + 1          262       262       262       262
short, 2 beats             reopen              261       261       261       261
short, 200 beats           reopen - 1          263       263       263       263
over-long, 812 beats       0                   4         4         4         4
one beat, framing          0, at a release     not run   not run   2, lost   261
order at beat 1 with tlast 0, HOLD 0 12 before not run   not run   265       268
========================== =================== ========= ========= ========= ======

A lost brick is reported at once:

.. code-block:: none

   BENCH FAIL [83160.7 ns clk 88657] dropped_bricks: one beat, framing, then order_x: no first
     result of the brick whose first beat was taken at clk 10444 within 78213 counted cycles
     (bound 83212 less the walk's 5000)

The analysis holds: only a one-beat brick opens the input at edge 2, and only a first beat
offered at offset 0 or 1 is taken there. Every other shape keeps the input closed until the
clear ends (edge 260 to 263) or, for a discard that outlasts the clear, until edge 4 after its
``tlast``. A first beat taken at a ``HOLD`` release right behind a one-beat brick is lost on
release 1.3 too, because the copy of ``HOLD`` was already 0.

Runs
----

``design.json`` holds twelve runs. The sign-off allows twelve and release 1.3 had twelve, so
``order`` and ``hold`` each share a run with their reset test. The bench runs the tests of a
run in order, each with its own seed and after both resets.

=== ================================================================= =============================================================
Run Plusargs                                                          Name in the sign-off
=== ================================================================= =============================================================
1   ``+test=workload``                                                ``test=workload``
2   ``+test=table +seed=2``                                           ``test=table,seed=2``
3   ``+test=surface +seed=3``                                         ``test=surface,seed=3``
4   ``+test=config +seed=4``                                          ``test=config,seed=4``
5   ``+test=errors +seed=5``                                          ``test=errors,seed=5``
6   ``+test=apb +seed=6``                                             ``test=apb,seed=6``
7   ``+test=resets +seed=7``                                          ``test=resets,seed=7``
8   ``+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8`` ``test=sweep,seed=8,verilator+rand+reset+2,verilator+seed+8``
9   ``+test=order,order_resets +seed=9,10``                           ``test=order,order_resets,seed=9,10``
10  ``+test=hold,hold_resets +seed=11,12``                            ``test=hold,hold_resets,seed=11,12``
11  ``+test=one_beat_brick +seed=13``                                 ``test=one_beat_brick,seed=13``
12  ``+test=dropped_bricks +seed=14``                                 ``test=dropped_bricks,seed=14``
=== ================================================================= =============================================================

In make the shared runs are named ``order+order_resets`` and ``hold+hold_resets``, and
``make r14-runs-check`` compares the runs of ``make r14-bench`` with ``design.json``.

Times
-----

All twelve runs pass on release 1.4 with ``make r14-bench``. The sign-off's bench check on the
copy (a copy of release 1.3's configuration that names ``build/r14/src/design.json``) passed
the design and bench checks with ``rtl_simulation_s`` at 32.6 s on a machine with a load of
about 0.3:

================== ========== =======
Run                clk cycles Seconds
================== ========== =======
workload           235,858    3.6
table              429,074    4.9
surface            300,425    3.4
config             263,435    3.5
errors             281,688    3.0
apb                8,626      0.1
resets             30,874     0.6
sweep              145,197    2.2
order,order_resets 175,066    3.0
hold,hold_resets   325,914    4.6
one_beat_brick     30,437     0.6
dropped_bricks     279,877    3.3
Total              2,506,471  32.6
================== ========== =======

The same check gave 43.3 s in all with 25 cases in ``dropped_bricks`` (14.9 s of it, with a
load of about 8) and 40.9 s with 16 cases (9.1 s of it, with a load of 0.2). The other eleven
runs took 28.5 s, 31.7 s and 29.3 s in the three checks, so the total moves by a few seconds
from one check to the next, and the nine cases leave about 7 s. The four-state simulator runs
``one_beat_brick`` and ``dropped_bricks`` with the same results, in 1.2 s and 2.4 s.

What failed or went unchecked
-----------------------------

- On releases 1.0 to 1.3, ``one_beat_brick`` ends by the run's watchdog at 100,000 cycles, before
  the box brick's bound of 143,212 cycles (its D of 4 makes the bound loose).
- The ``HOLD`` release cannot be placed to the cycle, because its copy arrives on a ``pclk``
  edge, about 10.7 ``clk`` cycles apart. The earlier versions wrote ``HOLD`` 1 during the grid
  clear and 0 near its end, and the first beat was taken at edge 261 (the reopen) in one case
  and at 265 to 268 in the others, not in the first two cycles after the clear. The run kept
  here has one ``HOLD`` case, the release with a one-beat brick and the good brick offered back
  to back, so ``HOLD`` written across the clear's last cycles is not tested.
- ``dropped_bricks`` offers the good brick at offsets 0 to 2 behind a one-beat brick and at one
  offset behind each other shape. Offsets 3 and 4 of every shape, and the last two cycles of the
  clear with the first two after it for every shape, were not run in the final version.
- The check that a drop finds its error bit clear has not been seen to fail on a bad input;
  the bound check has (releases 1.0 to 1.3), as has ``make dropped-bricks-releases`` (a missing
  file list, and release 1.4 expected to fail).
- An ``rst_n`` assertion excuses the error bit of every drop before it, so a bit left set by a
  drop before a reset can cover a drop after it until ``STATUS`` is cleared. The status sweep of
  ``sweep`` depends on that.
- The sign-off's fault entries of release 1.3 name runs ``test=order,seed=9``,
  ``test=order_resets,seed=10``, ``test=hold,seed=11`` and ``test=hold_resets,seed=12``. A
  release-1.4 configuration must name the shared runs instead. No such configuration exists yet,
  and the full sign-off was not run.

Afterwards, the fault ``admit_framing_only`` (tests/faults/admit_framing_only.patch) was planted
in a copy of build/r14/src at commit ea98b50 and ``dropped_bricks`` run on it. Beside the bound
check, the error-bit half of the accounting failed on it, so that half has now been seen to fail
on a bad input too:

.. code-block:: none

   BENCH FAIL [166891.3 ns clk 177922] dropped_bricks: one beat, order, then order_x: no first
     result of the brick whose first beat was taken at clk 99709 within 78213 counted cycles
   BENCH FAIL [166891.3 ns clk 177922] dropped_bricks: brick whose first beat was taken at clk
     99709 has 0 of 1024 results at the end of the run
   BENCH FAIL [166891.3 ns clk 177922] dropped_bricks: the   order bit of a dropped brick was
     never read in STATUS

