Hand-off views
==============

Chip integration receives each level as a layout, an abstract, timing models at three
corners, a netlist with its parasitics and one SDC file for each mode. ``make views``
writes them from the signed-off layouts (lane eco 6 and top eco 2) into
``build/views/tfs_lane`` and ``build/views/tfs_top`` and then runs ``make views-check``,
which must end ``VIEWS CHECK PASS``. The figures below come from the release build, in
which ``make signoff`` ran from a clean clone of commit a870b36 and its views stage took
13 minutes.

Views
-----

The lane's files are in ``build/views/tfs_lane`` and the top's in ``build/views/tfs_top``.
Sizes are in bytes, from the release build.

================  =========================  ==========  ========================  ===========
view              lane file                  lane size   top file                  top size
================  =========================  ==========  ========================  ===========
GDS               ``tfs_lane.gds``           83,231,370  ``tfs_top.gds``           220,702,736
LEF               ``tfs_lane.lef``           53,184      ``tfs_top.lef``           268,599
netlist           ``tfs_lane.v``             8,373,249   ``tfs_top.v``             3,906,209
Liberty, slow     ``tfs_lane_slow.lib``      277,878     ``tfs_top_slow.lib``      1,567,300
Liberty, fast     ``tfs_lane_fast.lib``      277,241     ``tfs_top_fast.lib``      1,559,605
Liberty, typical  ``tfs_lane_typical.lib``   277,711     ``tfs_top_typical.lib``   1,560,803
SPEF, slow        ``tfs_lane_slow.spef``     88,308,671  ``tfs_top_slow.spef``     62,591,945
SPEF, fast        ``tfs_lane_fast.spef``     88,308,671  ``tfs_top_fast.spef``     62,591,945
SPEF, typical     ``tfs_lane_typical.spef``  88,308,671  ``tfs_top_typical.spef``  62,591,945
SDC, func         ``tfs_lane_func.sdc``      3,335       ``tfs_top_func.sdc``      8,556
SDC, shift        ``tfs_lane_shift.sdc``     3,351       ``tfs_top_shift.sdc``     8,582
SDC, bist         ``tfs_lane_bist.sdc``      3,385       ``tfs_top_bist.sdc``      8,719
================  =========================  ==========  ========================  ===========

The lane's views are copied, not written again. The top's repair round and its sign-off
read the lane through ``build/tfs_lane/views``, which ``make lane-views`` wrote on eco 6,
so ``make views`` copies those files and takes the GDS from ``build/tfs_lane/eco``. The
recipe first compares the copied netlist with eco 6's ``6_final.v`` and stops if they
differ, because views of another round would then be handed off.

The top's views are written by ``flow/tfs_top/views.tcl`` in OpenROAD on top eco 2's
database, one corner a session, with the lanes' Liberty of the same corner from
``build/views/tfs_lane``. The first session (slow) extracts the parasitics and writes the
SPEF, the netlist without physical-only cells and the abstract LEF. Every session writes
the Liberty model of its corner with the clocks' source latency set to zero. The three
sessions took about 2 minutes at 2 threads.

The kit has one set of RC rules, so each level has a single extraction, and its three SPEF
files are that one file under three names (same checksum). The macros have typical views
only, so the slow and fast Liberty arcs of both levels that pass through a fakeram or
fakeregfile are estimates.

Hand-off constraints
--------------------

``flow/lib/handoff_sdc.tcl`` runs the project's constraints of each mode in OpenSTA on the
level's views at all three corners at once, records every SDC command as it runs, and
writes the commands in their order with the comments of their paragraphs. Objects are
written as the lookups that found them, and every value as a plain number in ps and fF.

The project's constraints call the sign-off command's SDC helper, which picks the register
nearest the mean clock arrival as the reference of each clock's port budgets. The hand-off
file carries the result as plain commands, ``set_propagated_clock [all_clocks]`` and a
``-reference_pin`` on that register, with a comment giving the mean arrival. For example,
the top's ``clk`` budgets count from ``u_tracker.in_seq[16]$_DFF_P_/CLK`` (767.5 ps at slow,
460.4 ps at fast, 571.0 ps at typical). The file sources nothing, so it reads alone with
the netlist. The writer stops on any line of a constraint file whose command it does not
carry into the hand-off file.

The check
---------

