Hand-off run 1: views of the routed layout read back
====================================================

This run wrote the hand-off views of ``wadmal_pse`` and read each of them back as the chip
integration does. The views were written by ``make handoff`` with the scripts of commit
d43d0ca from the routed layout in ``build/flow/results/asap7/wadmal_pse/base``
(``6_final.gds`` of 2026-12-23 04:07:43). That layout was built from the flow and constraints
of commit 1da3ae0 and a netlist synthesized from the RTL of 3c9a60f. The constraints of the
views are those of d43d0ca, which no longer cut ``presetn`` from ``apb_pready`` (commit
9c74f8b). ``make handoff`` took 11 s, ``make handoff-check`` 5.6 min and ``make equiv-route``
25 s, on 4 to 8 threads (the last target had another name at that commit and was renamed since).

Cause
-----

The first hand-off target wrote the views as the router gives them. Its abstract blocked
every layer from M1 to M9 over the whole die, although the block's grid takes only its straps
and via pads on M8 and M9, which the specification leaves to the chip elsewhere. Its models
gave the cell and macro area (20,909 um²) in place of the outline and no leakage. The flow's
``run`` target pipes the router through ``tee``, so a session that failed still passed.

Fix
---

``flow/handoff.tcl`` rebuilds the obstructions from the database: M1 to M7 over the outline,
and M8 and M9 under the supply shapes alone, merged where they touch. It gives each model the
outline area and the leakage of its own corner's power report, and writes the netlist without
taps, fillers and decaps. ``tools/handoff.mk`` runs each corner's session on its own under
``pipefail``, refuses a layout whose GDS, DEF or SPEF is older than ``6_final.odb``, and writes
``manifest.txt`` with the commit, the layout's files and the views' hashes.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - View
     - Read into
     - Result
   * - LEF, both Liberty files
     - openroad, the block placed in an empty top (``handoff_top.v``), once with each corner
       read first
     - 1,373 checks, 0 failed, in both orders
   * - GDS
     - KLayout, against the LEF and the DEF
     - outline, 225 pins with shape and label, M8 and M9 obstructions equal to the metal
   * - SDC (func, shift), netlist, SPEF
     - sta, each mode at SS and FF
     - setup and hold met, every loaded net annotated
   * - Liberty against flat timing
     - sta under the models' own constraints, and the top with 5% derates
     - 138 output arrivals within 3.0 ps (tolerance 5 ps)
   * - Netlist
     - the equivalence checker, ``make equiv-route``
     - EQUIVALENT, exit 0

The abstract holds 152 pins on the west edge and 35 on the east edge, all on M4, and 36 on
the south edge on M5, each equal to its DEF pin. ``VDD`` and ``VSS`` are 11 M9 straps each.
M8 is blocked by 170 shapes (14.2% of the outline) and M9 by 22 (15.7%).

.. code-block:: none

   Abstract: 152 pins west on M4
   Abstract: 35 pins east on M4
   Abstract: 36 pins south on M5
   Abstract: M8 blocked by 170 shapes, 14.2% of the outline
   Models: slow, 79 ports, input: hold clk, setup clk (m_axis_tready ...)
   Models: slow, 25 ports, no arc (apb_pwdata[30] ...)
   Top: FF clock-to-output over SS at most 0.59 over 69 outputs
   check_gds: M8 metal 5434.6 um2, blocked 5434.6 um2
   compare_ports: slow late, largest difference -2.95 ps at m_axis_tvalid

======  ======  ==========  =========  =======================
Mode    Corner  Setup WNS   Hold WNS   Unconstrained endpoints
======  ======  ==========  =========  =======================
func    SS      +26.66 ps   +11.04 ps  0
func    FF      +240.62 ps  +6.48 ps   0
shift   SS      +781.24 ps  +26.86 ps  26,166
shift   FF      +861.03 ps  +6.48 ps   26,166
======  ======  ==========  =========  =======================

Both models give the outline as their area (38,244.856 um²). Their leakage is 1.892 mW at SS
and 1.207 mW at FF, of which the nine SRAMs draw 1.160 mW at either corner.

The models hold setup and hold at every input and clock-to-output at every output against
its own clock, the clock tree paths, minimum period and pulse width at ``clk`` and ``pclk``,
and a setup bound at both resets. They leave out ``scan_en``, ``test_mode`` and every
``scan_out`` (held by case analysis), the four ignored bits of ``s_axis_tdata`` and
``apb_pwdata[31:30]``, the shift mode, the crossings, and the OCV derates. With the 5% derates
applied to the block at the top, the models reproduce flat timing, and without them they read
up to 33 ps optimistic. The SRAM views are typical only, so these figures are estimates.

Each check failed once on a bad input: a LEF with ``m_axis_tvalid`` moved to the west edge,
``scan_en`` on M4, ``VDD`` on M8, no M3 obstruction and a wider outline, read with a fast
model that holds the slow delays (ratio 1.00) and a slow model without leakage and without
the hold arcs of ``m_axis_tready`` (49 abstract checks and 28 GDS checks failed); a LEF with
M8 blocked whole and ``test_mode`` removed (the M8 share, the models' ports, a label and the
DEF pins, and obstruction over no metal); a LEF without M8 obstructions and a narrower
outline (metal outside the obstructions, shapes beyond the outline); a constraint naming a
missing port, a 700 ps clock and a SPEF without one loaded net (all three failed in sta); a
model arrival moved by 67 ps and one missing; a netlist with one AND gate made an OR
(NOT-EQUIVALENT, exit 1); and a missing or stale layout file for ``handoff`` and a synthesis
netlist that the layout did not take for ``equiv-route``.

Not read, and open
------------------

* With the timer told to follow the reset synchronizers' clear arcs
  (``sta_preset_clear_arcs_enabled``), the func constraints fail at SS: ``presetn`` to
  ``apb_pready`` by 3.9 ns, since the 4.5 ns output delay is counted against the 0.938 ns
  bound, and ``rst_n`` to ``s_axis_tready`` by 68 ps. The default timing, which the models and
  this run's slack use, does not trace these paths.
* In shift the timer passes no clock edge through a clock gate whose test enable is held at
  1, so 26,166 endpoints behind the gates were not timed there.
* Without a port driver, hold at FF is -0.91 ps at ``scan_in[16]``, so that input relies on
  a driver at least as slow as the BUFx2 of the constraints.
* There is no shift-mode model. The delivered constraints source ``/opt/signoff/sdc.tcl``.
* No route of the top was tried to the block's pins, and the GDS was not run through DRC
  or LVS in this run.
* The guards of ``flow/handoff.tcl`` (no obstruction section, area or leakage line) and the
  abstract checks for the placed size, unconnected pins, a pin of no interface and a pin on
  several layers were not seen to fail.
* The reference's x findings of the equivalence run (``in/ref.found``) were not reviewed.
