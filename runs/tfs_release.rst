Release build and whole runs with the outline
=============================================

Whole runs with the outline goals
---------------------------------

The specification's outline at 53% utilisation joined both levels' limits as a goal on
``die_area_um2`` (lane at most 43,700 um2, top at most 520,000 um2). Both levels' whole
sign-off runs were made again with ``--record`` on the build of the record *Rebuild from a
clean checkout* (lane eco 6, top eco 2), the lane first:

=====  ==========================================  =======  ========================  ============================
level  command                                     time     verdict                   goal
=====  ==========================================  =======  ========================  ============================
lane   ``signoff run signoff/tfs_lane.toml -j 6``  29 min   SIGNOFF PASS, 27 passed   43,624.5 um2 against 43,700
top    ``signoff run signoff/tfs_top.toml -j 8``   120 min  SIGNOFF PASS, 29 passed   520,000 um2 against 520,000
=====  ==========================================  =======  ========================  ============================

Both ran with ``--record``.

::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tfs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals ``runs/signoff.csv``, which did not change: lane setup +1.862 ps and
hold +1.43 ps, 58.48 mW; top setup +12.601 ps and hold +9.502 ps, 477.69 mW. The lane's run
was made from a second work tree of commit 27ba67a outside the project's folder, where the
lock check found no locked files to compare and was not applicable; ``signoff lock`` in the
checkout gave ``LOCK PASS``. The top's run was made in the checkout at commit c132bd5, whose
sign-off inputs equal 27ba67a's, and read the lane's run for its levels check.

The top's run judges the top of the rebuild, whose M9 straps stand 0.8 um west of the bump
map's sources (the *Integration notes*, section Bump map and grid). Commit 172794c moved them
to where the map puts them, so the release build below carries a different M9 layer and
needs its own run.

Release build
-------------

Release 1.0 was built by ``make signoff`` from clean clones of the repository into one
build folder that began empty, with an empty home folder. The build took four
invocations, each keeping the stages whose inputs had not changed:

==========  ========  ================================  =========================================
invocation  commit    stages run                        how it ended
==========  ========  ================================  =========================================
1           172794c   lane to top-eco                   stopped at views, which had no target yet
2           a870b36   views                             stopped in the lane's sign-off at the end
                                                        of a working session
3           716253a   top-eco, views                    stopped in the lane's sign-off by
                                                        ``SIGNOFF ERROR: CI and releases compare
                                                        figures with the record; write it in a
                                                        run of your own``, since ``--record``
                                                        had been added to the release runs
4           54cdcd2   views, signoff-lane,              ended with every stage passed
                      signoff-top, checks
==========  ========  ================================  =========================================

Invocation 3 ran the top's repair round again because it had gained the wider V6 arrays
at the lanes' supply pins (commit ba80361), and invocation 4 ran the views again because
the hand-off check had been strengthened (the record *Hand-off views*). A start at
140a7c7 was stopped a minute into its repair round to add ``--record``, which was then
taken out again. The release's stages and the run that built each:

==================  ==========  ========  ===================================================
stage               invocation  minutes   result
==================  ==========  ========  ===================================================
lane                1           108       route 6 again: 354,258 um of wire, 579,961 vias
lane-route-views    1           1
lane-eco            1           5
lane-views          1           2
top-place           1           23
top-cts             1           6
top-route           1           89        586,035 um of wire, 335,224 vias, 0 violations
top-eco             3           7         V6 arrays at the lanes' pins widened to 3 x 7
views               4           13        VIEWS CHECK PASS, 123 passed
signoff-lane        4           16        SIGNOFF PASS, 28 passed
signoff-top         4           81        SIGNOFF PASS, 29 passed
checks              4           71        every check passed
==================  ==========  ========  ===================================================