``make views-check`` times each level and mode twice in plain OpenSTA sessions
(``flow/lib/handoff_timing.tcl``, one thread each, two sessions at a time). Both load the
level's netlist and SPEF from ``build/views`` with the cells' Liberty of every corner, the
lanes in the top by their own Liberty. One session sources the project's constraints. The
other reads the hand-off file alone with ``read_sdc`` and stops if the file sources another
file or loads the sign-off helper. Each session reports the count of endpoints without a
check and, at every corner, the worst setup and hold slack of each path group with its
endpoint.

``flow/lib/handoff_compare.py`` then requires agreement within 0.01 ps in the worst slack at
slow and fast, in every path group's worst endpoint and slack at all three corners, and in
the count of unchecked endpoints. A missing session, a non-zero exit or a missing line
fails the check.

The views stage of the release build at a870b36 ended with the table below, from the
stage's log. The sessions' logs are in that build's ``build/views-work/check``.

::

    level     mode   corner   check     project   hand-off    diff   sign-off  verdict
    tfs_lane  func   slow     setup       1.862      1.862   0.000          -  agree
    tfs_lane  func   slow     hold       24.774     24.774   0.000          -  agree
    tfs_lane  func   fast     setup     173.702    173.702   0.000          -  agree
    tfs_lane  func   fast     hold        1.430      1.430   0.000          -  agree
    tfs_lane  func   typical  setup     134.536    134.536   0.000          -  shown
    tfs_lane  func   typical  hold       11.528     11.528   0.000          -  shown
    tfs_lane  shift  slow     setup    5150.224   5150.224   0.000          -  agree
    tfs_lane  shift  slow     hold       24.774     24.774   0.000          -  agree
    tfs_lane  shift  fast     setup    5331.163   5331.163   0.000          -  agree
    tfs_lane  shift  fast     hold        1.430      1.430   0.000          -  agree
    tfs_lane  shift  typical  setup    5267.762   5267.762   0.000          -  shown
    tfs_lane  shift  typical  hold       11.528     11.528   0.000          -  shown
    tfs_lane  bist   slow     setup       1.862      1.862   0.000          -  agree
    tfs_lane  bist   slow     hold       24.774     24.774   0.000          -  agree
    tfs_lane  bist   fast     setup     173.702    173.702   0.000          -  agree
    tfs_lane  bist   fast     hold        1.430      1.430   0.000          -  agree
    tfs_lane  bist   typical  setup     134.536    134.536   0.000          -  shown
    tfs_lane  bist   typical  hold       11.528     11.528   0.000          -  shown
    tfs_top   func   slow     setup      15.452     15.452   0.000          -  agree
    tfs_top   func   slow     hold       11.496     11.496   0.000          -  agree
    tfs_top   func   fast     setup     172.165    172.165   0.000          -  agree
    tfs_top   func   fast     hold        9.519      9.519   0.000          -  agree
    tfs_top   func   typical  setup     117.253    117.253   0.000          -  shown
    tfs_top   func   typical  hold       13.973     13.973   0.000          -  shown
    tfs_top   shift  slow     setup    1516.170   1516.170   0.000          -  agree
    tfs_top   shift  slow     hold       11.496     11.496   0.000          -  agree
    tfs_top   shift  fast     setup    1818.269   1818.269   0.000          -  agree
    tfs_top   shift  fast     hold        9.519      9.519   0.000          -  agree
    tfs_top   shift  typical  setup    1697.840   1697.840   0.000          -  shown
    tfs_top   shift  typical  hold       13.973     13.973   0.000          -  shown
    tfs_top   bist   slow     setup      15.452     15.452   0.000          -  agree
    tfs_top   bist   slow     hold       11.496     11.496   0.000          -  agree
    tfs_top   bist   fast     setup     172.165    172.165   0.000          -  agree
    tfs_top   bist   fast     hold        9.519      9.519   0.000          -  agree
    tfs_top   bist   typical  setup     117.253    117.253   0.000          -  shown
    tfs_top   bist   typical  hold       13.973     13.973   0.000          -  shown
    tolerance 0.01 ps; sign-off figures from its own one-corner sessions, not judged
    VIEWS CHECK PASS
    111 passed, 0 failed

Slacks are in ps. The lane's slow and fast figures rest on the macros' typical views and
are estimates.

