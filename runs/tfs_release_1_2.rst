TAP MBIST_STAT ECO and release 1.2
===================================

Release 1.2 is release 1.1 with one functional ECO on the top's routed database. An
MBIST_STAT capture could read done 1 with every fail flag 0 when a core reset fell
while done was still crossing the TAP's synchroniser. The repair adds a flip-flop and
four gates beside that synchroniser. The lane, every other cell of the top and every
other wire are release 1.1's.

The change was made as an ECO rather than by a new run of the top, since it touches five
cells in the TCK domain, whose paths have 20 ns, and a new run would have brought a new
placement and route, with their own repair round, for the sake of them. The frozen RTL
and scripts stay as they were, so ``make`` still rebuilds release 1.1's database, and the
ECO is a patch of the RTL in ``eco/`` and a script on that database.

Fault
-----

The TAP took the fail flags at every TCK edge while its done synchroniser read 0, so
for the last time at the edge at which the synchroniser's output rose. That is one edge
after its first stage sampled done. A core reset that fell between those two edges
cleared the flags in the core before the second, and the TAP then held the cleared
flags while showing done for one edge. A capture at that edge read done 1 with no flag.
Release 1.1's repair had covered a core reset that fell once the TAP showed done, not
this one.

The order of clearing in the core was read from the RTL and measured on it. On a core
reset ``bist_done_all`` clears one core cycle before the spine's relay clears the
flags. A new run, Test-Logic-Reset and ``trst_n`` clear the flags 11 core cycles and
done 12 core cycles after the TCK edge or the fall of ``trst_n`` that caused them (9.5 to
11.3 ns, eight trials at different phases). Clearing ``bist_start`` alone clears
neither.

Repair
------

The TAP now takes a copy of the core's done (``done_held``) at the same edges as the
flags, while the synchroniser reads 0, and MBIST_STAT shows done only while both the
synchroniser and that copy read 1. The flags are taken until done is shown and held
while it is. A copy that reads 1 was taken before any core reset had cleared done, and
so before it cleared the flags. A new run or the end of bist mode clears the flags a
core cycle before done, but 10 ns after a TCK edge, never at one. The crossing reasons
of the ECO's sign-off configuration name this qualifier, and the frozen configuration's
reason for the fail flags now states the window that it leaves open.

The other qualified crossings of the top were read for the same cause. The APB side's
read-back and configuration snapshot registers have no reset and change only after the
acknowledge of their copy, so a reset in their source domain cannot change them under
a copy in flight.

Test
----

``tests/gate/bist_tb.sv`` gains a sweep (``+done_sweep``) that ``make bist-rtl`` runs on
the RTL top and ``make bist-sim`` on the top's netlist, with the stuck bit of the
existing reset sweep (lane 7, plane bank 4, bit 5 stuck at 1, flag 81). The release of
``rst_n`` is timed, from a measured 2,431.272 ns from release to done, so that the
core's done rises 3, 7, 13 or 17 ns after a rising TCK edge. ``rst_n`` then falls 0 to
39 ns after done in steps of 3 ns and stays low through the scan, whose capture is the
third TCK edge after done. Only done 1 with flag 81, or done 0, is accepted.

==========================================  ===========================  ==========================
run                                         before the repair            after it
==========================================  ===========================  ==========================
``make bist-rtl``, RTL top                  done 1 with no flag in 26    done 1 with flag 81 in 17
                                            of 56 polls (3 ns: delta     polls, done 0 in 39
                                            15 to 33 ns, 7 ns: 12 to
                                            30, 13 ns: 6 to 21, 17 ns:
                                            3 to 18)
``bist_top_done_sweep``, top netlist        the same 26 polls            done 1 with flag 81 in 17
                                                                         polls, done 0 in 39
==========================================  ===========================  ==========================

The RTL run before the repair read the frozen ``rtl``, the one after it the patched copy
that ``make eco-rtl`` writes, which the RTL checks now read. The netlist runs read top
eco 4 of release 1.1 and the ECO's netlist. The existing reset sweep across a capture
(14 core resets) and the TAP runs pass on both.

ECO on the routed top
---------------------

``make top-tap-eco`` applies the patch to a copy of the RTL and synthesises it as the
ECO's reference netlist (52 s). ``flow/tfs_top/tap_eco.tcl`` then reads top eco 4 and
finds the synchroniser by its register names. Synthesis of the patched RTL maps
``u_tap.done_held`` to ``DFFASRHQNx1`` with its reset on ``trst_n``, and the script
builds the same logic from five cells:

=================================  ======================  ==========================================
cell                               master                  function
=================================  ======================  ==========================================
``u_tap.done_held$_DFFE_PN0N_``  DFFASRHQNx1, LVT        the copy of done, on the synchroniser's
                                                           TCK leaf and ``trst_n`` net
its tie cell                       TIEHIx1, LVT            the flip-flop's set pin
``u_tap.done_held_mux``            AO21x1, RVT             takes done while the synchroniser reads 0
``u_tap.done_shown_nor``           NOR2x1, RVT             done shown
``u_tap.done_shown_inv``           INVx2, RVT              its inverse, onto the net that the
                                                           synchroniser's QN drove
=================================  ======================  ==========================================

The synchroniser's QN output now drives the new gates alone, and its old net, whose
eight pins are the flags' hold and capture logic, hangs on the inverter. The cells were
legalised with every other cell locked, 1.4 to 1.9 um from the synchroniser. The five new
nets, that old net, ``bist_done_all``, the TCK leaf net ``clknet_4_15__leaf_tck`` and
``trst_n``'s buffered net ``net742`` were routed alone in one session (route_alone.tcl),
up to M7 on the clock net, with no marker of the router, and the router's check around
the nine nets found no marker either. The finish report reads +5.64 ps of setup, as for
top eco 4, with TNS 0 and no slew violation. The stage took 7 minutes on 8 threads, and
ran twice with the same netlist and DEF.

