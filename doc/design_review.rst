Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second set of cases came later from the same kind
of reading. Each row below gives a case that failed on the plan, how severe it was, the
fix that the specification now carries (or the reason for none), and the bench run,
script or layout run that shows it. Bench runs are the ``+test=`` entries of the
top-level testbench (tb/wadmal_pse_tb.sv), and the cases are the folders of tests/cases.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A brick of 1,024 distinct cells fills every slot, so a lookup that reads buckets
       until one has a free slot never ends. Without clearing, the fourth brick finds
       stale cells, and a start from all ones makes every slot valid.
     - serious
     - The loader records the longest displacement D and a lookup reads at most D + 1
       buckets. The grid is cleared after reset and in every refinement phase. The
       specification states the bound for such a brick.
     - run ``table`` (case full_table), run ``workload`` (bricks back to back), gate-level
       runs of the sign-off from all ones; the model checks the bounded lookup against
       a full search on every case
   * - R2
     - At power-up the root gate stays closed through reset, so gated flops keep their
       power-up state and a start from all ones sends a spurious result beat.
     - serious
     - The synchronized ``rst_n`` holds every ``clk`` gate open. Each reset's minimum length
       is counted after the synchronizers.
     - run ``resets`` (reset while idle), the four-state simulation (``make xcheck``),
       gate-level runs from all ones
   * - R3
     - The loader waits with ``s_axis_tready`` at 1 and the root gate then freezes it, so
       the first beat of the next brick is lost and a good brick is dropped. A waiting
       result beat is repeated in the same way.
     - serious
     - Port registers sit on the free-running branch, and the root gate never closes
       while a result beat waits.
     - run ``errors`` (beats offered 0 to 47 cycles after the loader opens, across the
       gate closing), run ``surface`` (a long output stall across an idle gap)
   * - R4
     - In idle the ``clk`` halves of the handshakes are stopped, so a ``CTRL`` write in idle
       reaches the engine after the first beat, and a status copy in flight is lost.
     - serious
     - The handshakes' ``clk`` halves run on the free-running branch, a pending copy wakes
       the clock and holds ``s_axis_tready`` low, and the configuration is sent again
       after reset.
     - run ``config`` (a ``CTRL`` write in idle with the brick offered at once, ``rst_n`` alone
       after a ``CTRL`` write), run ``workload`` (status read after the last brick)
   * - R5
     - The wake flop and the loader's port registers under three gates differ by about
       200 ps of clock arrival, four times the port-skew window.
     - serious
     - Every ``clk`` register on a port path is on the free-running branch as one
       balanced group.
     - the sign-off's clocks check on the routed layout: the port registers stand within
       16.1 ps of the mean arrival against a 30 ps window (runs/layout-1.rst)
   * - R6
     - On a tilted plane the brick centroid lies on the sheet, so the normal sign follows
       rounding noise and a face splits into many components.
     - serious
     - Normals are oriented against the ``VIEW`` register.
     - model tests on the plane and the sphere cap (one plane sign per face), run
       ``workload``
   * - R7
     - On an axis-aligned face a normal component of 1.0 rounds to 512 and wraps to −1.0.
     - serious
     - Components are saturated to ±511 before orientation.
     - model test on the box brick, run ``workload``
   * - R8
     - At eight lanes, or with probes shared within a cell, queries arrive faster than
       the squaring loop takes them and the normal latency reaches 68 to 87 cycles.
     - serious
     - The normal pipeline accepts a last neighbor only when a loop slot is reserved.
     - the assertion in normal_pipeline (every run), the unit bench of normal_pipeline
       at its highest input rate (``make unit-normal``)
   * - R9
     - A cleared order-error bit comes back with the next clean brick's status copy.
     - serious
     - The sticky bits live only in the ``pclk`` ``STATUS`` register and are set by error
       events, a set winning over a clear in the same cycle.
     - run ``errors`` (error brick, write of 1, clean brick, read; a write of 1 at each
       edge around the event's arrival)
   * - R10
     - Sixteen copies of one point form a cell of 16, which a 3-bit count cannot hold.
     - serious
     - A cell takes one slot for each run of eight points.
     - run ``surface`` (case duplicates)
   * - R11
     - The cell below cell 0 wraps to 511 and gives a false neighbor at the far edge.
     - serious
     - Probes outside 0 to 511 are skipped.
     - run ``surface`` (case extremes)
   * - R12
     - With 27 bucket reads per query the search and load phases cannot meet their
       budget, and the ``LANES`` rule could pick a value that misses throughput.
     - serious
     - The probes are made once per occupied cell. ``LANES`` is chosen by cell count among
       values that keep the interval within about 69,000 cycles.
     - runs/lanes.rst (trial synthesis: 52,325 cells at two lanes, the nearest to 50,000), run
       ``workload`` (``brick_cycles`` 58,199 at two lanes, runs/signoff-1.rst)
   * - R13
     - The sign-off's size check allows 1.5 times ``cells``, so three times the planned
       size would pass.
     - minor
     - No change. ``cells`` is a ceiling. The project's own cell count is reported in the
       README and in the release notes (doc/releases.rst) for each synthesis.
     - README and doc/releases.rst (cell count of each synthesis)
   * - R14
     - Hold buffers at the 1,114 SRAM inputs are in no budget.
     - minor
     - Decided from the first routed layout. The tree clocks each SRAM 16 to 29 ps ahead of
       its input registers at FF, and hold repair needed one buffer at 36 of the 1,123 SRAM
       inputs, so no channel space is set aside.
     - runs/layout-1.rst, hold at FF in the sign-off's slack check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A dropped brick leaves its cells in the hash grid. Sent again, each of its cells has
       two slots and every neighbor counts twice. A dropped brick of 1,024 cells leaves no
       free slot, and the next insert hangs.
     - serious
     - The grid and D are cleared after every dropped brick, with ``s_axis_tready`` low
       until the clear ends.
     - run ``errors`` (case resend)
   * - S2
     - ``presetn`` alone opens every ``clk`` gate of a running brick, so held pipeline and
       operand registers take new values and the brick's results are wrong.
     - serious
     - Only the synchronized ``rst_n`` opens the ``clk`` gates.
     - run ``resets`` (``presetn`` alone during a brick, whose results are checked)
   * - S3
     - ``apb_pready`` never waits, so a brick offered just after a ``CTRL`` write and a
       ``VIEW`` write can latch the new ``CTRL`` with the old ``VIEW``.
     - serious
     - A ``CTRL`` or ``VIEW`` write completes only after the ``clk`` side has taken the copy,
       or at once while the ``clk`` domain is in reset.
     - run ``config`` (``CTRL`` and ``VIEW`` back to back, brick offered at once)
   * - S4
     - The Morton bit order is not defined, so a source with the other convention has
       nearly every brick dropped.
     - serious
     - The specification fixes x in the lowest bit, with the example (1, 0, 0) before
       (0, 0, 1). Whether the encoder's point source uses it has not been confirmed.
     - run ``errors`` (rising sequences of single-bit points and swapped pairs), model test
   * - S5
     - After ``presetn`` alone, ``CTRL`` and ``VIEW`` read their defaults while the engine
       keeps the old values. After ``rst_n`` alone in mid-brick, ``busy`` stays 1.
     - serious
     - After either reset ends, the configuration and the status are both sent again,
       and no first beat is accepted until that configuration has arrived.
     - run ``resets``

Implementation
--------------

These rows are findings on the implementation itself (constraints, layout scripts, tests
and documents) rather than on the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The floorplan section of the specification gave an outline of 221.6 um by 177.1 um
       and 8,920 um² of cells from an earlier netlist, while chip integration plans with
       the frozen outline.
     - minor
     - The specification keeps that derivation as the record of how the outline was sized
       and states the frozen outline (die 218.592 um by 174.96 um, core 214.272 um by
       170.64 um). flow/floorplan.tcl builds it whatever the netlist and reports the
       outline that the netlist would derive.
     - the sign-off's goals on die area and aspect in the locked limits, which passed in
       sign-off run 2 (runs/signoff-2.rst, die 218.592 um by 174.96 um)
   * - X1
     - The functional constraints cut every path from ``presetn`` to ``apb_pready``. The
       path ran through the reset synchronizer's test bypass mux, which synthesis had built
       as an OA222 with a redundant consensus term, and scan cannot detect that term's
       stuck-at faults.
     - minor
     - Commit 3c9a60f selects the bypass with a kit AO22 cell (rtl/reset_synchronizer.sv),
       which keeps only the two product terms. With ``test_mode`` held at 0 the timer then
       finds no path from ``presetn`` to ``apb_pready``, and commit 9c74f8b removed the cut.
       ``presetn`` keeps its bound of one ``clk`` period to its synchronizers. The assertion
       of either reset still reaches the ports through the synchronizers' asynchronous
       clear, which neither the sign-off nor the timing models time. With the timer set to
       follow the clear arcs, hand-off run 1 measured 353 ps at SS from ``presetn`` to
       ``apb_pready`` and 536 ps from ``rst_n`` to ``s_axis_tready``. The integration guide
       states these paths under Resets.
     - runs/signoff-2.rst (a probe with a 938 ps bound in place of the cut found no path,
       and the constraint checks passed without the cut), the crossings check after commit
       bb0da98 (7 of 7)
   * - X2
     - Five mutants survived the testbench at commit 3c9a60f: 6, 7, 14 and 21 of the whole
       draw (26 of 30 caught) and 110 of the control draw (19 of 20).
     - minor
     - The case clusters (commits ad973df and 233afbf), run at the end of the surface run,
       catches 6, 14 and 21. Mutant 21 gives an x-y tie to the x plane in the kept label
       only, and the case holds kept normals with equal x and y sizes. Mutant 14 inverts
       bit 2 of the own label, which shows only for a point without neighbors after an odd
       number of passes, and the case has four lone points and three passes. Mutant 6 tags
       every exit of the squaring loop with slot 0. Its survival is not due to an empty
       second slot, since that slot fills at ``LANES`` = 2 in every run. The mutant needs
       two exits 3 or 4 cycles apart. A debug copy of the bench, not committed, counted 14
       such pairs in the earlier cases, none of which changed a final label, and 473 in the
       three-point cells of the case.
       Mutant 7 is equivalent. ``fetch_age`` is read only while ``fetch_valid`` is 1, and
       only a request sets ``fetch_valid``, together with the age in the design and in the
       mutant alike. A formal proof of component_walk against the mutant
       (``make prove-fetch-age``) shows them equal, but the sign-off's own proof stays
       undecided, so the draw still lists 7 as a survivor. Control mutant 110 stays open.
       label_refine never clears ``prime_wait``, so each pass after the first takes one
       cycle longer with the labels unchanged. The specification gives no exact pass
       length, so no test pins it.
     - run ``surface`` (case clusters), ``make prove-fetch-age``, and the mutants check of
       sign-off run 3 (runs/signoff-3.rst, commit ad7d601) with 29 of 30 and 19 of 20
       caught
   * - X3
     - The requirements ask for high-fanout registers to be replicated from placed
       timing. The 104 replicated registers in the squaring loop (row and entry selects)
       and the renormalizer (shift amounts) came from synthesis timing before the first
       placement, and no record named them.
     - minor
     - No register was added or removed. The placed timing of the layout of commit
       f2075c2 was read for high fanout. The worst path through any copy has a slack of
       +127.2 ps at SS. The one high-fanout register near the worst slack that is not
       replicated, the Newton result of the reciprocal square root (59 sinks), meets
       setup with +39.0 ps.
     - ``make records-fanout`` (commit 5f0d657) on the layout of sign-off run 2 with the
       sign-off's SS extraction, in the functional mode at SS only. The specification
       names the replicated registers (Replicated registers), and runs/signoff-2.rst
       names the Newton step as the second-worst setup path.
   * - X4
     - The README gave no list of open items while the design was not signed off.
     - minor
     - Commit fc9e0cc gives the README the figures of sign-off run 2 and lists the open
       items: the whole sign-off on one commit, the mutant survivors, the Morton order still
       to be confirmed, the probe time of random full bricks, the typical-only SRAM views
       and the hold path at the ``pclk`` scan input.
     - README (Open items), runs/signoff-2.rst

Release 1.1
-----------

These rows are the review of the release-1.1 plan (the point order as a configuration,
made by an ECO of the routed release-1.0 layout) and the findings on release 1.0 carried
into it. The figures come from sign-off run 4 (runs/signoff-4.rst) unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - New flops placed by proximity land on the wrong clock. With the engine idle the
       root clock gate is closed, so a copy bit on a gated leaf near the loader misses the
       copy's one-cycle take, and a z-lowest brick offered at once after the write is
       dropped. The qualified crossing entry also names each register.
     - major
     - Each new flop is a copy of a sibling register with its D cone, on the sibling's
       clock net: ``CTRL.ORDER`` beside ``CTRL.PASSES[0]`` on its ``pclk`` leaf and enable,
       the copy bit beside ``copy_passes[0]`` behind the copy's clock gate on the
       free-running branch, the working bit beside the engine's ``passes[0]`` on the
       root-gated clock (flow/eco/plan.py). The crossing entry of
       signoff/wadmal_pse_eco.toml names the new pair.
     - bench run ``order`` (``ORDER`` written after 2,000 idle cycles and a z-lowest brick
       offered as the write completes), the gate-level runs of the sign-off's gatesim on
       the ECO'd netlist, and the crossings check
   * - E2
     - Replacing the fan-in cones of the changed registers takes in most of the loader,
       since the order check drives ``drop``, the run queue and the inserter's pointers.
     - major
     - The patch is the logic difference: a second comparator for z lowest and a select of
       its one-bit result where the order check's result is made (found by simulation,
       since synthesis kept no name for it), the three flops with their copied D cones,
       and the read-data terms of ``CTRL.ORDER`` and the new version. Every other cell and
       net is kept.
     - the sign-off's equiv check (the ECO'd netlist against the resynthesized RTL),
       ``make equiv-route`` with the ECO's variables, and the frozen check's figures
   * - E3
     - The frozen table cannot keep whole signal layers, since rerouted nets use M5 and
       M6, and new cells displace fillers of a filled start.
     - major
     - The start is the routed layout before fill (0_start.def). Only V7, M8, V8 and M9,
       which carry no signal, are frozen as layers; the straps on M5 and M6 stay out of
       the router's reach and the grid and drop checks hold them.
     - the frozen check of sign-off run 4
   * - E4
     - The clk scan chains lose their balance when a new flop joins a chain of 755.
     - minor
     - The two new clk flops join two different chains of 754 (from ``scan_in[3]`` and
       ``scan_in[4]``) at the link nearest their sibling, inside the chain, so that no
       chain ends on the copy bit. ``CTRL.ORDER`` joins the ``pclk`` chain after its
       sibling.
     - ``make scan-shift`` with the ECO's variables (755 x 5, 754 x 11, 153 x 1)
   * - E5
     - The hold margin is not reached by repairing changed paths, since the worst hold
       paths are untouched by the change.
     - major
     - The hold repair is a step of its own (flow/eco/hold.tcl) on the routed ECO'd layout,
       timed on the sign-off's extraction in both modes at FF and TT, with its cells
       counted.
     - the slack check of sign-off run 4, at FF and TT
   * - Y1
     - Release 1.0's worst hold path at FF was +5.1 ps (``scan_in[16]`` into
       ``u_apb_regs.bricks[24]``), under the flow's 10 ps margin, for a cause not found.
     - minor
     - Cause: the flow's last hold repair ran at global route on estimated wires and
       stopped at the margin, and nothing repaired hold after detailed routing. Estimated
       wires read single paths up to 11 ps slower than extraction (this one 11.4 ps against
       5.2 ps), so 50 endpoints ended under the margin. flow/route_hold.tcl repairs hold
       after detailed routing for a new layout (off while the base is rebuilt). The ECO's
       hold step took every endpoint under 10 ps at FF and TT in both modes to the margin:
       55 before, none after, with 55 buffers (hold +10.0 ps at FF, +15.3 ps at TT).
     - the slack check and the hand-off read-back of sign-off run 4
   * - Y2
     - The delivered constraints source the sign-off installation's helper, which chip
       integration does not have.
     - minor
     - The hand-off writes each mode's constraints as plain SDC from the constraints as
       loaded on the routed layout, and reads them back in a session that reads none of the
       sign-off's files.
     - ``make handoff-check``
   * - Y3
     - In shift, plain OpenSTA left 26,166 endpoints behind test-enabled clock gates
       untimed with the delivered constraints.
     - minor
     - The integration shift constraints state the gated clocks so that plain OpenSTA
       times every endpoint (doc/integration.rst).
     - ``make handoff-check`` (0 unconstrained endpoints required)
   * - Y4
     - The sign-off's DRC deck ran on 80 of the die's 396 windows.
     - minor
     - Further draws of the drc check with ``--seed``, each with its own output folder.
       Seven distinct draws checked 204 of the 396 windows (51.5%), all without a judged
       marker, but only 2 of the 147 windows without a logic cell: the draw favours
       windows with logic, so further draws will not reach 90%. Open, as a ``tool:`` row
       in tb/pending. As the stand-in, ``make drc-die`` runs the same deck unchanged
       over the whole die in 48 tiles and fails on any rule that the draws did not
       report. It passed: 6,458 markers in 17 rules, all rules that the draws reported,
       1,607 of them in the 192 windows that no draw checked.
     - runs/drc-seeds-1.rst, runs/drc-seeds-2.rst, ``make drc-die``
   * - Y5
     - The README named a tag that is not in the repository.
     - minor
     - Each release is named by its commit.
     - README
   * - Y6
     - Control mutant 110 (one more cycle in each refinement pass after the first) survived
       because no document gave the pass length.
     - minor
     - The specification gives the pass length (3,212 cycles), and the configuration run
       sends one brick at weight 0 with one and with three passes and requires the brick
       time to differ by exactly 2 x 3,212 cycles. The design and the draw are unchanged.
     - bench run ``config`` of release 1.1, the mutants check (control 20 of 20)

