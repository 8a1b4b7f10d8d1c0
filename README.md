# Kaitaia-TFS

Kaitaia-TFS is the through-focus registration stacker of a wafer inspector's image
computer, in ASAP7 at 1.06 GHz. Each of eight AXI4-Stream lanes takes a 32x32-pixel tile
as eight focal planes, correlates every plane with the one before it and resamples it by
its displacement from plane 0, which a shared drift tracker fits as one shift and
magnification across the lanes. Every pixel leaves as an aligned stack of eight 16-bit
planes. The block is eight copies of the hardened partition `tfs_lane` (ten
`fakeram_256x128` and one `fakeregfile_128x64` each) under the top level `tfs_top`, which
holds the drift tracker, the APB registers and an IEEE 1149.1 TAP. The RTL is frozen at
commit 4889e4c, and a later RTL change names its reason in its commit message.

<img src="runs/tfs_top_route14_layout.png" width="650" alt="routed tfs_top with its eight lanes, release 1.1's layout, which release 1.2 changes by five cells">

## Status

Release 1.2 is signed off. `make signoff` built it in the clone of the repository that
had built release 1.1, whose stages up to top eco 4 it kept since their inputs were
unchanged, its last invocation at commit 1249175. Both levels' `signoff run --release`
gave SIGNOFF PASS (lane 28 checks passed, the top after its ECO 30, each with the
specification's outline goals and the record check), followed by every one of the project's own checks.

Release 1.2 is release 1.1 with one functional ECO of the top (the record *TAP
MBIST_STAT ECO and release 1.2*). An MBIST_STAT capture read done with every fail flag
clear when a core reset fell while done was crossing the TAP's synchroniser. The TAP now
takes a copy of done beside the flags and shows done only when that copy is set. The
frozen RTL and scripts are unchanged, and `make` still builds release 1.1's top (top eco
4). The repair is a patch of the RTL in `eco/`, applied to a copy, and
`flow/tfs_top/tap_eco.tcl` adds five cells beside the synchroniser on that database and
routes the nine nets they touch alone. It has its own sign-off configuration,
`signoff/tfs_top_eco.toml`, with the top's limits, a frozen table and goals of its own.
The picture shows release 1.1's top, whose layout the ECO keeps but for those cells and
nets.

Release 1.1 (commit afabffa, the record *Top-level repairs and release 1.1*) holds four
repairs of the top level's own logic that release 1.0 (commit 54cdcd2) lacks. The top
was placed, clocked and routed anew for it, and its repair round (top eco 4) finds its
cells and nets by query. Release 1.0's figures are in the record *Build history*.
Release 1.0's repair round of the top names cells and nets of that layout. It stays in
the tree, outside the build and CI, as `flow/tfs_top/eco_route12.tcl`, and ran as
`flow/tfs_top/eco.tcl` at commit 54cdcd2.

## Targets and measured results

Release 1.2 is the build of `make signoff` described above, its last invocation at
commit 1249175 (the record *TAP MBIST_STAT ECO and release 1.2*). "Release" in the table
below names that build's `signoff run --release` of a level, of the top after its ECO, or
the project's own checks in its last stage. Figures of earlier releases and runs are in
the records *Top-level repairs and release 1.1* and *Build history*.

