Top level through detailed placement
====================================

These runs placed ``tfs_top`` around its eight lanes with ``make top-place`` on 6
threads. The lane is read as a hardened macro from views of lane place 3 (see Lane
through detailed placement), written by ``make top-lane-views`` into ``build/toplane``
from a copy of its placed database. The flow is the top's synthesis, the scripted
floorplan with fences, taps, the M7, M8 and M9 grid, timing-driven global placement,
the scan swap and stitch, ``repair_design`` with a repeater at least every 100 um,
``repair_timing`` for setup, and legalisation. Slack is from the flow's own SDC at
the slow corner (SS), with ideal clocks, 5% derates and 28 ps of setup uncertainty.
It covers the top's own logic, since the lanes are timed by their Liberty models.

Runs
----

===  ============================================  ========  ==========  =========
run  change                                        WNS (ps)  TNS (ps)    hold (ps)
===  ============================================  ========  ==========  =========
1    fences, routability-driven placement          stopped
2    routability off, placer's buffers not kept    -3,728    -216,580
3    cells assigned by the cells they drive        -520.5    -154,894    +5.1
4    repeaters every 100 um, reset bound narrowed  -463.9    -92,704     +4.9
===  ============================================  ========  ==========  =========

Run 1 stopped in global placement and run 2 was ended during ``repair_timing``, at the
figures shown, once its first timing report had shown the fault described below. Run 4
is the flow as committed and took 22 minutes. Its die, pins, grid and fences are those
of run 3.

Lane views
----------

The abstract (``write_abstract_lef -bloat_occupied_layers``) and one Liberty model a
corner (``write_timing_model``) come from the placed lane, with placement parasitics,
an ideal clock and no driving cell, each corner in its own OpenROAD session. The lane's
own worst path in that session is 11 ps short, which is run 3's 39 ps less the 28 ps
of uncertainty that the view constraints leave out. ``TOP_LANE_VIEWS`` names the folder
that the top reads, so that ``make top-place TOP_LANE_VIEWS=build/tfs_lane/views`` takes
the routed lane's views once they exist.

Floorplan
---------

The die is 1,300 x 400 um. The lanes stand R0 in one row, 31.05 um above the south
edge, at a pitch of 157.95 um.

=========  ===================  ==================
lane       lower left (um)      channel to the west
=========  ===================  ==================
u_lane0    23.166, 31.050
u_lane1    181.116, 31.050      9.99 um
u_lane2    339.066, 31.050      9.99 um
u_lane3    497.016, 31.050      9.99 um
u_lane4    655.020, 31.050      10.04 um
u_lane5    812.970, 31.050      9.99 um
u_lane6    970.920, 31.050      9.99 um
u_lane7    1128.870, 31.050     9.99 um
=========  ===================  ==================

The north edge carries the 1,529 stream and clock pins on M5. Each stream pin of the
top stands straight above its lane's pin (``pix0_tdata[0]`` at x 24.192 um, the lane's
pin at 24.186 um), so the order is ``pix0``, ``stk0`` and so on to ``stk7``, with
``clk`` at 649.968 um between ``stk3_tlast`` (643.920 um) and ``pix4_tdata[0]``
(656.016 um). Within a stream the order is the lane's, so ``stk_tready`` comes before
``stk_tdata``. The lanes' chain pins stand below their lanes on the south edge, and the
reset, test, APB and TAP pins share the 120 um of the south edge around its centre.

The grid is that of the floorplan trial, M7 straps of 0.544 um at a 5.4 um pitch over the
whole die, M8 straps at a 10 um pitch and M9 straps in pairs under the bump columns of
the committed bump map, which already follows this die. The lanes' M6 supply pins are
tied up from the M7 straps that cross them, and ``check_power_grid`` passes on VDD and
VSS of the placed top.

Fences
------

