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
