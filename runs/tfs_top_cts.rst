Top level clock tree
====================

These runs built the clock trees of ``tfs_top`` on run 7 of the placement with ``make
top-cts TOP_LANE_VIEWS=/work/main/build/tfs_lane/views TOP_THREADS=6``. The lanes are
timed by the routed lane's views, a slow and a fast Liberty, at both corners. The tree
builder ran with BUFx8 and BUFx12 in LVT and clock wires estimated on M5. After the
tree, ``flow/tfs_top/clock.tcl`` reads the flow's SDC again with ``::clock_tree_built``
set and repairs setup and then hold at SS and FF together, with margins of 5 ps and
15 ps. Slack is from placement parasitics and the flow's SDC.

Placement run 7
---------------

Run 7 is the flow of run 6 with the tracker's lane offsets registered. It placed
28,392 cells of the top's own (4,391 um2) and 885 um2 of taps::

    [INFO FLW-0984] setup at slow: worst -414.3 ps, total -23923.0 ps
    [INFO FLW-0984] hold at fast: worst -54.8 ps, total -16362.0 ps
    u_spine.half_rst_n[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  878.61 1013.07 -134.45 (VIOLATED)

The -414 ps is the flow's bound on ``scan_en``, whose tree runs from the south pin to the
tracker through sixteen repeaters (1,291 ps). The ``clk`` group is 134 ps short at
``u_spine.half_rst_n``, from the core reset synchroniser in the control to the half
stages, and then at the configuration registers of ``u_regs`` (-81 ps).

Runs
----

===  ==============================================  ==========  ==========  ==========  ==============
run  change                                          WNS (ps)    TNS (ps)    hold (ps)   result
===  ==============================================  ==========  ==========  ==========  ==============
1    first tree                                      n/a         n/a         n/a         DPL-0036
2    fences lifted before the tree                   -1,394.8    -516,978    -452.4      stopped
3    lanes off the tree, joined again after          n/a         n/a         n/a         EST-0104
4    parasitics estimated before the repeaters       n/a         n/a         n/a         stopped
5    delay cells at each lane's clock pin            n/a         n/a         n/a         script error
6    the same, script mended                         -1,285.5    -395,290    -364.4      stopped
7    resets counted from the clock at the port       -395.1      -55,449     -242.9      database
===  ==============================================  ==========  ==========  ==========  ==============

Figures of runs 2 and 6 are before repair, those of run 7 after it.

Run 1: the fences
-----------------

The legaliser after the tree could not place 141 clock buffers and dummy loads
(``clkload*``, DPL-0035 and DPL-0036). The tree had put them inside exclusive fences,
whose groups they do not belong to, and the legaliser could not take them out within
its reach of 500 sites and 100 rows. The fences served placement only, so
``flow/tfs_top/clock_wires.tcl`` now removes the regions and groups before the tree.

Run 2: the lanes on the macro tree
----------------------------------

The tree builder put the eight lanes with the top's 44 clock gates on one macro tree, and
the 2,536 ungated registers on another. It balanced the two with the lanes' insertion
delay from their Liberty and 179 delay buffers on the register tree::

    [INFO FLW-0962] clk registers at slow: mean arrival 1239.2 ps over 4203 clock pins
    [INFO FLW-0963] u_lane0/clk: slow 510.9 ps, fast 364.6 ps
    [INFO FLW-0966] slow: lane insertion 483.4 ps, lane registers minus top registers -247.2 to -202.3 ps
    [INFO FLW-0961] clock tree: setup at slow, worst -1394.8 ps, total -516977.8 ps

The clock gates then stood about 700 ps before the ungated registers, so every path
between a gated and an ungated register missed by up to 1.4 ns, and the lanes' registers
were clocked 202 to 247 ps before the top's. Setup repair made no progress in 500
iterations and the run was stopped.

Runs 3 and 4: the lanes joined after the tree
---------------------------------------------

The lanes' clock pins now leave the clock net before the tree and join the clock port
again after it, with repeaters from ``repair_clock_nets``. Run 3 stopped at the
repeaters (EST-0104) without a parasitic estimate; run 4 estimated first. Without the
lanes the tree builder left the gates and the registers on one balance::

    [INFO FLW-0966] slow: lane insertion 483.4 ps, lane registers minus top registers -540.7 to -238.5 ps
    [INFO FLW-0962] clk registers at slow: mean arrival 1132.9 ps over 4203 clock pins
    [INFO FLW-0963] u_lane3/clk: slow 109.1 ps, fast 84.6 ps
    [INFO FLW-0963] u_lane0/clk: slow 410.9 ps, fast 325.6 ps

The top's own tree reaches registers from the north band to the south strip over the
whole 1,300 um die, and its mean arrival at SS is 1,133 ps, more than the lanes' pins
(109 to 411 ps, the repeaters running outwards from the centre) and their insertion of
483 ps together. Delay cells at the tree's roots would have made it later still, so run 4
was stopped, and run 5 delays each lane's clock pin instead, by one HB4xp67 cell (about
65 ps at SS) for each 65 ps that its registers lead the top's.

