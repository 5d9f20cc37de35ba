# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 51,000
standard cells and nine SRAM macros.

![Routed layout of release 1.0](doc/layout.png)

Release 1.0 is commit dd9f944 (tag v1.0). The picture is its routed layout, which is also that of
sign-off runs 2 and 3 (equal DEF). The design is **signed off**: from a clean checkout of
the release commit, `make signoff` gave SIGNOFF PASS with 28 checks passed and the rest
not applicable, the project's measurements, the read-back of the hand-off views and the
proof of the routed netlist passed on the same layout, and the sign-off's `--release` run
gave SIGNOFF PASS with 29 checks passed (runs/release-1.0.rst). signoff/pending lists no
open item.

The RTL was frozen at commit 0ad70c2. It changed once since, in 3c9a60f, to select the reset
synchronizer's test bypass with a kit AND-OR cell (design review finding X1). The outline is
frozen at 218.592 um by 174.96 um and is part of the locked limits.

Every figure below comes from the release run on commit dd9f944 (runs/release-1.0.rst): the
sign-off's checks and the project's measurements that `make signoff` ran on the same
layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | release-1.0, bench run `workload` |
| Setup at SS, 0.938 ns, 5% OCV | 0 ps | +30.5 ps | release-1.0, slack |
| Hold at FF | 0 ps | +5.1 ps | release-1.0, slack |
| Normal latency | at most 64 cycles | 62 cycles | `make measure-latency` (scripts/measure_latency.py) |
| Idle power ratio | at most 15% | 7.66% (routed, extracted, TT) | `make measure-idle` (scripts/measure_idle_ratio.py) |
| SLVT share | at most 25% | 5.68% | `make measure-vt` |
| Static IR drop | at most 2% per rail | 0.63% (4.38 mV) | release-1.0, ir |
| DRC | no marker beyond a stock block's | 0 | release-1.0, drc |
| Standard cells | about 50,000 | 51,256 synthesized, 61,439 placed | release-1.0, size and placement |
| Die area | at most 38,245 um² | 38,244.9 um² (218.592 x 174.96 um) | release-1.0, goals |
| Aspect ratio | 1.24 to 1.26 | 1.2494 | release-1.0, goals |
| Utilization at placement start | 54% | 54.8% (cells 8,833 um², macros 11,204 um²) | `make floorplan-check` on the layout of f2075c2, the same layout |
| Port registers from the mean arrival | 30 ps | 16.6 ps | release-1.0, clocks |
| Scan chains | 16 on clk, 1 on pclk | 17 chains, 12,219 flops, none broken | `make scan-shift` |
| Four-state control outputs after reset | none unknown | none | `make xcheck` |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | release-1.0, coverage |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95% | release-1.0, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | release-1.0 |

## Open items

- Mutant survivors: the clusters case (commit 233afbf) catches survivors 6, 14 and 21 of
  the sign-off's draw, which then passes 29 of 30 (release run). Survivor 7
  (the reset of `fetch_age` in component_walk) is equivalent to the design: `fetch_age` is
  read only while a fetch is valid, and the request that makes it valid also sets it.
  `make prove-fetch-age` proves the two equal, but the sign-off's own proof stays
  undecided, so its draw keeps the survivor. Survivor 110 of the control draw (the
  refinement never clears `prime_wait`) makes each pass after the first one cycle longer
  and changes no result. The specification gives no exact pass length, so the bench
  does not pin it. doc/design_review.rst (finding X2) has the details.
- The Morton bit order of the brick loader (x in the lowest bit) is fixed in the
  specification but not yet confirmed against the encoder's point source (finding S4).
- A brick of 1,024 distinct cells is the worst case of the hash probes. Two random bricks
  of that kind took 7.71 and 5.70 million cycles in RTL simulation (runs/scatter-1.rst,
  `make measure-scatter`, after the release), and the guide's budget of about 7.9 million
  cycles for a brick at the bound is an estimate from them. No brick built to reach the
  bound has been run.
- The SRAM macros have typical timing views only. Their timing at SS and FF is the typical
  view with a 10% derate, and their power is the estimate that the limits give for each
  macro, so every figure that includes the SRAMs (the workload's power and the static
  drop) is an estimate. The idle ratio compares standard-cell power alone.
- The worst hold path at FF (+5.1 ps) is the pclk scan input into its first flop, which the
  flow's hold repair left under its 10 ps margin for a reason not yet found.
- The assertion of either reset reaches the ports through the synchronizers' asynchronous
  clear, a path that neither the sign-off nor the Liberty models time. The integration
  guide gives its delay (at most 536 ps at SS, from `rst_n` to `s_axis_tready`).
- The delivered constraints source the sign-off command's helper (`/opt/signoff/sdc.tcl`)
  for the port delays, so integration needs that file or must replace those lines
  (doc/integration.rst).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, regenerates the test cases and compares them with
the committed ones, runs the sign-off's function checks (lock, design, bench, mutants, coverage),
synthesizes the design, places it through global placement, checks the placed layout and
its constraints, holds it to the floorplan and scan targets, proves the placed netlist
equal to the RTL and runs the sign-off's early check on the placed layout. It takes about
9 minutes. Each step prints its progress, and the run ends with a line that counts the
passed and failed steps.

`make signoff` rebuilds every result from a clean checkout: the netlist, the layout to the
merged GDS, the hand-off views in build/handoff (GDS, DEF, LEF, Liberty for SS and FF,
netlist, SPEF, SDC), the whole sign-off with its figures recorded in runs/signoff.csv, the
project's own measurements (normal latency, idle ratio, SLVT share, clock tree, scan
shift), the four-state simulation and the run records (placed cells by the step that made
them, worst setup and hold paths, high-fanout nets), the read-back of the hand-off views and the proof of
the routed netlist. It took 42 to 47 minutes on 8 cores. The sign-off's reports are in
build/signoff/wadmal_pse. For a release, `signoff run signoff/wadmal_pse.toml --release
--out build/signoff/release -j 8` then judges the same build (about 35 minutes).

`make handoff` alone rebuilds the hand-off views from the routed layout, and
`make handoff-check` reads them back as chip integration would (runs/handoff-1.rst).
doc/integration.rst is the guide for integrating the block.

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
| rtl/ | SystemVerilog of the design, one module per file, listed in rtl/files.f |
| tb/ | top-level testbench, unit benches, models of the SRAM macros and kit cells, formal proof of mutant 7 |
| model/ | bit-exact reference model in Python and the case generator |
| tests/ | tests of the model, and tests/cases/ written by the generator |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | layout settings and scripts: floorplan, macros, pins, power grid, scan, clock tree |
| scripts/ | the project's own measurements and checks |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | everything that names the implementation tools |
| runs/ | table of runs and a record of each run that decided something |
