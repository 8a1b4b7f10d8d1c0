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

<img src="runs/tfs_top_route12_layout.png" width="650" alt="routed tfs_top with its eight lanes">

## Targets and measured results

Each figure is from the latest run whose record gives it. A whole run is `signoff run` with the
specification's outline goals and `--record`, on lane eco 6 at commit 27ba67a or on top
eco 2 with those lanes at commit c132bd5 (the record *Release build and whole runs with
the outline*). Earlier runs of every target are in the record *Build history*.

| target | specification | measured | run and commit |
|---|---|---|---|
| planes a lane accepts, sustained | one every 256 cycles (`plane_cycles_over_rate` at most 1) | 256.00 cycles a plane, 20 MACs | bench in the whole runs, 27ba67a and c132bd5 |
| drift loop, report to parameters in all lanes | at most 32 cycles | 16 cycles on the RTL and the netlist | `make drift-loop` on the rebuilt netlists, 8fda272 |
| lane utilisation | 53% | 53.0% placed, 56.0% routed, in 147.96 x 294.84 um | rebuilt lane placement and route, 196f7e6 |
| lane setup after placement, SS, 5% OCV, 28 ps, ideal clocks | no worse than -47 ps | +11.12 ps | rebuilt lane placement, 196f7e6 |
| lane routed, DRC | none | 0 violations, 354,258 um of wire | lane whole run, 27ba67a |
| lane timing at sign-off | slack at least 0 in every mode and corner | setup +1.862 ps, hold +1.43 ps | lane whole run, 27ba67a |
| lane port registers' clock arrival | within 47 ps of their mean | within | lane whole run, 27ba67a |
| lane clock slew at SS | at most 0.32 ns | within, macro clock gates at ICGx2 | lane whole run, 27ba67a |
| top's own logic, setup after placement, SS, ideal clocks | no worse than -47 ps | -41.5 ps (`clk` group) | top place 9, 13b2183 |
| top after its clock tree | slack at least 0 | setup -73.3 ps, hold +9.0 ps after repair | rebuilt top cts 12, 196f7e6 |
| top routed, DRC | none | 0 violations, 586,036 um of wire; the kit's deck finds no judged marker on 1,040 of 5,200 windows | top whole run, c132bd5 |
| top timing at sign-off | slack at least 0 in every mode and corner | setup +12.6 ps at SS (`u_lane4/stk_tready`), hold +11.5 ps at SS and +9.5 ps at FF | top whole run, c132bd5 |
| top slew | at most 0.32 ns | 0.316 ns at worst (`_20672_/A`, SS) | top whole run, c132bd5 |
| channels between partitions | at most 12 um | 9.72 to 10.15 um | `make metrics` on the rebuilt top eco 2, bbd02c3 |
| SLVT share of cells | at most 28% | lane 7.9%, top 8.6%, block 7.9% (42,353 of 534,009) | `make metrics` on the rebuilt lane eco 6 and top eco 2, bbd02c3 |
| lane cells at synthesis | at most 52,000 | 51,526 | lane whole run, 27ba67a |
| top cells at synthesis, own logic | planned 28,000 | 21,010 | `make top-synth` in CI, e5b0f89 |
| bench on the RTL, both levels | every run passes | 10 of 10 runs pass | bench in the whole runs, 27ba67a and c132bd5 |
| coverage | 90% of lines and branches | top 99.6% and 97.2%, lane 99.4% and 99.1% | `make coverage`, e0e5f3f |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 in control | top whole run, c132bd5 |
| routed lane against the RTL | proved | all but 14 of 35,606 points proved, those on random cycles | `signoff --only structure,rtl` on lane route 5, 89e91de |
| control outputs after reset, four-state | none unknown | none unknown | `make xprop`, 4bffd8b |
| scan shift through every chain | every bit after the chain's length | lane 4 x 2,807, top 34 chains, 94,391 flip-flops | `make scan-sim` on the rebuilt netlists, 8fda272 |
| BIST and TAP on the netlists | March C- passes, a planted fault found in its macro alone | passes; a stuck bit in lane 5, macro 9 sets only flag 64 | `make bist-sim tap-sim` on the rebuilt netlists, 8fda272 |
| paths at the lane's macro pins (estimate) | slack at least 0 | +28.8 ps of setup at SS, +11.4 ps of hold at FF | `make macro-paths` on lane eco 6, bd15f3a |
| outline | lane at most 43,700 um2, top at most 520,000 um2 | 43,624.5 and 520,000 um2 | whole runs, 27ba67a and c132bd5 |
| static IR drop at 1.25 times peak power, top and lane summed (estimate) | at most 3% per rail, shared as 2.375% top and 0.625% lane | summed 2.588% (VDD, `u_lane0`) and 2.725% (VSS, `u_lane7`); the top's VSS share 2.402% against 2.375%, **IR FAIL** | `make ir` on lane eco 6 and top eco 2, 795599c and 68a1309 |
| static IR at sign-off (estimate) | lane at most 0.5%, top at most 1.9% per rail | lane 0.265% and 0.275%, top 1.8146% and 1.8996% | whole runs, 27ba67a and c132bd5 |
| flat timing across the levels | slack at least 0 | setup +4.2 ps and hold +10.0 ps at SS, hold +1.4 ps at FF | `make flat-timing` on the rebuilt lane eco 6 and top eco 2, bbd02c3 |

## Status

Both levels are signed off. `signoff` gives SIGNOFF PASS on whole runs with the outline
goals and `--record`, on lane eco 6 (commit 27ba67a) and on top eco 2 with those lanes
(commit c132bd5). Release 1.0 is not cut yet. The project's own IR check fails on the
top's VSS share, as listed in `signoff/pending`.

## Open items

- The top's share of the static drop on VSS is 2.402% at `u_lane7`'s supply pins against
  2.375%, while the summed drop meets 3% in every lane instance (`signoff/pending`).
- The memory macros have typical views only. Their slack at the slow and fast corners and
  their power (38.18 of a lane's 58.48 mW) are estimates, and so are the IR figures that
  rest on that power.

## Use

| command | what it does |
|---|---|
| `make check` | the CI set: model checks, bench on both levels, four-state simulation, the lane through placement, the floorplan check, the top's synthesis and `signoff run --early` on both levels |
| `make function` | `signoff run --only lock,design,bench` on both levels |
| `make model-check`, `make cases` | the reference model's accuracy checks, and regeneration of the bench's cases |
| `make lane-place`, `make top-synth` | the lane through placement, and the top's synthesis |
| `make xprop` | four-state simulation of the control outputs after reset |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` on both levels |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's stages after placement, each from the stage before |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top's stages, with the lane's views in `TOP_LANE_VIEWS` and its layout in `TOP_LANE_GDS` |
| `make lane-move-probe` | the probe of the lane's first repair round (about 20 minutes and 26 GB on 8 threads) |
| `make scan-sim`, `bist-sim`, `tap-sim`, `drift-loop` | gate-level simulations and the drift loop count |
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