Runs 5 to 7: delay cells at the lanes and the reset bound
---------------------------------------------------------

Run 5 stopped on a script error in the report of the lanes' arrivals. Run 6 placed four
to eight delay cells beside each lane's clock pin, and the lanes' registers then came
within 53 ps of the top's at SS::

    [INFO FLW-0967] u_lane3: 540.3 ps early at slow, 8 delay cells
    [INFO FLW-0966] slow: top registers 1132.9 ps, lane insertion 483.4 ps, lane registers minus top registers -0.6 to 52.7 ps
    [INFO FLW-0966] fast: top registers 739.3 ps, lane insertion 275.4 ps, lane registers minus top registers -78.4 to -50.3 ps
    [INFO FLW-0961] clock tree: setup at slow, worst -1285.5 ps, total -395289.5 ps

The worst path ran from ``rst_n`` through the test bypass to ``u_spine.half_rst_n``.
The constraints gave ``rst_n``, ``presetn`` and ``trst_n`` their input delay at the mean
arrival, with a reference pin, under a bound with ``-ignore_clock_latency``. Once the
tree exists that adds the tree's 1,133 ps to the launch and leaves the bound of 943 ps
as it is, the fault that the lane's first tree met on ``scan_en``. A scratch build of the
same tree showed the register path from ``u_reset.u_core_sync`` to the same flip-flop
27.5 ps short, so the 1.3 ns was the constraint's. Run 6 was stopped. Run 7 gives the
three resets, and ``test_mode`` and ``scan_en`` in the flow's SDC, their delay from the
clock at the port (``-clock`` alone).

Run 7
-----

Run 7 took 13 minutes. The trees as built, at SS and FF:

=====================================  ==============  ==============
arrival                                SS (ps)         FF (ps)
=====================================  ==============  ==============
``clk``, top registers, mean of 4,203  1,132.9         739.3
``clk``, latest top register           1,464.1         n/a
lanes' clock pins                      648.8 - 702.2   385.5 - 413.6
lane registers less top registers      -0.6 to +52.7   -78.4 to -50.3
``pclk`` registers, mean of 242        181.7           102.0
``tck`` registers, mean of 118         149.2           85.2
=====================================  ==============  ==============

The lanes' insertion, the midpoint of the clock tree arcs of their Liberty, is 483.4 ps
at SS and 275.4 ps at FF. Four lanes (2 to 5) stand more than 30 ps from the top's registers at
SS, and all eight at FF, where the delay cells are relatively faster than the tree.

Setup repair left -380 ps on the flow's bound from ``scan_en`` into the tracker's scan
enables, as in placement run 7, and the ``clk`` group 357 endpoints short. Hold repair
stopped with RSZ-0064 at -244 ps, worst at ``u_spine.rpt_score[62]``, whose data comes
from lane 7 and whose clock is among the latest of the top's tree. The design area is
354,464 um2 (69%).

Open
----

