Surviving mutants of the lane
=============================

The lane's mutant check (``signoff run signoff/tfs_lane.toml --only mutants``) draws 30
mutants over the lane's RTL and 20 more in its control logic, and runs the testbench's ten
runs on each until one fails. The testbench instantiates ``tfs_top``, so all eight lanes
carry the mutant. A mutant that no run catches is answered with a better test, never with
a change of the RTL. The release build's sign-off run of the lane (commit a870b36) passed
the check with 29 of 30 and 16 of 20 caught and left five survivors.

======  =======  ====================================  ===========================================
number  draw     place                                 change
======  =======  ====================================  ===========================================
23      all      ``lane_resampler.sv:238``, last_sy    bit 11 of ``1984 + dy`` stuck at 1
90      control  ``lane_resampler.sv:579``, top_ok     the value of the ``advance`` branch stuck
                                                       at 1
97      control  ``lane_resampler.sv:405``, next_y1    ``iter_push && !cur_valid`` stuck at 0
98      control  ``lane_corr_fine.sv:107``,            ``start`` inverted as the condition of
                 column_start                          ``column_start <= column_first``
102     control  ``lane_resampler.sv:517``, out_now    ``top_line == cur_y0`` stuck at 1
======  =======  ====================================  ===========================================

One of the five (90) changes what the lane writes and now has a test. The other four
change no output of the lane under any input that the ports allow, for the reasons given
below, and are left as survivors.

Mutant 90, a line register taken as loaded
------------------------------------------

``top_ok`` says that the resampler's top line register holds the source line numbered
``top_line``. It is cleared by a reset and by the acceptance of a job, and set by the
first pass that loads the register. The mutant holds it at 1 from the cycle after, so the
first pass of a job keeps the register whenever the line number left in ``top_line``
equals the first source line that the job needs, and the job's first output line is
interpolated from a line of the plane before.

``top_line`` is not reset. At the end of a job it holds the line of output line 31,
which is at least 3 even at the largest displacement and magnification that the drift
tracker can build up in a stack (3.5 px a plane, seven planes, magnification up to
3.4 px at the tile's edge). A plane 0 always starts at source line 0, and so does every
plane whose y displacement is below one pixel. The line number 0 survives only if a core
reset (or the memory BIST, which holds the lanes in reset) falls while a job is still at
its first output lines, and the first job afterwards is the next stack's plane 0. No run
did that. The resets run resets the core 150 cycles into a job (``top_line`` 21), the
realign run 49 cycles into one (``top_line`` 2), and every run that starts from the
all-ones start of the mutant check finds line 31 in the register.

The tap run now sends the first four planes of a stack before its checked stack, cut off
by a core reset. The first stack is drawn from its own texture and steps up by 2.5 px a
plane, so its plane 3 is resampled at dy -480 (-7.5 px), and output lines 0 to 7 of that
plane all read source line 0. The register then holds line 0 from 497 to 533 cycles after
lane 0's last beat of the first stack, and the testbench pulses ``rst_n`` 515 cycles after
that beat. The checked stack, its egress and the final registers are the same as before:
``stk0.hex`` to ``stk7.hex`` and ``regs.hex`` of the tap case did not change. The case
generator refuses the case when any lane resamples that plane 3 above -384 (six lines on
line 0). It was seen to refuse a first stack with a step of 0.5 px (dy -99), and the
testbench was seen to fail on the mutant (4,096 wrong beats, plane 0 of every lane).

The window is 36 cycles wide and the testbench finds it only by its delay from a beat.
A change of the lane's latency can therefore move the reset out of the window, after
which the tap run still passes but no longer catches mutant 90. On the mutant, delays of
498, 500, 515 and 532 cycles fail and delays of 494 and 536 cycles pass.

Mutants that change no output
-----------------------------

**23.** ``last_sy`` gives the source line of output line 31, from which the resampler
takes the last line it fetches from staging (``last_line``). Bit 11 of ``1984 + dy`` is
0 for every dy from -1984 to 63, and the mutant then adds 2048 (32 px), which moves
``last_line`` to 31. The resampler then fetches the lines after its last needed one as
well. Each bank fetches its lines in order, and the staging arbiter serves the resampler
last (decimator writes, then the fine search), so these reads delay no other access and
no needed line of either bank. The extra lines wait in the bank's fetch and line
registers, which no later pass of the job loads from, and the next job's acceptance
clears them. What changes is the staging macros' read pins and reads that no output
uses.

**97.** The mutant writes ``plan_y1`` into ``next_y1`` when a plan goes into the empty
current entry. The next entry is valid only when the current one is (a plan fills the
current entry first, and an output pass moves next to current), so ``next_valid`` is 0
in that cycle, and the next plan that sets ``next_valid`` writes ``next_y1`` again. An
invalid ``next_y1`` reaches ``want_y1`` and the choice registers only when the choice
loads nothing (``want_valid`` is 0), and ``cur_y1`` takes it only together with
``cur_valid`` at 0.

**102.** The mutant lets an output pass start when the bottom line register matches
``cur_y1`` although the top one does not match ``cur_y0``. At every pass decision with
both registers loaded, either ``top_line`` equals ``cur_y0`` or ``bottom_line`` differs
from ``cur_y1``. A pass always sets the top register to the line it chose for (kept,
moved from the bottom or loaded), unless the line to load is not ready, and the pass that
writes an output line already chooses for the next one, whose plan is always in place by
then. If nothing was loaded, the registers hold the previous output line's pair (y0, y0 +
1), and the next line needs line y0 + 1 at the top or is (31, 31), which the previous
pass moved up from the bottom. Source lines rise monotonically, by at least half a line
per output line, since ``mag`` has 16 bits.

