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

What was not timed
------------------

The clone was made from the working repository on the same disk, so no network fetch is in
the time. CI's own host may differ in cores and load; its times are not recorded here.
