Repair rounds on the routed lane and top
=========================================

Lane route 6 and top route 12 left the top's sign-off with three misses that the
layout, not the RTL, calls for (the record *Top level sign-off on route 12*): setup at SS at the eight
lanes' ``stk_tready`` pins (-11.9 to -34.1 ps), setup into ``u_spine.relay_rst_n[1]``
(-1.3 ps) and slew over 0.32 ns at ten pins. A sample of the DRC deck's windows on the
top (eight windows of the stopped run in ``build/signoff/top-drc``) showed a fourth: 588
markers of ``V6.S.1-2-3`` a window, V6 cuts 34 nm apart where the deck asks for 45 nm.
Both rounds are scripted stages on the routed databases (``make lane-eco``, ``make
top-eco``) and part of ``make signoff``.

Cause of the stk_tready miss
----------------------------

The lane's own run met the pin's budget (532 ps) with 19.9 ps to spare at the egress
clock gate ``u_stackbuf.u_out_gate.u_icg``. The top times the lane's setup arc at that
pin against a launch from a top register's clock, which shares no clock path with the
lane's, so the 5% derates act on both trees in full. Read from the lane's sign-off
parasitics in OpenSTA (``report_checks -format full_clock_expanded``, route 6, SS)::

    stk_tready (in)                   44.6 ps   the pin's wire, 110 um down to the logic
    input194  BUFx12f_ASAP7_75t_SL    24.1
    _45449_   NOR2x2_ASAP7_75t_SL      9.3
    _45450_   AO21x2_ASAP7_75t_SL     34.9
    _45451_   INVx6_ASAP7_75t_SL      13.8
    u_out_gate.u_icg/ENA              21.8 ps of wire, 104 um back up; slew 71 ps
    gate clocked at 1205.9 - 943 ps   on the macro tree, 140 ps before the registers
    library setup time                75.0 ps (ICGx1_ASAP7_75t_R at 71 ps of slew)
    slack                            +19.9 ps

The next endpoints from the pin (``stk_tlast``, ``stk_tuser``) had +98 ps, so the gate
alone set the arc that the top reads.

Lane round (eco 5)
------------------

A first try (eco 4) moved the four cells of that path beside the gate (``_45449_``, ``_45450_``,
``_45451_``, ``input194``, each within 0.4 um of its target after legalisation) and
routed their eight nets again. The router's first pass took 25 minutes and 26 GB and
left 643 markers; after two more passes 613 remained, all of them metal spacing on M1
(235) and M2 (378), which the route of route 6 (0 markers) did not have. The round was
stopped (``build/lane-eco8.log``) without a database. A probe found the markers' cause later
(section The markers of eco 4 below): they are not the moves'.

The round that stands changes no wire. Two cells take another threshold voltage of the
same layout:

- ``u_stackbuf.u_out_gate.u_icg`` from ``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL``,
  whose setup at 71 ps of data slew is 41 ps in place of 75 ps;
- ``clkbuf_leaf_15_clk``, the buffer that clocks that gate, from ``BUFx8_ASAP7_75t_L`` to
  ``BUFx8_ASAP7_75t_R``, which clocks the gate about 12 ps later at SS. Its other branch
  is the coarse peak's three clock gates.

A what-if in OpenSTA on route 6 with the sign-off parasitics (``replace_cell``; func
mode) read before the round:

==============================================  =========  =========  ================
figure                                          route 6    gate SLVT  and buffer RVT
==============================================  =========  =========  ================
setup at the gate's enable, SS                  +19.9 ps   +53.8 ps   +66.0 ps
hold at the gate's enable, SS                   +206.9 ps  +186.5 ps  n/a
setup into the coarse peak's registers, SS      +75.2 ps   +75.2 ps   +59.6 ps
hold into the coarse peak's registers, FF       +8.9 ps    +8.9 ps    +8.9 ps
==============================================  =========  =========  ================

