# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 52,000
standard cells and nine SRAM macros.

![Routed layout of release 1.3](doc/layout.png)

Release 1.3 is commit 956482d. It adds a hold control for draining the engine, `CTRL.HOLD`
and `STATUS.HELD`, to release 1.2 by a metal-only ECO: the cells, their places, the pin frame
and the top grid are release 1.2's, and only connections and wires changed. The picture is
its routed layout; doc/layout-spares.png marks the 30 spare cells that the change took. From
a clean checkout of that commit, `make signoff` rebuilt the layouts of releases 1.0, 1.1 and
1.2 (each equal to its release's, byte for byte), made the ECO and gave SIGNOFF PASS
with 29 checks passed and the rest not applicable, with the frozen check of placement, base
layers, pins, pin order, outline and the layers V7 to M9 against release 1.2's routed layout
passing, and every project step passed in the same run (sign-off run 6, runs/signoff-6.rst).
`signoff run signoff/wadmal_pse_r13.toml --release` then gave SIGNOFF PASS with 31 checks on the same build, the record check included (runs/release-1.3.rst). On the same build, `make signoff-release-1.2` then ran release 1.2's whole sign-off (SIGNOFF PASS) and every one of its project steps in one run (sign-off run 7, runs/signoff-7.rst), so release 1.2 passes whole at 956482d. Release 1.2's own misses, its power and its SRAM clock lead, need a new
layout and stay open with release 1.3's figures (Open items). The review of release 1.3
after its release changed nothing in its layout, so release 1.3 stands, but it found a fault
that releases 1.2 and 1.3 share: a brick offered right behind a one-beat brick stalls the
engine until `rst_n` (Review of release 1.3, Open items).

Releases are named by their commits:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | dd9f944 | the frozen RTL and its layout | runs/release-1.0.rst |
| 1.1 | 6ff0b0e | `CTRL.ORDER` by ECO of the release-1.0 layout | runs/signoff-4.rst, runs/release-1.1.rst |
| 1.2 | 7e78535 | a new layout of release 1.1 for power, in release 1.1's pin frame; passes whole at 956482d | runs/signoff-5.rst, runs/release-1.2.rst, runs/signoff-7.rst |
| 1.3 | 956482d | `CTRL.HOLD` and `STATUS.HELD` by a metal-only ECO of release 1.2 | runs/signoff-6.rst, runs/release-1.3.rst, runs/eco-r13-1.rst |

Commits after 956482d change no RTL, constraint or layout script, and release 1.3's layout
stands, held to eco/release-1.3.sha256 by `make r13-layout-check`. They add CI's lanes, the
review of release 1.3 below with its fault, proofs, DRC analysis and measurements, a bench
run that release 1.3 fails (design review N6), and the records and documents.

### What changed in release 1.3

`CTRL` bit 17 is `HOLD` (reset 0). While the `clk` domain holds `HOLD` at 1, the input
admits no first beat of a new brick; a brick whose first beat was accepted is finished and
sent, and a dropped brick's beats are still discarded up to its `tlast`. `STATUS` bit 1 is
`HELD`: `HOLD` taken by the `clk` domain and nothing of a brick left in the engine (input
buffer, loader, engine, result beats). It travels in the status snapshot, which is now also
launched on every change of `HELD`. `ID` reads 0x5053_0103. A write of `CTRL` or `VIEW`
completes as in release 1.2, so the chip restarts `clk` (or asserts `rst_n`) before any
configuration write after stopping `clk` (doc/specification.rst, doc/interface.rst,
doc/integration.rst, section "Draining the engine").

rtl/ and tb/ stay release 1.2's. The RTL, bench and design-file changes are patches in
eco/release-1.3/ that `make r13-src` applies to a copy in build/r13/src, whose synthesis
with the same script (`make r13-synth`) is the reference of the equivalence checks. The
bench of the copy adds two runs, `hold` and `hold_resets`; of release 1.2's tests only the
expected `ID` changed, and the `apb` run's read-back of `CTRL` after it writes all ones,
which now includes bit 17.

The ECO (flow/r13/, tools/r13.mk, runs/eco-r13-1.rst) starts from release 1.2's routed
database, rebuilt from committed files and held to eco/release-1.2.sha256:

- flow/r13/patch.py maps the logic difference onto spare cells: four registers on spare
  flops and 21 gates on the nearest free spare of a kind that can stand in for each. Each
  spare flop's clock pin moves to the clock net its register needs (the `pclk` leaves of
  `point_order` and `busy`, the gated leaves of the configuration copy and of the status
  snapshot).
