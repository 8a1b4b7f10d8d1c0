Build history
=============

Both levels were placed, routed, repaired and signed off more than once before the whole
runs with the outline goals (the record *Release build and whole runs with the outline*).
The lane was signed off on route 6 and on its repair rounds eco 5 and eco 6, and the top
on its repair rounds eco 1 and eco 2 of route 12. The build folder of those runs was then
lost, and every level was built again from commit 7135e93 (the record *Rebuild from a
clean checkout*). This record keeps the figures of the earlier runs with the run and
commit of each. The project's table of targets gives only the latest figure of each.

Lane
----

==================================  =====================  ==================================  =========
figure                              run                    result                              commit
==================================  =====================  ==================================  =========
utilisation                         place 5                53.0% in 147.96 x 294.84 um         330502d
utilisation, routed                 route 6                56.0%                               330502d
utilisation, both                   rebuild                the same as place 5 and route 6     196f7e6
setup after placement, SS           place 5                +11.1 ps                            330502d
setup after placement, SS           rebuild                +11.12 ps                           196f7e6
router violations                   route 6                0 violations, 354 mm of wire        330502d
router violations                   rebuild                the same as route 6                 196f7e6
cells at synthesis, sign-off        route 6                51,526                              330502d
cells at synthesis, the flow        rebuild                51,537                              196f7e6
==================================  =====================  ==================================  =========

The placement and routing figures are described in the records *Lane clock tree* and
*Lane routing*. The specification's limit of 52,000 cells at synthesis is the one that
``signoff`` applies. No MACS from 12 to 24 brings the lane near the first estimate of
26,000 cells (the record *First synthesis*). ``make lane-sizing`` (commit aeee82f) gives
48,402 cells at 12 MACs and 49,789 at 16, from synthesis only and with the 20-MAC schedule
kept.

The worst paths at the lane's macros, +28.8 ps of setup at SS and +11.4 ps of hold at FF,
end at macro input pins, and the macros take 38.18 of the lane's 58.48 mW (65%). Both are
estimates on typical-only macro views (``make macro-paths`` on lane eco 6 with the lane's
whole sign-off run, ``build/estimates``, commit bd15f3a, the record *Timing and power at
the macros*).

Timing at sign-off was the same on every round. Route 6 alone, eco 5 and eco 6 each read
setup +1.9 ps and hold +1.4 ps, and so did the whole run on the rebuilt eco 6. In the
whole run on eco 6 (``signoff run signoff/tfs_lane.toml --record``, then in
``build/signoff/tfs_lane``, commit e8531a3, the record *Repair rounds on the routed lane
and top*) the port registers' clock arrival was within 47 ps of their mean, and the clock
slew at SS within 0.32 ns with the macro clock gates at ICGx2.

Top
---

=====================================  ========================  ======================================  ==================
figure                                 run                       result                                  commit
=====================================  ========================  ======================================  ==================
own logic, setup after placement, SS   place 8                   +0.9 ps (``clk`` group), with relay     4889e4c, 93bb884
                                                                 stages between the control and the
                                                                 spine's half stages
own logic, setup after placement, SS   place 9                   -41.5 ps (``clk`` group), lanes on      13b2183
                                                                 the M5 tracks
after the clock tree                   cts 12 (built trunk)      setup -73.3 ps, hold +9.0 ps after      7358bd4
                                                                 repair, with placement parasitics
                                                                 and the routed lane's views
after the clock tree                   rebuild                   the same as cts 12                      196f7e6
router                                 route 12                  0 violations after 43 iterations,       67bed61
                                                                 586 mm of wire
router                                 eco 2                     0 markers on the two nets routed        637f7c3
                                                                 again
router                                 rebuild                   0 violations after 43 iterations,       bbd02c3, c132bd5
                                                                 586,035 um, 335,224 vias
router                                 release build             586,035 um, 335,224 vias, repeated      a870b36
                                                                 exactly
channels between partitions            route 12                  9.72 to 10.15 um                        67bed61
channels between partitions            rebuilt eco 2             9.72 to 10.15 um                        bbd02c3
=====================================  ========================  ======================================  ==================

The figures of place 8 and place 9 are in the record *Top level through detailed
placement*, those of cts 12 and route 12 in the record *Top level clock tree*. The
channels were measured by ``make metrics``, on route 12 as given in the record *Top level
through detailed placement* and on the rebuilt eco 2 in ``build/metrics-rebuilt``. The
335,086 vias once quoted for route 12 were the router's figure after its sixth iteration,
not its last (the record *Rebuild from a clean checkout*). The release build repeated the
rebuild's detailed route exactly (the record *Release build and whole runs with the
outline*).

