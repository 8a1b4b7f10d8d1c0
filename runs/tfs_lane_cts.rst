Lane clock tree
===============

These runs built the clock tree of ``tfs_lane`` on run 3 of the placement with ``make
lane-cts``, on 8 threads. The tree builder ran with BUFx8 and BUFx12 in LVT, and
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``) in place of the
platform's 51 ohm/um. After the tree, ``flow/tfs_lane/clock.tcl`` reads the flow's
SDC again with ``::clock_tree_built`` set, so that port budgets count from the tree's
mean arrival, and repairs setup and then hold at SS and FF together, with margins of
5 ps and 15 ps. Slack below is from placement parasitics, flow SDC, SS for setup and
FF for hold.

Runs
----

===  ==================================  ========  =========  =========  ===========  =======
run  change                              WNS (ps)  TNS (ps)   hold (ps)  hold cells   time
===  ==================================  ========  =========  =========  ===========  =======
1    first tree                          -300.4    -1130823   -63.4      stopped      stopped
2    ``scan_en`` bound                   -157.7    -658       -33        10,600 (1)   stopped
3    delay cells for hold, egress gates  -97.5     -3046      +14.2      7,933        7m05s
4    one delay cell less on output gate  -50.5     -1156      -64.9      about 7,900  7m16s
5    macros on M4 tracks (placement 4)   +5.2      0          -58.6      7,500        7m05s
===  ==================================  ========  =========  =========  ===========  =======

(1) BUFx2 only, when hold repair was stopped with 2,600 ps of hold TNS left.

Figures of runs 1 and 2 are the first repair pass (run 1 before repair). Run 4's
design area is 23,263 um2 (54%) before repair and 3.4% more after it.

The tree
--------

The tree builder puts the 96 clock gates (``ICGx1``) on a tree of their own and the
1,256 ungated flip-flops on another, and builds a tree under each gate. Every macro
sits alone behind the clock gate of its wrapper, so the gate is the tree's sink and
the macro clock pin follows it by one gate delay. Taking the macro pins off the tree
before it is built and hanging them on the register tree after, as was done on
other blocks, would leave their gates unclocked, so it was not done. The macros
came out within 67 ps of the registers' mean at SS.

===============================  =============  =============
arrival at SS (run 4)            SS (ps)        FF (ps)
===============================  =============  =============
registers, mean of 11,228        466.2          268.0
plane banks 0 to 7               439.1 - 447.8  226.6 - 247.0
staging banks                    399.9 - 403.3  209.4 - 211.5
decimated store, both clocks     446.9 - 447.6  231.2 - 231.7
===============================  =============  =============

In a scratch build of the tree with the same settings (mean 471.7 ps at SS), register
arrivals spread from 398 to 555 ps, and 98% of them lay between 402 and 550 ps. The gated branches are leveled only coarsely: the
coarse correlator's line registers sit about 80 ps after the mean and the egress
registers about 70 ps before it.

Run 1: the scan enable bound
----------------------------

Run 1 found 10,058 endpoints failing setup, all of them ``SE`` pins of scan
flip-flops and clock gates, 168 ps short at worst. The flow's SDC bounds ``scan_en``
and ``test_mode`` to one period with ``set_max_delay -ignore_clock_latency``, but their
input delay was taken ``at_mean_arrival``, with a reference pin. Once the tree exists
that adds about 460 ps of clock latency to the launch, which the option does not take
off, so the bound shrank to 483 ps. ``constraints/tfs_lane_flow.sdc`` now gives the two
ports ``-clock clk`` alone, and their worst path has 244 ps of slack. The sign-off
modes hold both ports by case analysis and do not see this bound.

The changed SDC is a dependency of synthesis in the stock makefile, so the next
``make`` started synthesis again. It was stopped, and the stages after placement are
now run from the database of the stage before (``do-`` targets in ``flow.mk``).
Placement with ideal clocks sees no reference latency, so run 3 of the placement
stands.

Run 2: the egress gates and hold
--------------------------------

Setup repair left 25 endpoints, worst at the clock gate of the egress skid
registers::

    Startpoint: stk_tready (input port clocked by clk)
    Endpoint: u_stackbuf.u_skid_gate.u_icg (rising clock gating-check end-point clocked by clk)
                      532.0 1032.5 v input external delay
                      ...
                     1368.4   data arrival time
                      237.9 1180.9   clock network delay (propagated)
                     -108.5 1044.5   library setup time
                     -323.9   slack (VIOLATED)

``stk_tready`` enters with 532 ps of the period spent, and drives the enables of the
clock gates ``u_stackbuf.u_skid_gate`` and ``u_stackbuf.u_out_gate``. The tree clocks
each gate ahead of its 130 registers by the gate's own subtree, about 230 ps at SS,
and the gate needs about 100 ps of setup. No repair of the two gates of logic
between the port and the enable can close that. Hold repair with BUFx2 alone had
placed 10,600 buffers and still missed by 33 ps, mostly at scan inputs between
registers of different branches.

