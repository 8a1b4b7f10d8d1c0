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

``make signoff`` ran as one command from a clean clone of commit 172794c, with an empty
home folder, into a build folder that began empty. Its stages and their wall times:

==================  ========  =========================================================
stage               minutes   result
==================  ========  =========================================================
lane                108       route 6 again: 354,258 um of wire, 579,961 vias
lane-route-views    1
lane-eco            5
lane-views          2
top-place           23
top-cts             6
top-route           89        586,035 um of wire, 335,224 vias, 0 violations
top-eco             7
views               failed    the commit had no ``views`` target yet
==================  ========  =========================================================

The lane's detailed route was held for 8 minutes by a memory watch, while the top's whole
run above needed its memory. The top's detailed route repeats the first rebuild exactly
(335,224 vias and 586,035 um), so at 8 threads it repeats from a clean checkout, as the
lane's does (the record *Rebuild from a clean checkout*, section Repeatability of the top's
detailed route). The corrected M9 straps leave the signal wiring as it was.

The build stopped at the views stage, since ``make views`` was committed after 172794c. Not
run yet: the views, both levels' ``signoff run --release`` and the project's own checks.
The stages already built are kept by content when ``make signoff`` runs again in a new
checkout, so the release resumes at the views stage.
