Rebuild from a clean checkout
=============================

The build folder of the signed-off runs was lost with the machine that held it, so every
level was built again from the committed files at commit 7135e93, stage by stage in the
order of ``make signoff``, with the lane's and the top's stages side by side where one did
not need the other. This record compares each stage with the run it repeats.

Lane
----

``make lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route`` and ``lane-final`` on 8
threads, the views of the routed lane into ``build/tfs_lane/views_route``, then ``make
lane-eco`` and ``make lane-views`` from its result. Every figure read equals the run it
repeats:

=======================================  ====================  ==========================
figure                                   rebuilt               recorded run
=======================================  ====================  ==========================
cells at synthesis                       51,537                route 6's synthesis
setup after placement, SS                +11.12 ps             place 5, +11.1 ps
setup after global route's repair, SS    -19.51 ps             route 6, -19.5 ps
global route wire                        452,656 um            route 6, 453 mm
router's count by iteration              15,373, 2,254,        route 6, the same
                                         1,311, 39, 3, 3, 0
wire and vias                            354,258 um, 579,961   route 6, 354 mm, 579,961
finish report, setup at SS               +1.86 ps              route 6, +1.9 ps
repair round's start, setup and hold     +1.9 ps, +1.4 ps      eco 6, the same
repair round's edits                     the three swaps of    eco 6
                                         eco 6
=======================================  ====================  ==========================

Detailed routing took 44 minutes at a peak of 26 GB, against 81 minutes when route 6 first
ran beside other work; from the checkout to the repaired lane's views took 82 minutes.

The lane's whole sign-off run on the rebuilt eco 6 (``signoff run signoff/tfs_lane.toml -j 6
--out build/signoff/tfs_lane``, 29 minutes, beside the top's stages) ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the figures of ``runs/signoff.csv``: setup +1.862 ps at SS and hold +1.43 ps at FF in
func and bist, 58.48 mW, 354,258 um of wire and 579,961 vias, and a drop of 0.275%.

Top placement
-------------

``make top-place`` at the committed flow constraints placed the top differently from
placement run 9, the placement of the signed-off top:

=====================  =============  =============  ===========
figure                 run 9          place 10       place 9 again
=====================  =============  =============  ===========
own cells              28,353         28,319         28,353
own area (um2)         4,386.8        4,383.7        4,386.8
setup at SS            -303.8 ps      -23.6 ps       -303.8 ps
total setup at SS      -31,327.6 ps   -181.3 ps      -31,327.6 ps
hold at FF             +3.1 ps        +2.8 ps        +3.1 ps
=====================  =============  =============  ===========

Run 9 was placed while the flow bounded ``scan_en`` and ``test_mode`` to one period; the
bound became two periods with tree run 11, which was built on a copy of run 9, so the
constraints committed since then had never placed the top that was signed off. Place 10 is that
placement at two periods: its worst path is no longer the enable's bound, and its netlist
differs, so the top's repair round, which names cells and nets of route 12, would not find
them there. The flow constraints now take the bound's number of periods from
``TOP_SCAN_BOUND_PERIODS`` (two unless set), and ``make signoff`` places the top at one.
That run, "place 9 again" above, equals run 9 in every figure.

Top tree
--------

``make top-cts`` on 2 threads with the routed lane's views, as tree run 12 ran, read the
figures of run 12 to the tenth of a picosecond::

    [INFO FLW-0966] slow: top registers 900.2 ps, lane insertion 411.8 ps, lane registers minus top registers -2.5 to 9.7 ps
    [INFO FLW-0966] fast: top registers 546.4 ps, lane insertion 249.5 ps, lane registers minus top registers 11.5 to 17.2 ps
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -73.3 ps, total -1250.1 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst 9.0 ps, total 0.0 ps

Top routing and repair round
----------------------------

``make top-grt`` on 8 threads repeated global route 12: no overflow, the same eight misses
at the lanes' ``stk_tready`` and 148 hold buffers::

    final |      14 |     168 |      148 |      2 |    16 |    +0.0% |  -85.503 |   -85434.0 |     -660.4 |      8 | u_lane4/stk_tready