Run 3 therefore delays the clock pin of each egress gate through ``HB4xp67`` delay
cells (four on the skid gate, three on the output gate, about 65 ps each) before
repair, and lets hold repair use the ``HB*xp67`` delay cells, which the platform's
``*xp*`` pattern bars from every other step. Hold closed with 7,933 delay cells, and
both gates met setup (+48 ps and +85 ps). The egress registers then trailed the mean
by about 300 ps, and ``stk_tdata`` missed its output budget by up to 136 ps, with
148 ps of wire from its registers to the north edge.

Run 4 keeps two delay cells on the output gate. Setup repair left 31 endpoints, worst
-50.5 ps in the resampler's ``vertical_product``, and ``stk_tdata[87]`` at about -70 ps.
Hold repair stopped with RSZ-0064 at -65 ps on the skid registers' scan inputs, whose
clock now comes about 250 ps after their chain neighbours'. Global routing repairs
again from here.

Run 5
-----

Run 5 built the tree again on placement run 4, from synthesis with the macros raised
onto the M4 track grid (see the record of the lane's routing), with the hooks of run
4. Placement met setup with 11.1 ps to spare at 22,842 um2 (53.0%). The registers'
mean arrival came out at 474.3 ps at SS and 272.2 ps at FF, 478.8 and 274.6 ps with
the egress delay cells, and the macros' clock pins from 404 ps (staging banks) to
484 ps at SS. Repair met setup (+5.2 ps) and left hold at -58.6 ps, again at the skid
registers' scan inputs (TNS -954 ps), for global routing's repair and the repair round
to close.

Runs 6 and 7
------------

The repair round on route 5 (see the record of the lane's repair round) showed what the
tree stage should do, and runs 6 and 7 do it before routing, on placement run 5, which
repeats placement run 4 from a new synthesis (51,537 cells, 22,842 um2, 53.0%, setup
met). ``flow/tfs_lane/clock_wires.tcl`` gives the 12 macro clock gates ``ICGx2`` before the
tree. ``flow/tfs_lane/clock.tcl`` keeps the skid gate's four delay cells, takes none on
the output gate, gives the skid gate's enable a delay cell of its own and the ingress
port gate one on its clock pin, reads the constraints again so that the port budgets
follow the changed tree, and reports the port registers' spread before and after repair.
Run 6 put an ``HB4xp67`` on the port gate, run 7 the smaller ``HB1xp67``.

Both runs came to the same figures in the stage's own session::

    [INFO FLW-0960] 12 macro clock gates at ICGx2
    [INFO FLW-0962] clk registers at slow: mean arrival 437.2 ps over 11228 clock pins
    [INFO FLW-0967] clock tree repaired: 302 port registers at slow, from -47.4 ps (u_stackbuf.g_bank[2].hold_word[10]$_DFF_P_) to +49.1 ps (u_ingress.port_data[32]$_DFF_P_)
    [INFO FLW-0961] clock tree repaired: setup at slow, worst -31.9 ps, total -256.7 ps
    [INFO FLW-0961] clock tree repaired: hold at fast, worst 14.2 ps, total 0.0 ps

A separate session on the written database of run 7, with the constraints read after
the clock wire setting, put the ingress port registers at +9.9 to +11.2 ps and the
output registers (``stk_tdata``) at +30.8 to +34.3 ps from the mean, and the port
registers as a whole at -47.2 ps (four ``hold_word`` registers of the plane banks) to
+46.8 ps (``bist_fail``). The stage's own report of +49.1 ps at ``port_data[32]`` does not
agree with that session, and the cause was not found. The 134 ps of route 5 at
``stk_tdata`` is gone either way, and both ends stand within a few ps of the 47 ps
window, which sign-off judges on the routed lane.

Setup repair stopped at -24.5 ps on the output gate's enable, from ``stk_tready``
through four gates, with the gate clocked 100 ps before the mean::

    u_stackbuf.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1170.22 1194.8  -24.6 (VIOLATED)

Hold repair then added 1,349 buffers and left +14.2 ps at FF, and setup at -31.9 ps.
Global routing of run 7 came to -19.5 ps of setup with no overflow, and detailed routing
was started from it.

Open
----

The egress gates need an RTL change to close without moving their registers off the
mean arrival. In ``lane_stackbuf.sv``, the skid gate's enable can be ``push`` alone,
since ``skid_data`` matters only while ``skid_valid`` is set, and the output registers
can hold through a multiplexer selected by ``out_load`` under a gate enabled by
``skid_valid || push``. ``stk_tready`` then reaches only data and multiplexer inputs,
with its 411 ps in hand, and the delay cells can go.
