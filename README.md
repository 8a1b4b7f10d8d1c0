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

The design is **not signed off**. The RTL, the bench and the reference model are
complete and agree. The lane partition is routed to GDS with no DRC (route 6) and
finished by a repair round without new wires (eco 5: its egress clock gate takes the
SLVT cell and that gate's clock buffer the RVT one); the lane's whole sign-off run on
that round gives SIGNOFF PASS. The top level is routed to GDS around the eight lanes
(route 12) and finished by a round without new wires (eco 1: the supply stacks' V6 arrays
at the deck's cut spacing, nine cells at SLVT). Its whole sign-off run on that round
passes every check it reached but two: slack is met in every mode and corner (setup
+12.6 ps at SS, hold +9.5 ps at FF), and slew at one pin of the core reset's wires stays
over the limit (0.362 ns against 0.32 ns); the DRC deck passes on the 1,040 windows it
drew. The run fails `levels`, since the lane's own run on the same layout was still going
when it began, and so its power and IR counted no power in the lanes. `signoff/pending`
lists each open item with its cause.

![routed tfs_top](runs/tfs_top_route12_layout.png)

## Targets and measured results

Figures name the run that made them. Runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| planes a lane accepts, sustained | one every 256 cycles (plane_cycles_over_rate at most 1) | 256.00 cycles a plane, 20 MACs | bench `workload`, `signoff --only bench`, commit 7e40134 |
| drift loop, report to parameters in all lanes | at most 32 cycles | 16 cycles, on the RTL and on the routed top's netlist | `make drift-loop`, top route 12, `runs/gatesim.rst` |
| lane utilisation | 53% | 53.0% in 147.96 x 294.84 um at placement, 56.0% routed | lane place 5 and route 6, `runs/tfs_lane_route.rst` |
| lane setup after placement, SS, 5% OCV, 28 ps, ideal clocks | no worse than -47 ps | +11.1 ps | lane place 5, `runs/tfs_lane_cts.rst` |
| lane routed, DRC | none | 0 violations, 354 mm of wire | lane route 6, `runs/tfs_lane_route.rst` |
| lane timing at sign-off | slack at least 0 in every mode and corner | setup +1.9 ps, hold +1.4 ps; SIGNOFF PASS | `signoff run signoff/tfs_lane.toml --record` on lane eco 5 (`build/signoff/tfs_lane`), `runs/tfs_eco_rounds.rst`; route 6 alone read the same (`build/signoff/lane_r6b`) |
| lane port registers' clock arrival | within 47 ps of their mean | within (clocks passes) | the same run |
| lane clock slew at SS | at most 0.32 ns | within (electrical passes), with the macro clock gates at ICGx2 | the same run |
| top's own logic, setup after placement, SS, ideal clocks | no worse than -47 ps | +0.9 ps (`clk` group) at place 8, -41.5 ps at place 9 (lanes on the M5 tracks), with relay stages between the control and the spine's half stages | top place 8 and 9, `runs/tfs_top_place.rst`, commits 4889e4c and 93bb884 |
| top after its clock tree | slack at least 0 | setup -73.3 ps, hold +9.0 ps after repair, placement parasitics, routed lane's views | top cts 12 (built trunk), `runs/tfs_top_cts.rst` |
| top routed, DRC | none | 0 router violations after 43 iterations, 586 mm of wire (route 12); the kit's deck passes on top eco 1 (1,040 of the die's 5,200 windows drawn, no marker outside the rules that stock blocks break) | top route 12, `runs/tfs_top_cts.rst`; whole sign-off run on top eco 1, `runs/tfs_eco_rounds.rst` |
| top timing at sign-off | slack at least 0 in every mode and corner | setup +12.6 ps at SS (`u_lane4/stk_tready`), hold +9.5 ps at FF; met in func, shift and bist at SS, TT and FF | whole `signoff run signoff/tfs_top.toml --record` on top eco 1 with lane eco 5 (`build/signoff/tfs_top`), `runs/tfs_eco_rounds.rst` |
| top slew at SS | at most 0.32 ns | one pin over, 0.362 ns at `wire17259/A` on the core reset's distribution (route 12: ten pins, 0.368 ns) | the same run |
| channels between partitions | at most 12 um | 9.72 to 10.15 um | `make metrics` on top route 12, `runs/tfs_top_place.rst` |
| SLVT share of cells | at most 28% | lane 7.9%, top 8.6%, whole block 7.9% (42,343 of 534,008 cells) | `make metrics` on lane route 6 and top route 12 |
| lane cells at synthesis | planned 52,000 | 51,526 (sign-off's count) | lane route 6 |
| top cells at synthesis, own logic | planned 28,000 | 21,010 | `make top-synth` in CI, commit e5b0f89 |
| bench on the RTL, both levels | every run passes | 10 of 10 runs pass | `signoff --only lock,design,bench`, commit 7e40134 |
| coverage | 90% of lines and branches | top 99.6% and 97.2%, lane 99.4% and 99.1% | `make coverage`, commit e0e5f3f |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 20 with the coupling-fault march (a survivor in lane 7's March sequencer before it) | `signoff --only mutants` on the top |
| routed lane against the RTL | proved | all but 14 of 35,606 points proved, those on random cycles | `signoff --only structure,rtl` on route 5 |
| control outputs after reset, four-state | none unknown | none unknown | `make xprop`, commit 4bffd8b |
| scan shift through every chain | every bit after the chain's length | lane 4 x 2,807, top 34 chains, 94,391 flip-flops | `make scan-sim`, lane route 6 and top route 12, `runs/gatesim.rst` |
| BIST and TAP on the netlists | March C- passes, a planted fault found in its macro alone | passes on the lane and through the TAP; a stuck bit in lane 5, macro 9 sets only flag 64; the bench's coupling faults in two macros on the RTL | `make bist-sim tap-sim`, lane route 6 and top route 12, `runs/gatesim.rst` |
| static IR drop at 1.25 times peak power, top and lane summed | at most 3% per rail | summed at most 2.30% (VDD, `u_lane0`) and 2.42% (VSS, `u_lane7`); lane 0.32%, the top's own 1.96% and 2.09%, its cells at a stated 0.2 toggles a cycle | `make ir` on lane route 6 and top route 12, `runs/ir.rst` |
| flat timing across the levels | slack at least 0 | setup +4.2 ps and hold -2.6 ps at SS (hold: `stk1_tready` into lane 1's skid clock gate), met at FF, in every mode | `make flat-timing` on top eco 1 and lane eco 5 (`build/metrics-eco`); route 12 and route 6: -5.1 and -2.8 ps, `runs/flat_timing.rst` |

The lane's whole sign-off run on route 6 gives SIGNOFF PASS, and so does its run on the
repair round eco 5, from which the top's views and layout now come. Both repair rounds
(`make lane-eco`, `make top-eco`) are part of `make signoff` and change no wire
(`runs/tfs_eco_rounds.rst`). In the top's whole run on its round, power and IR passed
while the lanes' own run on the new lane layout was still going, so they counted no power
in the lanes (0.46% of drop): the drop with the lanes counted, 1.8996% against 1.9%, is
from route 12 (`runs/tfs_top_signoff.rst`), and was not measured again after the round
took one V6 cut in eight from the supply stacks. Coverage and mutants pass in that run
too. Items not signed off, each with its figure and cause, are listed in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4889e4c (the spine's relay stages), the RTL from which lane
route 6 and top route 12 were built. A later change under `rtl/` needs a reason from a
report, a review or a failing test, named in its commit message. The misses open on the
top (`signoff/pending`) call for changes to the layout and its clock trees, not to the
RTL.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top's stages, with the lane's views in `TOP_LANE_VIEWS` and the lane's layout in `TOP_LANE_GDS` |
| `make scan-sim`, `bist-sim`, `tap-sim`, `drift-loop` | the gate-level simulations and the drift loop count |
| `make flat-timing`, `make ir`, `make metrics` | timing of both levels' netlists and parasitics together, static IR summed across the levels, SLVT share, utilisation and channels |

The test command is `make check`. Build results go to `build/`, which starts empty.