The top's own tree is slow. From the clock pin at the middle of the north edge it
reaches the core reset synchroniser in 1,091 ps and the far spine stages in up to
1,464 ps, through about 25 stages of BUFx8 and BUFx12 and wire repeaters across the
1,300 um die. Its spread of about 330 ps above the mean is what hold repair meets at the
spine's report registers, and it moves the lanes' delay cells with it. A built trunk, an
H-tree from the pin with its taps at the lanes' drop points, on M5 to M7, is the next
step before routing, with the lanes' pins and the spine stages hung on the same taps.
A trial of global routing on run 7 (``make top-grt``) stopped in pin access, before
any routing::

    [ERROR DRT-0073] No access point for u_lane0/bist_done (tfs_lane).

Five of the eight lanes' ``bist_done`` pins failed. In the lane's abstract the pin is a
24 nm wide shape on M5 at the south edge (x = 77.808 um), like the other south pins,
which all found access. Why this one has none, whether an M5 strap of the lane or the
abstract's blockage stands beside it, was not examined. The lane's pin placement has to
leave it an M5 track clear of the lane's straps before the top can be routed. The stages after global
routing were not run.

Built trunk, runs 8 to 10
-------------------------

Runs 8, 9 and 10 below are trunk runs 1, 2 and 3. The built trunk replaces the stock tree of ``tfs_top`` from placement run 8 (copied into ``build/topclk``, ``build/topclk2`` and ``build/topclk3``). Every run was ``make top-cts TOP_DIR=build/topclkN TOP_THREADS=6
TOP_LANE_VIEWS=/work/main/build/toplane`` (run 2 with 5 threads). Slack is at placement
parasitics from the flow's SDC, as the flow reports it (FLW-0961).

Trunk
-----

``flow/tfs_top/clock_wires.tcl`` builds the trunk before the tree:

- A root buffer under the clk pin (650.0, 394.9 um) and a binary tree over the eight lanes' clock
  pins, one row of repeaters a level (y 394.9, 382.9, 370.9, leaves at 358.9 um), BUFx12 at most
  80 um apart. Every segment is 79 um (half the lane pitch), so every leaf is 8 stages and 553 um
  of run (plus 36 um of jogs) from the root.
- At each leaf, a BUFx12 beside the lane's clock pin (the lane's tap), the north band's taps, and a
  drop to the south strip: 84 um west to the channel west of the lane (lane 0 along the core
  edge), then 343 um down the channel in four stages to a junction at y 16 um. All eight drops are
  the same.
- Taps follow the placement fences, which the script records before it lifts them: one a spine
  stage (north and south), one each for the half and relay stages and the control, the tracker's
  1,495 registers in two taps split by x, and the clock gates of the tracker and the control in
  a tap of their own. Each tap driver stands at its sinks' centre and is fed from the nearest
  leaf or junction (a spine south stage from its own lane's junction). The relay, half and
  control taps come off the junctions of lanes 3, 5, 2, 6 and 4, whose channels they sit under.
- ``CTS_ARGS`` is set to ``-clk_nets`` with the 25 tap nets, the 46 clock gates' outputs (44 on clk, 2 on pclk) and
  the pclk and tck roots, so the tree builder builds only the local subtrees (FLW-0976: 73 roots).

``flow/tfs_top/clock.tcl`` then balances with delay cells in front of each lane buffer, each
register tap driver and each clock gate's clock pin (HB4xp67, about 61/33 ps at SS/FF, and HB1xp67,
19/10 ps), chosen for the least worst error over both corners. Pass 1 aims at the latest group at
SS; after legalisation pass 2 aims at the lanes' mean. The SDC is read again, then setup and hold
repair run as before. The reports (FLW-0962/0963/0966 and a new FLW-0985 for the register spread)
come before and after repair.

The lanes' insertion in these views
-----------------------------------

The views in ``build/toplane`` are written from the placed lane with an ideal clock. Their clk
pin has ``min_clock_tree_path`` 0 and ``max_clock_tree_path`` 3,407.6 ps (SS, 1,626.6 at FF), a
pin capacitance of 778.9 fF (the unbuffered clock net), and arcs that count from the pin (setup
29 to 43 ps, clock to output 175 to 327 ps). The midpoint rule of ``lane_insertion`` would give
1,704 ps. ``lane_insertion`` now returns 0 for a view whose minimum arc is 0, so that the
balance and FLW-0966 agree with what the timer sees. With the routed lane's views (about 483/275
ps) the same scripts balance the top's registers to that insertion without change. 

