# Wadmal-PSE

Wadmal-PSE is the patch segmentation engine of a video point-cloud encoder. It takes a
brick of 1,024 points of a 10-bit geometry frame over AXI4-Stream, estimates a normal for
every point from its 12 nearest neighbors, labels each point with one of six projection
planes, smooths the labels over the neighbors and numbers the connected components of
equal label for the patch packer. It is a flat ASAP7 hard macro, `wadmal_pse`, clocked at
1,066 MHz with an APB configuration port on its own 100 MHz clock, with about 52,000
standard cells after synthesis and nine SRAM macros.

![Routed layout of release 1.5 in sign-off run 11](doc/layout.png)

The released design is release 1.5 (commit 896462c, `ID` 0x5053_0104), signed off with and
without `--release` (runs/signoff-11.rst, runs/release-1.5.rst). It keeps release 1.4's function
and `ID` on a new layout in release 1.4's pin frame, with a gated clock distribution that meets
the power targets missed since release 1.2, and fixes four faults of its RTL: a bucket function
that spreads surfaces facing any axis, the two reset crossings that reached registers between
clock edges, and assertions that stopped shift-mode simulation (design review X1 to X4). Its
root clock gate drives only clock gates, which stand with it in one cluster near the core's
centre: the five phase gates, one gate for each SRAM wrapper and seven for the engine control
(doc/layout-clock-r15.png draws the cluster and the trunks below it; `make r15-pictures` draws
both pictures from the routed layout, here that of sign-off run 11). Release 1.4 (commit
e73c5dc) was signed off the same way (runs/signoff-9.rst, runs/release-1.4.rst).
doc/releases.rst gives what changed in each release and the run behind every figure.

## Targets

Release 1.5's figures come from sign-off run 11 on commit 896462c and the project's steps in
the same run (runs/signoff-11.rst), release 1.4's from run 9 (runs/signoff-9.rst).