The stages sum to 7.0 hours of wall time on 15 cores; invocation 4 took 184 minutes. The
lane's detailed route was held for 8 minutes by a memory watch in invocation 1, while a
whole top sign-off run needed the memory. Both detailed routes repeat the first rebuild
exactly, so the layouts differ from those of the whole runs above only in the top's M9
straps (moved 0.8 um east onto the bump map's sources, commit 172794c) and the V6 arrays
at the lanes' pins.

Sign-off of the release
-----------------------

Both levels' ``signoff run --release`` passed at 12 cores, the lane first. The release
bars fail any open item, and the record check compares the main figures with
``runs/signoff.csv`` within 2%.

::

    SIGNOFF PASS tfs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's folder, where it finds
no locked files; ``signoff lock`` in the project gave ``LOCK PASS``. The figures beside
those of the whole runs on the layouts before the two grid changes:

==========================================  ========================  ========================
figure                                      whole runs (old grid)     release
==========================================  ========================  ========================
lane setup, SS                              +1.862 ps                 +1.862 ps
lane hold, FF                               +1.43 ps                  +1.43 ps
lane IR at the workload, VDD and VSS        0.265%, 0.275%            0.265%, 0.275%
top setup, SS (``u_lane4/stk_tready``)      +12.601 ps                +14.859 ps
top hold, SS and FF                         +11.516 ps, +9.502 ps     +11.496 ps, +9.519 ps
top slew, worst at SS                       0.316 ns                  0.3159 ns (``_20672_/A``)
top IR at the workload, VDD (``u_lane0``)   1.8146%                   1.7556%
top IR at the workload, VSS (``u_lane7``)   1.8996%                   1.8471%
top power                                   477.69 mW                 477.7 mW
top DRC                                     no judged marker,         no judged marker,
                                            1,040 windows             1,040 windows
mutants, lane                               29 of 30, 16 of 20        29 of 30, 16 of 20
mutants, top                                30 of 30, 20 of 20        30 of 30, 20 of 20
==========================================  ========================  ========================

The wider V6 arrays take 0.05 to 0.06 points off sign-off's drop of the top on both
rails, which had met its 1.9% by 0.0004 points. No V6 spacing or enclosure marker was
found in the deck's 1,040 windows; the arrays add markers of ``V6.M7.AUX.2`` only, one of
the 20 rules that the kit's stock blocks break too and that sign-off does not judge. The
top's setup at SS on ``stk4_tready`` rose by 2.26 ps with the same routing (586,036 um in
sign-off's count), so it comes from the extraction of the wires beside the changed
straps. That cause was not traced further.

Whole runs with the record on the release
-----------------------------------------

The release runs compare their figures with ``runs/signoff.csv`` and cannot write it, so
the top's whole run was made again with ``--record`` on the release's layouts, from a
clone of commit fa14065 (the release's design and layout, with the bench's tap run of
commit 411ec11) with ``-j 10``. It gave ``SIGNOFF PASS tfs_top: 28 passed`` in 94 minutes,
with both goals, levels on the release's lane run and mutants 30 of 30 and 20 of 20.
It wrote the top's setup slack of +14.859 ps and hold slack of +9.519 ps into the record,
which held +12.601 ps and +9.502 ps from the run on the earlier grid. Every other figure of
the record is unchanged.
The lane's whole run with ``--record`` from the same clone (``-j 3``, 60 minutes) gave
``SIGNOFF PASS tfs_lane: 27 passed`` with its goal, left every figure of the record as it
was, and caught 17 of the 20 control mutants with the later bench.

The project's own checks
------------------------

The last stage runs the project's own checks on the release's netlists, parasitics and
layouts as the two sign-off runs wrote them (``build/signoff/tfs_lane`` and
``build/signoff/tfs_top``). Every one passed::

    FLAT TIMING PASS: 6 of 6 sessions, 0 failures
    IR PASS: 0 failures
    METRICS PASS: 0 failures
    PASS scan-sim lane: 4 chains, 11228 flip-flops, every bit out after its chain's length
    PASS scan-sim top: 34 chains, 94391 flip-flops, every bit out after its chain's length
    PASS bist-sim lane: done in 2565 core cycles, fail flags 200 as planted
    PASS bist-sim top: done in 2565 core cycles, fail flags 0000010000000000000000 as planted
    PASS tap-sim: IDCODE, BYPASS and trst_n with tck stopped, tdo moving only on falling tck
    PASS drift-loop gate: 16 cycles at most over 24 fits, limit 32

==========================================  ========================  ========================
figure                                      earlier rounds            release
==========================================  ========================  ========================
flat setup, SS                              +4.2 ps                   +4.2 ps
flat hold, SS and FF                        +10.0 ps, +1.4 ps         +10.7 ps, +1.4 ps
IR summed at 1.25 times, VDD and VSS        2.588%, 2.725%            2.515%, 2.643%
IR, top's share, VDD and VSS                2.265%, 2.402% (fail)     2.192%, 2.320%
SLVT share of the block                     7.93%                     7.93% (42,353 of 534,009)
channels between lanes                      9.72 to 10.15 um          9.72 to 10.15 um
scan chains, lane and top                   4 x 2,807, 34             4 x 2,807, 34
drift loop, RTL and netlist                 16 cycles                 16 cycles
==========================================  ========================  ========================

The earlier figures are those of ``make flat-timing`` and ``make metrics`` on the rebuilt
rounds (commit bbd02c3) and of ``make ir`` on the earlier top eco 2 (commit 795599c). The
flat hold at SS moved with the top's extraction, as its setup did. The scan shift
simulation runs every chain with two random seeds, and both pass. The static IR report gives the drop at every lane instance.

Not run or not covered
----------------------

Sign-off's DRC deck ran on 1,040 of the top's 5,200 windows and 90 of the lane's 450, as
it samples them. The lock check is not applicable in a clone outside the project's
folder. The memories' views are typical only, so their slack at SS and FF, their power
and the IR figures that rest on it are estimates. After the release, commit 411ec11 added
a stimulus to the bench's tap run that catches one more of the lane's mutants (17 of 20
in control, the record *Surviving mutants of the lane*); the release's runs used the
bench before it.
