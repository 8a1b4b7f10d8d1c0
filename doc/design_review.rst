Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it, and reviewed again after the changes listed
under Second review. Each row gives the failing case, its severity, the fix in the
plan, and the run or test that covers it. Bench runs are named as in the bench's
run list (``+test=NAME``).

First review
------------

====  ========  ===============================================  ====================================================  ===========================
case  severity  failing case                                     fix                                                   covered by
====  ========  ===============================================  ====================================================  ===========================
R1    serious   A steady drift of 0.5 px a plane left plane 7    The tracker keeps a filtered step and a               bench drift, workload;
                3 px short, because the tracker issued the       displacement from plane 0 that adds the step at       model-check (plane 7 at
                plane-to-plane step.                             every plane, with magnification compounding, cleared  3.5 px)
                                                                 at plane 0.
R2    serious   A true shift of 1.0 or 1.2 px put the fine       The fine search brackets the coarse estimate (see     bench sweep, drift;
                maximum on the edge of a 3x3 window centred on   case 3 below). Invalid peaks are replaced by their    model-check sweep from
                twice the integer coarse peak. A blank tile      prediction, the subpixel term is clamped to half a    -6 to +6 px
                gave a zero divisor.                             pixel, and a zero or positive curvature is invalid.
R3    serious   ``floor(sy)`` put the resampler's next source    Staging writes have absolute priority and never       bench workload, drift,
                line in the bank being written, so four writes   wait. In 16 cycles a bank takes at most four writes,  sweep; assertion that no
                and five reads met in eight cycles.              and the resampler and fine search share the other     write waits
                                                                 twelve, with 108 of 192 free cycles used a slot.
R4    serious   rst_n pulsed in plane 5 while the senders went   tuser carries start of plane, plane number and a      bench resets
                on. The next plane was taken as plane 0 and      stack tag. After a reset or error a lane drops beats
                every later stack was rotated.                   until a plane 0. pix_tready stays low until the
                                                                 shadow is loaded.
R5    serious   Power-up with trst_n low and TCK stopped left    TAP flip-flops reset asynchronously by trst_n, off    bench resets, tap; four-
                the MBIST controls random.                       the scan chains. MBIST controls are 0 in reset.       state simulation
R6    serious   One lane 300 cycles late. Its plane k report     Four report entries a lane in arrival order, a fit    bench late
                was overwritten before the others arrived.       only when all eight agree on the sequence number.
R7    serious   The top's IR drop reached 3 to 6% of the         1.9% at the top and 0.5% in a lane at peak workload   early top IR run;
                supply against its share.                        (3% in all at 1.25 times). M7 to M9 sized from the    sign-off ir at both
                                                                 lane's density, macro clocks gated by chip enable.    levels
R8    moderate  The fakeram drives its output for one cycle,     A 128-bit holding register beside each plane bank.    bench stall, workload;
                so read-out saw seven unknown pixels in eight.                                                         gate-level simulation
R9    moderate  A 2,000-cycle egress stall let the tracker       Four parameter sets, indexed by plane modulo 4. A     bench stall
                overwrite the lane's single parameter register.  lane holds at most four plane tokens.
R10   moderate  A 10 ns TDO budget against the next rising TCK   TDO is sampled on the next falling edge, and the      sign-off timing; bench tap
                edge left nothing.                               budget counts against it.
R11   moderate  Counting cells at synthesis left out scan, the   MACS and the outline are set from a placed and        run record of the first
                tree, repair and hold buffers.                   repaired run.                                         placed lane
R12   moderate  Lane registers clocked one tree after the spine  The top's core registers are clocked at the lanes'    flat timing at both
                registers missed prm* hold by 180 ps.            insertion delay, and lane budgets follow the top's.   corners
R13   moderate  The kit's fakeram model ORs writes, and its      The project's own models follow the Liberty views.    bench tap (MBIST);
                fakeregfile model is single-port.                                                                      MBIST with a planted fault
====  ========  ===============================================  ====================================================  ===========================

Second review
-------------

The plan was changed before RTL in four places: the fine search brackets the
coarse estimate with 4x4 offsets on a 12x12 window, the correlator has a coarse and
a fine engine (20 MACs), the staging banks are arbitrated with write priority in
place of fixed slots, and the ingress ``tuser`` carries a 4-bit stack tag. The
cases below were found against the plan before these changes.

====  ========  ===============================================  ====================================================  ===========================
case  severity  failing case                                     fix                                                   covered by
====  ========  ===============================================  ====================================================  ===========================
1     serious   A misplaced tlast in lane 3, plane 5. The lane   The lane ends the stack: missing planes are reported  bench errors
                dropped planes 5 to 7, so the tracker either     invalid at once, wait for their parameters and are
                waited forever or fitted lane 3's next plane 1   written as zeros, and the stack is flagged. It then
                with the others' plane 5.                        resumes at the next plane 0.
2     serious   After rst_n, lane 7 had already accepted the     Reports carry a sequence number from the stack tag.   bench realign
                first beat of stack N. It restarted on N+1 and   When the waiting reports disagree, the older lanes
                stayed one stack apart from the others for       are answered at once with zero parameters and
                good.                                            flagged, so they realign within one stack.
3     serious   A drift of 0.6 px a plane. The coarse estimate   Fine offsets are the two pixels that bracket the      model-check; bench sweep
                rounded to 0 and the fine maximum fell on the    coarse estimate and one on each side (4x4 on a
                edge of its 3x3 window in every lane, so the     12x12 window, 2,304 products), found from the
                drift was never learnt.                          parabola's sign without division.
