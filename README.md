# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 52,000
standard cells and nine SRAM macros.

![Placed layout](doc/layout.png)

The design is **not signed off**. The table gives each target with the latest measured
figure and the run behind it. Open items are listed in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 15 Mpoints/s | 18.8 Mpoints/s (`brick_cycles` 58,199) | bench run `workload`, LANES = 2, commit dd4b0db |
| Normal latency | at most 64 cycles | 62 cycles | `make unit-normal`, run `full`, commit 09d2df2 |
| Standard cells | about 50,000 | 52,325 at LANES = 2 (synthesis) | runs/lanes.rst, commit 6933795 |
| Setup at SS, 0.938 ns | 0 ps | −6.8 ps after global placement, ideal clocks | runs/README.rst, place-1 |
| Hold at FF | 0 ps | −12.7 ps at 676 SRAM inputs after global placement, ideal clocks | runs/README.rst, place-1 |
| Utilization at placement start | 54% | 53.6% | `make floorplan-check`, place-1 |
| Aspect ratio | 1.25:1 | 1.251:1 | `make floorplan-check`, place-1 |
| SLVT share | at most 25% | 4.4% after global placement | place-1 |
| Idle power ratio | at most 15% | not measured on a routed layout yet | |
| Static IR drop | at most 2% per rail | not run | |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the rest not run on a routed layout | `signoff run --only lock,design,bench` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, regenerates the test cases and compares them with
the committed ones, runs the sign-off's function checks (lock, design, bench), synthesizes
the design, places it through global placement, checks the placed layout and its
constraints, holds it to the floorplan and scan targets, and runs the sign-off's early
check on the placed layout. Each step prints its progress, and the run ends with a line
that counts the passed and failed steps.

`make signoff` is to rebuild every result from a clean checkout to GDS and run the whole
sign-off with the project's own measurements. The stages after global placement are not
complete yet.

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