- The two `pclk` registers take spare flops from two different 760-flop `clk` chains, which
  are joined round them in metal, and join the `pclk` chain (finding M4).
- Only pins move: no cell is added, removed, moved or resized. The nets whose pins changed
  are routed again, their global routes kept to M2 to M5; the router still put some new
  wire on M6 and M7.
- Five scan inputs whose clock leaf was rerouted came out under the hold margin and take
  a spare buffer each (flow/r13/hold_fix.py), then the ECO's timing gates the flow's final
  report (flow/r13/check_timing.py).
- signoff/wadmal_pse_r13.toml judges the result, with `[frozen]` against release 1.2's
  routed layout and crossing entries that name the spare flops of the `HOLD` and `HELD`
  pairs.

Every release-1.3 figure below comes from sign-off run 6 on commit 956482d and from the
project's steps in the same run (runs/signoff-6.rst); release 1.2's from run 5.

| Target | Limit | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Setup at SS, 0.938 ns, 5% OCV | at least +19 ps | +25.7 ps (through the spares +111.5 ps) | +25.7 ps |
| Hold at FF and TT, both modes | at least +10 ps | +11.7 ps at FF, +20.2 ps at TT | +10.3 ps, +19.9 ps |
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | 18.76 |
| Normal latency | at most 64 cycles | 62 cycles | 62 |
| Idle power ratio | at most 15% | 6.86% (routed, extracted, TT) | 6.85% |
| SLVT share | at most 25% | 6.51% | 6.51% |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV) | 1.07% |
| Cells in the `clk` tree | at most 500 | 434 | 434 |
| Mean `clk` insertion at SS, registers | at most 250 ps | 232.7 ps | 232.7 ps |
| Register skew at SS, SRAM clock pins apart | at most 40 ps | 32.6 ps | 32.6 ps |
| Port registers from the mean arrival, SS and FF | 30 ps | 16.5 ps, 13.1 ps | 16.6 ps, 13.1 ps |
| Hold buffers | at most 2,900 | 2,603 (and 5 spare buffers of the ECO) | 2,603 |
| Standard-cell power of the workload at TT | at most 7.0 mW | 7.681 mW (missed, as release 1.2) | 7.680 mW (missed) |
| Clock power (`clock_power_mw`) | at most 3.2 mW | 3.910 mW (missed, as release 1.2) | 3.909 mW (missed) |
| SRAM clock lead over its input registers at FF, least | no SRAM late; aim 60 ps over the mean | 9.0 ps (aim missed, as release 1.2) | 9.0 to 31.6 ps |
| Standard cells, synthesized and placed | about 50,000 | 51,684 synthesized (the copy), 57,991 placed | 51,750, 57,991 |
| Die area, aspect | 38,245 um², 1.24 to 1.26 | 38,244.9 um², 1.2494, unchanged | same |
| Scan chains | 16 on clk within one flop, 1 on pclk | 760 x 11, 759 x 5, 155 x 1, none broken | 760 x 13, 759 x 3, 153 |
| Four-state control outputs after reset | none unknown | none | none |
| Hand-off read-back | 0 unconstrained endpoints | 0 in func, shift and model | 0 |
| Routed netlist | proved equal to the RTL | EQUIVALENT (release 1.3's copy) | EQUIVALENT |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | 99.4%, 99.3% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% |
| Faults planted | each fails its bench run or check | 10 of 10 (5 in `HOLD`, 5 in `ORDER`); 11 of 11 in run 8 with `hold_held_every_cycle` | 5 of 5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` |

The ECO's own figures, from run 6's frozen check, `make r13-report` and the plans:

| Figure | Release 1.3 |
|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 |
| Nets rerouted | 83 |
| Spares used | 30 of 616: 4 of the 88 scan flops, 7 AO22, 6 OAI22, 6 BUFx4 (one in the patch, five for hold), 2 NAND2, 2 AOI22, 1 NOR2, 1 XOR2, 1 INV (runs/signoff-6.rst lists each) |
| Layers changed | M1 to M7 and V1 to V6 (M6 93 and M7 12 shapes, on new routes); V7, M8, V8 and M9 unchanged |
| Scan chains | `scan_in[0]` and `scan_in[1]` 760 to 759, `scan_in[16]` (pclk) 153 to 155; the other 14 unchanged |

### Review of release 1.3

The findings on release 1.3 were closed after the release without a change to its layout
(doc/design_review.rst, "Review of release 1.3"), so there is no release 1.3.1.

- The two V5.M5.EN.1 markers that `make drc-eco-r13` reported inside `VIA_VIA56` (N1) lie
  in copies of two new vias that a tile clip cut at its edge. The via meets the rule, and
  the unchanged deck finds no such marker round 49 placements of the via nor over either
  whole die with M5, V5 and M6 alone (`make drc-via`). Compared by placed markers of each
  tile's own box, release 1.3's 21 changed tiles hold 78 new markers, all in rules that the
  sign-off reads as stock, and the stand-in passes (runs/drc-r13.rst).
- The whole-die stand-in now counts every marker at every placement of its cell (N5):
  149,895 markers on release 1.2's die and 149,969 on release 1.3's, where 6,971 cell
  variants were counted before (runs/drc-r12.rst).
- `STATUS.HELD` copied every cycle is the fault `hold_held_every_cycle`, which fails the
  crossings check. `HELD` without its result-beat or input-buffer term is proved equal to the
  design at the ports by `make prove-held-terms` (N2, runs/held-variants-1.rst).
- CI alone from a fresh clone with an empty HOME took 12 minutes 48 seconds, with all 28
  steps passed, and 18 minutes 27 seconds with 32 steps at commit 9b3986f (N3,
  runs/ci-1.rst).
- The ECO's extra picosecond of hold margin comes from the port budgets' reference register,
  which the ECO's timer picks with the SRAM clock pins in the mean clock arrival, 0.70 ps
  later at FF than the sign-off's. The ECO keeps repairing at 11 ps, and `make
  measure-hold-offset` holds every endpoint that it repaired to 10 ps at the sign-off (N4,
  runs/hold-offset-1.rst).
- Closing N2 found a fault of the input port that release 1.2 already has (N6): a brick
  offered right behind a one-beat brick is loaded but never processed, so the engine sends
  no result until `rst_n`. The bench run `one_beat_brick` (eco/release-1.3/
  tests-one-beat-brick.patch, `make r13-bench-run RUN=one_beat_brick`) shows it and fails.
  It stays out of the sign-off's runs, is listed in tb/pending, and needs an RTL fix.

Sign-off run 8 (runs/signoff-8.rst) ran the checks that the new bench source and fault
touch on release 1.3's layout with the files of commit 26a27c7, with `--record`: lock, design,
bench, coverage, crossings, mutants, gatesim and faults passed (11 of 11 faults caught), with
coverage and mutant figures equal to run 6's.

Power run 3 (runs/power-3.rst, `make measure-clock-activity`) measured the clock activity of
every clock gate on `clk` at the workload on release 1.3's layout, for the next layout's
enables. The register gates and tree take 3.83 mW, and two thirds of it is tree above the
register gates. No register whose synchronous reset or clear takes priority over its enable
is gated (1,792 of the 1,916 ungated registers). Enables on the 20 groups with the most clock
power in cycles without a change would save at most 0.662 mW, which would leave the
standard cells at about 7.02 mW against 7.0 and take only about 0.2 mW off
`clock_power_mw`. The operands of the multipliers and squarers already hold still, and only
0.042 mW of cone power goes on unused operand toggles. `make measure-sram-clock`
(runs/sram-clock-1.rst) gives the SRAM clock leads at FF and SS and the estimate of an
earlier tap.

### Rebuilding releases 1.0 to 1.2

`make signoff-release-1.2` rebuilds release 1.2's layout (held to eco/release-1.2.sha256 by
`make r12-layout-check`) and runs its whole sign-off and every project step on it;
`make signoff-release-1.1` and `make signoff-release-1.0` do the same for the earlier
releases, each held to its checksums (eco/release-1.1.sha256, eco/release-1.0.sha256). The
layouts alone are `make base-synth layout eco-base-check` (1.0), `make ... synth eco-layout
eco-layout-check` (1.1) and `make ... r12-layout r12-layout-check` (1.2). A checkout of a
release's commit rebuilds it too.

### What changed in release 1.2

The function is release 1.1's, and `ID` still reads version 1.1. Release 1.2 is a new
layout of release 1.1's RTL in release 1.1's pin frame, made to cut the standard cells'
power, most of which went to the clock network. It is built as a flow variant of its own
(flow/r12/, signoff/wadmal_pse_r12.toml), so that releases 1.0 and 1.1 still rebuild
unchanged. The changes, each against a finding of the design review (doc/design_review.rst,
part "Release 1.2"):

- Clock tree: the platform bars every ICG from optimization, which left each register gate
  at its smallest size and the tree builder putting a `BUFx12` behind nearly every one. The
  tree builder now sizes the clock gates, which are moved to the centre of their loads, and
  builds with SLVT buffers of every size. The SRAM clock pins are hung back on the root
  gate's net through repeaters, aimed at a lead over their input registers.
- Scan chains follow the clock leaves: the flops of one register gate stay together, the
  leaves run in strips by location, and each chain ends with its spare flops.
- Spare cells: 44 groups of 14 (inverters, NAND2, NOR2, AOI22, OAI22, AO22 for the mux the
  kit lacks, XOR2, buffers, scan flops) on a regular pitch over the logic band, 616 cells.
- Pin frame: every signal pin is placed fixed where release 1.1 has it, read from release
  1.1's routed DEF, and the pin placer is not used. The outline, macros and grid are
  release 1.1's.
- After detailed routing: hold repair on the router's extraction (review finding Y1),
  then a power recovery that turns LVT cells to RVT and downsizes cells on paths with
  over 80 ps of setup slack at SS, keeping 22 ps (flow/r12/recover_power.tcl), then a hold
  step in both modes at FF and TT on the sign-off's extraction, as release 1.1's ECO did.

Every release-1.2 figure below comes from sign-off run 5 on commit 7e78535 and from the
project's measurements on its layout (runs/signoff-5.rst); release 1.1's from sign-off
run 4 and runs/power-1.rst.

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Standard-cell power of the workload at TT | at most 7.0 mW | 7.680 mW (missed) | 8.599 mW |
| Clock power (`clock_power_mw`) | at most 3.2 mW | 3.909 mW (missed) | 4.645 mW |
| Cells in the `clk` tree | at most 500 | 434 | 1,743 |
| Mean `clk` insertion at SS, registers | at most 250 ps | 232.7 ps | 355.4 ps |
| Register skew at SS, SRAM clock pins apart | at most 40 ps | 32.6 ps | 37.8 ps |
| Port registers from the mean arrival, SS and FF | 30 ps | 16.6 ps, 13.1 ps | 6.1 ps, 11.6 ps |
| SRAM clock lead over its input registers at FF, least | no SRAM late; aim 60 ps over the mean | 9.0 to 31.6 ps (17.3 to 36.1 ps over the mean; aim missed) | 13.4 to 23.9 ps |
| Hold buffers | at most 2,900 | 2,603 | 5,883 |
| Setup at SS, 0.938 ns, 5% OCV | at least +19 ps | +25.7 ps | +30.5 ps |
| Hold at FF and TT, both modes | at least +10 ps | +10.3 ps at FF, +19.9 ps at TT | +10.0 ps, +15.3 ps |
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | 18.76 |
| Normal latency | at most 64 cycles | 62 cycles | 62 |
| Idle power ratio | at most 15% | 6.85% (routed, extracted, TT) | 7.66% |
| SLVT share | at most 25% | 6.51% | 5.67% |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV) | 0.63% |
| Spare cells | about 1% of placed cells | 616 in 44 groups | none |
| Standard cells, synthesized and placed | about 50,000 | 51,750 synthesized, 57,991 placed | 51,750, 61,631 |
| Die area, aspect | 38,245 um², 1.24 to 1.26 | 38,244.9 um², 1.2494, unchanged | same |
| Scan chains | 16 on clk within one flop, 1 on pclk | 760 x 13, 759 x 3, 153 x 1 (88 spare flops among them), none broken | 755 x 5, 754 x 11, 153 |
| Four-state control outputs after reset | none unknown | none | none |
| Hand-off read-back | 0 unconstrained endpoints | 0 in func, shift and model | 0 |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | 99.4%, 99.3% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` |

### What changed in release 1.1

`CTRL` bit 16, `ORDER`, selects the Morton bit order that the loader checks: 0 (the reset
value) is x lowest, exactly as release 1.0, and 1 is z lowest. `ID` reads 0x5053_0101.
`ORDER` travels to `clk` with passes and weight and is latched at a brick's first beat
(doc/specification.rst, doc/interface.rst, doc/integration.rst).

The change was made as an ECO of the routed release-1.0 layout, so the outline, pins, pin
order, grid and clock tree (but for three new sinks) are those of release 1.0, as the
sign-off's frozen check shows. rtl/ and tb/ hold release 1.1, and eco/release-1.0/ keeps
release 1.0's RTL, testbench and design file as patches against them, which `make base-src`
applies to a copy in build/base/src. The ECO (flow/eco/) inserts 137 cells: a second
comparator for z lowest with a select of its one-bit result, three flops copied from
sibling registers with their D cones, and the read-data terms of `ORDER` and the new
version. A hold step then added 55 buffers, which took every hold endpoint under the flow's
10 ps margin at FF and TT in both modes to the margin (review finding Y1). No cell of the
start moved, was resized or was removed (runs/signoff-4.rst). The hand-off constraints are
now plain SDC, and shift constraints for integration time every endpoint
(runs/handoff-2.rst).

Every figure below comes from sign-off run 4 on commit 6ff0b0e (runs/signoff-4.rst): the
sign-off's checks and the project's measurements that `make signoff` ran on the same
layout. Release 1.0's figures are in runs/release-1.0.rst.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | 18.76 | run 4, bench run `workload` |
| Setup at SS, 0.938 ns, 5% OCV | 0 ps | +30.5 ps | +30.5 ps | run 4, slack |
| Setup through the new select, SS | 0 ps | +33.9 ps |  | run 4, `make records` (paths through `eco_order_patch_*`) |
| Hold at FF, both modes | 0 ps (flow margin 10 ps) | +10.0 ps | +5.1 ps | run 4, slack |
| Hold at TT | 0 ps | +15.3 ps | +10.5 ps | run 4, slack |
| Normal latency | at most 64 cycles | 62 cycles | 62 | `make measure-latency` |
| Idle power ratio | at most 15% | 7.66% (routed, extracted, TT) | 7.66% | `make measure-idle` |
| SLVT share | at most 25% | 5.67% | 5.68% | `make measure-vt` |
| Static IR drop | at most 2% per rail | 0.63% (4.38 mV) | 0.63% | run 4, ir |
| DRC | no marker beyond a stock block's | 0 (80 windows in run 4; 204 of 396 in seven draws; the flow's deck over the whole die: no rule beyond the draws' stock rules) | 0 | run 4, drc; runs/drc-seeds-2.rst |
| Standard cells | about 50,000 | 51,750 synthesized (release 1.1's RTL), 61,631 placed | 51,256, 61,439 | run 4, size and placement |
| ECO | logic difference only | 192 cells added, 0 removed, resized or moved, 384 nets rerouted |  | run 4, frozen |
| Die area | at most 38,245 um² | 38,244.9 um² (218.592 x 174.96 um), unchanged | same | run 4, goals and frozen |
| Aspect ratio | 1.24 to 1.26 | 1.2494 | 1.2494 | run 4, goals |
| Port registers from the mean arrival | 30 ps | 16.6 ps | 16.6 ps | run 4, clocks |
| Scan chains | 16 on clk within one flop, 1 on pclk | 755 x 5, 754 x 11, 153 x 1, none broken | 755 x 3, 754 x 13, 152 | `make scan-shift` |
| Four-state control outputs after reset | none unknown | none | none | `make xcheck` |
| Hand-off constraints | plain SDC, every endpoint timed | 0 unconstrained endpoints in func, shift and model | 26,166 in shift | `make handoff-check` |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | 99.4%, 99.3% | run 4, coverage |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 95% | run 4, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` | run 4, runs/release-1.1.rst |

## Open items

- A brick offered right behind a one-beat brick is loaded but never processed, and the
  engine sends no result until `rst_n` (design review N6, found after release 1.3). Releases
  1.2 and 1.3 fail the bench run `one_beat_brick`, which stays out of the sign-off's runs
  and is listed in tb/pending. The input port needs an RTL fix in a later release, and the
  integration guide tells the chip to avoid a stray `tlast` on a first beat.
- The power targets of release 1.2 are not met, and release 1.3, a metal-only change, keeps
  them: 7.681 mW of standard-cell power (limit 7.0) and 3.910 mW of `clock_power_mw` (limit
  3.2) in run 6, the same in power run 3. Release 1.2's three layouts gave 7.47 to 7.68 mW
  and 3.69 to 3.91 mW (runs/power-2.rst). Power run 3 (runs/power-3.rst) puts 3.83 mW in the
  `clk` gates and tree, 2.53 mW of it in the tree above the register gates, and 1.71 mW in
  the registers' clock pins (a fitted estimate). Register enables on the 20 idlest groups
  would save at most 0.662 mW (to about 7.02 mW) and only about 0.2 mW of `clock_power_mw`.
  Register enables alone will not reach the clock target, since the tree above the register
  gates runs whenever the root gate is open (98.4% of the workload's cycles).
- The SRAM clocks lead their input registers by as little as 9.5 ps at FF (`u_labels0`, 9.0
  ps in release 1.2's own measurement), short of the 60 ps aim (finding P5). Each SRAM clock
  hangs on the root gate's output through three to five repeaters, which take 58 to 86 ps
  at FF. An ungated tap ahead of the root gate would give every SRAM 12.7 ps at FF (26.3 ps
  at SS), a gated tap ahead of the root gate nothing, and no tap brings the two late label
  SRAMs above 25.3 ps (runs/sram-clock-1.rst, estimates from the tree's delays). The SRAM
  inputs keep 1,042 of the 2,603 hold buffers.
- The ECO's new routes use M6 and M7 (93 and 12 shapes), although their global routes were
  kept to M2 to M5, so those masks change too; V7 to M9 do not. Holding the router off M6
  and M7 by obstructions or a lower top layer failed (runs/eco-r13-1.rst), and splicing the
  routes into the DEF by hand was not tried.
- The ECO's hold repair keeps 1 ps over the 10 ps target because its timer counts the port
  budgets from a register 0.70 ps later at FF than the sign-off's (runs/hold-offset-1.rst).
  The offset follows the tree and is not fixed in the constraints.
- None of the mutants drawn falls in the `HOLD` logic. Six faults there are planted by the
  sign-off's faults check, and the two `HELD` variants that are equal at the ports are
  proved so outside the sign-off (`make prove-held-terms`), the input-buffer one only for a
  source without one-beat bricks.
- Mutant survivor 7 of the sign-off's draw (the reset of `fetch_age` in component_walk) is
  equivalent to the design. `make prove-fetch-age` proves the two equal, but the sign-off's
  own proof stays undecided, so its draw keeps the survivor (29 of 30 caught).
- The order that the encoder's point source uses is still not confirmed (finding S4).
  Releases 1.1 to 1.3 accept either, and chip integration must set `ORDER` to match.
- DRC (review finding Y4, a `tool:` row in tb/pending): the sign-off's deck checks 80 of the
  die's 396 windows in each run, and its draws favour windows with logic, so further draws
  will not reach the 90% that Y4 asks for (run 6: 1 of the 147 windows without a logic cell;
  a new draw with `--seed 7` on release 1.3's layout: none). `make drc-die` runs the same
  deck over the whole die in 48 tiles as the stand-in, and counts every marker at every
  placement (runs/drc-r12.rst). The markers of its two rules that no draw reached (V1.S.4 and
  LIG.SDT.S.8) are the reset synchronizer flop's own (`make drc-cell`, runs/drc-cell-1.rst),
  and `make drc-eco-r13` holds release 1.3's changed tiles to release 1.2's and passes
  (runs/drc-r13.rst). The seeds' window map of runs/drc-r12.rst still counts cell variants.
- A brick of 1,024 distinct cells is the worst case of the hash probes. Two random bricks
  of that kind took 7.71 and 5.70 million cycles in RTL simulation (runs/scatter-1.rst),
  and the guide's budget of about 7.9 million cycles at the bound is an estimate from them.
- The SRAM macros have typical timing views only. Their timing at SS and FF is the typical
  view with a 10% derate, and their power is the estimate that the limits give for each
  macro, so every figure that includes the SRAMs is an estimate.
- The assertion of either reset reaches the ports through the synchronizers' asynchronous
  clear, a path that neither the sign-off nor the Liberty models time. The integration
  guide gives its delay.

## Using the repository

The test command, which CI runs, is

    make ci

It runs three lanes side by side, in a make process each. Every step runs even after
another has failed, so that one run shows every miss, and a step that reads another lane's
results waits for the step that makes them. Each step prints its progress and its time, and
the run ends with a line that counts the passed and failed steps of all lanes.

| Lane | Threads | Steps |
|---|---|---|
| layout | 8 | release 1.0's synthesis from its copy (`make base-synth`), its placement, the checks of the placed layout and its constraints, the floorplan and scan targets, and its routed layout held to release 1.0's checksums; the synthesis of rtl/ (`make synth`) and release 1.1's ECO held to release 1.1's checksums; release 1.2's placement in release 1.1's pin frame (`make r12-place-gp`) and the sign-off's early check on it |
| function | 4 | release 1.3's copy (`make r13-src`), its synthesis (`make r13-synth`) and the sign-off's lock, design, bench, mutants and coverage checks on it (`make signoff-function-r13`) |
| check | 4 | the tests of the reference model, the DRC, measurement, ECO timing, clock-activity, hold-offset, SRAM clock and CI scripts and the check of the test cases; the sign-off's lock, design, bench and coverage checks on rtl/ and tb/ (`make signoff-bench`); then, each once its inputs are built, release 1.0's placed netlist proved equal to its RTL, the sign-off's frozen, equivalence, crossing and structure checks on release 1.1's ECO, release 1.2's placed netlist proved equal to rtl/ (`make equiv-place-r12`), release 1.3's pin moves made on release 1.2's placed layout and proved equal to the copy's RTL (`make equiv-r13-placed`), and the proofs of the two `HELD` variants (`make prove-held-terms`) |

`CI_THREADS` sets the threads of the layout lane and `CI_SIDE_THREADS` those of each of the
other two, so that the lanes take up to 16 threads together by default.

The sign-off's mutants check runs on release 1.3's copy only. The copy is rtl/ with the
HOLD patch, its bench holds every run of release 1.2's and the new ones, and the draw
follows the text of each expression, so it draws nearly the same mutants as on rtl/.
Release 1.2's own draw is left to `make signoff` (and `make signoff-function`). Release
1.3's pin moves in CI are made on release 1.2's globally placed layout, which has no clock
tree, hold buffers or wires. They prove the patch's logic on release 1.2's netlist, but
they are not the pin moves of the release (tools/README.rst).

CI rebuilds the routed layouts of releases 1.0 and 1.1, since release 1.2 is placed in
release 1.1's pin frame, but it runs no release's whole sign-off. It leaves these to `make
signoff`, the release targets below and `make r13-layout`: release 1.2's routed layout,
release 1.3's ECO on it with its rerouting and timing, the whole sign-offs of releases 1.0
to 1.3, the project's measurements, the hand-off views and their read-back, and the proofs
of the routed netlists.

A fresh clone of commit a091c71 ran it alone on the machine (15 cores), with an empty HOME,
on 24 December 2026 at the default threads in 12 minutes 48 seconds, with all 28 steps
passed (runs/ci-1.rst). The copy's function checks took 561 s of it. Commit 9b3986f, which
adds the tests of the clock-activity, hold-offset, SRAM clock and GDS comparison scripts and
the proofs of the `HELD` variants to the check lane, took 18 minutes 27 seconds alone with
all 32 steps passed, every step slower than in the first timing for a reason not found.

`make signoff` rebuilds every result of release 1.3 from a clean checkout: release 1.0's
netlist and layout from the copy in build/base/src (`make base-synth layout`, held to
eco/release-1.0.sha256 by `make eco-base-check`), the synthesis of rtl/ (`make synth`),
release 1.1's ECO (`make eco-layout`, held to eco/release-1.1.sha256), release 1.2's layout
(`make r12-layout`, held to eco/release-1.2.sha256 by `make r12-layout-check`), release
1.3's copy and its synthesis (`make r13-src r13-synth`), the ECO on release 1.2's routed
database (`make r13-layout`, into build/flow/results/asap7/wadmal_pse/r13: plan, pin moves,
routing of the changed nets, timing at SS, FF and TT, hold repair with spare buffers, the
timing gate, final report and GDS) and its tables (`make r13-report`). Then it runs release
1.3's steps (`make signoff-r13-steps`): the whole sign-off (signoff/wadmal_pse_r13.toml) with
its figures recorded in runs/signoff.csv, the project's own measurements (normal latency,
idle ratio, SLVT share, scan shift against the ECO's chain lengths, clock tree against
release 1.2's targets, hold buffers, power by group and unit), the four-state simulation,
the run records (cells by kind with the spares in use, worst paths, also through the
spares), the hand-off views and their read-back, and the proof of the routed netlist against
the copy's RTL. It took 103 minutes on 15 cores in run 6 (`SIGNOFF_JOBS=12`). The sign-off's
reports are in build/signoff/wadmal_pse-r13. For a release, `signoff run
signoff/wadmal_pse_r13.toml --release --out build/signoff/release-1.3 -j 12` then judges the
same build, and `make signoff-release-1.2` runs release 1.2's whole sign-off and steps on it.
`make r13-pictures` draws doc/layout.png and doc/layout-spares.png from the layout.

Release 1.1 is rebuilt and judged by `make signoff-release-1.1` (its layout alone by `make
base-synth layout synth eco-layout eco-layout-check`), and release 1.0 by `make
signoff-release-1.0` (its layout alone by `make base-synth layout eco-base-check`). Each
rebuild is held to its release's checksums, and a checkout of the release's commit
rebuilds it too.

`make handoff` alone rebuilds the hand-off views from the routed layout, and
`make handoff-check` reads them back as chip integration would (runs/handoff-1.rst).
doc/integration.rst is the guide for integrating the block.

After `make signoff`, `make drc-seeds` repeats the sign-off's drc check with seeds 1 to 6
(about 45 minutes each at 2 threads; `make -j3` runs three side by side), and `make drc-die`
makes those draws if they are missing, runs the flow's DRC deck over the whole die of
release 1.2 in 48 tiles (about an hour on 8 cores) and maps every marker and the draws'
windows with scripts/drc_windows.py. Neither is in CI or in `make signoff`; their results
are in runs/drc-r12.rst.

`make prove-fetch-age` proves survivor 7 of the mutant draw equivalent to the design
(about 4 minutes, not in CI), and `make prove-held-terms` proves the two `HELD` variants that
the ports cannot show equal to release 1.3's `HELD` (under a minute, in CI's check lane).

`make measure-clock-activity CLOCK_ACTIVITY_RUN=FOLDER`, `make measure-hold-offset` and `make
measure-sram-clock` (with `R13_TIMING_RUN=FOLDER`) read a sign-off run's power or slack
outputs on release 1.3's layout (runs/power-3.rst, runs/hold-offset-1.rst,
runs/sram-clock-1.rst). `make drc-via` and `make drc-die-recount` are in runs/drc-r13.rst and
runs/drc-r12.rst.

The build folder is `build/`. You can make it a link to a folder on a larger disk.

## Tools

The project needs these installed tools:

- the `signoff` command (version 1.6d), which is the sign-off of this design,
- the synthesis tool, the router and the simulator named in tools/README.rst, with the
  equivalence checker,
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3.11
  with the packages in requirements.txt.

tools/README.rst gives their versions and which tool runs each step.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration guide, design review, layout pictures |
| rtl/ | SystemVerilog of release 1.2 (release 1.1's RTL), one module per file, listed in rtl/files.f |
| eco/ | release 1.3's RTL, bench and design-file changes as patches (eco/release-1.3/), release 1.0's as patches against release 1.1 (eco/release-1.0/), and the checksums of the release-1.0 to 1.3 layouts |
| tb/ | top-level testbench of release 1.2 (release 1.1's), unit benches, models of the SRAM macros and kit cells, formal proofs of mutant 7 and of the `HELD` variants, open items (tb/pending) |
| model/ | bit-exact reference model in Python and the case generator |
| tests/ | tests of the model, the DRC and measurement scripts, the CI lanes, tests/r13/ those of release 1.3's ECO scripts, tests/cases/ written by the generator (and the DRC scripts' test deck), and tests/faults/ the faults that the sign-off plants |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | layout settings and scripts: floorplan, macros, pins, power grid, scan, clock tree; flow/eco/ the ECO's steps; flow/r12/ release 1.2's settings and hooks (pin frame, spares, chains, clock tree, SRAM clocks, recovery); flow/r13/ release 1.3's ECO (plan, pin moves, routing, timing, hold repair, reports) |
| scripts/ | the project's own measurements and checks |
| signoff/ | sign-off configurations and locked limits |
| tools/ | everything that names the implementation tools |
| runs/ | table of runs and a record of each run that decided something |
