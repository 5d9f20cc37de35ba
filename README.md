# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 52,000
standard cells and nine SRAM macros.

![Routed layout of release 1.4](doc/layout.png)

The current release is 1.4 (commit e73c5dc, `ID` 0x5053_0104). It mends a fault of the input
port that releases 1.0 to 1.3 share (design review N6): a brick offered right behind a
one-beat brick was loaded but never processed. The fix is a metal-only ECO of release 1.3's
routed layout on eight spare gates. From a clean checkout of that commit, `make signoff` gave
SIGNOFF PASS with every project step passed (sign-off run 9, runs/signoff-9.rst), and the
`--release` run on the same build gave SIGNOFF PASS as well (runs/release-1.4.rst). doc/releases.rst gives
what changed in each release and the run behind every figure, and doc/integration.rst tells
you how a chip avoids the fault with an earlier release.

## Targets

Every release-1.4 figure below comes from sign-off run 9 on commit e73c5dc and from the
project's steps in the same run (runs/signoff-9.rst), release 1.3's from run 6
(runs/signoff-6.rst).

| Target | Limit | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Setup at SS, 0.938 ns, 5% OCV | at least +19 ps | +24.9 ps (through the spares +107.5 ps) | +25.7 ps |
| Hold at FF and TT, both modes | at least +10 ps | +12.2 ps at FF, +20.2 ps at TT | +11.7 ps, +20.2 ps |
| Throughput | at least 15 Mpoints/s | 18.76 Mpoints/s (`brick_cycles` 58,199) | 18.76 |
| Normal latency | at most 64 cycles | 62 cycles | 62 |
| Idle power ratio | at most 15% | 6.86% (routed, extracted, TT) | 6.86% |
| SLVT share | at most 25% | 6.51% | 6.51% |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV) | 1.07% |
| Cells in the `clk` tree | at most 500 | 434 | 434 |
| Mean `clk` insertion at SS, registers | at most 250 ps | 232.7 ps | 232.7 ps |
| Register skew at SS, SRAM clock pins apart | at most 40 ps | 32.6 ps | 32.6 ps |
| Port registers from the mean arrival, SS and FF | 30 ps | 16.5 ps, 13.1 ps | 16.5 ps, 13.1 ps |
| Hold buffers | at most 2,900 | 2,603 (and 5 spare buffers of release 1.3's ECO) | 2,603 |
| Standard-cell power of the workload at TT | at most 7.0 mW | 7.681 mW (missed since release 1.2) | 7.681 mW (missed) |
| Clock power (`clock_power_mw`) | at most 3.2 mW | 3.910 mW (missed since release 1.2) | 3.910 mW (missed) |
| SRAM clock lead over its input registers at FF, least | no SRAM late; aim 60 ps over the mean | 9.0 ps (aim missed since release 1.2) | 9.0 ps |
| Standard cells, placed | about 50,000 | 57,991, none added, removed, resized or moved by the ECO | 57,991 |
| Die area, aspect | 38,245 um², 1.24 to 1.26 | 38,244.9 um², 1.2494, unchanged | same |
| Scan chains | 16 on clk within one flop, 1 on pclk | 760 x 11, 759 x 5, 155 x 1, unchanged | same |
| Four-state control outputs after reset | none unknown | none | none |
| Hand-off read-back | 0 unconstrained endpoints | 0 in func, shift and model | 0 |
| Routed netlist | proved equal to the RTL | EQUIVALENT (release 1.4's copy) | EQUIVALENT |
| Coverage, lines and branches | at least 90% | 99.42%, 99.31% | 99.4%, 99.3% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% |
| Faults planted | each fails its bench run or check | 14 of 14 (4 in the admit term, 5 in `HOLD`, 5 in `ORDER`) | 10 of 10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` |

## Building and signing off

The test command, which CI runs, is

    make ci

It runs three lanes side by side (doc/releases.rst, section "Continuous integration") and
took 18 minutes 49 seconds alone on this machine at commit 4b8e965 (runs/ci-1.rst).

`make signoff` rebuilds every level from a clean checkout, with the layouts of releases 1.0 to
1.3 each held to its release's checksums, makes release 1.4's ECO on release 1.3's routed
layout and then runs the sign-off (signoff/wadmal_pse_r14.toml) and the project's own steps.
`signoff run signoff/wadmal_pse_r14.toml --release --out build/signoff/release-1.4 -j 12` then
judges the same build. `make signoff-release-1.3`, `make signoff-release-1.2`, `make
signoff-release-1.1` and `make signoff-release-1.0` rebuild and judge the earlier releases.
rtl/, tb/ and design.json hold release 1.4's sources, and `make r14-src`, `make r13-src`, `make
r12-src` and `make base-src` build each release's sources in a copy under `build/` from them
and the patches in eco/. `make r14-bench` runs release 1.4's bench, and `make
dropped-bricks-releases` runs its dropped-brick runs on the RTL of every release. `make lockstep`
runs release 1.4 beside release 1.5 over the bench's twelve runs and compares every register in
every cycle (runs/lockstep-1.rst). `make handoff` writes the hand-off views, and `make
handoff-check` reads them back. doc/releases.rst, section "Rebuilding the releases", lists the
other targets.

The build folder is `build/`, which can be a link to a larger disk.

## Tools

The project needs these installed tools:

- the `signoff` command (version 1.6d), which is the sign-off of this design,
- the synthesis tool, the router and the simulator named in tools/README.rst, with the
  equivalence checker,
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3.11
  with the packages in requirements.txt.

tools/README.rst gives their versions and which tool runs each step.

## Open items

- Releases 1.0 to 1.3 lose a brick offered 0 or 1 cycles after a one-beat brick's beat, and
  the engine then sends no result until `rst_n` (design review N6). `make
  dropped-bricks-releases` shows each of them failing `one_beat_brick` and `dropped_bricks`
  (runs/dropped-bricks-1.rst), and doc/integration.rst says what a point source must avoid
  with them. Release 1.4 mends the input's admit term.
- `dropped_bricks` offers 27 bricks, not about fifty, to keep the twelve bench runs within
  the sign-off's 40 s: offsets 3 and 4 of each shape and `HOLD` written across the clear's
  last cycles are not run (runs/dropped-bricks-1.rst).
- Standard-cell power is 7.681 mW (limit 7.0) and `clock_power_mw` 3.910 mW (limit 3.2) in
  run 6, missed since release 1.2. Register enables would save at most 0.662 mW, because
  most clock power goes to the tree above the register gates (runs/power-3.rst).
- The SRAM clocks lead their input registers by as little as 9.5 ps at FF (`u_labels0`,
  runs/sram-clock-1.rst), short of the 60 ps aim (finding P5).
- Release 1.3's new routes use M6 and M7 (93 and 12 shapes in run 6), and release 1.4's
  three M6 shapes on one new net, so those masks change too (runs/eco-r13-1.rst,
  runs/eco-r14-1.rst).
- The ECO repairs hold to 11 ps, since its timer counts the port budgets from a register
  0.70 ps later at FF than the sign-off's (runs/hold-offset-1.rst).
- No drawn mutant falls in the `HOLD` logic. The sign-off plants six faults there (run 8),
  and `make prove-held-terms` proves the two `HELD` variants that the ports cannot tell
  apart (runs/held-variants-1.rst).
- Mutant survivor 7 (the reset of `fetch_age`) is proved equivalent by `make
  prove-fetch-age`, but the sign-off's own proof stays undecided (29 of 30 caught in runs 6
  and 8).
- The order that the encoder's point source uses is not confirmed (finding S4), so chip
  integration must set `ORDER` to match.
- The sign-off's DRC checks 80 of the die's 396 windows, in runs 6 and 9 only 1 of the 147
  without a logic cell (finding Y4, a `tool:` row in tb/pending). `make drc-die` runs the same deck
  over the whole die as the stand-in (runs/drc-r12.rst, runs/drc-r13.rst).
- Two random bricks of 1,024 distinct cells took 7.71 and 5.70 million cycles in RTL
  simulation (runs/scatter-1.rst), so the integration guide's 7.9 million is an estimate.
- The SRAM macros have typical timing views only, so figures that include them are
  estimates.
- Neither the sign-off nor the Liberty models time a reset's assertion through the
  synchronizers' asynchronous clear. The integration guide gives its delay.
