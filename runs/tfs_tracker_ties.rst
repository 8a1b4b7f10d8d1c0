Rounding ties of the lane parameters
====================================

The drift tracker rounds each lane's parameters to the nearest step, with a sum that lies
exactly half-way taking the larger value (*Kaitaia-TFS design plan*, section Drift
tracker):

::

    dx_i = sat_12((Dx + ((M * X_i) >> 12) + 32) >> 6)     X_i = 32*i - 112
    dy   = sat_12((Dy + 32) >> 6)
    mag  = sat_16((M + 128) >> 8)

``rtl/drift_tracker.sv`` computes ``dx_i`` as ``floor((256*Dx + M*(2i - 7) + 8192) / 2^14)``,
with the offset ``M*(2i - 7) + 8192`` registered for each lane (``lane_offset``). The
constant 8192 is half of the step. A constant one lower gives the same result unless the
sum is exactly a multiple of 2^14, a tie, and one step less there. A tie needs
``M*(2i - 7)`` to be a multiple of 256, so, since ``2i - 7`` is odd, ``M`` a multiple of 256,
and then ``Dx + (2i - 7)*M/256`` equal to 32 modulo 64.

The bench's runs before ``ties``
--------------------------------

A probe of the reference model, a script that was not kept, ran every case of the
generator and counted the fits of planes 1 to 7 whose state lies on a tie:

=========  =====================  ===========  ============
run        dx on a tie, any lane  dy on a tie  mag on a tie
=========  =====================  ===========  ============
workload   0                      1            0
drift      0                      0            0
sweep      0                      2            0
late       0                      0            0
errors     0                      1            0
stall      0                      1            0
resets     0                      1            0
apb        0                      0            0
tap        0                      1            0
realign    0                      1            0
=========  =====================  ===========  ============

The lanes' reports differ from one another in these runs, so ``M`` is almost never a
multiple of 256, and no fit put any lane's ``dx`` on a tie. A change of any lane's 8192 to
8191 gives the same parameters in every fit of these runs; with lane 0's, 2's or 7's so
changed, all ten pass (Results).

The ties run
------------

``ties`` sends lane 0's tile of the scene to every lane, so the eight reports of a plane
are equal, ``t`` is 0 and the magnification stays exactly 0. Every lane's ``dx`` then has
the same sum, and the run's steps of (+0.35, -0.20) px with a gain of 128 in all three
stacks put ``Dx`` on 32 modulo 64 in three fits (stack 0 plane 1, stack 1 plane 1, stack
2 plane 4) and ``Dy`` in two (stack 0 plane 2, stack 2 plane 7). The gain and the steps
were chosen from a search over seeds 11 to 18, five steps and every gain from 1 to 256
on the model alone. The generator checks the case: it refuses it when any lane's ``dx``,
or ``dy``, lies on a tie in fewer than two fits. It was seen to refuse the same case with
a gain of 256 (0 ties for every lane and for dy). The run takes 8,937 core cycles, 0.9 s
on the bench's Verilator build, against 172,602 cycles of the ten runs before it.

Only the top's bench holds the run: ``design.json`` and ``designs/tfs_top_eco.json`` list
``+test=ties``. The lane's configuration keeps its ten runs.

Results
-------

Commands, from the repository root, at commit dc49d01 (``tfs_top_eco`` after ``make
eco-rtl``):

::

    signoff run signoff/tfs_top.toml -j 4 --only lock,design,bench --out build/signoff/ties-tfs_top
    signoff run signoff/tfs_top_eco.toml -j 4 --only lock,design,bench --out build/signoff/ties-tfs_top_eco

and, in copies of the same tree with one line of ``rtl/drift_tracker.sv`` changed,
``signoff run signoff/tfs_top.toml --only bench``:

==================================  ====================================================
RTL                                 bench
==================================  ====================================================
as committed, ``tfs_top``           16 of 16 items, every run passes (11 of 11)
as committed, ``tfs_top_eco``       16 of 16 items, every run passes (11 of 11)
``lane_offset[2]`` + 8191           ties fails: 2,936 errors, every one a beat of lane 2;
                                    the other ten runs pass
``lane_offset[0]`` + 8191           ties fails: 2,936 errors, first at lane 0 stack 0
                                    beat 0; the other ten runs pass
``lane_offset[7]`` + 8191           ties fails: 2,936 errors, first at lane 7 stack 0
                                    beat 0; the other ten runs pass
==================================  ====================================================

The model, with lane 2's constant changed in the same way, gives 2,936 of lane 2's 3,072
egress beats different and no beat of another lane, as the bench found. The first wrong
beat is in plane 1 of stack 0, the first fit on a tie.

``make check`` in a clean clone of commit 678741e with an empty HOME (``.ci/run``) passed
its three groups in 33 minutes. In it the top's mutant check caught 30 of 30 and 20 of
20 (one more mutant proved equivalent and one set aside, both replaced), with the ties
run among the eleven. Coverage, the model's checks, four-state simulation and the flow
group passed as before.

Not run, and open
-----------------

- The ties run has not been through gate-level simulation (``signoff run --only
  gatesim``) nor through a ``signoff run --release``: release 1.2's runs at commit
  1249175 ran the ten runs before it.
- The changes of ``lane_offset[1]`` and ``[3]`` to ``[6]`` to 8191, the magnification's
  rounding, a constant one larger, and the constants of the predictions for invalid
  peaks are in the record *Rounding steps of the lane parameters*, with the run that
  reaches them and the generator's check that each change shows in the egress.
- Ties with ``M`` a non-zero multiple of 256, where the lanes' sums differ, are reached
  by no run.
