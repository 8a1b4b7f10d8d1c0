Flat timing of the top with its lanes
=====================================

``make flat-timing`` times ``tfs_top`` with the lane's final netlist linked under each
of ``u_lane0`` to ``u_lane7``, in OpenSTA, one session for each mode and corner. Each
session reads the top's netlist and SPEF, the lane's netlist, and the lane's SPEF once
for every instance (``read_spef -path``), then the top's constraints of the mode
(``constraints/tfs_top_<mode>.sdc``) and the 10% derate on the fakerams that the lane's
own constraints carry. The views are the kit's NLDM Liberty of the corner in LVT, RVT
and SLVT, with a run-time copy of the sequential views in which the GCLK arcs of
``ICGx1`` have no ``when`` condition, so that a gate whose enable is held at 1 still
passes the clock.

A session reports setup and hold WNS and TNS, the worst paths overall and the worst
paths through a lane's boundary (``-through`` the lanes' pins), into
``build/metrics/flat/<mode>_<corner>/``. The check fails on a negative slack, a cell
without a timing view, a lane instance that is not linked to the lane netlist, a
driver with loads but no parasitics, a SPEF name that matches nothing, or an
unconstrained endpoint or unclocked register (``check_setup``).

Inputs are variables of ``checks.mk``. The defaults are the final results, from the
sign-off runs of both levels (``layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef`` of ``build/signoff/tfs_top`` and ``build/signoff/tfs_lane``). With ``TOP_SPEF`` empty, the top's netlist and placement parasitics
(``estimate_parasitics -placement``) are written from ``TOP_ODB`` first.

Reading the lane alone
----------------------

The lane's final netlist and SS SPEF from ``lane_r5``, read in ``sta`` with the same
views and ``constraints/tfs_lane_func.sdc``, gave 4.07 ps of setup slack and 4.61 ps of
hold slack at SS, the figures of the lane's sign-off run for func at SS. The 1,008
drivers without parasitics are the outputs of the clock tree's load cells and the two
unread inputs ``test_mode`` and ``prm_plane[2]``, which drive nothing, so the check
leaves out drivers whose net has no load.

Run on the placed top
---------------------

The top is placed but has neither a clock tree nor routing, so this run used
``build/tfs_top/3_place.odb`` of the top's placement run 7, with estimated parasitics
and ideal clocks::

    make flat-timing TOP_ODB=build/tfs_top/3_place.odb TOP_SPEF= FLAT_CLOCKS=ideal \
      METRICS_THREADS=3 FLAT_JOBS=1

It linked 528,280 leaf cells with every lane instance under the lane netlist, read
all nine SPEFs with no name unmatched and no loaded driver left without parasitics,
and found no unconstrained endpoint in any mode. The six sessions took 23 minutes on
3 threads, one after the other, and each needed 4.5 GB.

=====  ======  =========  ==========  ========  ========  ==============  =============
mode   corner  setup WNS  setup TNS   hold WNS  hold TNS  crossing setup  crossing hold
=====  ======  =========  ==========  ========  ========  ==============  =============
func   SS      -168.4     -44,562.2   +11.9     0         +60.3           +73.7
func   FF      +72.1      0           -5.0      -39.7     +216.9          +33.4
shift  SS      +1,495.9   0           +11.9     0         +5,124.6        +73.7
shift  FF      +1,834.3   0           -5.0      -39.7     +5,309.4        +33.4
bist   SS      -168.4     -44,562.2   +11.9     0         +60.3           +73.7
bist   FF      +72.1      0           -5.0      -39.7     +216.9          +33.4
=====  ======  =========  ==========  ========  ========  ==============  =============

Slack is in ps. Crossing is the worst path through a lane's pins.

The check fails, as it should on these inputs, and the failures say nothing yet
about the final top. The negative slack lies inside the lanes, where ideal clocks
take away the skew that the lane's tree was built and repaired with:
``u_stackbuf.skid_data[113]`` misses setup by 168 ps at SS in every lane, and the
fakeregfile's ``wdata_in[42]`` misses hold by 5 ps at FF. The lane's own sign-off,
with its tree, has +4.1 ps and -4.6 ps there.