Release 1.2
-----------

These rows are the review of the release-1.2 plan (power recovery on a new layout of
release 1.1 in the same pin frame) and the findings on release 1.1 carried into it. The
figures come from sign-off run 5 (runs/signoff-5.rst) unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Folding release 1.1's RTL into rtl/ and changing the shared flow moves the
       release-1.0 base off its checksums, so the order ECO no longer applies and the frozen
       check of release 1.2 has no start.
     - major
     - Release 1.0's RTL, testbench and design file are kept as patches (eco/release-1.0/)
       that ``make base-src`` applies to a copy; ``make base-synth layout`` builds the base
       from it with release 1.0's unchanged settings and scripts. Release 1.2 is a flow
       variant of its own (flow/r12/, tools/r12.mk) with its own configuration
       (signoff/wadmal_pse_r12.toml).
     - ``make eco-base-check`` and ``make eco-layout-check`` (release 1.0's and 1.1's
       layouts byte-equal to their checksums), in CI and in ``make signoff``
   * - P2
     - The pin placer places pins along each edge after global placement, so a new
       netlist puts the 223 signal pins elsewhere and the frozen check fails pins and pin
       order.
     - major
     - flow/r12/pin_frame.tcl reads each signal pin's layer, shape and place from release
       1.1's routed DEF and places it fixed during the floorplan, in place of the pin
       placer.
     - the frozen check of run 5 (ports, pins, pin order, outline, V7 to M9) against
       release 1.1's routed layout; ``make r12-pin-frame-test``
   * - P3
     - Spare flops with tied clock pins are unclocked registers, which fail the
       constrained check and the hand-off read-back.
     - major
     - 44 groups of 14 spare cells (616, 1.0% of the placed cells) on a regular pitch
       over the logic band (flow/r12/spares.tcl). Combinational spares have tied inputs
       and open outputs; each spare flop has its D tied, its clock on a nearby register
       gate's net and sits on a scan chain. The spare flops close their chains, because
       the equivalence check left a spare undecided where its output reached a working
       flop's scan input (44 of 88 in a first layout).
     - run 5: equivalence, structure, crossings, constrained; ``make scan-shift``
       (chains balanced with the spares); ``make handoff-check``; ``make records``
       (spares as a kind of their own)
   * - P4
     - A shorter tree moves the clock arrival that the chip balances to, and the plan said
       that integration keeps its views.
     - major
     - The LEF's pin frame is kept, and the timing and power views are new. The
       integration guide gives the mean arrival at SS and FF of both releases and says
       that the chip's tree is balanced again with release 1.2's models.
     - ``make handoff-check`` on release 1.2's views (doc/integration.rst)
   * - P5
     - Release 1.0's SRAM clock lead (16 to 29 ps at FF) came by chance and left SRAM
       inputs to hold buffers; the clock script also took skew over the SRAM clock pins.
     - minor
     - The SRAM clock pins are taken off the tree's leaves after it is built and hung on
       the root gate's net through repeaters, aimed at a lead of 60 ps over the mean
       arrival of each SRAM's input registers at FF (flow/r12/cts_repair.tcl). The register
       skew leaves the SRAM clock pins out. The aim is not reached (see runs/signoff-5.rst):
       the root gate's net arrives late enough that the repeaters to the SRAM row leave a
       lead of 9 to 32 ps, and the SRAM inputs keep about 1,000 hold buffers in the
       channels. Open.
     - ``make measure-clocks-r12`` (leads per SRAM), ``make hold-buffers``
   * - Z1
     - rtl/ and tb/ on main held release 1.0 while release 1.1 lived in patches.
     - minor
     - rtl/ and tb/ hold release 1.1; tb/ equals the locked bench.
     - the lock check; the function checks of run 5
   * - Z2
     - One buffer size in the tree and a buffer after nearly every gate made the clock
       network over half of the standard cells' power.
     - major
     - The platform bars every ICG from optimization, which left each register gate at
       its smallest size and the tree builder putting a buffer behind it. Release 1.2's
       tree frees the gates, which are moved to the centre of their loads and sized by the
       tree builder, and builds with SLVT buffers of every size. Tree cells fell from
       1,743 to 434, mean insertion at SS from 355.4 to 232.2 ps, the clock network's
       power from 4.645 to 3.909 mW, short of the 3.2 mW target (runs/power-2.rst).
     - ``make measure-clocks-r12``, the power check of run 5, ``make power-breakdown``
   * - Z3
     - 5,828 hold buffers with no analysis of their cause.
     - minor
     - ``make hold-buffers`` classifies each by the path it sits on (runs/power-1.rst for
       release 1.1). Scan chains now follow the clock leaves, and the new tree has less
       skew; release 1.2 has 2,603 hold buffers.
     - ``make hold-buffers`` on run 5's layout
   * - Z4
     - The five faults planted by hand in the ``ORDER`` logic ran once.
     - minor
     - They are ``[[fault]]`` entries of both configurations (tests/faults/), so that each
       whole run plants them and sees the bench fail.
     - the faults check of run 5
   * - Z5
     - The whole-die DRC run that stands in for finding Y4 was outside ``make signoff``.
     - minor
     - It ran on release 1.2's layout against the draw of run 5 (runs/drc-r12.rst): 6,971
       markers in 16 rules, 4,333 of them in the 316 windows that the draw did not check.
       Fourteen rules are ones that the draw reported as stock; two (12 markers inside the
       four reset synchronizer flops, the kit's own cell, which release 1.1's draws passed
       as stock) were in neither run 5's draw nor that of seed 1 (132 windows together), so
       the stand-in fails against them. Y4 stays open as the ``tool:`` row.
     - ``make drc-die`` on release 1.2's layout, run 5's drc check

