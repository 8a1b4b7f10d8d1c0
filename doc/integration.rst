Integration notes
=================

Kaitaia-TFS is delivered as the hard block ``tfs_top``, which holds eight instances of
the hardened partition ``tfs_lane``. Chip integration places four copies of
``tfs_top`` on its die. Each copy is a closed 1,300 x 400 um rectangle with its signal
pins on the north and south edges and its supply taken from bumps straight above it.
The ports and their behaviour are specified in the *Kaitaia-TFS interface*, and the
budgets in the *Kaitaia-TFS design plan*.

The pin, outline and grid figures in these notes were read from the databases of
release 1.1, lane eco 6 and top eco 4 (``build/tfs_lane/eco/6_final.odb`` and
``build/tfs_top/eco/6_final.odb``). Release 1.2's ECO of the top keeps its ports, pins,
outline and placement and the shapes on M8 and M9 (the frozen check of its sign-off
run), so they are release 1.2's too. ``make docs`` reads them, and runs
``scripts/pin_table.tcl`` and ``scripts/grid_table.tcl`` in OpenROAD on one thread and
writes its tables to ``build/docs`` (scripts of commit 8a7a3f3). Coordinates are in um
from the lower left corner of the level's outline.

Outline and placement
---------------------

=====  ===============  ===========  ===================================  ===============
level  outline (um)     area (um2)   core (um)                            goal (um2)
=====  ===============  ===========  ===================================  ===============
lane   147.96 x 294.84  43,624.5     (0.54, 0.54) to (147.42, 294.30)     at most 43,700
top    1,300 x 400      520,000      (1.08, 1.08) to (1,298.916, 398.79)  at most 520,000
=====  ===============  ===========  ===================================  ===============

The lane's outline gives 53% utilisation to the placed lane (53.0% at placement, the
record *Lane routing*). The top's outline holds the eight lanes at that outline with
their channels, the south strip and the spine. Both outlines are goals of the levels'
sign-off on ``die_area_um2``.

The lanes stand in one row, all R0, from y = 31.86 to y = 326.70. Below them, the south
strip (y = 0 to 31.86) holds the APB registers, the TAP, the test control and the
spine's half and relay stages. Above them, the spine (y = 326.70 to 400, 73.3 um) holds
the drift tracker at its centre, each lane's report and parameter stage and the clock
trunk. The lanes' west edges and the pins of each lane on the top's edges:

========  ==========  ======================  ======================  ======================
instance  west edge   ``pix{i}`` pins, north  ``stk{i}`` pins, north  chain pins, south
========  ==========  ======================  ======================  ======================
u_lane0   23.328      24.348 to 68.748        116.412 to 170.268      70.284 to 124.284
u_lane1   181.440     182.460 to 226.860      274.524 to 328.380      228.396 to 282.396
u_lane2   339.120     340.140 to 384.540      432.204 to 486.060      386.076 to 440.076
u_lane3   497.232     498.252 to 542.652      590.316 to 644.172      544.188 to 598.188
u_lane4   655.344     656.364 to 700.764      748.428 to 802.284      702.300 to 756.300
u_lane5   813.024     814.044 to 858.444      906.108 to 959.964      859.980 to 913.980
u_lane6   971.136     972.156 to 1,016.556    1,064.220 to 1,118.076  1,018.092 to 1,072.092
u_lane7   1,129.248   1,130.268 to 1,174.668  1,222.332 to 1,276.188  1,176.204 to 1,230.204
========  ==========  ======================  ======================  ======================

The lane pitch is 157.68 or 158.112 um, because each lane is moved east by whole sites
until its M5 pins stand on the top's M5 tracks. The channels are 9.72 or 10.152 um wide,
and the row leaves 23.328 um to the west edge and 22.792 um to the east edge.

Pins
----

Every signal pin of both levels is a 24 nm x 0.24 um rectangle on M5 at the edge of
the outline, centred on the 48 nm M5 track grid. Neither level has a pin on its east or
west edge. The bits of a bus run from bit 0 in the west.

