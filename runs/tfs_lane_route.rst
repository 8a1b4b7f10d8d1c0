Lane routing
============

These runs took ``tfs_lane`` from run 4 of the clock tree through global routing
(``make lane-grt``) towards detailed routing (``make lane-route``), on 8 threads.
Global routing uses M2 to M6, clock nets M4 to M6, and the platform's layer
adjustment of 0.25, and the stock flow then repairs design and timing again with
global-route parasitics and the margins of the tree stage. Detailed routing did not
complete in any run.

Runs
----

=======  ==============================================  ========  ========  =========  ========  ==============
run      change                                          WNS (ps)  TNS (ps)  hold (ps)  overflow  detailed route
=======  ==============================================  ========  ========  =========  ========  ==============
route 1  global route after the tree                     -71.6     -576.9    -7.4       0         DRT-0255
route 2  cells kept 2.7 um from every macro pin edge     n/a       n/a       n/a        n/a       not reached
route 3  cells kept 1.62 um from four macros' pin edges  -70.7     -526.3    -6.7       0         DRT-0255
route 4  grid thinned at the same pins                   -70.7     -526.3    -6.7       0         DRT-0255
route 5  macro pins centred on M4 tracks                 +2.0      0         +14.5      0         RUN5DR
=======  ==============================================  ========  ========  =========  ========  ==============

Global routing of run 3 used 15.0% of the resources on M2 to M6 (M3 the most, 26.8%)
with no overflow, in 459 mm of wire. Repair left 31 endpoints short of setup, worst
``stk_tdata[87]`` at -70.7 ps, and one hold miss of 6.7 ps at the scan input of
``u_stackbuf.skid_last``. The design area was 24,165 um2 (56.0%), of which
14,326 um2 are macros, in 70,572 instances.

Run 1: the router stops at the macro pins
-----------------------------------------

Detailed routing stopped in its first iteration, after 6 minutes, with 37 of::

    Failed to find a path between pin u_staging.g_bank\[0\].u_bank.u_macro/wd_in[22] and source aps:
    ( 617 687 3 ) (Idx) / ( 19950 218892 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net ... in worker of routeBox ( 15960 231420 ) ( 19950 235410 ).

Every failure lay at the pin edge of the west column's mirrored macros (plane banks
0 and 4 and staging bank 0, pins facing east at x = 17.26 um) or at the west edge of
the decimated store (x = 139.05 um). The rows beside the west column's pins held the
resampler's fetch registers (``g_fetch[*].fetched`` and ``held``), their logic and hold
cells from the halo's edge at 18.36 um, while the rows beside plane bank 2 were empty.

.. figure:: tfs_lane_route_layout.png
   :width: 45%

   Run 3 after global routing. Logic is blue, buffers cyan, flip-flops orange, macros
   are outlined. The narrow empty strips beside the west column's pin edges and the
   decimated store are run 3's.

Runs 2 to 4: what was ruled out
-------------------------------

Run 2 kept cells out of a 2.7 um strip beside every macro pin edge before global
routing (``flow/tfs_lane/pin_room.tcl``). The west channel, 9.85 um of rows between
the halos, then held too little room, and legalisation failed on 161 cells
(DPL-0036). Run 3 kept 1.62 um free beside the four macros where the router had
failed only, which legalised with at most 9 um of displacement, and the router failed
on the same pins: 11 each at the three west-column macros and 4 at the store.

In run 4 a hook before detailed routing cut back the VDD strap on M5 that runs over
the west column's pin column (x = 17.172 to 17.292 um), and took out the M2 to M5 via
stacks on the two straps 3 um west of the store's pins. Both supply nets still passed
``check_power_grid``, and the router failed on exactly the same pins, so the hook was
withdrawn and the grid is as built.

The cause, and the fix for the next run
---------------------------------------

The router warned on every macro pin that no routing track passes through its centre
(DRT-0419, over 1,000 times). The macros stand on the row grid at y = 0.54, 86.94 and
173.34 um with ``place_macro -exact``. Their pins, 24 nm squares on M4 at multiples of
48 nm from the macro's origin, then have their lower edge on an M4 track (offset 12
nm, pitch 48 nm) and their centre a quarter pitch above it. This is the likely cause.
It is not proven: plane banks 3 and 7, whose pins have the same offset, were routed
in the same batch of workers without a failure. They face west and have no M3 or M5
track through their pins, while the west column's pins have both.