Release 1.3
-----------

These rows are the review of the release-1.3 plan (a hold control by a metal-only ECO of
release 1.2) and the findings on release 1.2 carried into it. The figures come from sign-off
run 6 (runs/signoff-6.rst) unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The chip writes ``HOLD`` = 1, waits for ``HELD``, stops ``clk`` and then writes
       ``CTRL``. The write waits for the ``clk`` domain to take the copy, so ``apb_pready``
       stays low and the APB master hangs; the first plan's ports section also said
       ``apb_pready`` is high in every access phase outside reset.
     - major
     - The behaviour stays release 1.2's: a write of ``CTRL`` or ``VIEW`` completes once the
       ``clk`` domain has taken the copy, or at once while ``rst_n`` is asserted. The
       interface and the integration guide give the order of use: stop ``clk`` only once
       ``HELD`` reads 1, and restart it or assert ``rst_n`` before any configuration write,
       ``HOLD`` at 0 included.
     - bench run ``hold_resets`` (seed 12): a ``CTRL`` write with ``clk`` stopped for 40
       ``pclk`` cycles completes only after ``clk`` restarts, and ``CTRL`` and ``VIEW``
       writes during ``rst_n`` complete at once; the function checks of run 6
   * - M2
     - Held and empty, a reset of one domain alone pulses and software writes ``HOLD`` = 1
       in the first cycle after it. If the status were sent only on a change of the
       computed ``HELD``, ``STATUS.HELD`` would read 0 for ever, or keep 1 after a brick is
       admitted.
     - major
     - ``HELD`` is part of the status snapshot, taken from its live value at each launch.
       A launch follows either reset, as before, and every change of ``HELD``: the status
       copy launches on ``dirty`` or on a live ``HELD`` that differs from the snapshot.
     - bench run ``hold_resets``: ``presetn`` and ``rst_n`` each alone while held, with and
       without a ``CTRL`` write in the first cycle after, and a brick offered after
       ``HOLD`` is written 0; the fault ``hold_held_not_launched`` fails that run
   * - M3
     - The plan called release 1.2 signed off and asked the ECO to hold every target of
       release 1.2, but release 1.2 missed its power and SRAM clock lead targets, which a
       metal-only change cannot lower.
     - minor
     - Release 1.3 holds every target that release 1.2 met, and release 1.2's misses stay
       listed with release 1.3's figures.
     - run 6 and the README's target table
   * - M4
     - Both ``pclk`` registers sit by the APB pins, so the nearest spare group gives both
       flops, which are consecutive on one ``clk`` chain; that chain ends two flops short.
     - minor
     - flow/r13/patch.py takes the two ``pclk`` spares from two different 760-flop ``clk``
       chains (``scan_in[0]`` and ``scan_in[1]``, each then 759), joins each chain round its
       flop and inserts both into the ``pclk`` chain (153, then 155). The plan records the
       lengths before and after.
     - ``make scan-shift`` on run 6's netlist: 16 ``clk`` chains of 759 and 760 flops and
       the ``pclk`` chain of 155, none broken
   * - V1
     - Sign-off run 5 at release 1.2's commit failed three of the project's own steps, which
       passed only later with newer scripts, so no single run of one commit passed every
       step for release 1.2.
     - minor
     - ``make signoff-release-1.2`` runs release 1.2's whole sign-off and every project step
       on the build of ``make signoff``.
     - run 7 (runs/signoff-7.rst), at release 1.3's commit
   * - V2
     - The whole-die DRC stand-in failed on 12 markers in two rules (V1.S.4, LIG.SDT.S.8)
       inside the ``DFFASRHQNx1`` reset synchronizer flops, and it was not shown whether
       they are the kit cell's own.
     - minor
     - ``make drc-cell`` runs the deck, as ``make drc-die`` runs it, on the cell alone,
       taken from the kit as installed, and on a window round each of its placements: the
       cell alone has one LIG.SDT.S.8, one V0.S.1 and two V1.S.4 markers, and all eight
       placements (not four) carry exactly these (runs/drc-cell-1.rst). The stand-in had
       shown only four, because drc_tiles.py places a cell's own markers at the one example
       placement that the deck's report names for each cell variant and tile; that flaw
       stays open. On release 1.3, ``make drc-eco-r13`` runs the deck on the 21 tiles that
       hold the ECO's changed wires and holds each to release 1.2's tile: 30 new markers in
       stock rules and 2 in V5.M5.EN.1 inside the via cell ``VIA_VIA56``, not analysed, so
       that stand-in fails and V2 stays open for release 1.3.
     - ``make drc-cell``; ``make drc-eco-r13`` (runs/drc-r13.rst); the drc check of run 6
   * - V3
     - CI took 21.8 minutes under load and was never timed alone.
     - minor
     - CI runs in lanes side by side, with release 1.3's function checks on the patched
       copy, release 1.2's flow through global placement with its early check and the proof
       of that netlist, and the ECO's netlist edit on it with its proof.
     - CI on commit 1d4509a: 28 steps passed in 19 minutes 21 seconds with an empty HOME,
       but with release 1.3's release run beside it; a time alone was not taken, so V3
       stays open on that point

