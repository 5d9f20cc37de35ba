# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 51,000
standard cells and nine SRAM macros.

![Routed layout of release 1.1](doc/layout.png)

Release 1.1 is commit 6ff0b0e, an ECO of the routed layout of release 1.0 (commit dd9f944).
The picture is its routed layout. The design is **signed off**: from a clean checkout of
that commit, `make signoff` rebuilt the release-1.0 layout (equal to the release's, byte for
byte), ran the ECO to the merged GDS and gave SIGNOFF PASS with 29 checks passed and the rest
not applicable, with the frozen check passing. The project's measurements, the read-back of
the hand-off views and the proof of the routed netlist passed on the same layout (sign-off
run 4, runs/signoff-4.rst). `signoff run signoff/wadmal_pse_eco.toml --release` then gave
SIGNOFF PASS with 30 checks on the same build, the record check included
(runs/release-1.1.rst). tb/pending lists one open item of the project's own, review
finding Y4, whose DRC window coverage the sign-off's draws cannot reach (see Open items),
beside the locked row that lets a new layout of release 1.1 list items while it is closed.

Releases are named by their commits:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | dd9f944 | the frozen RTL and its layout | runs/release-1.0.rst |
| 1.1 | 6ff0b0e | `CTRL.ORDER` by ECO of the release-1.0 layout | runs/signoff-4.rst, runs/release-1.1.rst |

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
  logic. Seven draws checked 204 windows (51.5%) but only 2 of the 147 without a logic cell,
  so further draws will not reach the 90% that Y4 asks for. As the stand-in, `make drc-die`
  runs the same deck over the whole die in 48 tiles: 6,458 markers, every one in a rule that
  the draws reported and passed as one that stock blocks break, 1,607 of them in windows
  that no draw checked (runs/drc-seeds-2.rst). That is the project's own check, not the
  sign-off's.
- A brick of 1,024 distinct cells is the worst case of the hash probes. Two random bricks
  of that kind took 7.71 and 5.70 million cycles in RTL simulation (runs/scatter-1.rst),
  and the guide's budget of about 7.9 million cycles at the bound is an estimate from them.
- The SRAM macros have typical timing views only. Their timing at SS and FF is the typical
  view with a 10% derate, and their power is the estimate that the limits give for each
  macro, so every figure that includes the SRAMs is an estimate.
- Hold at FF meets the flow's 10 ps margin with +10.0 ps at the worst endpoint, which the hold
  step did not touch. flow/route_hold.tcl repairs hold after detailed routing for a new layout;
  it is off while the release-1.0 layout is rebuilt as the ECO's base, and has not run in a
  whole sign-off.
- The assertion of either reset reaches the ports through the synchronizers' asynchronous
  clear, a path that neither the sign-off nor the Liberty models time. The integration
  guide gives its delay.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, regenerates the test cases and compares them with the
committed ones, runs the sign-off's function checks (lock, design, bench, mutants,
coverage) on release 1.1's sources, synthesizes the release-1.0 design from its copy
(`make base-synth`), places it through global placement, checks the placed layout and its
constraints, holds it to the floorplan and scan targets, proves the placed netlist equal to
the RTL and runs the sign-off's early check on it. It then routes the release-1.0 layout,
checks it equal to the release's, runs the ECO to the merged GDS, checks it equal to
release 1.1's and runs the sign-off's frozen, equivalence, crossing and structure checks on
the ECO'd layout against the synthesis of rtl/ (`make synth`). The model's tests, the case
check, the DRC scripts' tests and the sign-off's function checks run beside the layout's
steps, which read none of them. A clean clone of commit 68e4e6b ran it with an empty HOME
in 11 minutes 29 seconds on 15 cores, with nothing else running (13 steps passed). Each
step prints its progress, and the run ends with a line that counts the passed and failed
steps of both lanes.

`make signoff` rebuilds every result from a clean checkout: the release-1.0 netlist and
layout from the copy in build/base/src (`make base-synth layout`; `make eco-base-check`
holds them to eco/release-1.0.sha256), the synthesis of rtl/ (`make synth`), the ECO's steps
(`make eco-layout`: plan, patch synthesis, insertion, route, hold, route, fill, final
report and GDS, each saving its database in build/flow/results/asap7/wadmal_pse/eco;
`make eco-layout-check` holds its DEF and routed database to eco/release-1.1.sha256), the
hand-off views of the ECO'd layout (GDS, DEF, LEF, Liberty for SS and FF, netlist, SPEF,
plain SDC), the whole sign-off of release 1.1 (signoff/wadmal_pse_eco.toml) with its
figures recorded in runs/signoff.csv, the project's own measurements (normal latency, idle
ratio, SLVT share, clock tree, scan shift), the four-state simulation, the run records
(cells by step, worst setup and hold paths, the paths through the ECO's patch, high-fanout
nets), the read-back of the hand-off views and the proof of the routed netlist against
release 1.1's RTL. It took 78 minutes on 8 cores in run 4, with CI running beside it. The sign-off's reports are in
build/signoff/wadmal_pse-eco. For a release, `signoff run signoff/wadmal_pse_eco.toml
--release --out build/signoff/release -j 8` then judges the same build.

Release 1.0 is rebuilt by `make signoff-release-1.0`, which builds the base layout, checks
it equal to the release's and runs the whole sign-off with release 1.0's configuration
(signoff/wadmal_pse.toml, which reads the sources in build/base/src), or by `make signoff`
in a checkout of commit dd9f944.

`make handoff` alone rebuilds the hand-off views from the routed layout, and
`make handoff-check` reads them back as chip integration would (runs/handoff-1.rst).
doc/integration.rst is the guide for integrating the block.

After `make signoff`, `make drc-seeds` repeats the sign-off's drc check with seeds 1 to 6
(about 45 minutes each at 2 threads; `make -j3` runs three side by side), and `make drc-die`
makes those draws if they are missing, runs the flow's DRC deck over the whole die in 48
tiles (about an hour on 8 cores) and maps every marker and the draws' windows with
scripts/drc_windows.py. Neither is in CI or in `make signoff`; the stand-in's result is in
runs/drc-seeds-2.rst.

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
| rtl/ | SystemVerilog of release 1.1, one module per file, listed in rtl/files.f |
| eco/ | release 1.0's RTL, testbench and design file as patches against release 1.1 (eco/release-1.0/), and the checksums of the release-1.0 and release-1.1 layouts |
| tb/ | top-level testbench of release 1.1, unit benches, models of the SRAM macros and kit cells, formal proof of mutant 7, open items (tb/pending); locked copies |
| model/ | bit-exact reference model in Python and the case generator |
| tests/ | tests of the model and of the DRC scripts, tests/cases/ written by the generator (and the DRC scripts' test deck), and tests/faults/ the faults that the sign-off plants |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | layout settings and scripts: floorplan, macros, pins, power grid, scan, clock tree; flow/eco/ the ECO's steps |
| scripts/ | the project's own measurements and checks |
| signoff/ | sign-off configurations and locked limits |
| tools/ | everything that names the implementation tools |
| runs/ | table of runs and a record of each run that decided something |