The sign-off column is ``-`` in every row, because ``make signoff`` runs the views stage
before either level's ``signoff run --release``, so no sign-off report existed yet. The
column is not judged. Two faults in how it is filled were found. The top's report is read
from ``build/signoff-copy/tfs_top-de0d060/report.json``, a copy of an earlier run that a
release build never makes, so the top's column stays ``-`` even when the check runs after
sign-off. A missing report leaves ``-`` without a message. In the runs below, made in the
working checkout, that copy exists and gives the top's sign-off figures (+12.601 ps setup
at slow and +9.502 ps hold at fast). The check's own top figures differ from them by
2.851 ps and 0.017 ps, while its lane figures equal the lane's sign-off figures (+1.862 ps
and +1.430 ps). The difference was not traced.

Check on a bad input
--------------------

The tfs_top func check was run three times, once with ``VIEWS_HANDOFF`` on the release
build's hand-off files and twice on copies of them in which one line of
``tfs_top_func.sdc`` was changed and every other file was left equal:

::

    make views-check VIEWS_DIR=<release>/build/views VIEWS_HANDOFF=<copies> \
      VIEWS_WORK=<scratch>/work VIEWS_CHECK_DIR=<scratch>/check \
      VIEWS_CHECK_LEVELS=tfs_top VIEWS_CHECK_MODES=func VIEWS_JOBS=2

Here ``<release>`` is the release build's checkout and ``<scratch>`` a folder outside the
working checkout, with a new check folder for each run. The check scripts were those of
commit 4dfdbcd, which equal a870b36's. Each run took about 65 seconds, and its two
sessions held 3.3 GB together at most.

==============================================  ================  ===================  ====
``tfs_top_func.sdc``                            verdict           items                exit
==============================================  ================  ===================  ====
as released                                     VIEWS CHECK PASS  26 passed            0
``stk*`` output budget 492 ps in place of 472   VIEWS CHECK PASS  26 passed            0
``presetn`` hold false path left out            VIEWS CHECK FAIL  21 passed, 8 failed  2
==============================================  ================  ===================  ====

The exit is that of ``make``.

The first spoiled copy raised the egress budget on line 51 by 20 ps:

::

    set_output_delay -clock clk -reference_pin [get_pins {u_tracker.in_seq[16]$_DFF_P_/CLK}] -max 492 [get_ports {stk*_tdata stk*_tvalid stk*_tuser stk*_tlast}]

The hand-off session read the copy (``READ`` line of its log), and the check still passed
with every figure equal to the unchanged run. The check is too weak to catch this. It
compares only the worst endpoint of each path group, and the tightened budget does not
reach one. A separate OpenSTA session on the same views puts the worst egress path
(``u_lane1`` to ``stk1_tvalid``) at +144.627 ps at slow with 472 ps and +124.627 ps with
492 ps, while the ``clk`` group's worst stays at ``u_lane4/stk_tready`` (+15.452 ps). Any
budget or exception whose paths are not the worst of their group can therefore differ
between the hand-off file and the project's constraints and pass. Comparing the slack at
every port and every endpoint, rather than one endpoint a group, would close this. The
check was not changed here.

The second spoiled copy left out line 95 (``set_false_path -hold -from [get_ports
presetn]``), one of the three reset exceptions. The synchroniser's first flop then gets a
hold check from the asynchronous pin, which becomes the ``pclk`` group's worst, and the
check failed:

::

    tfs_top   func   slow     hold       11.496   -121.173 -132.669     11.516  DISAGREE
    tfs_top   func   fast     hold        9.519    -76.557 -86.076      9.502  DISAGREE
    FAIL tfs_top func: group slow hold pclk u_regs.prdata[7]$_SDFF_PN0_/SI reads 38.382 with the project's constraints and None with the hand-off file
    FAIL tfs_top func: group slow hold pclk u_reset.u_apb_sync.first$_DFF_P_/D reads None with the project's constraints and -121.173 with the hand-off file
    VIEWS CHECK FAIL
    21 passed, 8 failed
    make: *** [views.mk:123: views-check] Error 1

Four more ``FAIL`` lines give the same pair of groups at fast and typical.

Not run
-------

The bad inputs were tried on the top's func file only. The lane and the shift and bist
files were not spoiled. The check reads each level's netlist and SPEF and, in the top, the
lane's Liberty. It does not read the top's own Liberty, either LEF or either GDS, which
``make views`` only requires to be non-empty. Nothing compares the LEF with the GDS or
the Liberty models with the timing of the netlist they stand for. The hand-off files were
read by OpenSTA only, and by no other SDC reader. The worst slack at typical is shown
(``shown`` in the tables) and not judged, though the path groups at typical are compared.