The lane has 308 signal pins, 272 on the north edge and 36 on the south edge:

=====  ===============================================================  ===================  ==============
edge   pins, west to east                                               x (um)               pitch (um)
=====  ===============================================================  ===================  ==============
north  ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``,      1.020 to 45.420      0.720 to 0.768
       ``pix_tready``
north  ``rpt_valid``, ``rpt_stack``, ``rpt_plane``, ``rpt_dx``,          46.188 to 72.972     0.720 to 0.768
       ``rpt_dy``, ``rpt_score``
north  ``clk``                                                          73.980
north  ``prm_valid``, ``prm_plane``, ``prm_dx``, ``prm_dy``,             74.988 to 92.652     0.384 to 0.432
       ``prm_mag``
north  ``stk_tready``, ``stk_tdata``, ``stk_tvalid``, ``stk_tuser``,     93.084 to 146.940    0.384 to 0.432
       ``stk_tlast``
south  ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``,               46.956 to 100.956    1.536 to 1.584
       ``cfg_valid``, ``cfg_resample``, ``cfg_min_score``,
       ``sts_error``, ``bist_mode``, ``bist_start``, ``bist_done``,
       ``bist_fail``, ``scan_out``
=====  ===============================================================  ===================  ==============

The top has 1,689 signal pins, 1,529 on the north edge and 160 on the south edge.
Each stream pin of lane ``i`` (``pix{i}_*`` and ``stk{i}_*``) and each of its chain pins
(``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``) stands exactly above or below the lane's
own pin, at the lane's west edge plus the lane pin's x. All 1,528 stream pins and 64
chain pins were compared with the lanes' pins and none differs. The order and pitch of
each group are therefore those of the lane table.

=====  ==================================================================  ===================  ==============
edge   pins, west to east                                                  x (um)               pitch (um)
=====  ==================================================================  ===================  ==============
north  ``pix{i}_*`` and ``stk{i}_*`` of each lane, as placed above         24.348 to 1,276.188  as the lane
north  ``clk``, on the die's centre line                                   649.980
south  ``scan_in`` and ``scan_out`` of each lane, as placed above          70.284 to 1,230.204  as the lane
south  ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[32]``,              589.980 to 709.980   1.248 to 1.296
       ``scan_in[33]``, ``scan_out[32]``, ``scan_out[33]``, ``pclk``,
       ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``
=====  ==================================================================  ===================  ==============

The chain pins of lanes 3 and 4 fall inside the span of the control pins in the middle
of the south edge, ``scan_out[15:12]`` at 593.580 to 598.188 and ``scan_in[19:16]`` at
702.300 to 706.956. There the pins come as close as one M5 track (``scan_in[33]`` at
595.068, ``scan_out[13]`` at 595.116).

The supply pins are the grid's top layer at each level:

=====  ===  =====  ==========  ===========  ======  ===============================  ==========
level  net  layer  direction   width (um)   count   centres (um)                     pitch (um)
=====  ===  =====  ==========  ===========  ======  ===============================  ==========
lane   VSS  M6     horizontal  0.288        55      y = 1.053 to 292.653             5.4
lane   VDD  M6     horizontal  0.288        55      y = 1.437 to 293.037             5.4
top    VDD  M9     vertical    1.6          26      x = 21.0 to 1,271.0              50
top    VSS  M9     vertical    1.6          26      x = 29.0 to 1,279.0              50
=====  ===  =====  ==========  ===========  ======  ===============================  ==========

The lane's M6 pins run across its core (x = 0.54 to 147.42). The top's M9 pins run from
y = 1.071 to 398.88 (VDD) and 398.799 (VSS). Their centres are those of the release
build (section Bump map and supply grid).

Clocks
------

=====  ==========================  ========  ========  ========  =====================================
clock  pin                         func      bist      shift     registers
=====  ==========================  ========  ========  ========  =====================================
clk    north edge, x = 649.980     0.943 ns  0.943 ns  10 ns     lanes, drift tracker, spine, core
                                                                 side of the crossings
