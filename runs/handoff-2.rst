Hand-off run 2: plain constraints and timed shift mode
======================================================

This run wrote the hand-off views of the release-1.0 layout with the scripts of commit
8a1a8f5 and read them back. The layout was rebuilt from release 1.0 (commit dd9f944) in
``build/flow/results/asap7/wadmal_pse/base`` (``6_final.*`` of 2026-12-23 09:37), and a
second build of dd9f944 gave the same DEF byte for byte. ``make handoff`` and ``make
handoff-check`` together took 9.7 min on 4 threads, with ``HANDOFF_DIR`` and
``HANDOFF_CHECK_DIR`` pointing to a build folder of their own.

Cause
-----

Up to commit 8a1a8f5 ``make handoff`` copied ``constraints/func.sdc`` and
``constraints/shift.sdc`` into the views. Both source the sign-off installation's helper
and take their reference pins from its ``at_mean_arrival``, so a chip flow without that
installation could not read them. In shift the timer of the read-back passed no rising
edge through a clock gate whose test enable is held at 1, and so it left 26,166 endpoints
behind the 1,565 gates untimed. The read-back counted them and did not fail.

Fix
---

``scripts/handoff/write_constraints.tcl`` loads each mode's constraints on the routed
database with both corners, lets the helper choose the reference pins there, and writes
the constraints out as loaded, with every port delay naming its reference pin. In shift
it then adds a case value of 0 on the SE pin of every clock gate, which makes the timer
pass the clock through the gates as in func. The same case value is set while the
reference pins are chosen, so that the mean arrival counts the registers behind the
gates. ``wadmal_pse.sdc`` is the written func file without its port drivers, and the
timing models are now written from it.

``scripts/handoff/check_timing.tcl`` reads the views in a session that never sources the
helper. It fails when a constraint file names ``/opt/signoff``, ``source`` or the
helper's procedures, when the helper's commands exist after reading, when a clock is
not propagated, when a clock's port delays do not count from one reference pin within
1 ps of the mean rising arrival at its registers (SRAMs left out), when the rising edge
misses a register, and on any unconstrained endpoint in any mode. A trace of the file
accesses of the shift session at FF showed no access under ``/opt/signoff``.

Result
------

.. code-block:: none

   Constraints: shift, 1565 clock gates
   Constraints: shift clk counts from u_label_refine.point[1]$_SDFFE_PP0P_/CLK
   Constraints: shift pclk counts from u_apb_regs.brick_cycles[8]$_SDFFE_PP0P_/CLK
   Constraints: shift.sdc, 2283 lines, 0 that need the sign-off's helper
   Reference: shift_slow clk from u_label_refine.point[1]$_SDFFE_PP0P_/CLK, -0.02 ps off the mean arrival of 355.39 ps
   Reference: shift_fast clk from u_label_refine.point[1]$_SDFFE_PP0P_/CLK, -0.11 ps off the mean arrival of 205.49 ps
   Timing: shift_slow has 0 unconstrained endpoints
   Timing: shift_slow setup 747.81 ps, hold 23.55 ps
   handoff-check: every read-back passed

The table compares the same layout read back with the constraints of release 1.0 (the
scripts of commit b9761f1) and with the written constraints (8a1a8f5). Sign-off run 3
timed the release-1.0 layout of its own build with the sign-off's extraction. This
rebuild was not compared with that build's DEF.

=====  ======  ===============  ================  ===============  ===============
Mode   Corner  Unconstrained    Setup WNS         Hold WNS         Sign-off run 3
               before, after    before, after     before, after    setup, hold
=====  ======  ===============  ================  ===============  ===============
func   SS      0, 0             +26.02, +26.02    +23.55, +23.55   +30.5, +24.7
func   FF      0, 0             +249.10, +250.21  +5.20, +5.18     +250.2, +5.1
shift  SS      26,166, 0        +767.25, +747.81  +24.98, +23.55   +747.1, +24.7
shift  FF      26,166, 0        +852.13, +848.34  +5.20, +5.18     +848.5, +5.1
=====  ======  ===============  ================  ===============  ===============

Slacks are in ps. The shift setup slack at SS dropped by 19 ps once the registers behind
the gates were timed, and now lies within 0.7 ps of the sign-off's. The small changes in
func come from the reference pins, which the helper chose for each corner in its own
session before and now chooses once for both corners. The reference registers lie within
0.11 ps of the mean arrival at either corner. The models' output arrivals came within
0.53 ps of flat timing, and the FF model mode without port drivers gives a hold slack of
-1.96 ps at ``scan_in[16]``, against -1.94 ps before.

Failing inputs
--------------

Each new check of the read-back failed on a bad input, at SS:

* The release-1.0 ``shift.sdc`` in place of the written one failed seven checks,
  among them ``FAIL: shift.sdc is no plain SDC: source /opt/signoff/sdc.tcl`` and
  ``FAIL: unconstrained endpoints in shift_slow: Warning: There are 26166 unconstrained
  endpoints.``
* The written ``shift.sdc`` without its clock-gate lines failed with ``11979 registers of
  clk in shift_slow see no rising edge, 92 do``, no rising edge at the ``clk`` reference
  pin and 26,304 unconstrained endpoints.
* The written ``func.sdc`` with the ``clk`` reference moved to
  ``u_brick_loader.u_inserter.request_we$_SDFF_PP0_/CLK`` failed with ``the reference pin
  of clk in func_slow is 4.90 ps off the mean``.

Not checked, and open
---------------------

* The guards of the writer itself (no clock gate found, a clock without a reference pin)
  were not seen to fail.
* The written files were read by OpenSTA only. They set a case value of 0 on pins whose
  net carries the 1 of ``scan_en``; another timer may warn about the conflict.
* In shift the gates' enable checks are now timed, although ``scan_en`` makes them moot on
  the tester. They passed.
* The ECO's layout is not recorded here. A copy of its ``6_final.*`` files of 2026-12-23
  12:55, an unfinished state of release 1.1, was handed off with ``HANDOFF_LAYOUT`` and
  read back with the same scripts. Every check passed with 0 unconstrained endpoints in
  both modes, and the reference pins were chosen anew (``u_label_refine.point[0]`` and
  ``u_apb_regs.brick_cycles[19]``).