The 779 fF pin load also makes the lanes' arrival more wire-like than the delay cells (SS/FF
about 1.4 at the lane pin against 1.8 for HB4), so the lanes and the top's registers can be
matched at one corner only. The error is split between the corners.

Runs
----

===  ================================================  ============  ============  =========================
run  change                                            setup (ps)    hold (ps)     lanes minus top SS / FF
===  ================================================  ============  ============  =========================
1    trunk, taps, delay cells, lane buffer BUFx24      -170.0        -70.1         -46.2..-31.7 / +33.8..+42.3
2    lane buffer BUFx12 (stopped after the balance)    -196.1 (pre)  -90.6 (pre)   -38.8..-13.2 / +18.4..+31.7
3    lanes trimmed to their mean in pass 2             -169.6        -43.3         -30.3..-13.3 / +22.3..+31.8
===  ================================================  ============  ============  =========================

Run 1 (``build/topclk``, 13 minutes)::

    [INFO FLW-0973] 2702 clk sinks, 0 outside every fence
    [INFO FLW-0976] 73 clock roots for the tree builder
    [INFO FLW-0980] pass 1: 290 delay cells changed in 75 groups
    [INFO FLW-0980] pass 2: 130 delay cells changed in 75 groups
    [INFO FLW-0966] slow: top registers 847.9 ps, lane insertion 0.0 ps, lane registers minus top registers -46.5 to -31.7 ps
    [INFO FLW-0966] fast: top registers 517.5 ps, lane insertion 0.0 ps, lane registers minus top registers 33.7 to 42.3 ps
    [INFO FLW-0985] clock tree: clk registers at slow from -30.6 ps (u_spine.stage_bist_done[5]$_SDFF_PN0_) to +21.0 ps (u_tracker.g_lane[2].g_entry[3].stored[0]$_DFF_P_)
    [INFO FLW-0985] clock tree: clk registers at fast from -12.5 ps (u_tracker.fit_x[0][12]$_DFF_P_) to +25.3 ps (u_spine.relay_bist_start[0]$_SDFF_PN0_)
    [INFO FLW-0961] clock tree: setup at slow, worst -196.1 ps, total -45202.9 ps
    [INFO FLW-0961] clock tree: hold at fast, worst -91.6 ps, total -78488.3 ps
    [INFO RSZ-0032] Inserted 4114 hold buffers.
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -170.0 ps, total -10991.4 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst -70.1 ps, total -2057.9 ps

The tree is 158 HB4 and 132 HB1 cells, 98 placed trunk, drop, lane and tap buffers and the tree
builder's subtrees. pclk and tck came out as before (183.5/103.1 ps and 149.9/85.6 ps at SS/FF).

After repair (a 1-thread timing session on run 1's ``4_cts.odb``), the worst setup endpoints are
the flow's one-period bound on ``scan_en`` into the lanes (``u_lane7/scan_en`` -170.0 ps,
``u_lane0`` -166.9, ``u_lane6`` -128.5) and into the spine's scan enables
(``u_spine.rpt_valid[7]`` SE -145.8 ps), which ``-ignore_clock_latency`` keeps apart from the
tree. The ``clk`` group is -56.3 ps at ``u_tracker.delta_y[17]`` and -54.6 to -47.0 ps at the
lanes' ``stk_tready`` inputs. The worst hold is at the lanes' ``scan_in`` (-74.7 ps at
``u_lane2/scan_in[3]``), from ports timed against the top's mean arrival into lanes clocked
about 40 ps later at FF. Both port groups follow the lane and top mismatch.