pclk   south edge, x = 598.860     10 ns     10 ns     10 ns     APB registers
tck    south edge, x = 704.940     20 ns     20 ns     20 ns     TAP and its data registers
=====  ==========================  ========  ========  ========  =====================================

Every clock carries 28 ps of setup uncertainty and 8 ps of hold uncertainty in every
mode, with derates of 0.95 early and 1.05 late. The three clocks are asynchronous to
one another. Every crossing is bounded inside the block, so integration needs no
relation between them.

The port budgets count from the mean clock arrival at the block's registers, not from
the ``clk`` pin. Integration therefore balances its own tree against that arrival,
which the top's tree places 900.2 ps after the pin at SS and 546.4 ps at FF. The top's
registers were balanced to the lanes' insertion delay from the lane's Liberty, so that
the lanes and the top share one clock reference within 30 ps. The top's tree, as the
record *Top level clock tree* gives it for tree run 12 (placement parasitics, the lane's
views of route 6), which the rebuild from a clean checkout repeats:

===============================================  ================  ================
arrival from the ``clk`` pin                     SS (ps)           FF (ps)
===============================================  ================  ================
top's ``clk`` registers, mean                    900.2             546.4
top's ``clk`` registers, spread about the mean   -24.1 to +45.5    n/a
lanes' insertion, from their Liberty             411.8             249.5
lanes' registers less the top's registers        -2.5 to +9.7      +11.5 to +17.2
lanes' ``clk`` pins                              485.9 to 498.1    308.4 to 314.1
===============================================  ================  ================

The last row follows from the three above it. The lane's insertion is the midpoint of
the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its ``clk``
pin, the rule that the top's tree scripts apply. The lane's views of eco 6
(``build/tfs_lane/views``, ``make lane-views``) give:

========  ================  =============================  =============================  ==============
view      ``clk`` pin (fF)  min clock tree path, rise and  max clock tree path, rise and  insertion (ps)
                            fall (ps)                      fall (ps)
========  ================  =============================  =============================  ==============
slow      12.86             243.9, 263.1                   579.6, 665.3                   411.8
fast      13.17             153.8, 159.6                   345.3, 375.0                   249.5
typical   12.98             187.3, 197.1                   429.6, 477.5                   308.5
========  ================  =============================  =============================  ==============

These equal the route 6 views' figures of tree run 12. The fakeram and fakeregfile
macros have one timing view, which the kit gives at the typical corner only, so the
lane's slow and fast arcs through a macro are estimates.

On release 1.2's routed top, sign-off's timing places the mean arrival at the top's
``clk`` registers 770.2 ps after the pin at SS, 572.9 ps at TT and 461.7 ps at FF, with
the registers on ``clk``'s port paths within 16.6 ps of it at every corner (the top's
release run). The table above was read by the flow on tree run 12 with placement
parasitics, and is not comparable with these figures.

The ``pclk`` and ``tck`` trees are built by the tree builder from their south pins. The
record gives their mean arrival for tree run 7 and the first trunk run (183.5 and
149.9 ps at SS, 103.1 and 85.6 ps at FF in the latter), and they have not been read on
tree run 12.

Resets
------

=========  ========================  ======  ==================================================
reset      pin                       domain  bound at the pin
=========  ========================  ======  ==================================================
``rst_n``  south edge, x = 589.980   clk     one ``clk`` period into its synchroniser, and 3 ns
                                             to ``pix*_tready`` and ``stk*_tvalid``, which fall
                                             with it
presetn    south edge, x = 600.108   pclk    10 ns into its synchroniser
trst_n     south edge, x = 706.188   tck     20 ns into the TAP
=========  ========================  ======  ==================================================