The worst setup path across a boundary is from ``stk<i>_tready`` through the top's
input buffer to the clock gate of the lane's skid buffer, with 60 ps to spare at SS.
The worst hold path across a boundary is from a lane's report outputs into the
spine's ``rpt_score`` registers, with 74 ps at SS and 33 ps at FF.

Bad inputs
----------

With the lane's synthesis netlist in place of its final one (``LANE_NETLIST=build/tfs_lane/1_2_yosys.v``,
func at FF only), the check failed on 2,730,328 SPEF names that match nothing and
194,969 loaded drivers without parasitics, besides the slack. With no variables it
stops before any session on the missing ``build/tfs_top/6_final.v``.

Run on top tree run 12, with clock trees
----------------------------------------

Lane route 6 (its sign-off run's netlist and SPEFs) under the top of tree run 12, with
propagated clocks and the top's placement parasitics::

    make flat-timing LANE_SIGNOFF=build/signoff/lane_r6b TOP_ODB=build/topr/4_cts.odb \
      TOP_SPEF= METRICS_DIR=build/metrics-cts12 METRICS_THREADS=4

It linked 533,782 leaf cells, every lane instance under the lane netlist. The estimate
took 4 minutes and the six sessions 37, two at a time on two threads each.

=====  ======  =========  ==========  ========  ========  ==============  =============
mode   corner  setup WNS  setup TNS   hold WNS  hold TNS  crossing setup  crossing hold
=====  ======  =========  ==========  ========  ========  ==============  =============
func   SS      -99.5      -13,399.4   -45.9     -422.6    -42.6           -45.9
func   FF      +126.1     0           -109.6    -7,216.2  +126.1          -83.1
shift  SS      +1,523.0   0           -45.9     -422.6    +5,027.8        -45.9
shift  FF      +1,833.8   0           -109.6    -7,216.2  +5,246.9        -83.1
bist   SS      -99.5      -13,399.4   -45.9     -422.6    -42.6           -45.9
bist   FF      +126.1     0           -109.6    -7,216.2  +126.1          -83.1
=====  ======  =========  ==========  ========  ========  ==============  =============

``FLAT TIMING FAIL: 6 of 6 sessions, 8 failures``. The worst setup path across a lane's
pins is ``stk7_tready`` into the enable of ``u_lane7/u_stackbuf.u_out_gate``, at -42.6
ps. The other misses are on the top's own clock: the estimate writes the top's
parasitics with the platform's wire values, whose clock wires (51 ohm/um) are slower
than the M5 wires that the tree stage balanced with, so the south strip's taps arrive
late. ``u_tracker.mag_factor[2]`` misses setup by 99.5 ps from ``u_bist_sync`` on the
control's tap, and ``u_spine.stage_bist_fail[76]`` misses hold by 83 ps from
``u_lane6/bist_fail[10]``; the tree stage itself, with M5 clock wires, read +9.0 ps of
hold. This run therefore says how the clock is estimated rather than how the top is
built, and the routed top's SPEF decides.

Run on top route 12 and lane route 6
------------------------------------

Both levels routed, each with the netlist and the SS and FF parasitics of its own
sign-off run, with propagated clocks::

    make flat-timing LANE_SIGNOFF=build/signoff/lane_r6b METRICS_DIR=build/metrics-final \
      METRICS_THREADS=4

It linked 534,096 leaf cells with every lane instance under the lane netlist, and the six
sessions took 34 minutes, two at a time on two threads each.

=====  ======  =========  ==========  ========  ========  ==============  =============
mode   corner  setup WNS  setup TNS   hold WNS  hold TNS  crossing setup  crossing hold
=====  ======  =========  ==========  ========  ========  ==============  =============
func   SS      -5.1       -7.7        -2.8      -2.8      -5.1            -2.8
func   FF      +159.8     0           +0.9      0         +159.8          +0.9
shift  SS      +1,515.2   0           -2.8      -2.8      +5,062.6        -2.8
shift  FF      +1,818.0   0           +0.9      0         +5,275.3        +0.9
bist   SS      -5.1       -7.7        -2.8      -2.8      -5.1            -2.8
bist   FF      +159.8     0           +0.9      0         +159.8          +0.9
=====  ======  =========  ==========  ========  ========  ==============  =============

``FLAT TIMING FAIL: 6 of 6 sessions, 5 failures``. Three setup paths miss at SS:
``stk4_tready`` into ``u_lane4/u_stackbuf.u_out_gate`` (-5.1 ps), the core reset
synchroniser into ``u_spine.relay_rst_n[1]`` (-1.3 ps, as at sign-off) and ``stk2_tready``
into ``u_lane2``'s gate (-0.8 ps). One hold path misses at SS: ``stk1_tready`` into the
enable of ``u_lane1/u_stackbuf.u_skid_gate`` (-2.8 ps), where the port's minimum input
delay of 0 counts from the flat tree's mean arrival (678.6 ps), which the lanes'
registers set, and the gate's clock comes 193 ps later. The top's own tree now times
as built: the placement estimate's -99.5 ps and -109.6 ps are gone.

Flat timing and the top's sign-off read the ``stk_tready`` paths differently. Neither
gives the launch common-path credit (``clock reconvergence pessimism 0.0`` in both). The
flat session counts the port's input delay from the flat tree's mean arrival, 777.8 ps
at SS, which the lanes' registers set, and the gate's clock arrives at 587.1 ps, so the
path misses by 5.1 ps. Sign-off times the lane by its view, counts the delay from the top's
own registers, whose mean stands a lane insertion after the lanes' pins, and misses by up
to 34.1 ps.

With the final top
------------------

``make flat-timing`` with no variables reads the two levels' sign-off runs
(``build/signoff/tfs_lane`` and ``build/signoff/tfs_top``: ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` of each), with propagated clocks; the port
budgets then count from the mean arrival of the whole flat tree.

On the second repair rounds
---------------------------

Lane eco 6 and top eco 2, from the two levels' whole sign-off runs of those rounds, whose
layouts and parasitics were copied aside while the top's run went on (``make flat-timing
METRICS_DIR=build/metrics-eco2 LANE_SIGNOFF=build/lane-eco6-signoff
TOP_SIGNOFF=build/top-eco2-signoff METRICS_THREADS=4``):

=====  ======  =========  ==========  ========  ========  ==============  =============
mode   corner  setup WNS  setup TNS   hold WNS  hold TNS  setup, across   hold, across
=====  ======  =========  ==========  ========  ========  ==============  =============
func   SS      +4.2       0           +10.0     0         +40.9           +10.0
func   FF      +172.1     0           +1.4      0         +172.1          +5.3
shift  SS      +1,515.2   0           +10.0     0         +5,062.4        +10.0
shift  FF      +1,818.0   0           +1.4      0         +5,276.0        +5.3
bist   SS      +4.2       0           +10.0     0         +40.9           +10.0
bist   FF      +172.1     0           +1.4      0         +172.1          +5.3
=====  ======  =========  ==========  ========  ========  ==============  =============

``FLAT TIMING PASS: 6 of 6 sessions, 0 failures``. The hold miss of the first rounds at
``u_lane1``'s skid clock gate (-2.6 ps) is gone with the lane's RVT inverter; the worst
hold at SS is now ``u_lane1/u_stackbuf.skid_valid`` (+10.0 ps), and at FF the lane's own
``skid_data[67]`` (+1.4 ps, as in the lane's own run). The buffer on the top's reset relay
wire leaves setup as it was (+4.2 ps at SS).

On the rebuild
--------------

The same check on the rebuilt rounds (the record *Rebuild from a clean checkout*): the lane's sign-off run of
the rebuilt eco 6 and the rebuilt top eco 2's database and parasitics from ``signoff run
signoff/tfs_top.toml --only parasitics`` (``make flat-timing METRICS_DIR=build/metrics-rebuilt
METRICS_THREADS=4``, 20 minutes beside the project's IR run). ``FLAT TIMING PASS: 6 of 6
sessions, 0 failures``, and every figure of the table above came out the same, to the tenth
of a picosecond, in every mode and corner: the top's wiring that differs from route 12 moves
no path across the boundary by that much.