| target | specification | measured | run and commit |
|---|---|---|---|
| planes a lane accepts, sustained | one every 256 cycles (`plane_cycles_over_rate` at most 1) | 256.00 cycles a plane, 20 MACs | bench in the release's top run, 1249175 |
| drift loop, report to parameters in all lanes | at most 32 cycles | 16 cycles on the patched RTL and the netlist | `make drift-loop` in the release, 1249175 |
| lane utilisation | 53% | 53.0% placed, 56.0% routed, in 147.96 x 294.84 um | lane route 6, repeated by both releases' lane stage, 172794c and afabffa |
| lane setup after placement, SS, 5% OCV, 28 ps, ideal clocks | no worse than -47 ps | +11.12 ps | rebuilt lane placement, 196f7e6 |
| lane routed, DRC | none | 0 violations, 354,258 um of wire; no judged marker of the kit's deck | release lane run, 1249175 |
| lane timing at sign-off | slack at least 0 in every mode and corner | setup +1.862 ps, hold +1.43 ps | release lane run, 1249175 |
| lane port registers' clock arrival | within 47 ps of their mean | within, 41.8 ps at worst | release lane run, 1249175 |
| lane clock slew at SS | at most 0.32 ns | within, macro clock gates at ICGx2 | release lane run, 1249175 |
| top's own logic, setup after placement, SS, ideal clocks | no worse than -47 ps | -41.5 ps (`clk` group) | top place 9, 13b2183 |
| top after its clock tree | slack at least 0 | setup -77.9 ps, hold +10.3 ps after repair | top cts 14, f12abb0 |
| top routed, DRC | none | 0 violations, 591,462 um of wire; no judged marker on 1,040 of 5,200 windows | release top run, 1249175 |
| top timing at sign-off | slack at least 0 in every mode and corner | setup +11.8 ps at SS (`u_lane4/stk_tready`), hold +4.9 ps at SS and +4.8 ps at FF | release top run, 1249175 |
| top port registers' clock arrival | within 47 ps of their mean | within, 16.6 ps at worst (SS, `u_spine.relay_cfg_min_score[12]`) | release top run, 1249175 |
| top slew | at most 0.32 ns | 0.292 ns at worst (`_25515_/A`, SS) | release top run, 1249175 |
| channels between partitions | at most 12 um | 9.72 to 10.15 um | `make metrics` in the release, 1249175 |
| SLVT share of cells | at most 28% | lane 7.89%, top 8.39%, block 7.92% (42,337 of 534,643) | `make metrics` in the release, 1249175 |
| lane cells at synthesis | at most 52,000 | 51,526 | release lane run, 1249175 |
| top cells at synthesis, own logic | planned 28,000 | 22,499 in `make eco-synth`, 22,491 in sign-off's size check | release top run, 1249175 |
| bench on the RTL, both levels | every run passes | lane 10 of 10 runs; top 12 of 12 with the ties and rounding runs, on the RTL and on the patched RTL (the release runs ran the ten before them) | release lane run, 1249175; top `signoff run --only lock,design,bench`, cfa048a |
| coverage | 90% of lines and branches | top 99.79% and 97.50%, lane 99.69% and 99.46% | release runs, 1249175 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, lane 29 of 30 and 17 of 20; the ties run fails on any lane's rounding constant of dx changed to 8191 (2,936 errors each), and the rounding run on any lane's changed to 8193, on the magnification's 128 changed to 127 or 129, on dy's 32 changed to 33 and on each constant of the predictions for invalid peaks changed by one either way | release runs, 1249175; `--only bench` on the changed RTL, dc49d01 and cfa048a; the records *Surviving mutants of the lane*, *Rounding ties of the lane parameters* and *Rounding steps of the lane parameters* |
| routed lane against the RTL | proved | all but 14 of 35,606 points proved, those on 64 random runs of 20,000 cycles | release lane run, 1249175 |
| top after its ECO against the patched RTL and its synthesis | proved | 5,307 registers and 1,092 outputs against the RTL, 4,762 and 1,092 against the synthesis | release top run, 1249175 |
| ECO of the top | only the change's cells and nets | 5 cells added, none moved, resized or removed, 9 nets routed again; ports, pins, outline, placement, clock tree and M8 to M9 unchanged | release top run, 1249175 |
| control outputs after reset, four-state | none unknown | none unknown | `make xprop`, 4bffd8b |
| scan shift through every chain | every bit after the chain's length | lane 4 x 2,807, top 34 chains, 94,391 flip-flops | `make scan-sim` in the release, 1249175 |
| BIST and TAP on the netlists | March C- passes, a planted fault found in its macro alone, and MBIST_STAT never shows done with another run's flags | passes on the lane and through the TAP; a planted stuck bit sets only its macro's flag; no capture across 14 core resets, nor across 56 with `rst_n` falling 0 to 39 ns after done at four phases, pairs done with other flags; TAP from random and all-ones power-up | `make bist-sim tap-sim bist-rtl` in the release, 1249175 |
| paths at the lane's macro pins (estimate) | slack at least 0 | +28.8 ps of setup at SS, +11.4 ps of hold at FF | `make macro-paths` on lane eco 6, bd15f3a |
| outline | lane at most 43,700 um2, top at most 520,000 um2 | 43,624.5 and 520,000 um2 | release runs, 1249175 |
| static IR drop at 1.25 times peak power, top and lane summed (estimate) | at most 3% per rail, shared as 2.375% top and 0.625% lane | summed 2.515% (VDD) and 2.644% (VSS); the top's share 2.196% and 2.321% | `make ir` in the release, 1249175 |
| static IR at sign-off (estimate) | lane at most 0.5%, top at most 1.9% per rail | lane 0.265% and 0.275%, top 1.7556% and 1.8473% | release runs, 1249175 |
| flat timing across the levels | slack at least 0 | setup +4.2 ps and hold +4.9 ps at SS, hold +1.4 ps at FF | `make flat-timing` in the release, 1249175 |
| hand-off views and their constraints | stand-alone SDC that times as the project's constraints do | every endpoint and input port agrees at slow and fast, 123 passed | `make views` in the release, 1249175; the record *Hand-off views* |

## Open items

