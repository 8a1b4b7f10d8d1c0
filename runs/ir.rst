Static IR of both levels
========================

``make ir`` runs OpenROAD's ``analyze_power_grid`` on each rail of each level and sums
the two drops for every lane instance. The lane's analysis takes its final database
and feeds every M6 supply pin at the supply voltage, so it gives the drop from the
lane's pins to its cells and macros. The top's analysis feeds the M9 straps at the
points of the committed bump sources (``bumps/tfs_top_sources.toml``, the file that
sign-off reads), with each lane instance drawing the lane's whole power, so it gives
the drop from the bumps to the top's own cells and to each lane's pins. Psm ties all
supply pin shapes of an instance to one terminal, so the top's figure for a lane is
the drop at that terminal, and the lane's analysis likewise holds all its pins at one
voltage.

Power is taken at TT (0.7 V), the corner at which sign-off simulates the workload.
The lane's cells carry the activity of the bench's workload from the final lane's
sign-off run (``activity/activity.tcl``, which annotates every pin outside the clock
tree) with the TT SPEF of that run, and each ``fakeram_256x128`` draws 3.0 mW and the
``fakeregfile_128x64`` 1.0 mW. At the top, each lane instance draws the larger of the
lane's own total and the power of the lane's sign-off run (``report.json``), since the
top's grid sees only a lane's total current. The top's own cells carry the activity of
the bench's workload run on the top's final netlist, written by ``make ir-activity``
from a dump of every net of the top (below), with the top's TT SPEF. The drops are
solved at the workload power and scaled by 1.25, since a static solution is linear in
the currents. M8 and M9 get a resistance of 0.01 by ``set_layer_rc``, without which
psm stops (PSM-0021).

The check fails on a drop over its limit (2.375% for the top, 0.625% for the lane,
3.0% summed in any lane instance, all at 1.25 times the power), on a missing input,
on a session that did not finish, on a lane pin without the workload's activity, on
more than 1% of the top's own pins without an activity from the dump, on a density that
sta reads back otherwise than the dump gives it, and on more than ten SPEF names that
match nothing in the database.

Run on the placed top
---------------------

::

    make ir TOP_ODB=build/tfs_top/3_place.odb TOP_SPEF= METRICS_THREADS=1

The lane came to 51.0 mW (20.0 mW in cells, 31.0 mW in macros) and the top's own cells
to 18.6 mW, 0.427 W in all. The lane's analysis took 2.5 minutes and the top's 16
minutes, 6 for VDD and 10 for VSS, on one thread. Four scan-out buffer nets of the
lane's SPEF, whose escaped names the database spells otherwise, lost their switching
power, which is nil in the workload.

Drop at 1.25 times the workload power, in % of 0.7 V:

==========  ===================  ===================  =====  =====
instance    top to pins, VDD     top to pins, VSS     VDD    VSS
==========  ===================  ===================  =====  =====
u_lane0     1.973                2.073                2.355  2.452
u_lane1     1.848                1.998                2.230  2.376
u_lane2     1.462                1.889                1.845  2.267
u_lane3     1.220                1.824                1.602  2.203
u_lane4     1.687                1.654                2.069  2.033
u_lane5     1.882                1.729                2.264  2.108
u_lane6     1.827                1.917                2.210  2.295
u_lane7     1.813                2.083                2.195  2.462
==========  ===================  ===================  =====  =====

The last two columns add the lane's own drop, 0.382% on VDD and 0.379% on VSS. Every
lane instance is within 3.0% on both rails, at 2.46% at worst (VSS of ``u_lane7``).

=====================================  ======  ======  ======
figure at 1.25 times the power         VDD     VSS     limit
=====================================  ======  ======  ======
lane, pins to cells and macros         0.382   0.379   0.625
top, bumps to pins and own cells       1.964   12.679  2.375
total in the worst lane instance       2.355   2.462   3.0
=====================================  ======  ======  ======