**98.** The fine search keeps the coarse search's bracket ``bx`` in ``column_start`` at
its start. The mutant loads ``column_start`` in every other cycle, so it follows the
coarse engine's ``bx`` while the search runs. ``bx`` changes only at the end of a coarse
search, the coarse engine accepts its next job only once the fine engine has taken the
last one, and a coarse search takes exactly 213 cycles. The next ``bx`` therefore arrives
at least 215 cycles after a fine search starts, but every run's fine searches read
``column_start`` last 181 to 190 cycles after their start. The decimator writes a bank at
most every other cycle, and the fine search goes before the resampler, so it cannot be
held back by the 25 cycles that the change would need.

For 97 and 102 a throw-away Verilator harness, not kept in the repository, ran
``lane_resampler`` beside a copy with the mutant from the same start. It drew jobs with
dx and dy over their 12 bits and mag over its 16, random grants on both banks, random
``pb_wready`` and rare resets, and compared every output in every cycle. Four seeds of 10
million cycles each (about 44,000 jobs a seed), from zero and all-ones starts, showed no
difference for either mutant. The same harness finds mutant 90 after 53 cycles. The
figures for 98 (213, 181 to 190) come from a probe of lane 0 in all ten runs of the RTL,
also not kept. These are measurements and arguments, not proofs.

Results
-------

Commands, from the repository root, on commit 54cdcd2 with this change. Its RTL,
testbench and cases are otherwise those of the release (a870b36):

::

    signoff run signoff/tfs_lane.toml --only bench --out /var/cache/h-mut/bench -j 2
    signoff run signoff/tfs_lane.toml --only mutants --out /var/cache/h-mut/mutants -j 2
    signoff run signoff/tfs_top.toml --only bench --out /var/cache/h-mut/top-bench -j 2

==========================  =====================  ==================
check                       release (a870b36)      with the new test
==========================  =====================  ==================
lane bench, runs passed     10 of 10               10 of 10
top bench, runs passed      10 of 10               10 of 10
mutants, all                29 of 30               29 of 30
mutants, control            16 of 20               17 of 20
tap run, clk cycles         33,783                 35,395
==========================  =====================  ==================

The mutant check caught mutant 90 in the tap run and left 23, 97, 98 and 102 as
survivors, with the same draw as the release (17 and 18 set aside as before). It took
656 s at two jobs. Both levels' tap runs end at 35,395 cycles.

The tap run grows by 1,612 core cycles, about 0.2 s of simulation, which is within the
run-to-run spread of its wall time (2.53 s before and 2.51 s after in the lane's runs,
1.63 s and 2.07 s in the top's, on a loaded machine). The ten runs of the lane took 16.8 s
before and 16.9 s after. No other case changed, which the case generator, run into another
folder, confirmed file by file.

Not run
-------

Gate-level simulation of the new tap run on the synthesised and final netlists was not
run, nor was ``make check``. The table of cases in the reference model's notes still
describes the tap run as one stack.