The resets are active low. ``rst_n`` must stay low for at least 9 rising edges of
``clk``, and ``presetn`` for at least 3 of ``pclk``, with the clock running, and
``trst_n`` alone acts without a clock. Each acts on its own domain only. ``rst_n`` and ``presetn`` are synchronised by
two flip-flops in their own domain, and ``trst_n`` resets the TAP directly, so the
release has no hold or removal check. Each bound counts from its clock's edge at the
port. ``trst_n`` must be low at power-up, or the TAP must be taken to Test-Logic-Reset
with TMS before stream traffic starts, which clears the MBIST control register as
``trst_n`` does.

Test and modes
--------------

======  ========================================  =============================================
mode    settings                                  what is timed
======  ========================================  =============================================
func    ``test_mode = 0``, ``scan_en = 0``        stream traffic, APB and TAP
shift   ``test_mode = 1``, ``scan_en = 1``        every chain at 100 MHz on ``clk`` or ``pclk``
bist    ``bist_mode = 1``, ``scan_en = 0``        memory BIST on ``clk`` at 0.943 ns
======  ========================================  =============================================

``test_mode`` and ``scan_en`` (south edge, x = 591.276 and 592.524) are static and must
be low in functional operation. ``bist_mode`` is not a pin but a bit of the TAP's
MBIST_CTRL register. Scan uses 34 chains: four in each lane (``scan_in[4i+3:4i]``, pins
below the lane, 2,807 flip-flops a chain in the record *Gate-level simulations*) and
two in the top (``scan_in[32]`` on ``clk`` and ``scan_in[33]`` on ``pclk``, in the
middle of the south edge). In test mode the synchronised resets are bypassed by the
pins. The TAP is on no chain. The memory
BIST is started and read through the TAP's MBIST_CTRL and MBIST_STAT instructions.

What integration provides
-------------------------

Outline and keep-outs
~~~~~~~~~~~~~~~~~~~~~

Integration reserves the 1,300 x 400 um outline of each copy. The block uses every
metal from M1 to M9 over its whole outline: signals are routed on M2 to M7, the grid
has M1, M2, M7, M8 and M9 with via stacks through M3 to M6, and the lanes' abstracts
block M1 to M6 over their cores. Integration places no cell and draws no wire inside
the outline on M1 to M9. Above M9 it places the bumps on the pad layer, tied to the M9
straps by V9 cuts. Its signals meet the pins from outside the north and south edges on
M5.

The bump map belongs to the block, so a copy takes its bumps with it. Copies placed
R0 or R180 at origins that differ by an even number of bump pitches (x and y
summed), as when they abut at 1,300 or 400 um, share one chip-wide VDD and VSS
checkerboard. A mirrored copy (MX or MY) exchanges VDD and VSS at every site of that
checkerboard, and needs its origin moved by one pitch.

Bumps
~~~~~

Integration provides the 208 bumps of the bump map over each copy, 50 um apart, with
VDD and VSS alternating in a checkerboard (section Bump map and supply grid). The V9
cuts of a bump land on the M9 strap of its own net only, within 6 um of the bump's
centre in y, where sign-off feeds the grid. The pad spans both straps of its column,
so the other net's strap must get no cut. The block's IR budget is 1.9% of the supply
for the top and 0.5% for a lane at the peak workload, counted from the bumps, so the
drop from the package to the bumps is integration's.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the clock period that lies outside the block, counted from
the mean clock arrival at the block's registers:

============================  ============================  ==============
ports                         outside the block             modes
============================  ============================  ==============
``pix*``                      377 ps                        func, bist
``stk*``                      472 ps                        func, bist
APB ports and ``irq``         4.5 ns on ``pclk``            every mode
``tms``, ``tdi``              10 ns after rising ``tck``    every mode
``tdo``                       10 ns before falling ``tck``  every mode
``scan_in``, ``scan_out``     45% of the period             every mode
============================  ============================  ==============

Minimum delays are 0 on every port. The budgets assume that every input is driven by
``BUFx4_ASAP7_75t_R`` and that ``stk*`` outputs see 10 fF and every other output 5 fF.
The camera-link receiver is expected next to the north edge and the defect detector
across the die.

Bump map and supply grid
------------------------