``place_on_grid`` in ``flow/lib/floorplan.tcl`` now raises each macro by whole rows until
its pins stand centred on M4 tracks, which on this grid means a multiple of 2.16 um:
y = 2.16, 88.56 and 174.96 um. A floorplan built with it passed the macro and supply
checks, and pin access on it found all 2,068 macro pins with no DRT-0419 warning.
Run 5 rebuilds the lane from synthesis with it.

Run 5
-----

Run 5 rebuilt the lane from synthesis (51,537 cells) with the macros on the M4 track
grid, and ran placement, the tree and global routing with the hooks of the runs
before. Placement met setup with 11.1 ps to spare. Pin access found every macro pin
without a DRT-0419 warning. Global routing used 15.0% of M2 to M6 with no overflow,
in 452 mm of wire, and its repair met setup (+2.0 ps) and hold (+14.5 ps) with 468
more hold cells, at 24,067 um2 (55.8%) in 69,409 instances. Detailed routing passed
the point of its first iteration where the earlier runs had stopped, with no DRT-0255.

The router's count fell from 15,602 after its first iteration to 2,070 and then 1,347
after the third, mostly end-of-line keep-out and recheck markers on M2 and spacing on
M3, in 353 mm of wire and 580,000 vias.

After the fourth iteration the router was left with one violation, and it ended
with none (``[INFO DRT-0199] Number of violations = 0``), in 48 minutes on 8
threads at a peak of 26 GB, with 353 mm of wire and 579,601 vias. The antenna check
found no violation. Fill, the final report and the GDS followed, and the flow's final
report read a worst setup slack of +4.1 ps at SS with its own parasitics. The views
for the top were written from this database, one corner a session.

Sign-off of run 5
-----------------

``signoff run signoff/tfs_lane.toml -j 8 -D final=build/tfs_lane`` on run 5 ended in
SIGNOFF FAIL, with 19 checks passing, among them routing, drc, lvs, macros, grid,
placement, equiv, crossings, gatesim, bench, coverage and mutants.

===========  ======  =========================================================================
check        result  figure and cause
===========  ======  =========================================================================
parasitics   fail    8 of 62,934 nets with no or partial parasitics, among them ``scan_out[0]``
power, ir    error   the SPEF names ``scan_out[0]_scan_buffer``, whose brackets the reader
                     of the sign-off cannot match to the layout
slack        fail    hold at FF -4.6 ps, 3 endpoints, in every mode, setup met (+4.1 ps)
electrical   fail    clock slew 0.387 ns against 0.32 at the plane banks' clock gates, 12 pins
clocks       fail    port registers' clock arrival 0.134 ns from their mean at SS, against
                     0.047, 185 of 302 port registers
structure    fail    ``prm_plane[2]`` and ``test_mode`` are unread inputs, as designed
rtl          fail    synthesis turned the shift arrays ``decimated`` and ``mark_column``
                     and ``mark_row`` into memories and back into flip-flops, merged four or
                     five words to a row, whose names the check matched to other bits of the
                     RTL (12 points differ, 9 undecided)
record       error   ``runs/signoff.csv`` has no row for the lane yet
===========  ======  =========================================================================

The unread inputs are listed under ``[[allow]]`` and the renamed arrays under
``[[retimed]]`` in the lane's sign-off configuration, each with its reason, ``pair_line``
among them once the first rerun showed it too. With them, structure and rtl passed on
run 5 (``--only structure,rtl``; rtl proved all but 14 of 35,606 points, which rest on
random cycles). The rest is
for the repair round on the routed database, recorded in *Lane repair round*.

Route 6
-------