The top's own logic is held in exclusive fences. Synthesis keeps only the registers'
names, so the floorplan seeds each fence with registers (the tracker's and the
control's by name, each spine stage's by tracing from its lane's pins), and each other
cell joins the fence of most of the cells it drives. Cells that the scan swap and the
repairs place inside a fence join it before legalisation.

The lane's report and parameter pins are on its north edge, but its configuration,
status and memory test pins are on its south edge. Each lane's spine stage is therefore
split, the report and parameter registers in the north band right above the lane and
the configuration, status and memory test registers in the south strip right below it,
next to the control that drives them.

===================  ==========================  ===========  ===========
fence                size (um)                   cells        utilisation
===================  ==========================  ===========  ===========
spine_north_0 to 7   54.5 x 12.0 each            131 to 298   5.0 to 9.9%
spine_south_0 to 7   45.1 x 28.9 each            45 to 89     0.8 to 1.5%
tracker              99.5 x 71.8                 16,631       35.3%
control              108.9 x 28.9                2,013        10.6%
===================  ==========================  ===========  ===========

The placed top has 26,441 cells of its own (4,161 um2) and 885 um2 of taps, 3.0% of
the core outside the lanes. With the lanes the core is 68.6% full. Legalisation moved
no cell more than 75 um, and the fences kept every cell that global placement put in
them. Hold at the fast corner has 4.9 ps of slack before the tree.

.. figure:: tfs_top_place_layout.png
   :width: 100%

   Run 4 placed, drawn by ``make top-pictures``. Logic is blue, buffers cyan, flip-flops
   orange, taps grey, the lanes purple and the fences green.

Setup
-----

Run 4 misses the target of -47 ps by 417 ps. The worst endpoints fall into four groups.

=========================================  ==========  ==============================================
endpoint                                   slack (ps)  from
=========================================  ==========  ==============================================
``u_spine.rpt_dx[0]`` scan enable          -463.9      ``scan_en``, bound to one period in the flow
``u_tracker.displacement_sum_q[23]``       -442.0      ``u_tracker.readback_mag_step[17]``
``u_spine.lane_cfg_min_score[57]``         -337.6      ``u_regs.cfg_min_score``, to lane 7
``u_spine.lane_cfg_valid[0]``              -314.4      ``u_regs.cfg_valid``, to lane 0
``u_spine.lane_bist_start[0]``             -290.7      ``test_mode`` through the reset bypass
``u_lane0/rst_n``                          -192.8      ``u_reset.u_core_sync.q``
=========================================  ==========  ==============================================

The paths from ``scan_en`` and ``test_mode`` exist only in the flow's SDC, which leaves
both pins free so that the shift paths get hold repair. Every sign-off mode holds them,
and in shift the chains run at 10 ns. The other paths are functional at the core clock.

The tracker's path spends 93 ps in the register, about 690 ps in buffers and about 430 ps
in logic. The register ``readback_mag_step`` holds the filtered magnification step ``m``,
which drives a row of partial products in the displacement and magnification updates and
also the read-back copy in ``u_regs``, about 300 um away in the south strip. Its buffer tree
strings the tracker's own loads along the wire to the south. The twelve worst endpoints
of the core clock are all in the displacement and magnification sums, 374 to 442 ps short.

The spine's south stages are fed from the control in the middle of the south strip, up to
600 um away. Synthesis merged the eight stages' reset gating of ``lane_cfg_valid`` into
one NOR gate, which stands ten repeaters from ``u_regs`` and reaches lane 0 through
fourteen more, so the path pays two long wires. ``lane_cfg_min_score`` has no reset, but one
buffered net reaches all eight stages. ``rst_n`` of the far lanes comes from the core
reset synchroniser in the control fence through the test bypass.

Timing against the target
-------------------------

The top's own logic misses the target. Placement cannot close the cross-die paths alone.
``repair_design`` buffers them at about 1 ps/um at SS, and the tool warned that repeaters
closer than 151 um slow a wire down (RSZ-0065). Run 4, with a repeater at least every
100 um and the narrowed reset bound, gained 57 ps on the worst path and 62,190 ps of
total slack against run 3. These RTL changes take the long wires out of the paths that
carry logic, and were not tried.

- In ``drift_tracker``, keep the read-back copy of ``m``, ``sx`` and ``sy`` in registers
  of its own, loaded with the state after each fit, so that the state registers drive only
  the tracker's arithmetic, and register the broadcast of ``m`` into the displacement and
  magnification products. The update then takes one more cycle, and the drift loop stays
  at 17 of its 32 cycles.
- In ``tfs_spine``, register the configuration, memory test and core reset once more for
  each half of the die, in the south strip above lanes 1 and 2 and above lanes 5 and 6,
  and give each lane's stage its own registered reset, so that each wire of up to 600 um
  ends in a flip-flop. The configuration is applied at a stack boundary, so the extra
  cycle changes nothing at the ports. The lanes' reset then arrives one cycle later.

Checks seen failing
-------------------

The flow's own checks stopped two of these runs. Run 1 stopped in global placement
(GPL-0305) when the control's fence, with its cells inflated threefold for routability,
never came under the overflow target. Run 3's first legalisation failed the region
check (DPL-0033, 38 cells) after ``improve_placement`` had moved cells across fence
edges, and the committed flow leaves that step out. In run 2 the fence assignment by
neighbours had put the tracker's arithmetic in the control's fence, which the first
timing report showed as chains of wire buffers between the north band and the south
strip. The placed check of run 4 (``check_macros``, ``check_supplies``) passed.

Constraints
-----------

Two bounds of the top's SDC were too wide and are narrowed. The flow's bound of one core
period from ``test_mode`` and ``scan_en``, meant for their trees into the registers, also
reached ``pready`` through the APB reset bypass and took the port's 4.5 ns budget off
the period (-3,557 ps required). The static test pins now reach no output. The common
bound from ``rst_n`` likewise reached ``pix*_tready`` and ``stk*_tvalid``, whose gates
fall with the pin without a clock, and left 471 ps from the south edge to the north end
of lane 7. Those paths now have a bound of their own, 3 ns, which the interface states.

Runs 5 and 6, after the RTL changes
-----------------------------------

Run 5 took the read-back copies, the half stages and the per-lane resets (commit
4882ddb). The tracker's path from ``m`` was gone, but the worst path moved to
``u_spine.lane_prm_dy[3]``, 382 ps short: the tracker's one ``dy`` and ``mag``
register drove all eight spine stages through one buffer tree across the die. Run 6
gives each lane its own copy of both, as ``dx`` already had (commit 481b4a7), and
seeds the new half stages in fences of their own between lanes 1 and 2 and between
lanes 5 and 6 (commit 3dd5d85)::

    [INFO FLW-0984] setup at slow: worst -315.2 ps, total -81980.0 ps
    [INFO FLW-0984] hold at fast: worst 2.7 ps, total 0.0 ps
    max_delay/setup group clk
    u_tracker.raw_dx[1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.55  954.27  -62.71 (VIOLATED)

The -315 ps is the flow's own bound of one period on ``scan_en`` into the spine's
scan enables, which the sign-off modes hold by case analysis (func, bist) or time at
10 ns (shift). The top's functional logic, the ``clk`` group, is 62.7 ps short at
``u_tracker.raw_dx``, the lane parameters ``(256 Dx + 8192 + M (2i - 7)) >> 14``. That
is 16 ps over the target of -47 ps. Forming the multiples of ``M`` one stage earlier
would close it at the cost of one cycle of the drift loop (17 of 32); it was not done.

===  =====================================================  ==============  ===========
run  change                                                 clk WNS (ps)    hold (ps)
===  =====================================================  ==============  ===========
4    as above                                               -463.9          +4.9
5    read-back copies, half stages, per-lane resets         -381.8          n/a
6    a dy and mag register a lane, half-stage fences        -62.7           +2.7
===  =====================================================  ==============  ===========

Run 8
-----

Run 7 (see the record of the top's clock tree) had registered the tracker's lane offsets
and left the ``clk`` group 134.5 ps short from the core reset synchroniser in the control
to ``u_spine.half_rst_n``, 316 um away between lanes 1 and 2, and the configuration
registers of ``u_regs`` 81 ps short on the same crossing. Run 8 adds a relay stage for
each half in the spine, fenced between lanes 2 and 3 and between lanes 4 and 5, for the
core reset, the configuration and the memory test controls on their way out and the memory
test results on their way back, so that no path crosses more than one lane pitch of the
south strip in a cycle. The reset, configuration and memory test each take one more cycle,
and the bench passes unchanged. Run 8 is ``make top-place`` with the placed lane's views,
on 6 threads::

    [INFO FLW-0983] own cells 28429, 4402.1 um2, and taps 884.9 um2, 3.16% of the core outside the lanes
    [INFO FLW-0972] fence spine_relay_0: 233 cells, 45.0 um2 in 108.9 x 29.7 um, 1.4%
    [INFO FLW-0984] setup at slow: worst -196.5 ps, total -36375.6 ps
    [INFO FLW-0984] hold at fast: worst 2.1 ps, total 0.0 ps
    u_tracker.gain[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  886.84  885.92    0.92 (MET)

The ``clk`` group now meets setup, with 0.9 ps to spare at the tracker's gain. The worst
figure is again the flow's bound of one period on ``scan_en``, into ``u_lane7/scan_en``
and the spine's scan enables (-196.5 ps, -414.3 ps in run 7), which the sign-off modes
hold by case analysis (func, bist) or time at 10 ns (shift). The supply check after
detailed placement took 23 minutes of the run's 45.

Run 9 is run 8 with the lanes moved onto the top's M5 tracks (0.0 to 0.5 um east, channels
9.72 to 10.15 um) and one more row cut at the lanes' south and north edges::

    [INFO FLW-0983] own cells 28353, 4386.8 um2, and taps 884.4 um2, 3.15% of the core outside the lanes
    [INFO FLW-0984] setup at slow: worst -303.8 ps, total -31327.6 ps
    [INFO FLW-0984] hold at fast: worst 3.1 ps, total 0.0 ps
    u_regs.cfg_min_score[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  890.72  932.22  -41.50 (VIOLATED)

The ``clk`` group is 41.5 ps short at the configuration registers, within the target of
-47 ps, and the worst figure is again the ``scan_en`` bound, now at
``u_spine.lane_bist_start[7]``.

===  =====================================================  ==============  ===========
run  change                                                 clk WNS (ps)    hold (ps)
===  =====================================================  ==============  ===========
7    lane offsets registered in the tracker                 -134.5          -54.8
8    relay stages between the control and the half stages   +0.9            +2.1
9    lanes on the M5 tracks, one more row cut at the lanes  -41.5           +3.1
===  =====================================================  ==============  ===========

Open
----

The record of the top's clock tree follows runs 8 and 9. The placement's clk figure
moves by about 40 ps between runs that differ only by half a micron in the lanes' x, so
the margin of run 9 to the target is small.