The top's sign-off timing was setup +12.6 ps at SS (``u_lane4/stk_tready``), hold +11.5 ps
at SS and +9.5 ps at FF, met in func, shift and bist at SS, TT and FF. It was first read
by the whole run on top eco 2 with lane eco 6 (``signoff run signoff/tfs_top.toml
--record``, commit 7135e93, the record *Repair rounds on the routed lane and top*), and
the whole run on the rebuilt top eco 2 and lane eco 6 read the same to the tenth of a
picosecond (``build/signoff/tfs_top``, commit de0d060). Every pin met the slew limit at SS,
TT and FF in both runs, at worst 0.316 ns at ``_20672_/A`` at SS. On eco 1,
``wire17259/A`` read 0.362 ns, and eco 2 split its net with a buffer.

The SLVT share of route 6 and route 12 read 42,343 of 534,008 cells. The rebuilt lane eco 6
and top eco 2 read 42,353 of 534,009 (``make metrics``, ``build/metrics-rebuilt``, commit
bbd02c3), which is lane 7.9%, top 8.6% and block 7.9%.

Sign-off runs
-------------

==============================  ========================================  ============  ==========
run                             checks                                    verdict       commit
==============================  ========================================  ============  ==========
lane route 6                    whole                                     SIGNOFF PASS  330502d
lane eco 5                      whole                                     SIGNOFF PASS  493e06f
lane eco 6                      whole, ``--record``                       SIGNOFF PASS  e8531a3
top eco 1 with lane eco 5       whole, DRC deck on 1,040 of 5,200         levels fail   fe5f83d
                                windows
top eco 1 with lane eco 5       ``--only levels,power,ir``                ir passes     e8531a3
top eco 2 with lane eco 6       whole, ``--record``                       SIGNOFF PASS  7135e93
rebuilt lane eco 6              whole (``build/signoff/tfs_lane``)        SIGNOFF PASS  196f7e6
rebuilt top eco 2 and lanes     whole, ``--record``                       SIGNOFF PASS  de0d060
                                (``build/signoff/tfs_top``)
==============================  ========================================  ============  ==========

The top reads the views and the layout of lane eco 6. The repair rounds (``make
lane-eco``, ``make top-eco``) are part of ``make signoff`` (the record *Repair rounds on
the routed lane and top*). The kit's DRC deck found no marker outside the rules that stock
blocks break on top eco 1, on top eco 2 and on the rebuilt top eco 2, each time on the
same 1,040 of the die's 5,200 windows. The first start of the top's whole run on eco 2,
beside the project's own IR and flat-timing runs, was stopped by the kernel for want of
memory. The run made again alone ended SIGNOFF PASS.

After these runs the top's M9 straps were moved 0.8 um east, onto the bump map's sources
(commit 172794c). The first ``make signoff`` from a clean checkout then built both levels
to the top's repair round, with the top's detailed route repeating exactly (335,224 vias),
and stopped at the hand-off views, where it resumes when ``make signoff`` runs again.
Both levels' ``signoff run --release`` and the project's own checks were not run on that
build.

Checks of both levels
---------------------

The top's mutants read 30 of 30, and 20 of 20 in control, with the bench's coupling-fault
March (``signoff --only mutants``, commit 93a6921). Before that March, a mutant in lane
7's March sequencer survived. The rebuilt top's whole run passed the mutant check again.
The routed lane was first proved against the RTL on route 5 (``signoff --only
structure,rtl``, commit 89e91de), and the rtl check passed again in the rebuilt top's and
lane's whole runs.

The bench's throughput was first read as 256.00 cycles a plane at 20 MACs in its
``workload`` run (``signoff --only bench``), and 10 of 10 runs passed on the RTL of both
levels with ``signoff --only lock,design,bench``, both at commit 7e40134.

The gate-level simulations (the record *Gate-level simulations*) ran on lane eco 6 and
top eco 2 at commit 637f7c3 and on the rebuilt netlists at commit 8fda272, with the same
results: a drift loop of 16 cycles on the RTL and the repaired top's netlist, scan shift
through the lane's 4 chains of 2,807 and the top's 34 chains (94,391 flip-flops), BIST
passing on the lane and through the TAP, and a stuck bit in lane 5, macro 9 setting
only flag 64. The bench plants coupling faults in two macros on the RTL.