The check fails on the top's VSS. The worst node, 71 mV at the workload power, is at
the ``u_spine.rpt_*`` registers at y = 327.78 um above ``u_lane3``, and 334 of the
top's cells exceed 2.375%, all in the two rows that touch the lanes' north edges (y =
327.78 um) and south edges (y = 30.78 um). Between x = 540 and 600 um above
``u_lane3``, the VSS rails from y = 328.32 um up have a via stack up to M7 at every M7
strap, and the rail at 327.78 um, next to the lane, has none, so its cells are fed
along the 0.018 um M1 and M2 rail from far away. No VDD node exceeds 2.375%. The grid is
built at the floorplan, so the final top will show the same unless the grid changes.

With no variables, ``make ir`` stops before any session on the missing
``build/tfs_top/6_final.odb``.

Run on lane route 6 and top tree run 12
---------------------------------------

Placement run 9 cut the row beside the lanes whose VSS rail had no via stack. Tree run
12 stands on it, with the trunk, tap trees and 3,005 hold cells::

    make ir LANE_SIGNOFF=build/signoff/lane_r6b TOP_ODB=build/topr/4_cts.odb TOP_SPEF= \
      METRICS_DIR=build/metrics-cts12 METRICS_THREADS=4

The lane (route 6, its sign-off run's activity and TT SPEF) came to 50.9 mW (19.9 mW in
cells, 31.0 mW in macros), and the top's own cells to 25.6 mW at 0.2 transitions a
cycle with placement parasitics. The top's session took about 30 minutes on four threads.

=====================================  ======  =====  ======
figure at 1.25 times the power         VDD     VSS    limit
=====================================  ======  =====  ======
lane, pins to cells and macros         0.323   0.323  0.625
top, bumps to pins and own cells       1.964   2.089  2.375
total in the worst lane instance       2.294   2.414  3.0
=====================================  ======  =====  ======

``IR PASS: 0 failures``. The worst lane instance is ``u_lane0`` on VDD (1.971% + 0.323%)
and ``u_lane7`` on VSS (2.091% + 0.323%). The top's own worst is now within its share,
from 12.679% on VSS. The top's own cells are still taken at a stated activity, not the
workload's, and with placement parasitics, not the routed top's.

Run on lane route 6 and top route 12
------------------------------------

``make ir LANE_SIGNOFF=build/signoff/lane_r6b METRICS_DIR=build/metrics-final-ir
METRICS_THREADS=4``, with the top's routed database and TT SPEF from its sign-off run
(``build/signoff/tfs_top``). The top's own cells came to 25.7 mW at 0.2 transitions a
cycle, and its session took 28 minutes.

=====================================  ======  =====  ======
figure at 1.25 times the power         VDD     VSS    limit
=====================================  ======  =====  ======
lane, pins to cells and macros         0.323   0.323  0.625
top, bumps to pins and own cells       1.964   2.089  2.375
total in the worst lane instance       2.296   2.416  3.0
=====================================  ======  =====  ======

``IR PASS: 0 failures``, within 0.01 points of the run on tree run 12: the grid is the
floorplan's, and routing changed only the top's own cells' parasitics. The worst lane
instances are ``u_lane0`` on VDD and ``u_lane7`` on VSS. The top's own cells are still
taken at a stated activity, since the top's sign-off writes no activity file of its own
cells in the lane's form.

With the final top
------------------

``make ir`` with no variables reads the two levels' sign-off runs
(``build/signoff/tfs_lane`` and ``build/signoff/tfs_top``, which ``make signoff`` writes):
the final databases, the TT SPEFs, the lane's activity and its power. The top's
activity is read from ``build/ir-work/top_activity.tcl`` (``TOP_ACTIVITY``), which ``make
ir-activity`` writes from the top's final netlist.

On the repair rounds
--------------------