Run 2 changed the lane buffer to BUFx12, which adds more delay at SS than at FF on the 779 fF pin,
and narrowed the corner mismatch. It was stopped after the balance, since the lanes differed among
themselves by up to 26 ps (pass 2 left them as pass 1 had set them). Run 3 trims the lanes too,
and is the committed state of both scripts (``build/topclk3``, 14.5 minutes)::

    [INFO FLW-0980] pass 1: 328 delay cells changed in 75 groups
    [INFO FLW-0980] pass 2: 82 delay cells changed in 75 groups
    [INFO FLW-0962] clk registers at slow: mean arrival 914.3 ps over 4325 clock pins
    [INFO FLW-0962] clk registers at fast: mean arrival 553.9 ps over 4325 clock pins
    [INFO FLW-0963] u_lane3/clk: slow 884.8 ps, fast 576.6 ps
    [INFO FLW-0963] u_lane4/clk: slow 901.9 ps, fast 586.1 ps
    [INFO FLW-0966] slow: top registers 914.3 ps, lane insertion 0.0 ps, lane registers minus top registers -29.5 to -12.5 ps
    [INFO FLW-0966] fast: top registers 553.9 ps, lane insertion 0.0 ps, lane registers minus top registers 22.7 to 32.2 ps
    [INFO FLW-0985] clock tree: clk registers at slow from -28.1 ps (u_regs.event_level[5]$_SDFFE_PN0P_) to +25.7 ps (u_tracker.g_lane[2].g_entry[1].stored[19]$_DFF_P_)
    [INFO FLW-0985] clock tree: clk registers at fast from -11.6 ps (u_spine.rpt_score[51]$_DFF_P_) to +29.5 ps (u_spine.half_cfg_min_score[0]$_DFF_P_)
    [INFO FLW-0961] clock tree: setup at slow, worst -196.1 ps, total -47062.2 ps
    [INFO FLW-0961] clock tree: hold at fast, worst -89.9 ps, total -87204.5 ps
    [INFO RSZ-0032] Inserted 4140 hold buffers.
    [INFO FLW-0966] slow: top registers 915.1 ps, lane insertion 0.0 ps, lane registers minus top registers -30.3 to -13.3 ps
    [INFO FLW-0966] fast: top registers 554.3 ps, lane insertion 0.0 ps, lane registers minus top registers 22.3 to 31.8 ps
    [INFO FLW-0985] clock tree repaired: clk registers at slow from -28.9 ps (u_regs.event_level[5]$_SDFFE_PN0P_) to +33.8 ps (u_tracker.g_lane[2].g_entry[1].stored[19]$_DFF_P_)
    [INFO FLW-0985] clock tree repaired: clk registers at fast from -12.0 ps (u_spine.rpt_score[51]$_DFF_P_) to +29.1 ps (u_spine.half_cfg_min_score[0]$_DFF_P_)
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -169.6 ps, total -10520.4 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst -43.3 ps, total -799.4 ps

Run 3 has 226 HB4 and 136 HB1 cells in the tree. The worst setup is again the ``scan_en`` bound
at ``u_lane7/scan_en``. The ``clk`` group is -80.7 ps at ``u_tracker.entry_count[0][11]`` and
-75.3 ps at the fit gate's enable (``u_tracker.u_fit_gate.u_icg/ENA``), whose clock pin now
carries the gate's delay cells and so checks the enable earlier; run 1 had -56.3 ps there.
The worst hold is -40.8 ps at ``u_lane4/scan_in[1]``, the same port paths as in run 1, 34 ps
better with the smaller FF mismatch.

Before and after
----------------

==========================================  ================  ===============
figure                                      stock, run 7      trunk, run 3
==========================================  ================  ===============
top registers' mean at SS / FF (ps)         1,132.9 / 739.3   915.1 / 554.3
top registers' spread at SS (ps)            about 330 above   -28.9 to +33.8
lanes minus top registers at SS (ps)        -0.6 to +52.7     -30.3 to -13.3
lanes minus top registers at FF (ps)        -78.4 to -50.3    +22.3 to +31.8
setup after repair, worst / total (ps)      -395.1 / -55,449  -169.6 / -10,520
hold after repair, worst (ps)               -242.9            -43.3
==========================================  ================  ===============

Run 7 was timed with the routed lane's views (insertion 483.4/275.4 ps), the trunk runs with the
placed lane's views (insertion 0), so the lane columns compare the balance and not the same
lanes.

Open and unchecked
------------------