Route 6 is the lane rebuilt from a new synthesis (51,537 cells) through placement run 5
and tree run 7 (see the record of the lane's clock tree), whose tree stage makes the
repair round's edits before routing. Global routing had no overflow (15.0% of the
resources used, 453 mm) and left -19.5 ps of setup at SS after its repair. Detailed
routing (``make lane-route`` on 8 threads) took 81 minutes at a peak of 26 GB, and its
count went 15,373, 2,254, 1,311, 39, 3, 3 and 0 over seven iterations, with 354 mm of
wire and 579,961 vias. The final report read +1.9 ps of setup at SS, at 24,082 um2 (56%).

.. figure:: tfs_lane_route6_layout.png
   :width: 45%

   Route 6, routed. Logic is blue, buffers cyan, flip-flops orange, macros are outlined.

Sign-off of route 6
-------------------

``signoff run signoff/tfs_lane.toml -j 8 --out build/signoff/lane_r6`` passed every check
that the earlier runs failed: parasitics, power, ir, slack, electrical and clocks failed
only because the pending rows still named them (``nothing fails under the pending row``),
and those rows were taken out. Setup slack is +1.9 ps and hold slack +1.4 ps. The gate-level
check failed in the TAP run: the bench's new coupling-fault march found no macro model that
took the fault, since the gate-level simulation brings macro models of its own. The bench
now runs that march only where its own models are in place, and says so otherwise.

The second run, ``signoff run signoff/tfs_lane.toml -j 8 --record --out
build/signoff/lane_r6b``, took 38 minutes and wrote the lane's row of ``runs/signoff.csv``::

    figures: ... power_mw=58.482 period_ns=0.943 setup_slack_ns=0.001862 hold_slack_ns=0.00143 timed_endpoints=72560 exceptions=7 excepted_endpoints=0
    SIGNOFF PASS tfs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The margins are thin (1.9 ps of setup, 1.4 ps of hold), so any change to the lane's
flow needs a new run of the whole route. The repair round was not needed.

Sign-off of run 3
-----------------

With no detailed route, run 3 was finished with ``SKIP_DETAILED_ROUTE=1`` (global
routes only, fill, final report, GDS) and signed off whole with ``signoff run
signoff/tfs_lane.toml -j 8 -D final=build/tfs_lane``. The verdict was SIGNOFF FAIL,
with lock, design, bench, coverage, mutants, size, placement, grid, macros and drc
passing.

============  =========  =================================================================
check         result     cause
============  =========  =================================================================
routing       fail       64,093 of 64,095 signal nets open, since nothing was routed
lvs           fail       the same opens traced in the GDS
parasitics    error      extraction found no routed net
slack         error      no parasitics; the same for clocks, electrical, sdc, constrained,
                         exceptions and corners
gatesim       error      Yosys refuses the final netlist: the scan enable buffers and their
                         nets share names (``scan_enable_0_0``)
equiv         error      the same netlist fault; also rtl, structure, crossings, power, ir
record        error      ``runs/signoff.csv`` has no row for the lane yet
============  =========  =================================================================

The netlist fault is the scan stage's: ``scan_enable_tree`` in ``flow/lib/scan.tcl`` named
each buffer and its net alike. OpenROAD writes such a netlist, and Yosys refuses it.
Those nets now take the buffer's name with ``_net``, as do those of ``delay_pin``, from
run 5 on. The drc check passed on the GDS without signal wires, so it says nothing
yet about the routed lane.

Repair round and views
----------------------

The repair round (``make lane-eco``, ``flow/tfs_lane/eco.tcl``) needs a routed lane and
did not run. Its steps up to the router were tried on run 3's global-routed
database, with global-route parasitics in place of sign-off's: setup repair took 44
endpoints to 31 (worst still ``stk_tdata[87]``), hold repair with delay cells closed
the remaining 9 hold misses with 10 cells, legalisation moved only new and resized
cells, and 331 nets were taken up and routed again incrementally.

The views (``make lane-views``) were written from run 3's final database, which is not
routed, so the parasitics are the placement estimate and the views serve only as an
early start for the top. Each session loaded one corner, and the Liberty files differ
as they should: the clock-to-output arc of ``stk_tdata[0]`` starts at 764 ps in the
slow file and 487 ps in the fast one, with the egress gate's delay cells in it.
