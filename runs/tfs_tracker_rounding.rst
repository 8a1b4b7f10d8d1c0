Rounding steps of the lane parameters
=====================================

The drift tracker rounds five kinds of sum by adding a constant before a shift
(*Kaitaia-TFS design plan*, section Drift tracker; ``rtl/drift_tracker.sv``):

=====================  ==========================================  ===========================
result                 as the RTL forms it                         constant in the RTL
=====================  ==========================================  ===========================
dx of lane i           ``(256*Dx + M*(2i - 7) + 8192) >>> 14``     ``lane_offset[i]``, eight
dy                     ``(Dy + 32) >>> 6``                         ``rounded_y`` of the output
mag                    ``(M + 128) >>> 8``                         ``rounded_mag``
prediction of x        ``(256*sx + m*(2i - 7) + 8192) >>> 14``     ``predict_base``, all lanes
prediction of y        ``(sy + 32) >>> 6``                         ``rounded_y`` of the
                                                                   predictions
=====================  ==========================================  ===========================

The predictions replace a lane's invalid peak in the fit. A constant one smaller changes
the result only where the sum is a multiple of the divisor (a tie), and one larger only
where the sum is one below such a multiple; the result then moves by one, and the
egress shows it only where the neighbouring value moves a resampled pixel. A change of
dx or of a prediction of x needs a sum on one residue of 2^14, so it is met in about one
fit in 16,384 for a lane whose reports vary. At a gain of 256 ``sy`` is eight times the
sum of the reports' dy, a multiple of 8, so ``sy + 33`` is never a multiple of 64 and a
prediction of y one larger shows only at a lower gain. The other arithmetic of the
tracker (the filter's ``>>> 8``, the slope's ``>>> 5``, the ``>>> 24`` of the products)
truncates with no constant to change.

The runs before the rounding run
--------------------------------

The block model was run on every case of the generator with each constant changed by one
(``model.rounding``'s ``changed_tracker``, through a script over the eleven cases that
was not kept) and the egress beats that differ counted:

=========================  =========================================================
change                     runs whose egress differs (beats)
=========================  =========================================================
dx 8192 -> 8191, any lane  ties (2,936 in each lane)
dx 8192 -> 8193            lane 0: sweep (924); lane 5: errors (990); lane 7: errors
                           (989); lanes 1 to 4 and 6: none
dy 32 -> 31                workload, errors, stall, sweep, realign, ties
dy 32 -> 33                workload, drift, stall, sweep, apb, ties
mag 128 -> 127 and 129     none
prediction of x 8191       errors (2,297)
prediction of x 8193       none
prediction of y 31         sweep (8,168)
prediction of y 33         drift (12,073)
=========================  =========================================================

So eight changes showed in no run: lanes 1 to 4's and lane 6's 8193, the magnification's
127 and 129, and the prediction of x's 8193. Those of lanes 0, 5 and 7 and the
predictions' other three showed in one run each, in runs not made for them.

The rounding run
----------------

Each lane of the run takes its source from a draw of ``model.rounding``: draw ``n`` is
texture seed ``4000 + n`` under random steps of up to 1.5 px a plane, seen through lane
``n % 8``'s tile; draw -1 is flat, so all its peaks are invalid and its lane is
predicted at every fit. ``python3 -m model.rounding`` (default options, 8 processes,
3 min 31 s) computed the reports of draws 0 to 159 with the model's correlator, tried
for each stack 32 batches of 400,000 combinations of eight draws at gains 256 and 160
with a vectorised copy of the fit, kept the combination that put the most remaining
sums on their steps, weighted by their rarity, and confirmed each kept stack with the
block model. Five stacks reached all fifteen changes the run is for:

=====  ====  ===========================================  ======================
stack  gain  draws, lane 0 to 7                           reaches
=====  ====  ===========================================  ======================
0      256   75, 131, 111, 105, 43, -1, 90, 118           lane 4's and 7's 8193,
                                                          prediction of x 8193
                                                          and of y 31
1      160   56, 12, 46, 27, 64, 16, 87, 124              lane 1's, 5's and 6's
                                                          8193
2      256   105, 130, 76, 50, 72, 74, 46, 25             lane 0's and 3's 8193,
                                                          mag 129
3      256   105, 157, 31, 147, 148, 49, 5, -1            lane 2's 8193, dy 33,
                                                          prediction of x 8191
4      160   86, -1, 49, 104, 106, 104, 102, 152          mag 127, prediction of
                                                          y 33
=====  ====  ===========================================  ======================

For example, stack 3 plane 1 leaves ``Dx = -928`` and ``M = 10,923``, so lane 2's sum
``256*Dx - 3*M + 8192`` is -262,145, one below -16 * 2^14; stack 2 plane 2 leaves
``M = 125,823``, with ``M + 128`` one below 492 * 256; stack 4 plane 4 leaves ``M = 128``,
on the magnification's tie.