4     moderate  Three fine-search reads a bank in 16 cycles      Reads share all cycles that writes leave, and the     bench workload
                gave the fine search 27 of its 50 reads, so a    fine engine has its own MACs and runs alongside the   (cycles per plane)
                plane took about 367 cycles.                     next plane's coarse search.
5     moderate  After presetn alone, registers read defaults     A copy to the core shadow also follows every presetn  bench resets
                while the core kept the old gain, which then     release, and takes effect at the next stack.
                changed at an unrelated later write.
====  ========  ===============================================  ====================================================  ===========================

Review of the changed plan
--------------------------

The changed plan was reviewed again by working cases through it. A small cycle
model of the staging banks, built from the plan's rules alone, gave the cycle
figures.

====  ========  ===============================================  ====================================================  ===========================
case  severity  failing case                                     fix                                                   covered by
====  ========  ===============================================  ====================================================  ===========================
C1    serious   At 53% a 130 x 280 um lane leaves under 1,000    Outline derived from storage and logic estimates,     run record of the first
                um2 for 26,000 synthesised cells; the placed     about 150 x 295 um, and set from a placed run.        placed lane; floorplan
                lane is 60 to 64% of that outline.                                                                     check in CI
C2    serious   Two source-line registers cannot fetch the next  Four source-line registers, the next two fetched      bench workload (cycles per
                line while the current one is in use, so a       from both banks while the current line is formed.     plane); lane unit bench
                plane took 250 to 296 cycles. The staging        The 768-cycle deadline is stated.
                deadline is 768 cycles, not four slots.
C3    serious   The agreement rule at a distance of exactly 64,  The distance is a signed 7-bit number from lane 0,    bench realign, late,
                a lane whose tags jump, and a source that stops  so 64 is always older. A tag jump and a silent        errors; listed as open
                without an error.                                source are outside the interface and are listed as
                                                                 open: a timeout would also drop a lane that is only
                                                                 slowed by egress back-pressure.
C4    moderate  The fine engine's fills and row changes took it  One spare line register an engine, and fine search    correlator unit bench;
                to 230 to 257 cycles a plane.                    wins staging over the resampler (215 cycles).         bench workload
C5    moderate  Resampler writes that win a plane bank hold      Read-out wins the plane bank; the resampler loses     bench stall, workload
                read-out off for up to 128 cycles.               at most 16 cycles a plane.
C6    moderate  The lane's stk* budget left out the top trunk's  Budgets count from the mean clock arrival at the      sign-off clocks and sdc;
                delay.                                           registers, and the top's registers are balanced to    flat timing
                                                                 the lanes' insertion delay.
C7    moderate  Synchronous reset kept tready and tvalid live    pix_tready, stk_tvalid and pready fall with their     bench resets; four-state
                for five cycles into rst_n, and not at all with  reset pin through a gate at the port.                 simulation
                the clock stopped.
C8    moderate  bist_start seen before bist_mode in one update   BIST runs while start and mode are both set.          bench tap
                was ignored, so done never set.
C9    moderate  BIST entered mid-traffic left stale tracker      Setting or clearing bist_mode restarts lanes,         bench tap
                entries, so lanes got answers for planes they    tracker and spine; egress is abandoned.
                never reported.
C10   minor     Skewed lanes take a configuration copy one       Stated in the interface; no change.                   none
                stack apart.
C11   minor     Four read-back reads can straddle a copy, and    Copy after every core reset release; the interface    bench apb, resets
                nothing copied zeros after a core reset.         states how to read one fit's values.
C12   minor     Back-to-back fits and two answers to one lane    One fit in flight, answers to a lane in sequence      bench errors, late
                in one cycle were unspecified.                   order.
C13   minor     Valid scores were clamped up to 1, so the reset  Scores clamp at 0, and a score below 1 is invalid.    model-check; bench drift
                minimum score rejected nothing.
====  ========  ===============================================  ====================================================  ===========================

Size after synthesis
--------------------

The lane's size was checked against the plan once the lane had been synthesised,
placed and signed off.

====  ========  ===============================================  ====================================================  ===========================
case  severity  failing case                                     fix                                                   covered by
====  ========  ===============================================  ====================================================  ===========================
S1    moderate  The plan's lane of 26,000 cells (about 222,000   The level table gives the measured 51,526 cells, and  ``make lane-sizing``
                for the block) against 51,526 at synthesis and   the plan gives cells by unit at 12, 16 and 20 MACs    (``build/sizing``); the
                62,599 as placed. Fewer MACs do not close the    and as placed. MACS stays at 20, since 12 misses the  record *First synthesis*,
                gap: 48,402 cells at 12 MACs, at which a plane   rate and 16 leaves the fine engine no room for its    section Lane size against
                also takes 342 cycles against 256.               line fills.                                           MACS
====  ========  ===============================================  ====================================================  ===========================

Findings after sign-off
-----------------------

Once both levels had passed sign-off, the static IR drop of their repaired
databases was compared with each level's share in the plan.

====  ========  ===============================================  ====================================================  ===========================
case  severity  failing case                                     fix                                                   covered by
====  ========  ===============================================  ====================================================  ===========================
S2    moderate  ``make ir`` on lane eco 6 and top eco 2 read     The top's repair round (commit ba80361) drops denser  ``make ir`` in the release
                the top's VSS share at 2.402% at the pins of     V6 arrays on the lanes' M6 pins, seven cuts at 80 nm  build's checks stage, and
                ``u_lane7``, against the plan's 2.375% at 1.25   across each M7 strap in place of two 0.34 um apart.   sign-off's own IR check
                times the workload, while the sum met 3%
                (2.725%).
====  ========  ===============================================  ====================================================  ===========================