The bump map is ``bumps/tfs_top_bumps.csv``, generated with the IR sources
``bumps/tfs_top_sources.toml`` by ``bumps/make_bumps.tcl`` (``tclsh``). Both the top's
grid script and sign-off's IR analysis read them. The bumps stand at a 50 um pitch in
26 columns (x = 25 to 1,275) and 8 rows (y = 25 to 375), 208 in all, 104 on each net.
A bump is named by its row, A in the south to H in the north, and its column, 1 in the
west to 26 in the east. It is on VDD when the row and column numbers have an even
difference, so A1 at (25, 25) is VDD and A2 at (75, 25) is VSS. Row A stands over the
south strip, row H over the spine and rows B to G over the lanes and channels. Each
bump feeds its own net's M9 strap at five IR sources, 4 um west of the bump for VDD or
4 um east for VSS, from 6 um below to 6 um above its centre in 3 um steps.

.. image:: ../runs/tfs_top_bumps.png
   :alt: bumps over tfs_top, VDD red and VSS blue, over the M9 straps, lanes, spine and south strip

``make bump-picture`` draws the picture from the map and the tables of ``make docs``
(``scripts/bump_picture.py`` in KLayout's Python). VDD bumps are red and VSS bumps blue,
drawn as 16 um pads over their M9 straps. The lanes are grey, the spine blue-grey and
the south strip green.

The picture, the top's M9 straps and its V6 arrays at the lanes' pins below come from
``make docs`` on release 1.1's build, with the scripts of commit 8a7a3f3, and release
1.0's build (commit 716253a) gave the same. They differ from the top eco 2 of the earlier
whole sign-off runs, and every other figure that ``make docs`` reads is the same on all
three builds.

Lane grid
~~~~~~~~~

=====  ====================  ==========  ==========  ==========  ==================================
layer  use                   direction   width (um)  pitch (um)  first centre, VSS and VDD (um)
=====  ====================  ==========  ==========  ==========  ==================================
M1     follow-pin rails      horizontal  0.018       0.54        y = 0.540 and 0.810
M2     follow-pin rails      horizontal  0.018       0.54        y = 0.540 and 0.810
M4     macros' own rails                                         tied up from M5
M5     straps                vertical    0.12        5.4         x = 0.840 and 1.032, 28 each
M6     straps, supply pins   horizontal  0.288       5.4         y = 1.053 and 1.437, 55 each
=====  ====================  ==========  ==========  ==========  ==================================

The pitch is that of one net, whose straps alternate with the other net's. The rails
are broken by the macros.

Top grid
~~~~~~~~

=====  ====================  ==========  ==========  ==========  ==================================
layer  use                   direction   width (um)  pitch (um)  first centre, VSS and VDD (um)
=====  ====================  ==========  ==========  ==========  ==================================
M1     follow-pin rails      horizontal  0.018       0.54        y = 1.080 and 1.350
M2     follow-pin rails      horizontal  0.018       0.54        y = 1.080 and 1.350
M7     straps                vertical    0.544       5.4         x = 2.080 and 3.168, 241 and 240
M8     straps                horizontal  1.6         10          y = 3.080 and 8.080, 40 each
M9     straps, supply pins   vertical    1.6         50          x = 29.0 and 21.0, 26 each
=====  ====================  ==========  ==========  ==========  ==================================

The M7 and M8 straps cross the whole die, lanes included, and the rails stop at the
lanes' halos. Each bump column has one M9 strap of each net under it, VDD with its
centre 4 um west of the bumps and VSS 4 um east, so the bump map's IR sources lie on
the straps' centre lines. ``make grid-tables`` reads these offsets at all 104 bumps of
each net.

Via arrays
~~~~~~~~~~

=====  ==========  ==============================  ==============  ==================  ==================
level  layers      where                           cuts (nm)       array               cut pitch (um)
=====  ==========  ==============================  ==============  ==================  ==================
lane   M1 to M2    along each rail                 18 x 18         one row             0.036
lane   M2 to M5    each M5 strap over a rail       V2 18 x 18,     1 x 3, 1 x 2,       0.036, 0.052,
                                                   V3 18 x 24,     1 x 2               0.058
                                                   V4 24 x 24
lane   M4 to M5    macro rails                     24 x 24         1 x 2               0.058
lane   M5 to M6    strap crossings                 24 x 288        1 x 2               0.058
top    M1 to M2    along each rail                 18 x 18         one row             0.036
top    M2 to M7    each M7 strap over a rail       V2 18 x 18,     1 x 15, 1 x 10,     0.036, 0.052,
                                                   V3 18 x 24,     1 x 9, 1 x 1,       0.058, none,
                                                   V4 24 x 24,     1 x 7               0.077
                                                   V5 24 x 32,
                                                   V6 32 x 32
top    M6 to M7    lanes' M6 pins                  32 x 32         3 x 7, or 3 x 5,    0.08
                                                                   3 x 3 or 3 x 1 at
                                                                   pin ends
top    M7 to M8    strap crossings                 32 x 32         21 x 7              0.078
top    M8 to M9    strap crossings                 40 x 40         14 x 14             0.114
=====  ==========  ==============================  ==============  ==================  ==================

The top has 54,780 stacks on VDD and 55,846 on VSS, each with a single V5 cut. Their V6
arrays are the top's repair round's: seven cuts at 77 nm in place of pdngen's eight at
66 nm, to meet the kit's V6 cut spacing (the record *Repair rounds on the routed lane
and top*). The definition keeps pdngen's name, ``via6_7_544_36_1_8_66_66``.