The gate's clock output moves 11 ps earlier with the SLVT cell and about as much later
with the RVT buffer, so the 133 registers behind it keep their clock. The round's
finish report (``build/tfs_lane/eco/reports/6_finish.rpt``) reads +1.86 ps of setup,
as route 6 did. The views written from it, one corner a session, give the pin's setup
arc at SS as -99.8 ps, from -53.1 ps (46.7 ps easier for the top); its hold arc is
unchanged (271.2 ps).

Top round (eco 1)
-----------------

The round changes no signal wire either:

- The via definition ``via6_7_544_36_1_8_66_66``, which pdngen placed 110,626 times in
  the stacks from the M2 rails to the M7 straps, has eight 32 nm cuts 34 nm apart. It
  now has seven cuts 45 nm apart over the same 494 nm, so its enclosures stand. The
  lanes' own M6 to M7 arrays already had 48 nm.
- Eight scan flip-flops whose QN drives a long wire (slew 0.32 to 0.333 ns at nine pins)
  take ``SDFHx1_ASAP7_75t_SL`` in place of the LVT cell, and the reset relay buffer
  ``wire20901`` takes ``BUFx16f_ASAP7_75t_SL``. A what-if at SS read the nine pins at
  0.30 ns at most, and hold from the flip-flops at FF at +22.3 ps (from +38.0).
- The slew of 0.368 ns at ``wire17259/A`` stays: 170 um of wire lie behind
  ``wire20901``, and a buffer between would need a detailed route of the whole top.

The round's finish report with the lane round's views (``build/tfs_top/eco``) reads
+7.65 ps of setup, from -39.1 ps on route 12.

Sign-off of the rounds
----------------------

The lane, whole, on eco 5::

    signoff run signoff/tfs_lane.toml -j 6 --record          (build/signoff/tfs_lane)
    SIGNOFF PASS tfs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +1.9 ps and hold +1.4 ps, 58.48 mW, the figures written to
``runs/signoff.csv``.

The top, whole, on eco 1 with the lanes of eco 5, started beside the lane's run::

    signoff run signoff/tfs_top.toml -j 8 --record           (build/signoff/tfs_top)

=============  ========  ===================================================================
check          result    what it found
=============  ========  ===================================================================
slack          pass      every item; it fails only on its pending row, now removed. Setup
                         +12.6 ps at SS (``u_lane4/stk_tready``, -34.1 on route 12), +15.5 ps
                         into ``u_spine.relay_rst_n[1]`` (-1.3), +171.4 ps at FF; hold +11.5
                         ps at SS and +9.5 ps at FF
electrical     open      one pin over 0.32 ns, ``wire17259/A`` at 0.362 ns at SS, 0.361 at
                         FF and 0.360 at TT, in every mode; the nine other pins of route 12
                         pass
power, ir      pass      but the lanes counted no power (0.46% and 0.43% of drop): the lanes'
                         own run on the eco 5 layout had not ended when these checks ran
clocks, sdc,   pass
constrained,
exceptions
routing, lvs   pass      routing in 89 minutes with nothing else of this size beside it
macros, grid,  pass
placement,
parasitics,
corners
logic and      pass      lock, size, structure, design, equiv, rtl, crossings, bench,
function                 coverage, gatesim, mutants
drc            pass      the deck on 1,040 of the die's 5,200 windows (188 minutes); 1,607,780
                         markers in 20 rules that stock blocks break too; none in another
                         rule, so no ``V6.S.1-2-3`` (574 to 588 a window on route 12)
levels         fail      no lane run for this GDS: the lane's run had not ended when the
                         top's began (listed in ``signoff/pending``)
record         pass      16 figures written to ``runs/signoff.csv`` (the check fails only on
                         its stale pending row, now removed)
=============  ========  ===================================================================

The verdict: SIGNOFF FAIL, 25 passed; failed drc, slack and record on stale pending rows,
and levels; open: electrical.