The ECO's sign-off configuration (``signoff/tfs_top_eco.toml``) has the top's limits, a
``[frozen]`` table against top eco 4 and goals of its own. Its frozen check finds no
change of ports, pins, pin order, outline, placement or the M8, V8 and M9 shapes, and
one clock-tree change, the new sink ``u_tap.done_held``, which its ``except`` list
names. Figures: 5 cells added, none removed, resized or moved, 9 nets routed again.

Sign-off
--------

The build ran ``make signoff``'s stages with their commands in the clone that had built
release 1.1, whose stages up to top eco 4 were kept, since their inputs are unchanged.
The ECO, the lane's release run, the views, the ECO's release run and the checks ran,
some side by side by a driver with the same commands and keys, and ``make signoff`` then
kept those stages and ran the checks.

====================  ========  ============================================================
stage                 minutes   result
====================  ========  ============================================================
top-tap-eco           7         the same netlist and DEF as the trial in the work tree
signoff-lane          34        SIGNOFF PASS, 28 passed, as release 1.1 (setup +1.862 ps,
                                hold +1.43 ps, IR 0.265% and 0.275%, mutants 29 of 30 and
                                17 of 20)
views                 14        ``VIEWS CHECK PASS``, 123 passed, 0 failed
signoff-top           98        SIGNOFF PASS, 30 passed, the frozen check among them; the
                                lock check is not applicable outside the project's folder
checks                71        every check passes: flat timing +4.2 ps of setup and +4.9 ps
                                of hold at SS, +1.4 ps of hold at FF; IR summed 2.515% and
                                2.644%, the top's share 2.196% and 2.321%; SLVT 7.92% of the
                                block, channels 9.72 to 10.15 um; scan through 34 top chains
                                and 94,391 flip-flops; BIST, both reset sweeps, TAP and drift
                                loop (16 cycles) on the patched RTL and the netlists
====================  ========  ============================================================

The two release runs ended::

    SIGNOFF PASS tfs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 316 s
        note: clock_tree: frozen.except allows 1 changes
    PASS  crossings    15 of 15 items passed, 768 s
    PASS  slack        54 of 54 items passed, 810 s
    PASS  drc          3 of 3 items passed, 5911 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tfs_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO's configuration has its own rows in ``runs/signoff.csv``, written by a whole
``signoff run --record`` in the work tree (``-j 9``, 118 minutes, DRC 115 of them beside
the other runs). Every check passed there but ``levels``, since that tree held no run of
the lane, and for the same reason its power (9.85 mW) counted only the top's own cells.
Power was recorded again in the release build beside the lane's release run (``--only
power,record --record``, 477.696 mW), before the top's release run reached its record
check.

============================  ==============================  ==============================
figure                        release 1.1 (top eco 4)         release 1.2 (TAP ECO)
============================  ==============================  ==============================
setup at SS                   +11.767 ps (``stk4_tready``)    +11.767 ps (``stk4_tready``)
hold at SS and FF             +4.918 and +4.848 ps            +4.918 and +4.848 ps
slew, worst                   0.292 ns                        0.292 ns
port registers on ``clk``     within 16.6 ps of the mean      within 16.6 ps of the mean
wire, vias                    591,451 um, 342,840             591,462 um, 342,916
router markers, DRC deck      0, 0 on 1,040 windows           0, 0 on 1,040 windows
cells at synthesis            22,553                          22,491
registers                     4,761                           4,762
excepted endpoints            3,688                           3,700
crossings                     438                             440
IR drop at sign-off           1.7556% and 1.8473%             1.7556% and 1.8473%
power                         477.70 mW                       477.70 mW
coverage, lines and branches  99.79% and 97.49%               99.79% and 97.50%
mutants                       30 of 30, 20 of 20              30 of 30, 20 of 20
routed top against the RTL    proved                          5,307 of 5,307 registers and
                                                              1,092 outputs proved
============================  ==============================  ==============================

The ECO's synthesis maps the patched RTL afresh, with 62 fewer cells than the frozen
synthesis. The equivalence check compares the ECO's netlist with that synthesis (4,762
registers and 1,092 outputs proved), and the RTL check with the patched RTL. The twelve
further excepted endpoints and two further crossings were not broken down.

Not run or open
---------------

- The copy of done samples the core's done directly, like the synchroniser's first
  stage, and is used at the next TCK edge, a full period of 20 ns later. Sign-off
  takes it as a qualified crossing. The gate-level runs have no delays, so they show the
  logic and not this settling time.
- The order that the copy relies on is read from the RTL for a core reset. For a new
  run, Test-Logic-Reset and ``trst_n`` it rests on the measurement above, which leaves
  8.7 ns to the next TCK edge at the specified 50 MHz, and is not proved.
- The loop of route sessions in ``flow/tfs_top/tap_eco.tcl`` repeats that of the frozen
  repair round (``flow/tfs_top/eco.tcl``). Sharing it would change a frozen script,
  whose content keys top eco 4's stage.
- ``signoff/tfs_top.toml`` still judges release 1.1's top, which keeps the window that
  the ECO closes, and CI still runs its bench beside the ECO's.
- The ECO's lane release run, views and release run ran by a driver with ``make
  signoff``'s commands and keys, and ``make signoff`` kept those stages.
- Unchanged from release 1.1: the macros' typical-only views, the DRC deck on 1,040 of
  the top's 5,200 windows, four surviving lane mutants, and the lock check, which is not
  applicable in the build's clone (``signoff lock`` in the project passes).