Lane to top
~~~~~~~~~~~

A lane's only supply pins are its 55 M6 straps of each net. The top's M7 straps cross
the lanes at 5.4 um, and wherever an M7 strap crosses an M6 pin of its own net the top
drops a 3 x 7 array of V6 cuts onto it, seven cuts at an 80 nm pitch across the
0.544 um strap and three 0.08 um apart in the 0.288 um pin. The eight lanes' 440 pins
of each net get 11,990 such arrays on VDD and 12,045 on VSS, about 27 a pin. Where an
M7 strap straddles the end of a pin, the array is cut to the overlap and holds five,
three or one column (55 arrays of five on VDD, 55 each of five, three and one on VSS).
That makes 251,460 cuts on VDD and 250,965 on VSS.

pdngen draws these arrays with two cuts 0.34 um apart across the strap (71,940 cuts on
each net), and the top's repair round widens them within the same M6 and M7 outline.
The via definitions keep pdngen's names, so ``via6_7_544_288_3_2_340_80`` holds 3 x 7
cuts.

Agreement with the grid scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layer, width, pitch and cut pitch above agrees with ``flow/tfs_lane/pdn.tcl`` and
``flow/tfs_top/pdn.tcl``, except the top's V6 arrays, which its repair round
(``flow/tfs_top/eco.tcl``) sets. The stacks' arrays are respaced to meet the kit's V6
cut spacing, as above. The arrays at the lanes' pins are widened because the project's
own IR check (``make ir`` on lane eco 6 and top eco 2) read the top's share of the drop
at 2.402% of VSS at the pins of ``u_lane7``, against the plan's 2.375% at 1.25 times
the workload. That drop is spread over M7, M8 and M9. In trials of psm on the
signed-off top eco 2, a quarter of the V6 resistance brought the share to 2.334% and
half of M7's to 2.250%, while half of V7's or V8's moved the 13.5 mV of VSS at the
workload only to about 13.4 and 13.3 mV. The V6 arrays are the part that the repair round can change
without routing again. The drop they leave is given in the *Kaitaia-TFS design plan*,
section Power grid and IR.

The M9 straps stand where the top's grid script places them, with their centre lines on
the IR sources. The top eco 2 of the earlier whole sign-off runs had them 0.8 um further
west (centres 4.8 um west and 3.2 um east of the bumps, each source on a strap's east
edge), because the script of that build subtracted half the strap's width from an offset
that pdngen takes as the strap's centre. ``make grid-tables`` fails if a source falls off
its own strap. On release 1.0's build it failed on a copy of the map with A1 moved 1 um
east::

    FAIL bump A1: IR source at x 22.0 um is off its M9 strap (20.2 to 21.8 um)