| Target | Limit | Release 1.5 | Release 1.4 |
|---|---|---|---|
| Standard-cell power of the workload at TT | at most 7.0 mW | 6.401 mW | 7.681 mW (missed) |
| Clock power (`clock_power_mw`) | at most 3.2 mW | 2.879 mW | 3.910 mW (missed) |
| Setup at SS, 0.938 ns, 5% OCV | at least +19 ps | +31.9 ps | +24.9 ps |
| Hold at FF and TT, both modes | at least +10 ps | +11.7 ps at FF, +20.0 ps at TT | +12.2 ps, +20.2 ps |
| Throughput | at least 15 Mpoints/s | 18.91 Mpoints/s | 18.76 |
| Surface brick interval at ten passes | at most 72,000 cycles | 58,970 at `LANES` 2, 54,478 at 8 (`make floor-test`) | not measured; 91,438 for a floor with its bucket function |
| Normal latency | at most 64 cycles | 62 cycles | 62 |
| Idle power ratio | at most 15% | 6.31% | 6.86% |
| SLVT share | at most 25% | 6.78% | 6.51% |
| Static IR drop | at most 2% per rail | 0.96% (6.7 mV) | 1.07% |
| Cells in the `clk` tree | at most 500 | 390 | 434 |
| Mean `clk` insertion at SS, registers | at most 250 ps | 240.7 ps | 232.7 ps |
| Register skew at SS, SRAM clock pins apart | at most 40 ps | 27.2 ps | 32.6 ps |
| Port registers from the mean arrival, SS and FF | 30 ps | 10.3 ps, 11.2 ps | 16.5 ps, 13.1 ps |
| SRAM clock lead over its input registers at FF, least | no SRAM late; aim 60 ps | +8.6 ps (aim missed) | 9.0 ps (aim missed) |
| Hold buffers | at most 2,900 | 2,567 | 2,603 |
| Standard cells, placed | about 50,000 | 58,414 | 57,991 |
| Die area, aspect | 38,245 um², 1.24 to 1.26 | 38,244.9 um², 1.2494, pins and grid of release 1.4 | same |
| Scan chains | 16 on clk within one flop, 1 on pclk | 760 x 15, 761 x 1, 157 x 1 | 760 x 11, 759 x 5, 155 |
| Hand-off read-back | 0 unconstrained endpoints | 0 in func, shift and model | 0 |
| Routed netlist | proved equal to the RTL | EQUIVALENT | EQUIVALENT |
| Coverage, lines and branches | at least 90% | 99.26%, 98.83% | 99.42%, 99.31% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 96.7%, 100% |
| Faults planted | each fails its bench run or check | 17 of 17 | 14 of 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` |

## Building and signing off

The test command, which CI runs, is

    make ci

It runs three lanes side by side (doc/releases.rst, section "Continuous integration"). At
commit 2744bce, alone on the machine from a clean clone with an empty `HOME`, it passed all 44
steps in 14 minutes 50 seconds (runs/ci-1.rst, sixth timing).

`make signoff` rebuilds every level from a clean checkout, with the layouts of releases 1.0 to
1.4 each held to its release's checksums, lays out release 1.5 in release 1.4's pin frame and
then runs the sign-off (signoff/wadmal_pse_r15.toml) and the project's own steps.
`signoff run signoff/wadmal_pse_r15.toml --release --out build/signoff/release-1.5 -j 12` then
judges the same build. `make signoff-release-1.4` to `make signoff-release-1.0` rebuild and
judge the earlier releases. rtl/, tb/ and design.json hold release 1.5's sources, and `make
r14-src`, `make r13-src`, `make r12-src` and `make base-src` build the earlier releases'
sources in copies under `build/` from them and the patches in eco/. `make r14f-src` builds
release 1.4 with release 1.5's fixes, against which `make r15-equiv-r14` proves release 1.5's
synthesis and beside which `make lockstep` runs release 1.5 over the bench's twelve runs,
comparing every register in every cycle. `make r15-bench` runs the bench on rtl/, `make
floor-test` the floor bricks at `LANES` 2, 4 and 8, and `make reset-edges-test` the bench of
the crossings' reset terms. `make r15-layout` builds release 1.5's layout, `make handoff`
writes the hand-off views, and `make handoff-check` reads them back. doc/releases.rst, section
"Rebuilding the releases", lists the other targets.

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

- No SRAM reaches the 60 ps lead aim (least lead +8.6 ps at FF, `u_hash_grid`). In the cluster an
  SRAM clock and its input registers pass the same wrapper gate, so about 20 ps is the most that
  this structure gives; the inputs meet hold through 786 hold buffers within the 2,900 limit
  (runs/layout-r15-1.rst, runs/layout-r15-2.rst, design review W4).
- The clock tree's cell count rests on which of two families of tree the tree builder settles
  on, about 320 to 390 buffers or 450 to 530, and the family changes with the leaf cluster span
  without a trend: on the released placement 389 buffers at 36 um (the release), 513 at 38 um
  and 527 at 30 um, and with a leaf slew aim of 45 ps given outright, 319 to 325 at 35 to 38 um
  but 461 at 40 um (`make r15-cts-trials`, runs/layout-r15-2.rst). The cause was not found.
- The lattice of one point per cell on a floor (1,024 cells) takes 72,154 cycles, just over the
  72,000 that bind a surface brick of 300 to 420 cells.
- Register gates that share one enable (up to 30) were not merged into one gate with a buffer
  tree below it, and the enables of power run 3's groups 1, 2, 7 and 11 to 20 were left out,
  each for the reason in runs/rtl-15.rst (synthesis gates no register whose enable reads the
  synchronized reset behind the test-mode bypass, and the narrowed enables change values). The
  power targets are met without them.
- Release 1.4's crossing fault `hold_held_every_cycle` moves a spare flop's pin in release
  1.4's routed DEF, so it is not carried into release 1.5's configuration, which has the other
  13 of release 1.4's faults, U1's fault and three faults in the new gates.
- Mutant survivors: `fetch_age`'s reset (proved equivalent by `make prove-fetch-age`, the
  sign-off's own proof undecided) and the split counter's carry into its high half, which the
  bench's runs cannot reach (`make split-counter-test` fails on it).
- `dropped_bricks` offers 27 bricks, not about fifty, to keep the twelve bench runs within the
  sign-off's 40 s: offsets 3 and 4 of each shape and `HOLD` written across the clear's last
  cycles are not run (runs/dropped-bricks-1.rst, design review U3). The twelve runs took 48 s
  in sign-off run 10, over the 40 s that the sign-off asks for gate simulation and mutants, and
  the fixes' tests add about 5% to their cycles.
- `rst_n_write` cannot fail in a zero-delay simulation, since every field loads at one edge; the
  fault that it guards against is caught by `make reset-edges-test` alone.
- Releases 1.0 to 1.3 lose a brick offered 0 or 1 cycles after a one-beat brick's beat
  (design review N6); doc/integration.rst says what a point source must avoid with them.
- Release 1.3's and 1.4's ECO routes use M6 and M7, so those masks change too
  (runs/eco-r13-1.rst, runs/eco-r14-1.rst).
- No drawn mutant falls in the `HOLD` logic. The sign-off plants faults there, and `make
  prove-held-terms` proves the two `HELD` variants that the ports cannot tell apart
  (runs/held-variants-1.rst).
- The order that the encoder's point source uses is not confirmed (finding S4), so chip
  integration must set `ORDER` to match.
- The sign-off's DRC checks 80 of the die's 396 windows, few of them without a logic cell
  (finding Y4, a `tool:` row in tb/pending). On release 1.5, run 11's draw and six more
  with `--seed` 1 to 6 checked 201 windows, 2 of the 144 without a logic cell. `make drc-die-r15`
  runs the same deck over the whole die as the stand-in: 17 rules, each reported as stock by at
  least one of the seven draws (runs/drc-r15.rst). GATE.S.1's 44 markers, which run 11's draw
  did not reach, are four places where a half-site filler's gate, drawn 0.5 nm shorter than its
  neighbours', ends at a row with no cells above (`make drc-gate-ends-r15`).
- Two random bricks of 1,024 distinct cells took 7.27 and 5.49 million cycles in RTL
  simulation with the new bucket function (runs/scatter-2.rst), so the integration guide's 7.9
  million is an estimate.
- The SRAM macros have typical timing views only, so figures that include them are
  estimates, the macros' power among them.
- Neither the sign-off nor the Liberty models time a reset's assertion through the
  synchronizers' asynchronous clear. The integration guide gives its delay.
