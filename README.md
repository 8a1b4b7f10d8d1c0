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

![routed tfs_lane](runs/tfs_lane_route6_layout.png)

Both levels are signed off: `signoff` gives SIGNOFF PASS on the lane's whole run on eco 6
and on the top's whole run on eco 2 with those lanes, both with the outline goals of the
specification and `--record` (commits 27ba67a and c132bd5, the record *Release build and
whole runs with the outline*). The top's M9 straps were then moved 0.8 um east, onto the
bump map's sources (commit 172794c). Release 1.0 is not cut yet: its `make signoff` from a
clean checkout has built both levels to the top's repair round, with the top's detailed
route repeating exactly (335,224 vias), and resumes at the hand-off views, after which both
levels' `signoff run --release` and the project's own checks remain.

![routed tfs_top](runs/tfs_top_route12_layout.png)

## Targets and measured results

Figures name the run that made them. Runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| planes a lane accepts, sustained | one every 256 cycles (plane_cycles_over_rate at most 1) | 256.00 cycles a plane, 20 MACs | bench `workload`, `signoff --only bench`, commit 7e40134 |
| drift loop, report to parameters in all lanes | at most 32 cycles | 16 cycles, on the RTL and on the repaired top's netlist | `make drift-loop`, top eco 2, the record *Gate-level simulations*, commit 637f7c3; on the rebuilt netlists, commit 8fda272 |
| lane utilisation | 53% | 53.0% in 147.96 x 294.84 um at placement, 56.0% routed | lane place 5 and route 6, the record *Lane routing*, commit 330502d; the rebuild repeats both (commit 196f7e6) |
| lane setup after placement, SS, 5% OCV, 28 ps, ideal clocks | no worse than -47 ps | +11.1 ps | lane place 5, the record *Lane clock tree*; the rebuild read +11.12 ps (commit 196f7e6) |
| lane routed, DRC | none | 0 violations, 354 mm of wire | lane route 6, the record *Lane routing*, commit 330502d; the rebuild repeats it (commit 196f7e6) |
| lane timing at sign-off | slack at least 0 in every mode and corner | setup +1.9 ps, hold +1.4 ps; SIGNOFF PASS | `signoff run signoff/tfs_lane.toml --record` on lane eco 6 (`build/signoff/tfs_lane`), the record *Repair rounds on the routed lane and top*, commit e8531a3; eco 5 and route 6 alone read the same, and so does the whole run on the rebuilt eco 6 (the record *Rebuild from a clean checkout*, commit 196f7e6) |
| lane port registers' clock arrival | within 47 ps of their mean | within (clocks passes) | the same run |
| lane clock slew at SS | at most 0.32 ns | within (electrical passes), with the macro clock gates at ICGx2 | the same run |
| top's own logic, setup after placement, SS, ideal clocks | no worse than -47 ps | +0.9 ps (`clk` group) at place 8, -41.5 ps at place 9 (lanes on the M5 tracks), with relay stages between the control and the spine's half stages | top place 8 and 9, the record *Top level through detailed placement*, commits 4889e4c and 93bb884 |
| top after its clock tree | slack at least 0 | setup -73.3 ps, hold +9.0 ps after repair, placement parasitics, routed lane's views | top cts 12 (built trunk), the record *Top level clock tree*, commit 7358bd4; the rebuild repeats it (commit 196f7e6) |
| top routed, DRC | none | 0 router violations after 43 iterations, 586 mm of wire (route 12; its 335,086 vias were the router's figure after its sixth iteration, not its last); on eco 2, 0 router markers on the two nets routed again; the kit's deck passed on top eco 1 (1,040 of the die's 5,200 windows drawn, no marker outside the rules that stock blocks break) and again on top eco 2; the rebuilt route, 0 violations after 43 iterations, 586,035 um and 335,224 vias, repeated exactly by the release build (the record *Release build and whole runs with the outline*), and the deck again with no such marker on the rebuilt eco 2 | top route 12, the record *Top level clock tree*, commit 67bed61; whole sign-off runs on top eco 1 and eco 2, the record *Repair rounds on the routed lane and top*, commits fe5f83d and 7135e93; the rebuilt top's whole run (`build/signoff/tfs_top`), the record *Rebuild from a clean checkout*, commit de0d060 |
| top timing at sign-off | slack at least 0 in every mode and corner | setup +12.6 ps at SS (`u_lane4/stk_tready`), hold +11.5 ps at SS and +9.5 ps at FF; met in func, shift and bist at SS, TT and FF | whole `signoff run signoff/tfs_top.toml --record` on top eco 2 with lane eco 6, the record *Repair rounds on the routed lane and top*, commit 7135e93; the whole run on the rebuilt top eco 2 and lane eco 6 reads the same to the tenth of a picosecond (`build/signoff/tfs_top`, the record *Rebuild from a clean checkout*, commit de0d060) |
| top slew | at most 0.32 ns | every pin within at SS, TT and FF; worst 0.316 ns at `_20672_/A` at SS (`wire17259/A`: 0.362 ns on eco 1, split by a buffer on eco 2) | the same run |
| channels between partitions | at most 12 um | 9.72 to 10.15 um | `make metrics` on top route 12, the record *Top level through detailed placement*, commit 67bed61, and on the rebuilt eco 2 (`build/metrics-rebuilt`), the record *Rebuild from a clean checkout*, commit bbd02c3 |
| SLVT share of cells | at most 28% | lane 7.9%, top 8.6%, whole block 7.9% (42,353 of 534,009 cells) | `make metrics` on the rebuilt lane eco 6 and top eco 2 (`build/metrics-rebuilt`), the record *Rebuild from a clean checkout*, commit bbd02c3; route 6 and route 12 read 42,343 of 534,008 |
| lane cells at synthesis | at most 52,000 (the specification's limit in `signoff`; the first estimate of 26,000 is not reached at any MACS from 12 to 24, the record *Synthesis*) | 51,526 (sign-off's count); 48,402 at 12 MACs and 49,789 at 16, synthesis only, with the 20-MAC schedule kept (`make lane-sizing`, commit aeee82f) | lane route 6, commit 330502d; the rebuild's synthesis gives 51,537 cells in the flow's count (commit 196f7e6) |
| top cells at synthesis, own logic | planned 28,000 | 21,010 | `make top-synth` in CI, commit e5b0f89 |
| bench on the RTL, both levels | every run passes | 10 of 10 runs pass | `signoff --only lock,design,bench`, commit 7e40134 |
| coverage | 90% of lines and branches | top 99.6% and 97.2%, lane 99.4% and 99.1% | `make coverage`, commit e0e5f3f |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 20 with the coupling-fault march (a survivor in lane 7's March sequencer before it) | `signoff --only mutants` on the top, commit 93a6921; passes again in the rebuilt top's whole run (commit de0d060) |
| routed lane against the RTL | proved | all but 14 of 35,606 points proved, those on random cycles | `signoff --only structure,rtl` on route 5, commit 89e91de; rtl passes again in the rebuilt top's and lane's whole runs |
| control outputs after reset, four-state | none unknown | none unknown | `make xprop`, commit 4bffd8b |
| scan shift through every chain | every bit after the chain's length | lane 4 x 2,807, top 34 chains, 94,391 flip-flops | `make scan-sim`, lane eco 6 and top eco 2, the record *Gate-level simulations*, commit 637f7c3; on the rebuilt netlists, commit 8fda272 |
| BIST and TAP on the netlists | March C- passes, a planted fault found in its macro alone | passes on the lane and through the TAP; a stuck bit in lane 5, macro 9 sets only flag 64; the bench's coupling faults in two macros on the RTL | `make bist-sim tap-sim`, lane eco 6 and top eco 2, the record *Gate-level simulations*, commit 637f7c3; on the rebuilt netlists, commit 8fda272 |
| paths at the lane's macro pins (estimate) | slack at least 0 | worst macro path +28.8 ps of setup at SS and +11.4 ps of hold at FF, at macro input pins, on typical-only macro views; the macros take 38.18 of the lane's 58.48 mW (65%) | `make macro-paths` on lane eco 6 with the lane's whole sign-off run (`build/estimates`), the record *Timing and power at the macros*, commit bd15f3a |
| outline | lane at most 43,700 um2, top at most 520,000 um2 | 43,624.5 and 520,000 um2; SIGNOFF PASS with the goals | whole runs with `--record`, the record *Release build and whole runs with the outline*, commits 27ba67a and c132bd5 |
| static IR drop at 1.25 times peak power, top and lane summed | at most 3% per rail; the plan's shares 2.375% top and 0.625% lane | summed 2.588% (VDD, `u_lane0`) and 2.725% (VSS, `u_lane7`), within 3%; the top's VSS share 2.402% against 2.375%, so IR FAIL, listed in `signoff/pending`; lanes at their sign-off run's 58.48 mW, the top's own cells at the bench's workload activity (9.74 mW) | `make ir` on lane eco 6 and top eco 2 (`build/ir-basis`), the records *Static IR of both levels* and *Static IR report*, commits 795599c and 68a1309; the old basis read 2.296% and 2.416% (commit bbd02c3) |
| static IR at sign-off | lane at most 0.5%, top at most 1.9% per rail (the specification's bars in `signoff`) | lane 0.265% and 0.275%; top 1.8146% (VDD, `u_lane0`) and 1.8996% (VSS, `u_lane7`) with each lane counted at its run's 58.48 mW | the whole runs on the rebuilt lane eco 6 (commit 196f7e6) and top eco 2 (commit de0d060); top eco 1 and eco 2 read the same (commits e8531a3 and 7135e93) |
| flat timing across the levels | slack at least 0 | setup +4.2 ps and hold +10.0 ps at SS, hold +1.4 ps at FF, in every mode; FLAT TIMING PASS | `make flat-timing` on the sign-off runs of top eco 2 and lane eco 6 (`build/metrics-eco2`), the record *Flat timing of the top with its lanes*, commit bef3ff6; the first rounds read -2.6 ps of hold; the rebuilt rounds read the same to the tenth of a picosecond (`build/metrics-rebuilt`, commit bbd02c3) |

The lane's whole sign-off runs on route 6, eco 5 and eco 6 each give SIGNOFF PASS; the
top's views and layout come from eco 6. The repair rounds (`make lane-eco`, `make
top-eco`) are part of `make signoff` (the record *Repair rounds on the routed lane and top*). Sign-off's own IR of the
top, with each lane counted at its run's 58.48 mW, read 1.8146% (VDD) and 1.8996% (VSS)
against 1.9% on top eco 1 (`--only levels,power,ir`, `build/signoff/top-levels13`); on eco 2,
in its whole run, 1.81% and 1.90%. The top's
whole run on eco 2 ended SIGNOFF PASS; a first start beside the project's own IR and
flat-timing runs had been stopped by the kernel for want of memory. Items not signed
off, each with its figure and cause, go in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4889e4c (the spine's relay stages), the RTL from which lane
route 6 and top route 12 were built. A later change under `rtl/` needs a reason from a
report, a review or a failing test, named in its commit message. The misses open on the
top (`signoff/pending`) call for changes to the layout and its clock trees, not to the
RTL.

## Documents

| document | contents |
|---|---|
| *Kaitaia-TFS design plan* (`doc/`) | the specification: levels, clocks, modes, data flow, arithmetic, budgets, floorplan, power grid, test |
| *Kaitaia-TFS interface* (`doc/`) | ports, streams, protocol errors, registers, resets and the TAP, as seen from outside |
| *Design review* (`doc/`) | the reviews of the plan: failing cases, fixes and the runs that cover them |
| *Integration notes* (`doc/`) | what chip integration provides and receives: clocks, resets, test, views, grid and bumps |
| *Reference model* (`model/`) | the bit-exact reference model and the bench's case generator |
| *Runs* and the run records (`runs/`) | the table of runs and a record of each run that decided something, each titled by its stage |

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top's stages, with the lane's views in `TOP_LANE_VIEWS` and the lane's layout in `TOP_LANE_GDS` |
| `make lane-move-probe` | the probe of the lane's first repair round on the routed lane: the round's moves, or none with `PROBE_MOVES=0`, and with `PROBE_ROUTE=1` the router's markers summed (about 20 minutes and 26 GB on 8 threads) |
| `make scan-sim`, `bist-sim`, `tap-sim`, `drift-loop` | the gate-level simulations and the drift loop count |
| `make flat-timing`, `make ir`, `make metrics` | timing of both levels' netlists and parasitics together, static IR summed across the levels, SLVT share, utilisation and channels |
| `make views` | the hand-off views of both levels into `build/views`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF and stand-alone SDC per mode |
| `make lane-sizing`, `make macro-paths`, `make docs` | the lane synthesised at 12, 16 and 20 MACs with cells by unit; the worst paths at the lane's macros (estimates); the pin, grid and bump tables and the bump picture of the integration notes |
| `make signoff` | every level from the checkout to GDS in the order and at the thread counts of the signed-off runs, the hand-off views, both levels' `signoff run --release` and the project's own checks above; each stage is kept when the content of its inputs is that of its last successful run, so an interrupted run resumes in a new checkout (`scripts/stage.sh`) |

The test command is `make check`. Build results go to `build/`, which starts empty.