Views
-----

``make views`` writes the hand-off views of both levels from the layouts of release 1.2,
lane eco 6 and the top after its TAP ECO (``build/tfs_top/tap``):

================  ==============  ==============================================  ============================================
view              make target     lane                                            top
================  ==============  ==============================================  ============================================
GDS               ``make views``  ``build/views/tfs_lane/tfs_lane.gds``           ``build/views/tfs_top/tfs_top.gds``
LEF               ``make views``  ``build/views/tfs_lane/tfs_lane.lef``           ``build/views/tfs_top/tfs_top.lef``
netlist           ``make views``  ``build/views/tfs_lane/tfs_lane.v``             ``build/views/tfs_top/tfs_top.v``
Liberty, slow     ``make views``  ``build/views/tfs_lane/tfs_lane_slow.lib``      ``build/views/tfs_top/tfs_top_slow.lib``
Liberty, fast     ``make views``  ``build/views/tfs_lane/tfs_lane_fast.lib``      ``build/views/tfs_top/tfs_top_fast.lib``
Liberty, typical  ``make views``  ``build/views/tfs_lane/tfs_lane_typical.lib``   ``build/views/tfs_top/tfs_top_typical.lib``
SPEF, slow        ``make views``  ``build/views/tfs_lane/tfs_lane_slow.spef``     ``build/views/tfs_top/tfs_top_slow.spef``
SPEF, fast        ``make views``  ``build/views/tfs_lane/tfs_lane_fast.spef``     ``build/views/tfs_top/tfs_top_fast.spef``
SPEF, typical     ``make views``  ``build/views/tfs_lane/tfs_lane_typical.spef``  ``build/views/tfs_top/tfs_top_typical.spef``
SDC, func         ``make views``  ``build/views/tfs_lane/tfs_lane_func.sdc``      ``build/views/tfs_top/tfs_top_func.sdc``
SDC, shift        ``make views``  ``build/views/tfs_lane/tfs_lane_shift.sdc``     ``build/views/tfs_top/tfs_top_shift.sdc``
SDC, bist         ``make views``  ``build/views/tfs_lane/tfs_lane_bist.sdc``      ``build/views/tfs_top/tfs_top_bist.sdc``
================  ==============  ==============================================  ============================================

The lane's views are copies of ``build/tfs_lane/views``, which ``make lane-views`` wrote
on eco 6 and which the top's repair round and sign-off read, with the GDS of
``build/tfs_lane/eco``. The top's are written by ``flow/tfs_top/views.tcl`` one corner a
session, with the lanes' Liberty of the same corner. Each level has one extraction, since
the kit has one set of RC rules, so its three SPEF files are the same file. Views that
time paths through the macros rest on the macros' typical-only views and are estimates
at the slow and fast corners.

Each hand-off SDC holds the project's constraints of its mode as plain SDC, with the
clock trees propagated and the port budgets counted from the register named in its
comments. It sources no other file and needs nothing of the sign-off command.

``make views`` ends with ``make views-check``, which times every mode of both levels in
OpenSTA with the project's constraints and with the hand-off SDC alone, and compares the
two. The record *Hand-off views* gives its results on the release build and on spoiled
hand-off files, one of which it did not catch.

Status
------

Release 1.2 is signed off. ``make signoff`` built both levels from a clean checkout, and
``signoff run --release`` gave SIGNOFF PASS on the lane and on the top after its ECO,
with its eight lanes (the record *TAP MBIST_STAT ECO and release 1.2*). The views above
are those of that build. Release 1.2 changes only the TAP's MBIST_STAT capture against
release 1.1, and release 1.1 the TAP and the read-back registers against release 1.0, as
the *Kaitaia-TFS interface* states them. Both keep the ports, outline, pins and grid.