Flat timing on both rounds (``make flat-timing METRICS_DIR=build/metrics-eco``, 6 of 6
sessions): setup +4.2 ps at SS (-5.1 on route 12), hold -2.6 ps at SS in every mode
(``stk1_tready`` into lane 1's skid clock gate, -2.8 before), and +1.4 ps of hold and
+172.1 ps of setup at FF.

Second rounds (lane eco 6, top eco 2)
-------------------------------------

The first rounds left two misses: flat hold at the lanes' skid clock gate and the slew at
``wire17259/A``. The second rounds are the same scripted stages (``make lane-eco``,
``make top-eco``) with one edit more each.

Lane eco 6. Flat timing on the first rounds read, at SS in every mode::

    u_lane1/u_stackbuf.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  853.13  850.53   -2.60 (VIOLATED)
    u_lane3/u_stackbuf.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  846.78  850.82    4.04 (MET)
    u_lane5/u_stackbuf.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  844.31  850.50    6.18 (MET)
    u_lane1/u_stackbuf.skid_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  795.25  805.24    9.98 (MET)

The path runs from the top's ``stk1_tready`` port through the top's input buffer, the
lane's ``input194`` (``BUFx12f_ASAP7_75t_SL``), ``_85555_`` (``OR3x1_ASAP7_75t_R``),
``_85556_`` (``INVx1_ASAP7_75t_SL``, 78.5 ps of slew into 9.4 fF) and the gate's delay cell
``u_stackbuf.u_skid_gate.u_icg_enable_delay_0`` (``HB1xp67_ASAP7_75t_L``). The lane's own
run, with its port budget, leaves 63.5 ps of hold there at SS; the top's wire brings the
port's edge earlier against the lane's clock than the budget assumes, which no check of
either level compares. A what-if in OpenSTA on lane eco 5 with the lane's sign-off
parasitics (``replace_cell``, the flow's constraints, SS and FF loaded):

=================================================  =========  ===============  ==================
figure                                             eco 5      ``_85556_`` RVT  and delay cell RVT
=================================================  =========  ===============  ==================
hold at the skid gate's enable, SS                 +63.5 ps   +82.2 ps         +95.3 ps
hold at the skid gate's enable, FF                 +29.0 ps   +34.4 ps         +39.1 ps
setup at the skid gate's enable, SS                +86.0 ps   +58.3 ps         +37.5 ps
setup at the egress gate's enable, SS (the arc)    +31.7 ps   +31.7 ps         +31.7 ps
hold at ``skid_valid``, SS                         +74.9 ps   +74.9 ps         +74.9 ps
=================================================  =========  ===============  ==================

The inverter alone takes the RVT cell of the same layout; the delay cell stays LVT, so
that the skid gate's setup stays 26.6 ps away from the egress gate's, which sets the
view's setup arc. The round changes no wire and skips the router. Its finish report reads
+1.86 ps of setup, as eco 5 did. The views written from it, one corner a session, keep
the setup arc at ``stk_tready`` (-99.8 ps at SS, -44.7 ps at FF) and ease the hold arc
from 271.2 to 263.2 ps at SS (rise) and from 157.7 to 156.4 ps at FF; the next hold
endpoint, ``skid_valid``, now sets it.

Flat timing with the lane of eco 6 and the top of eco 1 (``make flat-timing
METRICS_DIR=build/metrics-eco6`` with the lane's eco 6 netlist and the parasitics of the
lane's sign-off run on eco 5, whose wires eco 6 keeps): ``FLAT TIMING PASS: 6 of 6
sessions, 0 failures``; setup +4.2 ps and hold +10.0 ps at SS (``u_lane1``'s
``skid_valid``), hold +1.4 ps and setup +172.1 ps at FF, in every mode.

Top eco 2. ``wire20901`` drives ``wire17259`` over 168 um of M3 in the 10.15 um channel
between ``u_lane3`` and ``u_lane4``; the sign-off parasitics of eco 1 give that net one
resistance of 5,254.9 ohm out of 5,489.8 and 30.3 fF, so the slew at the far pin (0.362 ns
at SS, 0.360 at TT, 0.361 at FF) is the wire's, and no cell swap mends it. The round adds
``reset_relay_split`` (``BUFx12f_ASAP7_75t_SL``) half way along, legalised with every other
cell locked (it landed at 647.676, 218.970 um, nothing else moved), and routes only its two
nets.

The router cannot route two nets alone on the routed top: its first pass covers the whole
die (40 minutes on route 12) and rips up wires near the nets it routes. The stage therefore
holds every other signal net (34,894 nets, 601,828 shapes) as special wiring for the time
of the route (``flow/tfs_top/route_alone.tcl``). The first try ran the router in the
round's own session and stopped as it wrote its access points back::

    free(): invalid pointer
     8# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     9# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

since the routed database already holds the access points of route 12. The route now
runs in a session of its own from a DEF of the database without fill
(``route_alone_session.tcl``), and the two nets' wiring comes back from that session's
DEF (``def_wiring.py``), path by path. An earlier try also stopped on the global route's
stored guides of the held nets (``DRT-0218 Guide is not connected to design``); held nets
now lose their guides, which a routed net needs no more. The router::

    [INFO DRT-0199]   Number of violations = 1.      (first pass, a short on M3)
    [INFO DRT-0199]   Number of violations = 0.      (second pass)

about a minute a pass, both halves again on M3 (84 and 83 um). The round's finish report
(``build/tfs_top/eco/reports/6_finish.rpt``, the flow's own extraction, with the views of
lane eco 6) reads +7.65 ps of setup, as eco 1 did, and 110 ps of slew at
``wire17259/A``.

Sign-off of the second rounds
-----------------------------

The lane, whole, on eco 6::

    signoff run signoff/tfs_lane.toml -j 6 --record --out build/signoff/tfs_lane
    SIGNOFF PASS tfs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +1.9 ps (SS, inside the resampler) and hold +1.4 ps (FF, ``skid_data[67]``),
slew at most 0.314 ns, 58.48 mW and 0.27% of drop on each rail; the 14 figures it wrote to
``runs/signoff.csv`` equal those of eco 5.

The top, whole, on eco 2 with the lanes of eco 6, started once the lane's run had ended
(``signoff run signoff/tfs_top.toml -j 10 --record``). The kernel stopped it 50 minutes
in, out of memory (``Out of memory: Killed process ... (python3) ... anon-rss:20394948kB``),
while the project's own IR session (9.8 GB) and two flat-timing sessions ran beside it.
Those were stopped or let end, and the run started again alone at ``-j 12``
(``build/top-signoff16.log``). It ended ``SIGNOFF PASS tfs_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`` after 9,423 s for the deck:

=============  ========  ===================================================================
check          result    what it found
=============  ========  ===================================================================
electrical     pass      19 of 19: no pin over 0.32 ns in any mode or corner; the worst is
                         ``_20672_/A`` at 0.316 ns at SS (``wire17259/A`` was 0.362 ns)
slack          pass      54 of 54: setup +12.6 ps at SS (``u_lane4/stk_tready``), hold
                         +11.5 ps at SS and +9.5 ps at FF, setup +171.4 ps at FF
power          pass      each lane counted with the 58.48 mW of its own run
lvs, grid,     pass
macros,
placement,
parasitics,
corners
clocks, sdc,   pass
constrained,
exceptions
logic and      pass      lock, size, structure, design, equiv, rtl, crossings, bench,
function                 coverage, gatesim, mutants
ir             pass      drop 1.81% on VDD and 1.90% on VSS in its solver's log, within 1.9%,
                         each lane counted with its run
routing        pass      6 of 6
drc            pass      the deck on 1,040 of the die's 5,200 windows; 1,607,780 markers in
                         the 20 rules that stock blocks break too, none in another rule
levels, goals  pass      the lane's run of eco 6 says PASS on the same GDS and RTL
record         pass      16 figures written to ``runs/signoff.csv``
=============  ========  ===================================================================

The run of the first rounds took 188 minutes for the deck at eight jobs. The machine has
room for one such run at a time and nothing of size beside it: the top's IR in sign-off
holds about 20 GB.

Before the top's run, ``levels``, ``power`` and ``ir`` ran alone on top eco 1 with the
lane's run of eco 5 ended (``--only levels,power,ir --out build/signoff/top-levels13``):
power 477.7 mW with each lane at 58.48 mW; drop 1.8146% on VDD at ``u_lane0`` and 1.8996%
on VSS at ``u_lane7``, against 1.9%; levels passed its lane item and failed only on the
stale pending row, which went.

The markers of eco 4
--------------------

``make lane-move-probe`` (``flow/tfs_lane/move_probe.tcl``) makes eco 4's steps again on
the routed lane (``build/tfs_lane/6_final.odb``, route 6 as rebuilt): fillers out, the four
cells set 1.6 to 4.6 um left of the gate on its row with every other cell locked (the
placer moved them by at most 0.02 um and moved no other cell), the eight nets' wires
destroyed, global route's incremental end, and the router on 8 threads with its markers
written (``-output_drc``). With ``PROBE_MOVES=0`` it makes the same steps without moving a
cell or destroying a wire, as the control. ``flow/tfs_lane/move_probe_markers.py`` sums
the router's report.

================================  ======================  ======================
figure                            moves (eco 4's steps)   control, no move
================================  ======================  ======================
markers after the first pass      622                     613
  metal spacing M1, M2            235, 378                235, 378
  shorts M3, M5; cut spacing V4   6, 2; 1                 none
markers after the second pass     613 (235, 378)          613 (235, 378)
first pass                        12.9 min, 25.6 GB       11.7 min, 26.2 GB
================================  ======================  ======================

The control, which changes nothing, leaves the same 613 markers as the moves do after their
second pass, line for line in the router's report, with eco 4's split by layer; the moves'
own nine markers (shorts and a cut spacing) went in the second pass. Of the 613
(``build/tfs_lane/move_probe/markers.txt``):

- 5 lie within 5 um of a moved cell, and the control has the same 5; the rest spread over
  the lane, 18.9 to 132.5 um in x and 12.7 to 290.5 um in y;
- every one names a net that carries one of the clock tree's non-default rules
  (``CTS_NDR_0`` to ``CTS_NDR_85`` on 180 nets: double width and spacing, 36 nm of spacing
  on M1 to M3), against VDD or VSS in 536, a cell in 37, a signal net in 36 and another
  rule net in 4; none names one of the eight rerouted nets;
- 575 have a smaller side of 18 nm (M1, M2) or 27 nm (M2), gaps that the LEF's spacing
  allows and the rule's 36 nm does not; the others are 7 to 8 nm (37) and 25 nm (1) on M1.

With ``PROBE_ITERATIONS=1`` the router makes two passes (``-droute_end_iter 1``). The moves'
session stopped after its router had ended and written its report, on a Tcl error from its
script being changed while it ran; the report is the router's whole list, and
``markers.txt`` comes from a later placement-only session that wrote the rule nets.

So the router, started again on the routed lane read from its database, holds the tree's
rule nets to the rule's spacing in places where its own route 6 run had left them at the
LEF's spacing and counted no marker. Sign-off's routing check holds such nets to the LEF's
spacing, and the kit's deck passed route 6 and the rounds built on it. Why the router counts
these places on a routed database and not while it lays the wires was not traced. The
probe's first run with the moves, with three passes (``PROBE_ITERATIONS=3``, 33 minutes),
read 622 and 613 in its first two passes and stopped in its third on DRT-1231 at seven
flip-flop pins across the lane that no edit touched, as the first rounds did (the record
*Lane repair round*).

For a repair round on the routed lane this means that any round that runs the router over
the whole lane starts from these 613 markers, whatever it changes; the rounds that stand
change cells in place, or, at the top, route only their own nets with every other net held
(``flow/tfs_top/route_alone.tcl``).

Open
----

None of this record's items is open: the project's own IR check passed on the rounds (the
record *Static IR of both levels*), and eco 4's markers are explained above as far as the
probe went.