Review of release 1.3
---------------------

These rows are the findings on release 1.3 as released (commit 956482d). None of them changes
the layout, so release 1.3 stands, and no release 1.3.1 was made. The checks that the new
tests and the new fault touch ran on release 1.3's layout in sign-off run 8
(runs/signoff-8.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - ``make drc-eco-r13`` found 2 new V5.M5.EN.1 markers inside the via cell ``VIA_VIA56``
       on the ECO's new routes, which the sign-off's draw did not reach, so the released
       layout might carry two enclosure faults.
     - major
     - Both markers lie in copies of two new vias that the clip of tile row 2 cut at its
       lower edge (y = 56.32 um, the bottom of both cuts), in the tile's border. The via
       meets the rule (11 nm of M5 at both ends of the cut). The unchanged deck finds no
       V5.M5.EN.1 marker round 49 placements of the via in both releases, nor over either
       whole die with M5, V5 and M6 alone. The comparison counted a marker inside a cell
       without its place, and now counts only placed markers of each tile's own box: 78 new
       markers, all in stock rules (PASS). The layout is unchanged.
     - ``make drc-via`` and ``make drc-eco-r13`` (runs/drc-r13.rst); the border-marker test
       in tests/r13
   * - N2
     - Three hand-made variants of ``HELD`` passed the bench: without the result-beat
       term, without the input-buffer term, and copied to ``pclk`` every cycle instead of
       in the status snapshot.
     - minor
     - The copy every cycle is the fault ``hold_held_every_cycle`` of the sign-off's
       configuration, which fails the crossings check (16 unlisted crossings in the
       functional mode). The other two are equal to the design at the ports:
       ``make prove-held-terms`` proves each equal, with a control that must fail, the
       input-buffer variant for a source that sends no one-beat brick (see N6).
     - faults check of run 8; ``make prove-held-terms`` (runs/held-variants-1.rst)
   * - N3
     - CI had not been timed alone.
     - minor
     - CI ran from a fresh clone with an empty HOME before any other run of the day: 28 of
       28 steps passed in 12 minutes 48 seconds. Alone again at commit 9b3986f, with four
       more steps, 32 steps passed in 18 minutes 27 seconds, every step slower for a reason
       not found.
     - runs/ci-1.rst
   * - N4
     - The ECO repaired hold at 11 ps because the sign-off read a repaired scan input
       0.7 ps lower than the ECO's own timing, for a reason not found.
     - minor
     - The extraction, the libraries and the port driver give equal figures. The
       difference is the clock arrival of the register that the port budgets count from:
       the constraints take the register nearest the mean clock arrival, and the ECO's
       timer counts the nine SRAM clock pins into that mean, so at FF it picks a register
       0.70 ps later than the sign-off does and reads every ``clk`` input port 0.30 to
       0.75 ps higher. The offset follows the tree, so the ECO keeps its repair at 11 ps with
       the cause stated, and ``make measure-hold-offset`` fails if an endpoint that the ECO
       repaired past 11 ps is under 10 ps at the sign-off.
     - ``make measure-hold-offset`` at FF and TT (runs/hold-offset-1.rst)
   * - N5
     - The whole-die DRC stand-in counted a kit cell's markers once for each cell variant,
       not for each placement.
     - minor
     - scripts/drc_tiles.py flattens each clip before the deck (1,050 s against 1,009 s on
       one tile), so every marker has its own place, and it places a saved report's cell
       markers at every placement of the cell. It fails on a missing or unreadable report
       and on a marker that it cannot place. Release 1.2's whole die holds 149,895 markers
       (6,971 counted before), release 1.3's 149,969.
     - tests/test_drc_tiles.py in CI; runs/drc-r12.rst and runs/drc-r13.rst
   * - N6
     - Found while closing N2: a brick offered right behind a one-beat brick (a first beat
       with ``s_axis_tlast``) is loaded but never processed, and the engine sends no result
       until a reset. The input admits the next first beat two cycles after the one-beat
       brick, while the engine has already left idle, so the engine misses its start.
       Releases 1.2 and 1.3 both fail this case.
     - major
     - Open at release 1.3. The fix changes the input port's RTL, which this metal-only
       release does not change. The bench run stays out of design.json, so that the sign-off
       keeps judging the released bench, and is listed in tb/pending. Release 1.4 makes the
       fix (eco/release-1.4/rtl.patch), and releases 1.0 and 1.1 share the fault (Q2 in
       `Review of release 1.3's records`_).
     - the bench run ``one_beat_brick`` (eco/release-1.3/tests-one-beat-brick.patch,
       ``make r13-bench-run RUN=one_beat_brick``), which fails; on release 1.4 the same run
       (``make r14-bench-run RUN=one_beat_brick``)

       passes, and it is one of design.json's twelve runs (runs/dropped-bricks-1.rst,
       commit 6dcb467). runs/admit-class-1.rst derives the whole class of shapes.

