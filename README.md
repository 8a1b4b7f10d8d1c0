# Kaitaia-TFS

Kaitaia-TFS is the through-focus registration stacker of a wafer inspector's image
computer, in ASAP7 at 1.06 GHz. Eight AXI4-Stream lanes each bring a 32x32-pixel tile
as eight focal planes in turn. Each lane correlates every plane against the one
before it, a shared drift tracker fits a common shift and magnification across the
eight lanes, and each lane resamples the plane with the fitted displacement from
plane 0 and returns every pixel as an aligned stack of eight 16-bit planes. The block
is eight copies of the hardened partition `tfs_lane` (ten `fakeram_256x128` and one
`fakeregfile_128x64` each) under the top level `tfs_top`, with APB registers and an
IEEE 1149.1 TAP.

![placed tfs_lane](runs/tfs_lane_place_layout.png)

The design is **not signed off**. The RTL, the bench and the reference model are
complete and agree. The lane partition is routed to GDS with no DRC, and its whole
sign-off run fails on the items listed below. The top level is placed around the
eight lanes and has a first clock tree, which misses setup and hold by hundreds of
picoseconds. The top's routing, its GDS and its sign-off run are open.

## Targets and measured results

Figures name the run that made them. Runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| planes a lane accepts, sustained | one every 256 cycles (plane_cycles_over_rate at most 1) | 256.00 cycles a plane, 20 MACs | bench `workload`, `signoff --only bench`, commit 7e40134 |
| drift loop, report to parameters in all lanes | at most 32 cycles | 16 cycles, on the RTL and on the placed top's netlist | `make drift-loop`, `runs/gatesim.rst`, commit 0ced399 |
| lane utilisation | 53% | 53.0% in 147.96 x 294.84 um at placement, 55.8% routed | lane place 4 and route 5, `runs/tfs_lane_route.rst` |
| lane setup after placement, SS, 5% OCV, 28 ps, ideal clocks | no worse than -47 ps | +11.1 ps | lane place 4, `runs/tfs_lane_cts.rst` |
| lane routed, DRC | none | 0 violations, 353 mm of wire | lane route 5, commit 3dd5d85 |
| lane timing at sign-off | slack at least 0 in every mode and corner | setup +4.1 ps, hold -4.6 ps at FF (3 endpoints) | `signoff run signoff/tfs_lane.toml` on route 5, `runs/tfs_lane_route.rst` |
| lane port registers' clock arrival | within 47 ps of their mean | 134 ps at SS | the same run |
| lane clock slew at SS | at most 0.32 ns | 0.387 ns at the plane banks' clock gates | the same run |
| top's own logic, setup after placement, SS, ideal clocks | no worse than -47 ps | +0.9 ps (`clk` group) at place 8, -41.5 ps at place 9 (lanes on the M5 tracks), with relay stages between the control and the spine's half stages | top place 8 and 9, `runs/tfs_top_place.rst`, commits 4889e4c and 93bb884 |
| top after its clock tree | slack at least 0 | setup -395 ps, hold -243 ps | top cts 7, `runs/tfs_top_cts.rst`, commit 34c8251 |
| channels between partitions | at most 12 um | 9.99 and 10.04 um | top place 6, `runs/tfs_top_place.rst` |
| SLVT share of cells | at most 28% | lane 7.6%, top 8.8% | `make metrics` on lane route 5 and top place 7 |
| lane cells at synthesis | planned 52,000 | 51,526 | lane route 5 |
| top cells at synthesis, own logic | planned 28,000 | 21,010 | `make top-synth` in CI, commit e5b0f89 |
| bench on the RTL, both levels | every run passes | 10 of 10 runs pass | `signoff --only lock,design,bench`, commit 7e40134 |
| coverage | 90% of lines and branches | top 99.6% and 97.2%, lane 99.4% and 99.1% | `make coverage`, commit e0e5f3f |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 19, lane 29 and 16 | `signoff --only mutants`, commit 4882ddb with the bench of 93a6921 |
| routed lane against the RTL | proved | all but 14 of 35,606 points proved, those on random cycles | `signoff --only structure,rtl` on route 5 |
| control outputs after reset, four-state | none unknown | none unknown | `make xprop`, commit 4bffd8b |
| scan shift through every chain | every bit after the chain's length | lane 4 x 2,807, top 34 chains, 94,269 flip-flops | `make scan-sim`, lane route 5 and the placed top, commit 0ced399 |
| BIST and TAP on the netlists | March C- passes, a planted fault found in its macro alone | passes on the lane and through the TAP; a stuck bit in lane 5, macro 9 sets only flag 64 | `make bist-sim tap-sim`, commit 0ced399 |
| static IR drop at 1.25 times peak power, top and lane summed | at most 3% per rail | lane 0.38%; summed at most 2.36% (VDD) and 2.46% (VSS) a lane, but the top's own VSS 12.7% where rails beside the lanes lack vias up to M7 | `make ir` on lane route 5 and the placed top, `runs/ir.rst` |
| flat timing across the levels | slack at least 0 | not run with clock trees; with ideal clocks on the placed top, paths across the lane boundary +60 ps setup, +33 ps hold | `make flat-timing`, `runs/flat_timing.rst` |

The lane's whole sign-off run on route 5 passed routing, drc, lvs, macros, grid,
placement, size, equiv, crossings, gatesim, bench, coverage, mutants, corners, sdc,
constrained and exceptions. It failed parasitics, power and ir (a chain-end buffer
whose bracketed name the SPEF reader could not match, now renamed in the scan stage),
slack, clocks and electrical (the figures above), structure and rtl (since passed, with
the unread inputs and the shift arrays that synthesis renames listed with reasons),
and record (no row in `runs/signoff.csv` yet). The top's global routing stops in pin
access at five lanes' `bist_done` pins. The gate-level simulations of the top ran on
its placed netlist, and need running again on the routed one.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: levels, clocks, modes, data flow, arithmetic, budgets, floorplan, power grid, test |
| doc/interface.rst | ports, streams, protocol errors, registers, resets and the TAP, as seen from outside |
| doc/design_review.rst | the reviews of the plan: failing cases, fixes and the runs that cover them |
| model/README.rst | the bit-exact reference model and the bench's case generator |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools alone: Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, and `signoff`, the sign-off command of this
machine, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make check` | the continuous-integration set: model checks, bench on both levels, four-state simulation, the lane through placement, the floorplan check, the top's synthesis and `signoff run --early` on both levels |
| `make function` | `signoff run --only lock,design,bench` on both levels |
| `make model-check`, `make cases` | the reference model's accuracy checks, and regeneration of `tests/cases` |
| `make lane-place`, `make top-synth` | the flow through placement of the lane, and the top's synthesis |
| `make xprop` | the four-state Icarus simulation: no control output unknown after reset |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` on both levels |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's stages after placement, each from the database that the stage before left |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's stages, with the lane's views in `TOP_LANE_VIEWS` |
| `make scan-sim`, `bist-sim`, `tap-sim`, `drift-loop` | the gate-level simulations and the drift loop count |
| `make flat-timing`, `make ir`, `make metrics` | timing of both levels' netlists and parasitics together, static IR summed across the levels, SLVT share, utilisation and channels |

The test command is `make check`. Build results go to `build/`, which starts empty.