Not measured again. A run on the sign-off layouts of lane eco 6 and top eco 2 (``make ir
METRICS_DIR=build/metrics-eco2-ir``, two threads) was started beside the top's whole
sign-off run; its top session held 9.8 GB after 22 minutes, the machine ran out of memory,
and the kernel stopped the sign-off run's own process (20 GB), not this one. The IR run was
then stopped so that the sign-off run could start again alone, and gave no figure. The
figures above stay those of route 12. The rounds changed the top's supply grid (one V6 cut
in eight fewer in the stacks from M2 to M7), which this check has not read; sign-off's own
IR of the top, which counts each lane's run, is in the record *Repair rounds on the routed lane and top*.

On the rebuilt repair rounds
----------------------------

The build of the rounds was lost with its machine and rebuilt from the checkout
(the record *Rebuild from a clean checkout*): lane eco 6 is the signed-off lane again, and top eco 2 has the
cells, places, clock trees and supply grid of the signed-off top, with detailed wiring
that route 12's record quoted at its sixth iteration (335,224 vias at the end, against the 335,086 quoted; the record *Rebuild from a clean checkout*, section Repeatability of the top's detailed route). ``make ir
METRICS_DIR=build/metrics-rebuilt-ir METRICS_THREADS=4``, on the lane's sign-off run of the
rebuild (``build/signoff/tfs_lane``) and on the rebuilt top's database and TT parasitics
from ``signoff run signoff/tfs_top.toml --only parasitics`` (``build/signoff/tfs_top``),
took 17 minutes beside the flat timing run, and ended ``IR PASS: 0 failures``:

====  ===========  ==========  ==========  ==========
rail  worst lane   top's drop  lane's own  summed
====  ===========  ==========  ==========  ==========
VDD   ``u_lane0``  1.973%      0.323%      2.296%
VSS   ``u_lane7``  2.093%      0.323%      2.416%
====  ===========  ==========  ==========  ==========

at 1.25 times the workload: the lane's cells 19.9 mW and its memories 31.0 mW at TT, the
top's cells 25.7 mW at the stated 0.2 toggles a cycle. The summed drop is at most 2.42%
against 3%, and every figure equals route 12's to the last place shown: the rounds' V6
arrays with fewer cuts, and the buffer on the reset relay wire, do not move it at this
resolution.

On the workload's activity at both levels
-----------------------------------------

The runs above took each lane at 50.9 mW and the top's own cells at a stated 0.2
transitions a cycle. Sign-off counts each lane at the 58.48 mW of its own run and the
top's own cells at the workload, so this check understated the lanes by 13% and put a
stated activity where the workload's was known. Both are now taken from the workload.

The final lane's sign-off run (``build/signoff/tfs_lane``, SIGNOFF PASS) gives the same
cell power in the lane's own analysis as lane run 5 did, 19.89 mW, with the memories at
the specification's 31.0 mW, so 50.89 mW in all. The run's own power of the same lane,
58.48 mW, is larger because it counts the memories from their Liberty at 38.18 mW, and
each lane instance at the top now draws that larger figure. The lane's own drop is
still solved with the specification's memory powers.

The top's own activity comes from the bench itself. ``make ir-activity`` builds the
bench with the top's final netlist (``layout/final.v`` of the top's sign-off run), the
kit's cell models and the lanes' RTL, runs ``+test=workload`` and dumps every net of the
top's netlist and no net inside a lane. Verilator 5.046 stops with an internal error in
V3Localize (``tfs_tb.sv:1057``) as soon as any signal of this bench is traced, so a
probe generated from the netlist (``scripts/signoff/ir_probe.py``) is bound into the
bench and writes the value change dump itself, one process for each of the 34,896
nets. ``ir_activity.py`` turns the dump into transitions a second and the share of time
high for each net over the whole run, counting a net's value once time has moved on,
and ``ir_top.tcl`` sets it on every pin of the top's own cells by the name of its net::

    BENCH PASS
    ACTIVITY 34896 nets over 12507.3 ns, 33517232 transitions, 0.0724 a net a cycle
    ACTIVITY top 103312 of 103312 pins, 33217 of 33217 cells whole, from the dump over 12507.3000 ns
    POWER cells 9.743366e-03 lanes 8 at 5.848133e-02

