Static IR report
================

Kaitaia-TFS is fed from 520 VDD and 520 VSS bumps on a 50 um checkerboard, landing on the
top's M9 straps. The top's M9, M8 and M7 straps carry the current down to the lanes' M6
supply pins and to the rails of the top's own cells, and each lane spreads it through its
M6 and M5 straps to its M1 and M2 rails and its memories' M4 rails. The specification
limits the static drop to 3% of the supply on each rail at 1.25 times the peak workload
power, in every lane instance and at the top. The design plan shares the 3% between the
levels as 2.375% for the top and 0.625% for the lane at 1.25 times, which are 1.9% and
0.5% at the workload itself, the bars of sign-off's own check.

The figures below come from ``make ir`` in the last stage of release 1.0's ``make
signoff`` (commit 54cdcd2, ``build/metrics``), on the release's lane eco 6 and top eco 2
as their ``signoff run --release`` wrote them. That top carries the repair round's wider
V6 arrays at the lanes' supply pins (*Integration notes*, section Lane to top). The record
*Static IR of both levels* gives the method. Every figure is at TT (0.7 V) and 1.25 times the workload power, in
% of 0.7 V, unless it is named a workload figure. The memories' power rests on their
typical-only views, so the figures are estimates.

Power
-----

==========================  ==========  ============================================
item                        power       source
==========================  ==========  ============================================
lane cells                  19.89 mW    the lane's sign-off activity of the bench's
                                        workload, TT SPEF
lane memories               31.0 mW     the specification, 3.0 mW each
                                        ``fakeram_256x128``, 1.0 mW the
                                        ``fakeregfile_128x64``
lane at the top             58.48 mW    the lane's sign-off run, the larger of its
                                        own 50.89 mW and the run's power
top's own cells             9.74 mW     the bench's workload run on the top's final
                                        netlist (``make ir-activity``), TT SPEF
all, at the workload        477.6 mW    eight lanes and the top's own cells
==========================  ==========  ============================================

The lane's own analysis holds its memories at the specification's power. Sign-off's run of
the same lane counts them from their Liberty at 38.18 mW, which makes the lane 58.48 mW,
and the top's grid carries that larger current into each lane instance. The top's own
cells take the activity of every one of their 103,312 pins from a dump of the top's nets
in the bench's ``workload`` run, which passes in 13,263 cycles. Sign-off's power of the
same cells is 9.83 mW.

Drop in each lane instance
--------------------------

=========  ===========  ===========  ==========  ==========  ==========  ==========
instance   top, VDD     top, VSS     lane, VDD   lane, VSS   sum, VDD    sum, VSS
=========  ===========  ===========  ==========  ==========  ==========  ==========
u_lane0    2.192        2.276        0.323       0.323       **2.515**   2.599
u_lane1    2.042        2.130        0.323       0.323       2.366       2.454
u_lane2    1.615        2.064        0.323       0.323       1.938       2.387
u_lane3    1.287        1.996        0.323       0.323       1.610       2.319
u_lane4    1.853        1.684        0.323       0.323       2.177       2.007
u_lane5    2.058        1.834        0.323       0.323       2.381       2.157
u_lane6    1.900        2.110        0.323       0.323       2.223       2.433
u_lane7    2.062        2.320        0.323       0.323       2.385       **2.643**
=========  ===========  ===========  ==========  ==========  ==========  ==========

The top's figure is the drop at the lane's supply pins, which psm ties to one terminal
for each rail, and the lane's is the worst node of the lane's own analysis fed at its
pins. ``u_lane0`` and ``u_lane7``, at the ends of the row, see the most on each rail, and
``u_lane3`` the least on VDD.

Drop at the top's own cells
---------------------------

The top's own cells are fed by the top's grid alone. Their worst node is 1.302% on VDD
(x = 1045.6 um, y = 30.5 um, the row beside the south edge of ``u_lane6``) and 1.458% on
VSS (x = 415.3 um, y = 30.2 um, the ``u_spine.stage_bist_fail`` registers beside the south
edge of ``u_lane2``), well within the top's 2.375%.

