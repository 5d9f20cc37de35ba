# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 52,000
standard cells and nine SRAM macros.

![Routed layout of release 1.2](doc/layout.png)

Release 1.2 is commit 7e78535, a new layout of release 1.1's design in release 1.1's pin
frame, made to cut the standard cells' power. The picture is its routed layout. From a
clean checkout of that commit, `make signoff` rebuilt the layouts of releases 1.0 and 1.1
(each equal to its release's, byte for byte), laid out release 1.2 and gave SIGNOFF PASS with 30 checks passed and the rest not applicable, with
the frozen check of its pins, pin order, outline and top grid against release 1.1's routed
layout passing (sign-off run 5, runs/signoff-5.rst). `signoff run signoff/wadmal_pse_r12.toml --release` then gave SIGNOFF PASS with 31 checks on the same build, the record check included, with tb/pending listing only the Y4 `tool:` row (runs/release-1.2.rst). The power targets
of the release were not met: three layouts came to 7.47 to 7.68 mW of standard-cell power
against 7.0 mW, and 3.69 to 3.91 mW of clock power against 3.2 mW (runs/power-2.rst, Open
items).

Releases are named by their commits:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | dd9f944 | the frozen RTL and its layout | runs/release-1.0.rst |
| 1.1 | 6ff0b0e | `CTRL.ORDER` by ECO of the release-1.0 layout | runs/signoff-4.rst, runs/release-1.1.rst |
| 1.2 | 7e78535 | a new layout of release 1.1 for power, in release 1.1's pin frame | runs/signoff-5.rst, runs/release-1.2.rst |

Commits after 7e78535 change no source, bench, constraint or layout script. They fix CI's
rule for release 1.2's early check and the project's scan shift, idle ratio and cell-count
scripts, which failed in run 5 and passed with the fix on run 5's build, drop the locked row
from tb/pending for the release, and add the records and documents.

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

- The power targets of release 1.2 are not met. Three layouts, each changing the clock
  network for a reason read in the power report of the one before, gave 7.47 to 7.68 mW of
  standard-cell power (limit 7.0) and 3.69 to 3.91 mW of `clock_power_mw` (limit 3.2); the
  two with less power broke the tree's own targets of 250 ps and 40 ps, so the release
  keeps the first (runs/power-2.rst). What limits them is the clock activity of the
  registers at the workload: their clock pins alone take 2.2 mW, and the tree's buffers
  spend most of theirs switching the wires and pins below them. A further cut needs more
  registers under enables in the RTL, which release 1.2 does not change.
- The SRAM clocks lead their input registers by 9.0 to 31.6 ps at FF (least over each
  SRAM's registers), short of the 60 ps over their mean that the layout aims at. The
  repeaters start from the root gate's net, which arrives too late for more, and the SRAM
  inputs keep 1,042 of the 2,603 hold buffers in the channels (finding P5, open).
- Mutant survivor 7 of the sign-off's draw (the reset of `fetch_age` in component_walk) is
  equivalent to the design. `make prove-fetch-age` proves the two equal, but the sign-off's
  own proof stays undecided, so its draw keeps the survivor (29 of 30 caught). The control
  draw catches all 20, since the bench of release 1.1 pins the length of a refinement pass
  (finding Y6).
- The order that the encoder's point source uses is still not confirmed (finding S4).
  Release 1.1 accepts either, and chip integration must set `ORDER` to match.
- None of the mutants drawn falls in the new `ORDER` logic. Five faults in that logic are
  kept as patches in tests/faults/, and the sign-off's faults check plants each one and
  requires bench run `order` (or `order_resets`) to fail on it.
- DRC (review finding Y4, a `tool:` row in tb/pending): the sign-off's deck checks a
  fifth of the die's 396 windows in each run, and its `--seed` draws favour windows with
  logic, so further draws will not reach the 90% that Y4 asks for (release 1.1's seven
  draws checked 204 windows, runs/drc-seeds-2.rst). As the stand-in, `make drc-die` runs
  the same deck over the whole die in 48 tiles; on release 1.2's layout: 6,971 markers in 16 rules, 4,333 of them in the 316 windows that run 5's draw did not check; 14 rules are ones that the draw read as stock, and the other two (12 markers inside the four reset synchronizer flops, the kit's own cell, which release 1.1's draws passed as stock) were in neither of the two draws of this layout (run 5's and seed 1's, 132 windows together), so the stand-in fails against them
  (runs/drc-r12.rst). That is the project's own check, not the sign-off's.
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
| check | 4 | the tests of the reference model, the DRC, measurement, ECO timing and CI scripts and the check of the test cases; the sign-off's lock, design, bench and coverage checks on rtl/ and tb/ (`make signoff-bench`); then, each once its inputs are built, release 1.0's placed netlist proved equal to its RTL, the sign-off's frozen, equivalence, crossing and structure checks on release 1.1's ECO, release 1.2's placed netlist proved equal to rtl/ (`make equiv-place-r12`), and release 1.3's pin moves made on release 1.2's placed layout and proved equal to the copy's RTL (`make equiv-r13-placed`) |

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

A clean clone of commit 1baee1c ran it with an empty HOME on 24 December 2026 in 19
minutes 19 seconds, with all 27 steps passed. That run had half the default threads
(`CI_THREADS=4 CI_SIDE_THREADS=2`) and shared the 15 cores with other work, at a load
average of 9 to 19, and its clone also held release 1.3's bench patches
(eco/release-1.3/bench.patch and design.patch) and the script in tools/ that names the
spare flops after their registers for the proof, which commit 1baee1c lacks. The function lane was the longest (1,155 s, of which the
copy's function checks took 1,121 s), ahead of the check lane (1,057 s) and the layout
lane (1,006 s). Without those three files, a clean clone of commit 2f3a755, with the same
steps in other lanes, ran in 15 minutes 56 seconds, and the copy's function checks and the
proof of the pin moves failed for want of them. CI has not been timed at the default
threads on a quiet machine.

`make signoff` rebuilds every result of release 1.2 from a clean checkout: release 1.0's
netlist and layout from the copy in build/base/src (`make base-synth layout`, held to
eco/release-1.0.sha256 by `make eco-base-check`), the synthesis of rtl/ (`make synth`),
release 1.1's ECO (`make eco-layout`, held to eco/release-1.1.sha256 by `make
eco-layout-check`), release 1.2's layout (`make r12-layout`, into
build/flow/results/asap7/wadmal_pse/r12: floorplan with the pin frame, placement with
spares and scan chains, clock tree, global route, detailed route with hold repair and power
recovery, hold in both modes, fill, final report and GDS), its hand-off views, the whole
sign-off of release 1.2 (signoff/wadmal_pse_r12.toml) with its figures recorded in
runs/signoff.csv, the project's own measurements (normal latency, idle ratio, SLVT share,
clock tree against release 1.2's targets, hold buffers by cause, power by group and unit,
scan shift), the four-state simulation, the run records, the read-back of the hand-off views
and the proof of the routed netlist against the RTL. It took 83 minutes on 8 cores in run 5, with CI beside it for part of the time. The sign-off's reports
are in build/signoff/wadmal_pse-r12. For a release, `signoff run signoff/wadmal_pse_r12.toml
--release --out build/signoff/release -j 8` then judges the same build.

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
(about 4 minutes, not in CI).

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
| doc/ | specification, interface, integration guide, design review, layout picture |
| rtl/ | SystemVerilog of release 1.1 (also release 1.2's), one module per file, listed in rtl/files.f |
| eco/ | release 1.0's RTL, testbench and design file as patches against release 1.1 (eco/release-1.0/), and the checksums of the release-1.0 and release-1.1 layouts |
| tb/ | top-level testbench of release 1.1, unit benches, models of the SRAM macros and kit cells, formal proof of mutant 7, open items (tb/pending); locked copies |
| model/ | bit-exact reference model in Python and the case generator |
| tests/ | tests of the model, the DRC and measurement scripts, the ECO timing gate and the CI lanes, tests/cases/ written by the generator (and the DRC scripts' test deck), and tests/faults/ the faults that the sign-off plants |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | layout settings and scripts: floorplan, macros, pins, power grid, scan, clock tree; flow/eco/ the ECO's steps; flow/r12/ release 1.2's settings and hooks (pin frame, spares, chains, clock tree, SRAM clocks, recovery) |
| scripts/ | the project's own measurements and checks |
| signoff/ | sign-off configurations and locked limits |
| tools/ | everything that names the implementation tools |
| runs/ | table of runs and a record of each run that decided something |