- The memory macros have typical views only. Their slack at the slow and fast corners and
  their power (38.18 of a lane's 58.48 mW) are estimates, and so are the IR figures that
  rest on that power.
- Four of the lane's mutants survive the bench. The record *Surviving mutants of the
  lane* argues, from measurements and not by proof, that none changes an output, and the
  tap run's stimulus that catches a fifth depends on the lane's latency.
- Sign-off's DRC deck samples 1,040 of the top's 5,200 windows and 90 of the lane's 450.
- The top's ties and rounding runs have passed on the RTL only: release 1.2's runs at
  1249175, its gate-level simulations among them, ran the ten runs before them. The
  rounding run reaches each lane's 8193 of dx and the magnification's 127 and 129 at one
  fit each, with draws that hold only while the correlator and the tracker compute as
  they do now (the case generator refuses them otherwise). No run reaches a tie of dx
  with `M` a non-zero multiple of 256.
- The ECO's recorded figures in `runs/signoff.csv` (`tfs_top_eco`) come from a whole
  `signoff run --record` of the ECO in a work tree that held no run of the lane, so its
  power counted the top's own cells alone. Power was recorded again in the release build,
  beside the lane's release run (`--only power,record --record`). The rows of `tfs_top`
  are release 1.1's, from top eco 3 with wire length, power and timed endpoints of
  release 1.0.
- The copy of done relies on the order in which the core clears done and the flags. On
  a core reset that order is read from the RTL. For a new run, Test-Logic-Reset and
  `trst_n` it rests on a measurement on the RTL (flags 11 and done 12 core cycles after
  the TCK edge or `trst_n`), which holds at the specified TCK of 50 MHz and is not proved.
- `signoff/tfs_top.toml` judges the frozen top of release 1.1, which keeps the window
  that the ECO closes; its crossing reason says so, and CI still runs its bench.
- The lock check is not applicable in the clone where the release was built, outside the
  project's folder; `signoff lock` in the project gave `LOCK PASS`.

## Use

| command | what it does |
|---|---|
| `make check` | the CI set: model checks, bench on both levels, four-state simulation, the lane through placement, the floorplan check, the top's synthesis and `signoff run --early` on both levels |
| `make function` | `signoff run --only lock,design,bench` on both levels, the top's ECO configuration too |
| `make model-check`, `make cases` | the reference model's accuracy checks, and regeneration of the bench's cases |
| `make lane-place`, `make top-synth` | the lane through placement, and the top's synthesis |
| `make xprop` | four-state simulation of the control outputs after reset |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` on both levels |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's stages after placement, each from the stage before |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top's stages, with the lane's views in `TOP_LANE_VIEWS` and its layout in `TOP_LANE_GDS` |
| `make eco-rtl`, `eco-synth`, `top-tap-eco` | the RTL with the patches of `eco/` in `build/eco/rtl`, its synthesis, and the TAP's ECO on the repaired top into `build/tfs_top/tap` |
| `make lane-move-probe` | the probe of the lane's first repair round (about 20 minutes and 26 GB on 8 threads) |
| `make scan-sim`, `bist-sim`, `tap-sim`, `bist-rtl`, `drift-loop` | gate-level simulations, the BIST reset sweeps and TAP run on the patched RTL top, and the drift loop count |
| `make flat-timing`, `make ir`, `make metrics` | both levels timed together, static IR summed across the levels, SLVT share, utilisation and channels |
| `make views` | hand-off views of both levels into `build/views` |
| `make lane-sizing`, `make macro-paths`, `make docs` | the lane synthesised at 12, 16 and 20 MACs, the worst paths at the lane's macros (estimates), and the tables and pictures of the integration notes |
| `make signoff` | every level from the checkout to GDS as the signed-off runs were built, the hand-off views, both levels' `signoff run --release` and the project's own checks; a stage whose inputs are unchanged is kept, so an interrupted run resumes |

The test command is `make check`. Build results go to `build/`, which starts empty.

## Tools

The project needs the installed tools alone: Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, and `signoff`, the sign-off command of this
machine, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Documents

| document | contents |
|---|---|
| *Kaitaia-TFS design plan* (`doc/`) | the specification: levels, clocks, modes, data flow, arithmetic, budgets, floorplan, power grid, test |
| *Kaitaia-TFS interface* (`doc/`) | ports, streams, protocol errors, registers, resets and the TAP, as seen from outside |
| *Design review* (`doc/`) | the reviews of the plan: failing cases, fixes and the runs that cover them |
| *Integration notes* (`doc/`) | what chip integration provides and receives: clocks, resets, test, views, grid and bumps |
| *Reference model* (`model/`) | the bit-exact reference model and the bench's case generator |
| *Runs* and the run records (`runs/`) | the table of runs and a record of each run that decided something, each titled by its stage, with *Build history* for earlier runs |