Flat timing of both levels read setup +4.2 ps and hold +10.0 ps at SS and hold +1.4 ps at
FF in every mode, FLAT TIMING PASS, on the sign-off runs of top eco 2 and lane eco 6
(``make flat-timing``, ``build/metrics-eco2``, commit bef3ff6, the record *Flat timing of
the top with its lanes*). The first rounds had read -2.6 ps of hold. The rebuilt rounds
read the same to the tenth of a picosecond (``build/metrics-rebuilt``, commit bbd02c3).

IR
--

The project's own check (``make ir``) sums the top's and the lane's static drop at 1.25
times the workload power in every lane instance.

====================================================  =============  =============  ==================
basis                                                 summed, VDD    summed, VSS    commit
====================================================  =============  =============  ==================
rebuilt rounds, earlier power basis                   2.296%         2.416%         bbd02c3
lanes at their sign-off run's 58.48 mW, the top's     2.588%         2.725%         795599c, 68a1309
own cells at the bench's workload activity (9.74 mW)  (``u_lane0``)  (``u_lane7``)
====================================================  =============  =============  ==================

The second basis ran on lane eco 6 and top eco 2 in ``build/ir-basis`` (the records
*Static IR of both levels* and *Static IR report*). Both meet 3%, and the earlier basis
ended IR PASS. On the second basis the top's VSS share reads 2.402% against the plan's
2.375%, so the check ends IR FAIL, and the item is listed in ``signoff/pending``. Every
IR figure rests on the macros' power from their typical-only views and is an estimate.

Sign-off's own IR of the top, with each lane counted at its run's 58.48 mW, read 1.8146%
(VDD, ``u_lane0``) and 1.8996% (VSS, ``u_lane7``) against 1.9% on top eco 1
(``--only levels,power,ir``, ``build/signoff/top-levels13``, commit e8531a3). The whole run
on eco 2 gave 1.81% and 1.90% in its solver's log (commit 7135e93). The whole runs on the
rebuilt lane eco 6 (commit 196f7e6) and top eco 2 (commit de0d060) read lane 0.265% and
0.275% and top 1.8146% and 1.8996%.

Release 1.0
-----------

Release 1.0 was the build of ``make signoff`` from a clean checkout, its last invocation at
commit 54cdcd2 (the record *Release build and whole runs with the outline*), of the RTL of
commit 4889e4c with the top's later repairs of its layout. Release 1.1 replaced it (the
record *Top-level repairs and release 1.1*); the lane's layout is the same in both. The
figures of release 1.0 that release 1.1 does not repeat:

======================================  ============================================  ==================================
figure                                  result                                        run
======================================  ============================================  ==================================
top routed, DRC                         0 violations, 586,036 um of wire; no judged   release top run
                                        marker on 1,040 of 5,200 windows
top timing at sign-off                  setup +14.9 ps at SS                          release top run
                                        (``u_lane4/stk_tready``), hold +11.5 ps at
                                        SS and +9.5 ps at FF
top slew                                0.3159 ns at worst (``_20672_/A``, SS)        release top run
SLVT share of cells                     lane 7.89%, top 8.60%, block 7.93% (42,353    ``make metrics`` in the release
                                        of 534,009)
static IR, top and lane summed          2.515% (VDD, ``u_lane0``) and 2.643% (VSS,    ``make ir`` in the release
(estimate)                              ``u_lane7``); the top's share 2.192% and
                                        2.320%
static IR at sign-off (estimate)        top 1.7556% and 1.8471%                       release top run
flat timing across the levels           setup +4.2 ps and hold +10.7 ps at SS, hold   ``make flat-timing`` in the
                                        +1.4 ps at FF                                 release
top cells at synthesis, own logic       21,010 in ``make top-synth`` (commit          CI
                                        e5b0f89), 22,132 in sign-off's size check
======================================  ============================================  ==================================

Both levels' ``signoff run --release`` gave SIGNOFF PASS (lane 28 checks passed, top 29).
Each of the project's own checks passed on that build: the drift loop at 16 cycles, scan
shift through the top's 34 chains, BIST and the TAP on the netlists, and the hand-off
views' comparison (123 passed).

RTL freeze
----------

The RTL was frozen at commit 4889e4c (the spine's relay stages), from which lane route 6
and top route 12 were built, and the freeze was declared at commit 67bed61. A later
change under ``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit message. The misses then open on the top (listed in ``signoff/pending``)
called for changes to the layout and its clock trees, not to the RTL.