Worst nodes
-----------

=====  =====  ===========================================  ===================  =======
level  rail   node                                         location, um         drop
=====  =====  ===========================================  ===================  =======
top    VDD    ``u_lane0`` supply pins                      97.31, 179.10        2.192
top    VSS    ``u_lane7`` supply pins                      1203.23, 178.71      2.320
top    VDD    ``_29734_``, own cell                        1044.85, 30.51       1.292
top    VSS    ``u_spine.stage_bist_fail[29]``, own cell    415.29, 30.24        1.458
lane   VDD    ``clkbuf_leaf_147_clk_regs``                 25.97, 236.79        0.324
lane   VSS    ``clkbuf_leaf_20_clk``                       120.26, 125.82       0.323
=====  =====  ===========================================  ===================  =======

psm's own report of the top gives its worst node to three figures, 12.3 mV on VDD and
13.0 mV on VSS at the workload, which is 2.196% and 2.321% at 1.25 times.

Drop maps
---------

Each map shows every cell terminal of the level's voltage file, coloured from no drop to
the map's worst, with the worst drawn last. At the top, each lane is one terminal, marked
with its drop.

.. image:: tfs_top_ir_VDD.png

.. image:: tfs_top_ir_VSS.png

.. image:: tfs_lane_ir_VDD.png

.. image:: tfs_lane_ir_VSS.png

At the top, the cells' drop rises in the rows next to each lane's north and south edges,
where the lane's current also flows, and the lanes' own pins carry the worst drop of the
level. In the lane, the worst nodes sit in the narrow channels between the memory
columns, and the logic in the middle and upper part carries a broad but lower drop.
``make ir-pictures`` on the release's ``build/metrics`` draws the four maps from the run's voltage
files (``scripts/signoff/ir_pictures.py``).

Result
------

===========================  ==============  ===========  ===============  ===========
figure                       this check      limit        sign-off         its bar
===========================  ==============  ===========  ===============  ===========
summed, any lane instance    2.515, 2.643    3.0          not made         none
top, worst node              2.196, 2.321    2.375        1.7556, 1.8471   1.9
lane, worst node             0.323, 0.323    0.625        0.265, 0.275     0.5
top's own cells              1.302, 1.458    2.375        not made         none
===========================  ==============  ===========  ===============  ===========

Each pair is VDD, VSS. This check's figures are at 1.25 times the workload, sign-off's at
the workload itself (1.25 times its bar is this check's limit). ``make ir`` ends ``IR
PASS``. Every lane instance and every cell of the top is within the specification's 3%,
with 0.357 points to spare at ``u_lane7`` on VSS, and the top's share is within the plan's
2.375% by 0.054 points.

Before the repair round widened the V6 arrays at the lanes' supply pins from two cuts
across an M7 strap to seven, the same check on top eco 2 of the earlier whole runs (commit
795599c, ``build/ir-basis``) read:

============================  ==============  ==============
figure                        before          release
============================  ==============  ==============
top share, VDD (``u_lane0``)  2.265           2.192
top share, VSS (``u_lane7``)  2.402 (fail)    2.320
summed, VDD                   2.588           2.515
summed, VSS                   2.725           2.643
sign-off, VDD and VSS         1.8146, 1.8996  1.7556, 1.8471
============================  ==============  ==============

Trials of psm on that database with one resistance at a time lowered placed the drop
across M7, M8 and M9 as much as in the vias: a quarter of V6's resistance took the top's
VSS share to 2.334%, half of M7's to 2.250%, and half of V7's or V8's about 1% of the drop
off. The V6 arrays were the one change that the repair round can make within the existing
metal, without routing again.

Not covered
-----------

The lane's own drop is solved with the memories at the specification's power, not at
the 38.18 mW of their Liberty. Scaled with the lane's whole current to 58.48 mW it would
be 0.371%, and 2.691% summed at ``u_lane7`` on VSS. The activity is the average over the
bench's whole run, start-up included, and the zero-delay netlist makes no glitches. Only
TT is analysed.
