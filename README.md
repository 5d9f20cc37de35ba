# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 51,000
standard cells and nine SRAM macros.

![Routed layout of commit b868df6](doc/layout.png)

The picture is the routed layout of commit b868df6. The design is **not signed off**. The
last whole sign-off run (runs/signoff-1.rst, commit 7e30f48) passed every check but drc,
which failed on 45 wide M7 via pads of the power grid. Commit b868df6 fixed them, and a run
limited to drc, routing, grid, power, ir, slack and macros passes on its layout, but the
whole sign-off has not been repeated on that commit. signoff/pending lists no open item.

The RTL is frozen at commit 0ad70c2. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | signoff-1, bench run `workload`, commit 7e30f48 |
| Setup at SS, 0.938 ns, 5% OCV | 0 ps | +23.7 ps (+34.3 ps at b868df6) | signoff-1, grid-fix |
| Hold at FF | 0 ps | +3.3 ps (+7.5 ps at b868df6) | signoff-1, grid-fix |
| Normal latency | at most 64 cycles | 62 cycles | signoff-1, `make measure-latency` |
| Idle power ratio | at most 15% | 8.25% (routed, extracted, TT) | signoff-1, `make measure-idle` |
| SLVT share | at most 25% | 3.38% | signoff-1, `make measure-vt` |
| Static IR drop | at most 2% per rail | 0.66% VDD, 0.69% VSS | grid-fix, commit b868df6 |
| DRC | no marker beyond a stock block's | 0 (45 M7.W.2 at 7e30f48) | grid-fix, signoff-1 |
| Standard cells | about 50,000 | 50,813 synthesized, 61,293 placed | signoff-1 |
| Utilization at placement start | 54% | 53.6% | `make floorplan-check`, layout-1 |
| Aspect ratio | 1.25:1 | 1.251:1 (221.6 x 177.1 um) | `make floorplan-check`, layout-1 |
| Port registers from the mean arrival | 30 ps | 16.5 ps | signoff-1, clocks |
| Scan chains | 16 on clk, 1 on pclk | 17 chains, 12,219 flops, none broken | signoff-1, `make scan-shift` |
| Four-state control outputs after reset | none unknown | none | signoff-1, `make xcheck` |
| Coverage, lines and branches | at least 90% | 99.4%, 99.2% | signoff-1 |
| Mutants caught, all and control | 85%, 70% | 87%, 95% | signoff-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (drc), drc fixed since | signoff-1, grid-fix |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, regenerates the test cases and compares them with
the committed ones, runs the sign-off's function checks (lock, design, bench), synthesizes
the design, places it through global placement, checks the placed layout and its
constraints, holds it to the floorplan and scan targets, and runs the sign-off's early
check on the placed layout. Each step prints its progress, and the run ends with a line
that counts the passed and failed steps.

`make signoff` rebuilds every result from a clean checkout: the netlist, the layout to the
merged GDS, the hand-off views in build/handoff (GDS, DEF, LEF, Liberty for SS and FF,
netlist, SPEF, SDC), the whole sign-off with its figures recorded in runs/signoff.csv, and
the project's own measurements (normal latency, idle ratio, SLVT share, clock tree, scan
shift) and the four-state simulation. It took about 45 minutes on 8 cores.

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
| doc/ | specification, interface, design review, layout picture |
| rtl/ | SystemVerilog of the design, one module per file, listed in rtl/files.f |
| tb/ | top-level testbench, unit benches, models of the SRAM macros |
| model/ | bit-exact reference model in Python and the case generator |
| tests/ | tests of the model, and tests/cases/ written by the generator |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | layout settings and scripts: floorplan, macros, pins, power grid, scan, clock tree |
| scripts/ | the project's own measurements and checks |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | everything that names the implementation tools |
| runs/ | table of runs and a record of each run that decided something |