- Setup and hold do not meet -20 ps. The worst setup is the flow's ``scan_en`` bound, a placement
  and constraint matter, not the tree. The clk group (-80.7 ps in the tracker and at the fit
  gate's enable) and the worst hold (lane ``scan_in`` ports) were not worked on further. Delaying
  a gate's clock pin costs its enable path, so gates with tight enables may want their delay
  moved behind the gate, onto the gated net's root.
- Lanes and top registers miss 30 ps by 0.3 ps at SS (-30.3 to -13.3 ps) and by 1.8 ps at FF
  (+22.3 to +31.8 ps), from the corner split above. Top register spread (62.7 ps at SS, 41.1 ps
  at FF) is under 100 ps.
- The lane views should be those of the routed lane before the tree is judged. With them the
  clock pin is light and the insertion is about 1.8 times faster at FF, close to the delay cells.
- The clock-pin slew at the lanes (779 fF on one BUFx12) breaks any slew limit with these views;
  it was not checked, nor were global routing and sign-off.
- A scratch placement and a cut-down tree stage served to debug the scripts only; no figure
  here comes from them.

Run 11
------

Run 11 is the trunk of run 10 on placement run 9, with the flow's bound on ``scan_en`` and
``test_mode`` at two periods. In run 10 that bound of one period was the worst setup
figure (-169.6 ps, and -273.8 ps with 1,400 repair iterations in a first try on run 9,
which was stopped), since those trees cross the die to every lane's pin. The enable
changes only between tests, with several slow cycles before a capture, and sign-off times
it in the shift mode at 10 ns. ``make top-cts TOP_THREADS=6`` with the placed lane's views::

    [INFO FLW-0966] slow: top registers 909.6 ps, lane insertion 0.0 ps, lane registers minus top registers -40.6 to -9.1 ps
    [INFO FLW-0966] fast: top registers 551.3 ps, lane insertion 0.0 ps, lane registers minus top registers 14.6 to 33.4 ps
    [INFO FLW-0985] clock tree repaired: clk registers at slow from -31.7 ps (u_spine.stage_bist_done[5]$_SDFF_PN0_) to +27.9 ps (u_tracker.g_lane[3].g_entry[2].stored[0]$_DFF_P_)
    [INFO RSZ-0032] Inserted 4104 hold buffers.
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -55.7 ps, total -2050.7 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst -48.0 ps, total -768.5 ps

The tree stage took 14 minutes, 8 of them in setup repair. The lanes are still timed by the
placed lane's views, whose clock arcs count from the pin, so the lane columns are not yet
those of the routed lane.

Run 12: the routed lane's views
-------------------------------

Run 12 is run 11 timed by the views of lane route 6 (``make top-cts TOP_DIR=build/topr
TOP_THREADS=2 TOP_LANE_VIEWS=build/tfs_lane/views``, on a copy of placement run 9), whose
clock arcs give an insertion of 411.8 ps at SS and 249.5 ps at FF. The same scripts
balanced the top's registers to it::

    [INFO FLW-0966] slow: top registers 900.2 ps, lane insertion 411.8 ps, lane registers minus top registers -2.5 to 9.7 ps
    [INFO FLW-0966] fast: top registers 546.4 ps, lane insertion 249.5 ps, lane registers minus top registers 11.5 to 17.2 ps
    [INFO FLW-0985] clock tree repaired: clk registers at slow from -24.1 ps (u_spine.half_bist_fail[12]$_SDFF_PN0_) to +45.5 ps (u_tracker.g_lane[5].g_entry[1].stored[25]$_DFF_P_)
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -73.3 ps, total -1250.1 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst 9.0 ps, total 0.0 ps

Hold is met, and the lanes stand within 17.2 ps of the top's registers at both corners.
Run 11, with the placed lane's views, was routed globally with no overflow and -35.3 ps
of setup (``make top-grt``, 41 minutes), and every lane pin found access. Its detailed
routing was started as a trial of the top's routability only, since its tree is balanced
to the wrong lane views; it was stopped in its fourth iteration with 47 violations left
after 2 hours 10 minutes on 6 threads.

Run 12 routed
-------------

Run 12 was then routed globally (``make top-grt TOP_LANE_VIEWS=build/tfs_lane/views
TOP_THREADS=8``, 16 minutes) with no overflow; M2 is the busiest layer at 8.3%. The repair
there left eight endpoints, one a lane, and met hold::

    [INFO RSZ-0094] Found 230 endpoints with setup violations.
        final |      14 |     168 |      148 |      2 |    16 |    +0.0% |  -85.503 |   -85434.0 |     -660.4 |      8 | u_lane4/stk_tready
    [INFO RSZ-0032] Inserted 148 hold buffers.

The eight misses are the lanes' ``stk_tready`` pins, the same at every lane, and nothing
else misses. The path (``reports/5_global_route.rpt``) launches at the port's input delay
of 472 ps, counted from ``u_tracker.in_dx[65]``, the top's register nearest the mean
clock arrival, and is captured at the lane's pin by the setup arc of the lane's view::

    clk_trunk_eww_1/Y            473.2   (common to both clock paths, late)
    u_tracker.in_dx[65]/CLK     1011.1   (five HB4 cells and the tap's tree after it)
    input external delay        1483.1
    u_lane4/stk_tready          1541.8   (port, input660, wire: 58.8 ps)
    clk_trunk_eww_1/Y (capture) 1364.9 - 943 = 421.9 (early)
    u_lane4/clk                 1431.3, less 28 ps of uncertainty, plus the arc's 53.1 ps
    slack                        -85.5

The data part (58.8 ps from the port to the pin) is within the 60 ps that the
specification leaves between the top's budget (472 ps) and the lane's (532 ps). The miss
is in the clock paths: a launch counted from a reference pin gets no common-path credit
(``clock reconvergence pessimism 0.00``), so the 5% derates act in full on 473 ps of
trunk that both paths share (51 ps) and on the rest of each path. Inside the lane the
pin's worst path ends at the enable of the egress clock gate ``u_stackbuf.u_out_gate``,
which hangs on the macro tree at 263 ps while the lane's registers are at 402 ps, with
19.9 ps to spare at the lane's own budget (an OpenSTA session on lane route 6 with
sign-off's parasitics at SS and the lane's functional constraints).

Fixes in order of reach, none made yet: clock that gate from the lane's register tree,
which gives the path about 140 ps; a shorter trunk (eight BUFx12 stages of 50 to 70 ps with their wires to
reach the far lanes), which cuts the derated latency on both paths; and margin at the
lane's own pin, which the repair round ``make lane-eco`` now takes from
``flow/tfs_lane/eco_budgets.sdc`` (612 ps in place of 532; the file went when the round
turned to the edits of the record *Repair rounds on the routed lane and top*). That round, on route 6, stopped
in setup repair at the gate's path (-64.3 ps against the tighter budget) with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold10264/Y' and net 'net10263' at grid (20235, 247095): found route to 1 pins, expected 3

so lane route 6 and its views stand as they were.

Detailed routing of run 12
--------------------------

``make top-route TOP_LANE_VIEWS=build/tfs_lane/views TOP_THREADS=8`` on the global route
above. The router's count by iteration::

    0th  10,767    1st  1,643    2nd  1,196    3rd  80    4th  35    5th  30
    7th to 16th: 30, 12, then 7 at every iteration
    43rd (stubborn tiles): 0

From the 5th iteration on, all but three were M3 spacing between the VSS via stacks
(M2 to M7, through M3) and the first-level scan enable nets ``scan_enable_0_*_net`` (the
BUFx4 stage that drives 24 SE pins each), in the south strip below the lanes (y = 24 to
30 um) and in the spine above them (y = 331 to 372 um), between x = 385 and 693 um
(``reports/5_route_drc.rpt-5.rpt``). The router cleared them one by one in its
stubborn-tile passes, which needed up to 37 GB. Detailed routing took 2 hours 47
minutes on 8 threads (10,212 s), for 586 mm of wire (M2 218, M3 159, M4 124, M5 74, M6
11 mm) and 335,086 vias, with no violation left. The top's next routing should keep the
enable buffers' wires off the via stacks, for instance by a blockage on M3 beside each
stack, since 38 of the 43 iterations went to those few places.