``make top-route`` on 8 threads took 89 minutes at a peak of 38 GB and left no violation.
Its first iterations repeat route 12's counts, but it took another course from the sixth::

    rebuilt   10,767  1,643  1,196  80  35  30  30  8  8  7 ... 1  0   (39 iterations)
    route 12  10,767  1,643  1,196  80  35  30  ...  30  12  7 ... 0   (43 iterations)

=====================  =====================  ======================
figure                 route 12               rebuilt
=====================  =====================  ======================
wire                   586 mm                 586,035 um
by layer (mm)          M2 218, M3 159,        M2 217.3, M3 159.0,
                       M4 124, M5 74, M6 11   M4 124.8, M5 74.0,
                                              M6 10.8
vias                   335,086                335,224
violations left        0                      0
=====================  =====================  ======================

So the cells, their places and the clock trees are route 12's, while the detailed wiring
differs in a few places: unlike the lane's, the top's detailed route did not repeat
exactly at the same thread count. ``make top-final`` and ``make top-eco`` then made the
edits of top eco 2 by name, as they did on route 12: the nine swaps, and
``reset_relay_split`` placed at 647.676, 218.970 um with nothing else moved, its two nets
routed alone around 34,894 held nets (601,828 shapes) with no violation.

The project's own checks on the rebuild
---------------------------------------

``signoff run signoff/tfs_top.toml --only parasitics`` (4 minutes) wrote the rebuilt top's
layout and parasitics into ``build/signoff/tfs_top``, which the project's checks read with
the lane's sign-off run:

- ``make ir METRICS_DIR=build/metrics-rebuilt-ir``: ``IR PASS``, summed 2.296% (VDD,
  ``u_lane0``) and 2.416% (VSS, ``u_lane7``) against 3%, the figures of route 12
  (the record *Static IR of both levels*);
- ``make flat-timing METRICS_DIR=build/metrics-rebuilt``: ``FLAT TIMING PASS``, setup +4.2
  ps and hold +10.0 ps at SS and hold +1.4 ps at FF, the figures of the signed-off rounds
  in every mode and corner (the record *Flat timing of the top with its lanes*);
- ``make metrics METRICS_DIR=build/metrics-rebuilt``: ``METRICS PASS``, SLVT 7.89% of the
  lane's cells (4,937 of 62,599), 8.60% of the top's (2,857 of 33,217) and 7.93% of the
  block's (42,353 of 534,009), against 28%; the lane routed at 55.81% of its core; channels
  9.72 to 10.15 um. The block has ten SLVT cells more than route 6 and route 12 read
  (42,343): the top round's nine swaps and its buffer, while each lane's round takes one
  SLVT cell and gives one back.

Sign-off of the rebuilt top
---------------------------

The checks that read timing, power and the grid ran first, beside other work, on 8 jobs
(``signoff run signoff/tfs_top.toml -j 8 --only placement,macros,grid,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels,equiv,structure,crossings
--out build/signoff/top-rebuilt``, 26 minutes)::

    PASS  ir           2 of 2 items passed, 1535 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: die_area_um2=5.2e+05 core_area_um2=5.1616e+05 cell_area_um2=4945.1 power_mw=477.69 period_ns=0.943 setup_slack_ns=0.012601 hold_slack_ns=0.009502 timed_endpoints=34459 exceptions=22 excepted_endpoints=3232 max_delays_ns=33.943
    SIGNOFF PARTIAL tfs_top (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, routing, antenna, drc, lvs, rebuilt, goals, faults, record

Every figure equals the signed-off run's in ``runs/signoff.csv``: setup +12.601 ps at SS,
hold +11.516 ps at SS and +9.502 ps at FF, 477.69 mW, and a drop of 1.8996% against 1.9%.
The levels check found the lane's whole run of the rebuild for this GDS.

The logic checks on the rebuilt top's netlists (``--only lock,design,size,gatesim,rtl,record
--out build/signoff/top-rebuilt-logic -j 4``, 4 minutes) passed, 6 of 6, with 22,132 cells at
synthesis. Routing and LVS (``--only routing,lvs --out build/signoff/top-rebuilt-routing -j
2``) passed: LVS 7 of 7 items after 19 minutes, tracing the GDS's metal and vias to the
cells' pins, and routing 6 of 6 after 60 minutes, with 5.8604e+05 um of wire.