``RoundingCase`` in ``model/gen_cases.py`` holds the table, and the generator refuses
the case when any of the fifteen changes leaves every egress beat of the block model as
it is. It was seen to refuse the case cut to its first four stacks: mag 127 and the
prediction of y 33 then change no beat. With the five stacks it prints (``make cases``):

==========================  =================  ==================================
change                      plane of the       egress beats that differ
                            first difference
==========================  =================  ==================================
dx 8193, lanes 0 to 7       2.7, 1.4, 3.1,     990, 987, 991, 989, 988, 990, 990,
                            2.1, 0.1, 1.7,     992, each in its own lane only
                            1.3, 0.2
mag 127                     4.4                5,362 (765 to 767 in each lane but
                                                the flat lane 1)
mag 129                     2.2                991 (123 or 124 in each lane)
dy 33                       3.3                6,923
prediction of x 8191        3.6                958 (lane 0)
prediction of x 8193        0.3                5,514
prediction of y 31          0.4                6,944
prediction of y 33          4.7                6,926
==========================  =================  ==================================

The same check now runs on ties for each lane's 8191 and for dy's 31 (2,936 beats in
each lane, and 15,584). The run takes 13,263 core cycles, 2.1 s on the bench's
Verilator build; the twelve runs together took 25.96 s (``rtl_simulation_s``). Only the
top's bench holds the run (``design.json``, ``designs/tfs_top_eco.json``); the bench has
its twelve runs, the most that sign-off takes.

Results
-------

With the RTL, bench and cases of commit cfa048a (``tfs_top_eco`` after ``make eco-rtl``):

::

    signoff run signoff/tfs_top.toml -j 4 --only lock,design,bench --out build/signoff/rounding-tfs_top
    signoff run signoff/tfs_top_eco.toml -j 3 --only lock,design,bench --out build/signoff/rounding-tfs_top_eco

Both passed every item, bench 17 of 17 with all twelve runs. Then, in copies of the tree
with one line of ``rtl/drift_tracker.sv`` changed, ``signoff run signoff/tfs_top.toml
-j 3 --only bench``:

==============================  ======================================================
change                          runs that fail (errors); all other runs pass
==============================  ======================================================
``lane_offset[0]`` 8193         sweep (924), rounding (990)
``lane_offset[1]`` 8193         rounding (987)
``lane_offset[2]`` 8193         rounding (991)
``lane_offset[3]`` 8193         rounding (989)
``lane_offset[4]`` 8193         rounding (988)
``lane_offset[5]`` 8193         errors (990), rounding (990)
``lane_offset[6]`` 8193         rounding (990)
``lane_offset[7]`` 8193         errors (989), rounding (992)
``lane_offset[1]``, [3] to [6]  ties (2,936 each)
8191
``rounded_mag`` 127             rounding (5,362)
``rounded_mag`` 129             rounding (991)
output ``rounded_y`` 33         workload, drift, sweep, stall, apb, ties, rounding
                                (6,923)
output ``rounded_y`` 31         workload, sweep, errors, stall, realign, ties (15,584),
                                rounding (6,931)
``predict_base`` 8191           errors (2,297), rounding (958)
``predict_base`` 8193           rounding (5,514)
prediction ``rounded_y`` 31     sweep (8,168), rounding (6,945)
prediction ``rounded_y`` 33     drift (12,073), rounding (6,926)
==============================  ======================================================

Every count of wrong egress beats is the model's. With the prediction of y's 31 the bench
also reads a different SHIFT_Y at the end, one error more (6,945 against the model's
6,944 beats). Lanes 0, 2 and 7's 8191 were run with the ties run before it
(record *Rounding ties of the lane parameters*). In copies with ``rounded_mag`` 127 or
129 or ``lane_offset[2]`` 8193, ``make eco-rtl`` and then ``signoff run
signoff/tfs_top_eco.toml -j 3 --only bench`` failed the rounding run alone, with 5,362,
991 and 991 errors, as on ``tfs_top``.

``make check`` in a clean clone of commit 4c80948 with an empty HOME (``.ci/run``) passed
its three groups in 37 min 27 s. In it the top's mutant check caught 30 of 30 and 20 of
20 (one mutant set aside and one proved equivalent, both replaced) with the twelve runs.
Coverage, the model's checks, four-state simulation and the flow group passed.

Not run, and open
-----------------

- Neither ties nor rounding has run in gate-level simulation or in a ``signoff run
  --release``: release 1.2's runs at 1249175 ran the ten runs before them.
- Each lane's 8193 and the magnification's 127 and 129 change the parameters of one
  plane of the run, and the predictions' changes those of one to five. The run's draws
  reach these points only while the correlator and the tracker compute as they do now;
  the generator's check refuses the case when they no longer do, and the search must
  then run again.
- The lanes' resamplers round with constants of their own, which this record does not
  cover; they are not lane parameters.
- No run reaches a tie of dx with ``M`` a non-zero multiple of 256. The rounding run
  reaches one of every lane's 8191 only through ties, where ``M`` is 0.
