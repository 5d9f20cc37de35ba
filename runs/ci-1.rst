CI run 1: continuous integration timed alone
============================================

CI's own entry point ran from a fresh clone of commit a091c71, with an empty HOME and nothing
else of this project running on the machine (15 cores, 47 GB). It was started before any other
run of the day, from 13:55:26 to 14:08:14 UTC on 2026-12-24.

.. code-block:: none

   git clone <repository> cialone && mkdir cihome
   env -i HOME=$PWD/cihome PATH="$PATH" LANG=C.UTF-8 bash -c 'time cialone/.ci/run'

Earlier CI times (19 minutes 21 seconds at commit 1d4509a, runs/release-1.3.rst) were taken with
a release run and a DRC run beside them, so this is the first time of CI alone.

Result
------

.. code-block:: none

   == every lane ended after 765 s
   all steps: 28 passed, 0 failed

   real    12m48.219s
   user    78m7.859s

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Time
   * - Layout (8 threads)
     - base-synth 22 s, place 55 s, layout-checks 4 s, floorplan-check 5 s, layout 151 s,
       eco-base-check 1 s, synth 24 s, eco-layout 175 s, eco-layout-check 0 s, r12-place-gp 53 s,
       signoff-early-r12 188 s
     - 678 s
   * - Function (4 threads)
     - r13-src 0 s, r13-synth 22 s, signoff-function-r13 561 s
     - 583 s
   * - Check (4 threads)
     - model-test 101 s, cases-check 59 s, drc-windows-test 33 s, drc-cell-test 6 s,
       measure-r12-test 5 s, measure-r13-test 7 s, r13-test 5 s, ci-steps-test 9 s,
       signoff-bench 65 s, equiv-place 43 s, signoff-eco-logic 188 s, equiv-place-r12 41 s,
       r13-placed-edit 50 s, equiv-r13-placed 49 s, each after the layout step that it waits for
     - ends with the other lanes

The whole run took 12 minutes 48 seconds, within the aim of about 20 minutes, and the layout
lane sets the pace. The Python packages were already installed on the machine, so the install
step printed only pip's warning about the root user. A machine without them pays for the
download on top.

Second timing
-------------

CI ran alone once more, from a fresh clone of commit 9b3986f with an empty HOME, on the same
day from 17:20 to 17:39 UTC. That commit adds four steps to the check lane (the tests of the
clock-activity, hold-offset and SRAM clock scripts, and the proofs of the ``HELD`` variants).
All 32 steps passed in 18 minutes 27 seconds (the lanes ended after 1,102 s). Every step took
longer than in the first run, not only the new ones: the layout step 191 s against 151 s,
the early sign-off check of release 1.2 306 s against 188 s and the copy's function checks
644 s against 561 s. No other run of this project was going on, and the cause of the
slowdown was not found, so a time between about 13 and 19 minutes is to be expected on this
machine. An earlier attempt at this commit stopped when the disk filled up with old build
folders. Those were removed and the run was repeated.

Third timing, release 1.4
-------------------------

CI ran alone again from a fresh clone of commit 4b8e965 with an empty HOME, on 2026-12-24 from
22:12:07 to 22:30:56 UTC, with ``vmstat 30`` logging beside it and no other process of this
project running. That commit moves the function lane to release 1.4's copy (twelve bench runs,
two of them new) and replaces release 1.3's placed proof with release 1.4's pin moves and proof.

.. code-block:: none

   == every lane ended after 1125 s
   all steps: 33 passed, 0 failed
   real    18m48.727s

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Time
   * - Layout (8 threads)
     - base-synth 29 s, place 69 s, layout 178 s, synth 29 s, eco-layout 220 s, r12-place-gp 56 s,
       signoff-early-r12 287 s, and the short checks
     - 881 s
   * - Function (4 threads)
     - r14-src 1 s, r14-synth 27 s, signoff-function-r14 740 s
     - 768 s
   * - Check (4 threads)
     - model-test 152 s, cases-check 80 s, drc-windows-test 77 s, signoff-bench 96 s,
       equiv-place 82 s, signoff-eco-logic 221 s, equiv-place-r12 99 s, r13-placed-edit 72 s,
       r14-placed-edit 65 s, equiv-r14-placed 73 s, prove-held-terms 56 s, and eight short
       tests
     - 1,125 s, set by its own steps (1,123 s of them), not by waiting

The check lane now sets the pace: its steps run one after another, and their sum is the run's
time. The function lane's sign-off checks took 740 s against 561 s at a091c71, mostly because
release 1.4's bench has two more runs and every mutant repeats them.

On the slowdown (finding Q3): the machine was not busy. Over the run ``vmstat`` gave 68% idle
on average, 4.7 runnable processes on 15 cores, no I/O wait and no steal time. Yet every step
took longer than at a091c71, the first step included (base-synth 29 s against 22 s), and the
same synthesis, run alone as the first step of ``make signoff`` at 22:35, took 27 s. So the
same command on one core set runs about a quarter slower than it did at 14:00 with nothing else
of this project running, which points at the speed that the virtual machine's host gives each
core at different times of day rather than at the project's steps. The host's load and clock
rate cannot be read from inside the machine (no frequency interface), so this is a likely
cause, not a proven one. On such a host, CI's time alone lies between about 13 and 19 minutes.

What was not timed
------------------

The clone was made from the working repository on the same disk, so no network fetch is in
the time. CI's own host may differ in cores and load; its times are not recorded here.

Fourth timing, release 1.5
--------------------------