The whole run then ran alone on the machine, on 12 jobs (``signoff run signoff/tfs_top.toml
-j 12 --record --out build/signoff/tfs_top``, 85 minutes, of which the DRC deck took the last
52 beside the routing check)::

    PASS  routing      6 of 6 items passed, 3401 s
    PASS  drc          3 of 3 items passed, 5096 s
            note: the deck ran on 1040 of the die's 5200 windows; --seed draws others
            note: 1607780 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_plane=256 bench_macs=20 synth_cells=22132 die_area_um2=5.2e+05 core_area_um2=5.1616e+05 cell_area_um2=4945.1 wire_length_um=5.8604e+05 power_mw=477.69 period_ns=0.943 setup_slack_ns=0.012601 hold_slack_ns=0.009502 timed_endpoints=34459 exceptions=22 excepted_endpoints=3232 max_delays_ns=33.943 plane_cycles_over_rate=0
    SIGNOFF PASS tfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the earlier machine's run passed again: the deck found no marker outside the
rules that stock blocks break on the same 1,040 windows, 0 wires, vias or pins of the
database are missing from the GDS, and 0 cells differ between the GDS and the database.
The figures it wrote to ``runs/signoff.csv`` equal those recorded for route 12 with eco 2,
so the file did not change. The rebuilt top, with the rebuilt lanes, is signed off by a
whole run. Its picture with wires (``make top-pictures
TOP_PICTURE_DB=build/tfs_top/eco/6_final.odb TOP_PICTURE_WIRES=1``) is byte for byte the
committed ``runs/tfs_top_route12_layout.png``: the wiring's differences from route 12 are
below the picture's resolution.

The gate-level simulations on the rebuilt netlists (``make scan-sim bist-sim tap-sim
drift-loop GATE_DIR=build/gatesim-rebuilt GATE_THREADS=6``) all passed as on the signed-off
rounds: the lane's 4 chains of 2,807 and the top's 34 chains (94,391 flip-flops) each with two
seeds, March C- with no fail flag and with the planted fault in lane 5's macro 9 found alone,
the TAP, and a drift loop of 16 cycles on the RTL and the netlist.

Repeatability of the top's detailed route
-----------------------------------------

The rebuilt detailed route most likely repeats route 12 exactly. Its wiring does not differ
from route 12's. The figures quoted for route 12 (335,086 vias, 586 mm with M2 218, M3 159,
M4 124, M5 74 and M6 11 mm) are those that the router prints after its 4th, 5th and 6th
iterations, not after its last. The rebuilt router printed exactly these figures at those
iterations (``build/tfs_top/logs/5_2_route.log``)::

    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 30.
    Total wire length = 586094 um.
    Total number of vias = 335086.

==================  ===================  ========================  ================
figure              route 12, recorded   rebuilt, after the 4th    rebuilt, final
                                         to 6th iterations
==================  ===================  ========================  ================
vias                335,086              335,086                   335,224
M2                  218 mm               217,952 um                217,323 um
M3                  159 mm               159,051 um                158,971 um
M4                  124 mm               124,152 um                124,772 um
M5                  74 mm                73,988 um                 74,023 um
M6                  11 mm                10,762 um                 10,758 um
wire                586 mm               586,094 um                586,035 um
==================  ===================  ========================  ================

Every quoted figure rounds from the middle column. The final column gives 217 mm on M2 and
125 mm on M4. Route 12 itself did not end in that middle state. Sign-off measured route 12's
wire on eco 1, which added no signal wire, and on eco 2, and both runs wrote 586,036 um to
``runs/signoff.csv`` (commits fe5f83d and 7135e93). The rebuilt eco 2 reads 586,036.054 um in
its whole run. The state after the 6th iteration is 59 um longer at the router (586,094
against 586,035 um), so route 12 ended at the rebuild's final length to the micron. Sign-off
recorded no via count for route 12.