Review of release 1.3's records
-------------------------------

These rows are the findings on release 1.3's records (its README, bench runs and CI timing)
and on the plan that mends N6 in release 1.4, a metal-only ECO of release 1.3's routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The planned check that every accepted first beat ends in an error bit or 1,024
       results fails correct RTL and passes the fault it was written for. A good brick under
       way when ``rst_n`` alone is asserted ends with fewer than 1,024 results and no error
       bit, and a ``presetn`` pulse while a dropped brick's framing event is in the status
       copy leaves no error bit at all. With release 1.3's admit term, one-beat brick A sets
       the sticky framing bit, and good brick B, whose event is lost, would pass as ending
       in an error bit.
     - major
     - Every bench run accounts for each brick exactly. After each dropped brick the bench
       reads and clears ``STATUS`` and expects exactly one new error bit. Each accepted first
       beat ends in its own error bit, in 1,024 results within the brick's cycle bound, or
       in an ``rst_n`` assertion before its end, and ``presetn`` excuses only the error bit.
       A first result not seen within the bound fails at once, so ``one_beat_brick`` catches
       release 1.3's admit term by B's missing results.
     - the reset runs of the bench on release 1.4, and the fault of release 1.3's admit term,
       which must fail ``one_beat_brick``

       Every run of ``make r14-bench`` passes with the accounting, the reset runs included
       (runs/dropped-bricks-1.rst, commit 6dcb467). The fault ``admit_r13`` fails
       ``one_beat_brick`` with none of the good brick's 1,024 results, and ``admit_framing_only``
       fails ``dropped_bricks`` by the bound check (runs/faults-r14-1.rst). The check that
       each drop's error bit is read in ``STATUS`` fired on that fault too
       (runs/dropped-bricks-1.rst); the check that a drop finds its bit clear has not been
       seen to fail on a bad input.
   * - T2
     - The planned ``dropped_bricks`` run swept a good brick over every offset after five
       shapes of dropped brick, from back to back to past the 256-cycle clear. That is
       about 1,285 full bricks of at least 29,000 cycles each at one pass, some 37 million
       cycles in one run, repeated by every surviving mutant and every hanging fault until
       its time-out. A beat stays offered until it is accepted, so every offset before the
       input reopens is the same case.
     - minor
     - For each shape the run offers the good brick at offsets 0 to 4 after the dropped
       brick's last beat, in the last two cycles of the clear and in the first two after
       it, at one pass, about fifty bricks. A bounded check stops a hang. CI is timed alone
       with the new runs. As built, the run first drops each of nine shapes with nothing
       behind it and records the edges at which the input opens, then offers the good brick
       behind nine drops (offsets 0 to 2 of a one-beat brick, the clear's last cycle and the
       first after it, and a ``HOLD`` release), 27 bricks in all. Fifty bricks with good
       bricks of 29,300 cycles did not fit the 40 s that the sign-off gives the twelve runs
       together; offsets 3 and 4 of every shape and ``HOLD`` written across the clear's last
       cycles are not run.
     - the bench run ``dropped_bricks`` on release 1.4, and its time in CI timed alone

       ``dropped_bricks`` passes on release 1.4 in 3.3 s of the twelve runs' 32.6 s, and loses
       the good brick behind a one-beat brick at offsets 0 and 1 on releases 1.0 to 1.3
       (runs/dropped-bricks-1.rst, commit 6dcb467). CI timed alone: runs/ci-1.rst.
   * - Q1
     - The README held about 35,000 characters, most of them the change notes of releases
       1.1 to 1.3, where the requirements ask for a short README that opens with the design,
       one layout picture and the table of targets.
     - minor
     - The README keeps the design, the picture, release 1.3's targets (to be brought to
       release 1.4), how to build and sign off, the tools and the open items. The release
       notes, the rebuild targets and the CI lanes moved to doc/releases.rst, one section per
       release, newest first, with every figure and its run unchanged.
     - ``wc -c README.md`` at commit 1f23f61 (8,143 characters); doc/releases.rst
   * - Q2
     - N6 was stated for releases 1.2 and 1.3 only, although releases 1.0 and 1.1 share the
       input port's RTL, so a chip with an earlier release had no warning.
     - minor
     - The specification, the interface and the integration guide name releases 1.0 to 1.3,
       and the integration guide gives what a point source must do with them: never send a
       one-beat brick, or leave ``s_axis_tvalid`` low for at least two ``clk`` cycles after
       its beat is accepted.
     - the bench runs ``one_beat_brick`` and ``dropped_bricks`` on every release

       ``make dropped-bricks-releases`` (runs/dropped-bricks-1.rst, commit 6dcb467): releases
       1.0, 1.1 and 1.2 (one RTL) and 1.3 fail both runs, release 1.4 passes both.
   * - Q3
     - CI timed alone grew from 12 minutes 48 seconds (28 steps, commit a091c71) to 18
       minutes 27 seconds (32 steps, commit 9b3986f). Every step was slower, not only the
       new ones, so little margin is left under the aim of 20 minutes.
     - minor
     - CI stays within the aim. The same synthesis step took 27 s alone where it had taken 22 s
       inside CI at a091c71, with the machine two thirds idle and no steal time, so the
       likely cause is the per-core speed that the host gives the virtual machine at different
       times, not the project's steps (runs/ci-1.rst, third timing); it is not proved.
     - runs/ci-1.rst, and CI timed alone again with release 1.4's runs

       CI timed alone at commit 4b8e965: 33 of 33 steps passed in 18 minutes 49 seconds, with
       the check lane's own steps setting the pace (runs/ci-1.rst).