CI ran alone from a fresh clone of commit d3fa3c1 with an empty HOME, on 2026-12-25 from 07:35:43
to 07:55:41 UTC, with ``vmstat 30`` logging beside it and no other process of this project
running. That commit moves CI to release 1.5: its synthesis, placement in release 1.1's pin
frame and early check in the layout lane, its function checks in the function lane, and its
proofs, root-load check, the split counter's bench and the lockstep run against release 1.4 in
the check lane, which now also builds release 1.4's copy and synthesis.

.. code-block:: none

   == every lane ended after 1194 s
   all steps: 42 passed, 0 failed
   real    19m57.767s

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Time
   * - Layout (8 threads)
     - r12-src 1 s, base-synth 29 s, place 65 s, layout-checks 3 s, floorplan-check 6 s, layout
       164 s, eco-base-check 1 s, synth 21 s, eco-layout 178 s, eco-layout-check 0 s,
       r12-place-gp 51 s, r15-synth 22 s, r15-place-gp 64 s, signoff-early-r15 217 s
     - 822 s
   * - Function (4 threads)
     - signoff-function 722 s
     - 722 s
   * - Check (4 threads)
     - model-test 106 s, cases-check 56 s, drc-windows-test 72 s, the script tests 1 to 9 s each,
       split-counter-test 1 s, r14-src 1 s, r14-synth 29 s, lockstep 180 s, signoff-bench 79 s,
       equiv-place 44 s, signoff-eco-logic 215 s, equiv-place-r12 64 s, r13-placed-edit 52 s,
       r14-placed-edit 61 s, equiv-r14-placed 58 s, prove-held-terms 40 s, r15-root-loads 2 s,
       r15-equiv 40 s, equiv-place-r15 46 s
     - ends with the other lanes

The check lane set the pace, its steps waiting on the layout lane's outputs. The machine was 63%
idle on average in the ``vmstat`` samples. An earlier run of the same CI on commit 19b0fa2,
beside sign-off run 10 and at a lower priority, took 26 minutes 48 seconds and failed one step
(``signoff-early-r15`` found no target, mended in 93b26cc).

Fifth timing, release 1.5 with its fixes
----------------------------------------

``.ci/run`` ran on a clean clone of commit 6461ec8 with an empty ``HOME``, at a lower priority
(``nice -n 10``) beside the first whole sign-off of that commit. All 44 steps passed in 27 minutes
52 seconds (1,672 s).

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and times
     - Lane time
   * - Layout (8 threads)
     - r12-src 1 s, base-synth 13 s, place 37 s, layout-checks 3 s, floorplan-check 3 s, layout
       109 s, eco-base-check 0 s, synth 12 s, eco-layout 98 s, eco-layout-check 0 s,
       r12-place-gp 42 s, r15-synth 12 s, r15-place-gp 40 s, signoff-early-r15 135 s
     - about 505 s
   * - Function (4 threads)
     - signoff-function 603 s
     - 603 s
   * - Check (4 threads)
     - model-test 84 s, cases-check 49 s, drc-windows-test 35 s, the script tests 0 to 9 s each,
       reset-edges-test 1 s, floor-test 860 s, r14-src 1 s, r14-synth 12 s, lockstep 131 s,
       signoff-bench 60 s, equiv-place 35 s, signoff-eco-logic 126 s, equiv-place-r12 34 s,
       r13-placed-edit 31 s, r14-placed-edit 31 s, equiv-r14-placed 42 s, prove-held-terms 32 s,
       r15-root-loads 1 s, r15-equiv 38 s, equiv-place-r15 37 s
     - ends with the other lanes

The check lane set the pace, and its floor bricks at ``LANES`` 2, 4 and 8 took 860 s of it, so
CI now runs them at ``LANES`` 2 alone (``CI_FLOOR_LANES``); ``make signoff`` keeps all three.
CI was not timed again after that change or after the slew repair of 4dbd1e2, whose stage CI
does not reach (its layout lane stops at release 1.5's placement).

Sixth timing, alone, floor bricks at ``LANES`` 2
------------------------------------------------

``.ci/run`` ran alone on a clean clone of commit 2744bce with an empty ``HOME``, on 2026-12-26
from 01:27:14 to 01:42:03 UTC, with nothing else running. All 44 steps passed in 14 minutes
50 seconds (``real`` 889.6 s; the lanes ended after 888 s). The Python packages were already in
the machine's cache.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and times
     - Lane time
   * - Layout (8 threads)
     - r12-src 1 s, base-synth 13 s, place 31 s, layout-checks 2 s, floorplan-check 3 s, layout
       83 s, eco-base-check 0 s, synth 10 s, eco-layout 88 s, eco-layout-check 0 s,
       r12-place-gp 30 s, r15-synth 10 s, r15-place-gp 34 s, signoff-early-r15 116 s
     - about 421 s
   * - Function (4 threads)
     - signoff-function 509 s
     - 509 s
   * - Check (4 threads)
     - model-test 69 s, cases-check 47 s, drc-windows-test 37 s, the script tests 0 to 9 s each,
       reset-edges-test 1 s, floor-test 240 s, r14-src 1 s, r14-synth 11 s, lockstep 106 s,
       signoff-bench 45 s, equiv-place 26 s, signoff-eco-logic 104 s, equiv-place-r12 23 s,
       r13-placed-edit 20 s, r14-placed-edit 19 s, equiv-r14-placed 29 s, prove-held-terms 27 s,
       r15-root-loads 1 s, r15-equiv 26 s, equiv-place-r15 27 s
     - ends with the other lanes, 888 s

With the floor bricks at ``LANES`` 2 alone (240 s against 860 s for three ``LANES`` in the fifth
timing) the check lane still sets the pace. CI's layout lane stops at release 1.5's placement, so
the slew repair stage is not in CI.