The rest of route 12's record agrees with the rebuilt log:

- The counts of the 0th to 5th iterations are the same (10,767, 1,643, 1,196, 80, 35, 30),
  and the rebuild's 6th iteration stays at 30. The record's "30, 12, then 7" from the 7th iteration on matches the rebuild's 7th
  iteration, the first stubborn-tile pass. Its progress lines read 30, 17, 12 and 8, and the
  count is 7 from the 9th iteration to the 16th.
- Both runs end with 0 violations in the 43rd iteration, a stubborn-tile pass, and both
  peak at 37 GB in those passes (37,187 MB in the rebuild). The rebuild skipped iterations
  12 to 14, 28 and 29 (``DRT-0200``), so its log holds 39 iteration summaries. The figure
  of 39 iterations given above for the rebuild counts those summaries. It also ran 43
  iterations.
- The rebuild's marker report after the 5th iteration (``reports/5_route_drc.rpt-5.rpt``)
  holds 30 markers on M3. Of these, 27 are spacings between VSS and the
  ``scan_enable_0_*_net`` nets at y = 24 to 30 um and 331 to 372 um, and three are others,
  as route 12's record describes. One of the 27 lies at x = 245 um, west of the 385 um
  that route 12's record gives.

These inputs of the router were compared and ruled out as causes of a difference:

- The lane's abstract. The top's stages after the floorplan read the lane's master from
  the database. That master was read at synthesis from ``build/toplane/tfs_lane.lef``, and
  the router reads only the Liberty of ``TOP_LANE_VIEWS``. The LEFs in ``build/toplane``,
  ``build/tfs_lane/views_route`` and ``build/tfs_lane/views`` are identical byte for byte,
  so no choice of lane views can change the router's input.
- Thread counts. The rebuilt logs show 6 threads through placement, 2 in the tree stage
  and 8 in global and detailed routing, as route 12's runs had.
- Settings and hooks. Detailed routing ran as ``detailed_route -droute_end_iter 64
  -verbose 1 -drc_report_iter_step 5``, the flow's defaults. The top's configuration sets
  no routing option and no detailed-route hook. Between route 12's flow (commit 4cb828d)
  and the rebuild's, ``flow.mk`` and ``flow/tfs_top/config.mk`` gained the repair round's
  target and the lane's GDS for the merge. The flow constraints gained the bound's
  number of periods, which is one in placement alone, and ``5_1_grt.sdc`` holds the bound
  at 1,886 ps, two periods as in route 12.
- Order. The RTL list is sorted, the lanes are taken in ``lsort -dictionary`` order, and
  the top's stage scripts use no Tcl arrays, only dicts, which keep insertion order. The
  only step that depends on a file's date is make's rebuild of ``build/toplane``, whose
  LEF is the same.
- The global route. The router reads its guides from ``5_1_grt.odb``, and ``route.guide``
  is a copy written beside it. The rebuilt global route gave route 12's figures
  (-85.503 ps, 148 hold buffers, M2 at 8.25%), and the detailed router repeated route 12's
  counts through the 6th iteration, which different guides would not be expected to do.

Route 12's database, guide and router log were lost with the earlier machine, so its final
via count and wiring cannot be compared directly. The build of OpenROAD on that machine
is not recorded either. The section Top routing and repair round above, the README and
the record *Static IR of both levels* compare the rebuild's final figures with
route 12's figures from after the 6th iteration. A release build that routes the top
again will confirm the repeat if it gives 335,224 vias and 586,035 um.

The rebuild that was signed off is the one described in this record. The top's whole
sign-off run (commit de0d060, ``build/signoff-copy/tfs_top-de0d060``) read
``build/tfs_top/eco/6_final.odb`` with SHA-256 ``88d598a866a91e7f...``, the repair round
made on this rebuilt route, with the rebuilt lane eco 6. The database now in the build
folder has the same hash. Its routing check read 586,036.054 um and 335,228 vias, because
eco 2's two nets, routed again, add four vias to the router's 335,224.