Every pin of the top's own cells took its activity from the dump, so none was left to
sta's propagation. Contrary to what the route 12 run above says, the top's sign-off run
does write an activity file of the top's own pins (``activity/activity.tcl`` of the run
at de0d060, about 105,000 pins and ports of the top), which this check does not read. The clock reads 2.12 G transitions a second with a duty of 0.4995,
and the top's own cells come to 9.74 mW, against the 25.7 mW of the stated activity and
the 9.83 mW of sign-off's power of the top's cells.

Run on lane eco 6 and top eco 2
-------------------------------

::

    make ir-activity TOP_SIGNOFF=build/signoff-copy/tfs_top-de0d060
    make ir TOP_SIGNOFF=build/signoff-copy/tfs_top-de0d060 METRICS_DIR=build/ir-basis METRICS_THREADS=4

The lane's sign-off run is ``build/signoff/tfs_lane`` (eco 6) and the top's is the copy
of its whole run at commit de0d060 (eco 2). The bench took 5 minutes to build on two
threads and 25 seconds to run, and the whole ``make ir`` took 22 minutes with a peak of
9.7 GB in the top's session on four threads::

    LANE POWER own 50.89 mW, sign-off 58.48 mW, taken 58.48 mW from the lane's sign-off run
    VSS   u_lane7          2.402    0.323    2.725
    FAIL VSS top: 2.411% over 2.375%
    IR FAIL: 1 failures

======================================  =================  =================
at 1.25 times the workload power        before             after
======================================  =================  =================
each lane at the top                    50.9 mW            58.48 mW
the top's own cells                     25.7 mW (0.2)      9.74 mW (dump)
all                                     433 mW             477.6 mW
lane, pins to cells and macros          0.323%, 0.323%     0.323%, 0.323%
top, worst node, VDD and VSS            1.964%, 2.089%     2.268%, 2.411%
summed, VDD (``u_lane0``)               2.296%             2.588%
summed, VSS (``u_lane7``)               2.416%             2.725%
verdict                                 IR PASS            IR FAIL
======================================  =================  =================

Every lane instance is within the 3.0% target on both rails, at 2.725% at worst (VSS of
``u_lane7``), but the top's own share fails on VSS. The 2.411% is psm's worst node as
its report prints it, to three figures (13.5 mV), and the worst terminal in its voltage
file, the pins of ``u_lane7`` at 13.452 mV or 2.402%, is over the 2.375% as well. The
top's worst nodes are the lanes' pins, so the larger lane current moved them up by more
than the smaller current of the top's cells moved them down. At the workload itself
those pins are at 12.683 mV on VDD (1.812%, ``u_lane0``) and 13.452 mV on VSS (1.922%),
where sign-off's ir check of the same layout reads 1.8146% and 1.8996% against its
1.9%. The VDD figures agree, and the 0.15 mV on VSS is the difference between this
check's bump points and sign-off's own supply model. The lane uses 0.323% of its
0.625%, so the summed drop keeps 0.275 points of margin, while the plan's split between
the levels is exceeded at the top. The figures are estimates, since the memories' power
rests on their typical-only views.

``make ir TOP_ACTIVITY=build/ir-work/missing_activity.tcl METRICS_DIR=build/ir-work/fail``
stops before any session with ``FAIL missing input
/work/main/build/ir-work/missing_activity.tcl`` and exit status 2.

Not checked: the lane's own drop with its memories at the 38.18 mW of its Liberty (scaled
uniformly to 58.48 mW it would read 0.371%, 2.773% summed on VSS), any activity window
shorter than the whole run, which includes the start-up before the lanes stream, and
glitches, which the zero-delay netlist does not make.
