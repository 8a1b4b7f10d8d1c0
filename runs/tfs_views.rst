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
file or loads the sign-off helper.

Each session writes the figures below, and ``flow/lib/handoff_compare.py`` requires the two
sessions to agree within 0.01 ps in every one of them.

============================================  =========================================
figure                                        corners
============================================  =========================================
worst setup and hold slack                    slow and fast (typical shown, not judged)
worst endpoint and slack of each path group   slow, fast and typical
worst setup and hold slack at each endpoint   slow and fast
worst setup and hold slack from each input    slow and fast
count of endpoints without a check            all
============================================  =========================================

The endpoints are those that OpenSTA lists (register data pins, clock gate enables, macro
and lane pins, output ports). The figure of an endpoint is the worst path of each corner and
check that ends there, taken from ``find_timing_paths`` with one path an endpoint and no
limit a group. An input port's figure is the worst of the paths that start at it among each
endpoint's worst path from an input. The port's own ``slack_max`` property was tried first
and dropped, because it also counts paths that no report shows. On the lane's func mode it
read -877.354 ps at ``prm_plane[2]`` with the hand-off file and none with the project's
constraints, while ``report_checks -from`` found no path from that port in either session.
A query a port would avoid this, but on the top's 563 inputs it took 76 s for setup at
one corner.

An endpoint or port that only one session lists, or that has a figure in one session and
none in the other, disagrees. A missing session, a non-zero exit, a missing or unreadable
line, or a count of endpoints or ports that does not match the lines fails the check. The
output gives one line for each disagreeing figure, the first 20 of each level and mode and
then a count, and a table of the endpoints and ports compared.

The full check on the release build's views, run at the commit that carries this section
with the command below, ended ``VIEWS CHECK PASS`` with 123 passed and 0 failed in 578 s.
The machine's OpenSTA processes held 4.9 GB together at most during the run.

::

    make views-check VIEWS_DIR=<release>/build/views VIEWS_HANDOFF=<release>/build/views \
      VIEWS_WORK=<scratch>/work VIEWS_CHECK_DIR=<scratch>/good VIEWS_JOBS=2

Here ``<release>`` is the release build's checkout and ``<scratch>`` a folder outside the
working checkout. Every path group, worst slack and unchecked count agreed, and the sweep
compared:

=========  =====  =========  ===========  ===========  ===========
level      mode   endpoints  disagreeing  input ports  disagreeing
=========  =====  =========  ===========  ===========  ===========
tfs_lane   func   25,184     0            123          0
tfs_lane   shift  25,184     0            123          0
tfs_lane   bist   25,183     0            123          0
tfs_top    func   11,862     0            563          0
tfs_top    shift  11,861     0            563          0
tfs_top    bist   11,862     0            563          0
=========  =====  =========  ===========  ===========  ===========

The worst slacks equal those of the release build's own views stage. That stage, at a870b36
with the earlier comparison of one worst endpoint a path group, ended ``VIEWS CHECK PASS``
with 111 passed, and its sessions' logs are in that build's ``build/views-work/check``. The
lane's slow and fast figures rest on the macros' typical views and are estimates.

The sign-off column gives each level's own sign-off figures from
``build/signoff/tfs_lane/report.json`` and ``build/signoff/tfs_top/report.json``. It is shown
and not judged. When a report is missing the check names it in a line of its output and
leaves the column ``-``. A release build runs the views stage before either level's
``signoff run --release``, so its column stays ``-`` there. In the run above, made in the
working checkout, both reports exist. The check's own top figures differ from the top's
sign-off figures (+12.601 ps setup at slow, +9.502 ps hold at fast) by 2.851 ps and
0.017 ps, while its lane figures equal the lane's sign-off figures (+1.862 ps and
+1.430 ps). The difference was not traced.

Check on a bad input
--------------------

Two copies of the release build's hand-off files were made, each with one line of
``tfs_top_func.sdc`` changed and every other file left equal. The first raised the egress
budget on line 51 by 20 ps:

::

    set_output_delay -clock clk -reference_pin [get_pins {u_tracker.in_seq[16]$_DFF_P_/CLK}] -max 492 [get_ports {stk*_tdata stk*_tvalid stk*_tuser stk*_tlast}]

The second left out line 95 (``set_false_path -hold -from [get_ports presetn]``), one of the
three reset exceptions. Each was checked on the top's func mode alone:

::

    make views-check VIEWS_DIR=<release>/build/views VIEWS_HANDOFF=<copy> \
      VIEWS_WORK=<scratch>/work VIEWS_CHECK_DIR=<scratch>/<run> \
      VIEWS_CHECK_LEVELS=tfs_top VIEWS_CHECK_MODES=func VIEWS_JOBS=2

The earlier comparison, at commit 4dfdbcd, passed the first copy. It compared only the worst
endpoint of each path group, and the tighter budget moves no group's worst. The worst egress
path (``u_lane1`` to ``stk1_tvalid``) goes from +144.627 ps to +124.627 ps at slow, while the
``clk`` group's worst stays at ``u_lane4/stk_tready`` (+15.452 ps). Any budget or exception
whose paths were not the worst of their group could therefore differ between the hand-off
file and the project's constraints and pass. The endpoint and input sweep closes this.

==================================  ==================  ===================  =================  =====
``tfs_top_func.sdc``                earlier comparison  this comparison      disagreeing        time
==================================  ==================  ===================  =================  =====
as released (all levels and modes)  PASS, 111 passed    PASS, 123 passed     none               578 s
``stk*`` budget 492 ps, not 472     PASS, 26 passed     FAIL, 27 p., 1 f.    1,048 endpoints    78 s
``presetn`` hold false path out     FAIL, 21 p., 8 f.   FAIL, 21 p., 10 f.   2 ends and a port  83 s
==================================  ==================  ===================  =================  =====

The times are those of the whole ``make`` run of this comparison. The as-released row of the
earlier comparison is the release build's own views stage. Every failing run ended ``make``
with exit 2.

With the first copy all 1,048 egress ports (eight lanes, 128 data bits and three control
bits each) read 20 ps less at slow and fast setup, while the group and worst-slack rows still
agree:

::

    tfs_top   func       11862   1048    563      0
    DIFFER tfs_top func endpoint stk0_tdata[0] slow setup: 295.862 with the project's constraints, 275.862 with the hand-off file
    DIFFER tfs_top func endpoint stk0_tdata[0] fast setup: 362.028 with the project's constraints, 342.028 with the hand-off file
    DIFFER tfs_top func: 2076 more endpoint differences
    FAIL tfs_top func: 2096 endpoint figures differ
    VIEWS CHECK FAIL
    27 passed, 1 failed

With the second copy the synchroniser's first flop gets a hold check from the asynchronous
pin, which the path groups caught before, and the sweep adds ``pready`` and the ``presetn``
port:

::

    tfs_top   func   slow     hold       11.496   -121.173 -132.669     11.516  DISAGREE
    DIFFER tfs_top func endpoint pready slow hold: 144.426 with the project's constraints, -27.281 with the hand-off file
    DIFFER tfs_top func endpoint u_reset.u_apb_sync.first$_DFF_P_/D slow hold: none with the project's constraints, -121.173 with the hand-off file
    DIFFER tfs_top func input presetn slow hold: none with the project's constraints, -121.173 with the hand-off file
    VIEWS CHECK FAIL
    21 passed, 10 failed

The comparison's handling of bad logs was tried on copies of the unchanged run's top func logs. One
endpoint figure replaced by a word, and one endpoint line deleted, each ended
``VIEWS CHECK FAIL`` with 0 passed and 1 failed.

Not run
-------

The bad inputs were tried on the top's func file only. The lane and the shift and bist
files were not spoiled. An input port is compared through the endpoints' worst paths from
any input, so a port whose paths are never the worst input path at an endpoint has no
figure of its own, and a change to its budget shows only where it becomes the worst. In func
mode four of the lane's 123 ports (``clk``, ``test_mode``, ``scan_en``, ``prm_plane[2]``)
and 29 of the top's 563 (the clocks, ``test_mode``, ``scan_en``, ``penable``, seven
``paddr`` bits and ``pwdata[31:16]``) have no figure in either session. Endpoints and ports
are not compared at typical. The check reads each level's netlist and SPEF and, in the top,
the lane's Liberty. It does not read the top's own Liberty, either LEF or either GDS, which
``make views`` only requires to be non-empty. Nothing compares the LEF with the GDS or the
Liberty models with the timing of the netlist they stand for. The hand-off files were read
by OpenSTA only, and by no other SDC reader.