Review of release 1.4, and the plan of release 1.5
--------------------------------------------------

These rows are the findings on release 1.4 as released (commit e73c5dc) and on the plan of
release 1.5, a gated clock distribution on a new layout of release 1.4's function in its pin
frame.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The bench's check that a dropped brick finds its error bit clear had never been seen to
       fail on a bad input.
     - minor
     - The check reads the bench's own record of the error bits, so a design fault reaches it
       only where a bit shows in ``STATUS`` too late to be cleared before the next drop of its
       kind. ``STATUS.ORDER_ERROR`` that takes no order event does that: the check is the first
       to fail, at the second drop of the errors run. The fault is in release 1.5's
       configuration. Other checks fail on the same fault later, so it is not the check's
       alone.
     - fault ``status_order_not_taken``, which fails ``bench:run/test=errors,seed=5``
       (runs/faults-u1.rst); caught in sign-off run 10's faults check and in the check alone
       at b8eb378 (17 of 17, runs/signoff-10.rst)
   * - U2
     - The worst setup path of sign-off run 9 starts at the synchronized core reset, whose
       synchronizer stood by the west edge, far from the loads of its buffer tree.
     - minor
     - The layout moves the synchronizer's two flops and its output cell to the centre of the
       1,636 registers and cells below its buffer and inverter tree before the placed repair
       (flow/r15/resize.tcl). It stays one synchronizer with no register behind it.
     - the slack check and the crossings check of sign-off run 10: setup +30.3 ps at SS, with
       the worst path now inside the label scoring (``along`` to ``scores``), crossings 7 of 7
       (runs/signoff-10.rst)
   * - U3
     - ``dropped_bricks`` offers 27 bricks, not about fifty, and runs/admit-class-1.rst shows no
       window at offsets 3 and 4 or across the grid clear.
     - minor
     - None in release 1.5: the bench took only the tests of the fixes below, so the run
       stays as it is and the item stays listed.
     - open item in the README
   * - W1
     - Putting the result port's registers behind a root-level gate with a cycle-ahead enable
       would miss the edge at which ``m_axis_tready`` rises with two beats held, and would
       move a port register about 150 ps ahead of the mean.
     - major
     - ``skid_data`` and ``m_axis_tdata`` stay on the free-running branch, each behind a local
       gate (``u_skid_gate``, ``u_data_gate``) on its same-cycle load term, balanced with the
       port group.
     - the bench's back-pressure runs, the lockstep run, and the port-register offsets of
       ``make measure-clocks-r12`` in sign-off run 10: 12.4 ps at SS and 13.5 ps at FF from
       the mean (limit 30 ps)
   * - W2
     - A reset term inside a registered enable lets a stray edge through right after
       ``rst_n``, and letting ``presetn`` open ``clk`` gates breaks the specification.
     - major
     - No enable is registered: every enable of release 1.5 is computed in the cycle that it
       opens, with the synchronized ``rst_n`` ORed in, and ``presetn`` opens no ``clk`` gate.
       The least enable slack in synthesis was +157.8 ps by ideal clocks (``make
       r15-gate-enables``), and the sign-off's slack check times every gate's enable.
     - the lockstep run over all twelve bench runs, the resets runs among them
       (runs/lockstep-1.rst), the fault ``config_gate_without_reset`` that the bench passes and
       the lockstep run fails, and the slack check
   * - W3
     - The 312 register gates of the SRAM wrappers had no place in the new network; left
       below the root gate they keep most of the 1.30 mW, and an access-only SRAM gate would
       miss the request and read-data cycles.
     - major
     - One gate per wrapper in the cluster, open in the request, access and read-data cycles
       and in reset, with the wrapper's register gates and its SRAM clock below it.
     - ``make clock-plan`` before the layout, the fault ``labels_gate_without_read_data``, which
       fails ``bench:run/test=workload``, and ``make measure-clock-activity`` on sign-off run
       10: 0.465 mW of tree below the nine wrapper gates, open 20.1% to 63.2%, and
       ``clock_power_mw`` 2.946 mW (runs/power-4.rst)
   * - W4
     - An SRAM gate in series in the cluster takes lead from the SRAM clock, and delaying the
       input registers instead breaks the skew and insertion limits.
     - major
     - Each SRAM clock is taken from its wrapper's trunk near the macro. Both the clock and its
       input registers pass the wrapper's gate, so the lead is what the register gate and leaf
       take, about 20 ps at best at FF, and the 60 ps aim cannot be met in this structure. The
       gap is paid in hold buffers at the SRAM inputs, budgeted at about 1,100 of the 2,900
       before the release's layout (runs/layout-r15-1.rst). The flow tries three repeater
       chains on each of six taps and keeps the earliest, so that no SRAM clocks after its
       earliest input register.
     - ``make measure-clocks-r12`` and ``make hold-buffers`` in sign-off run 11: least lead
       +8.6 ps at FF (``u_hash_grid``), 2,567 hold buffers, 786 of them at SRAM inputs; run 10
       had −1.2 ps, before the flow tried three chain styles for each SRAM clock
       (runs/layout-r15-2.rst)
   * - W5
     - Copies of the synchronizer's last stage spread over the die can leave reset in
       different cycles, and the sign-off's synchronizer rule lets every stage but the last
       feed only the next flop.
     - major
     - One two-flop synchronizer, placed at the centre of its loads, with its fanout buffered
       by the placed repair (U2).
     - the crossings check (7 of 7) and the locked reset runs in sign-off run 10

Review of release 1.5's RTL
---------------------------

These rows are the faults that testing release 1.5's rtl/ from its documents found at commit
6dec677. Each fix is in rtl/ and its test in the project's bench, and the test failed on
6dec677's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A floor brick (a surface facing y, 316 cells) took 91,429 cycles at ten passes, over
       the 72,000 of the surface budget, because the bucket function folded the low bits of x
       and z onto the same bucket bits (D = 16). A lattice of one point per cell on a floor
       gave D of 42 to 63.
     - major
     - A bucket function whose low eight bits of the three axes form a digital (0, 8, 3)-net,
       at most five XOR inputs a bit, and a tag of the low six bits of each axis
       (rtl/cell_hash.sv, the model and the specification's formula).
     - ``make floor-test`` at ``LANES`` 2, 4 and 8 (21 floor bricks back to back and two
       lattices), the model's tests, and the sign-off's bench; in sign-off run 11 the worst
       interval was 58,970 cycles at ``LANES`` 2 and the lattices took 72,154
   * - X2
     - ``presetn`` alone between ``clk`` edges dropped ``s_axis_tready`` at once and reached
       five registers of the point input through untimed paths, which could split a first
       beat.
     - major
     - The ``clk`` copy of ``presetn`` passes two ``clk`` flops without asynchronous clear
       before it qualifies the input or clears the handshakes' ``clk`` halves.
     - ``presetn_edge`` in the ``sweep`` run, ``make reset-edges-test`` (``usable`` changes only
       at ``clk`` edges), the crossings check (7 of 7) and the lockstep run in sign-off run 11
   * - X3
     - ``rst_n`` alone during a ``CTRL`` write's setup phase could load some fields and not
       others, because ``config_apply`` and ``ready`` read the ``pclk`` copy of ``rst_n``,
       which asserts between edges.
     - major
     - The ``pclk`` copy of ``rst_n`` passes two ``pclk`` flops without asynchronous clear
       before it reaches ``config_apply``, ``ready`` and the handshakes' ``pclk`` halves.
     - ``make reset-edges-test`` (``core_active`` changes only at ``pclk`` edges) and
       ``rst_n_write`` in the ``sweep`` run, which cannot fail in a zero-delay simulation and
       stays as a guard
   * - X4
     - Shift mode entered during a brick stopped every RTL simulation at the normal pipeline's
       ``offset_in_range`` assertion.
     - minor
     - Every assertion of the RTL reads ``test_mode`` and ``scan_en`` at 0 beside the
       synchronized reset.
     - ``shift_search`` in the ``surface`` run, in the bench and gate simulations of sign-off
       run 11
