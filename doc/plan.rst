Kaitaia-TFS design plan
=======================

Kaitaia-TFS is the through-focus registration stacker of a wafer inspector's image
computer. It is built in ASAP7 with a core clock of 1.06 GHz (0.943 ns). Eight
AXI4-Stream lanes each bring a 32x32-pixel tile of the sensor swath as eight focal
planes in turn. Each lane measures how each plane has moved against the plane before
it, a shared drift tracker fits a common shift and magnification from all eight
lanes, and each lane resamples the plane with the fitted displacement from plane 0.
Every pixel leaves the block as an aligned stack of eight 16-bit planes.

The block is eight copies of one hardened partition, ``tfs_lane``, under the top
level ``tfs_top``. It holds 534,009 placed standard cells and 88 SRAM macros. The
ports, registers and the behaviour seen at them are specified in the interface
document (Kaitaia-TFS interface). This document gives the internal organisation,
the arithmetic, the budgets and the floorplan.

Levels
------

========  ========  ==============================  ======================  ===============================================
level     module    instances                       own cells at synthesis  macros
========  ========  ==============================  ======================  ===============================================
lane      tfs_lane  ``u_lane0`` to ``u_lane7``, R0  51,526 (measured)       10 ``fakeram_256x128``, 1 ``fakeregfile_128x64``
top       tfs_top   one                             14,000 (target)         the eight lanes
========  ========  ==============================  ======================  ===============================================

The correlator of a lane has ``MACS = 20`` int8 multiply-accumulates, split into
a coarse engine of 8 and a fine engine of 12 (see Correlation). The accepted range
is 12 to 24. A single engine of 16 would need 95% of its 4,096 slots a plane, which
leaves no room for line fills and the change from coarse to fine, so the two
searches run as separate engines on successive planes.

Lane size and MACS
~~~~~~~~~~~~~~~~~~

The lane synthesises to 51,526 standard cells and its eleven macros, about twice
the first estimate of 26,000. That estimate counted about 6,500 flip-flops and
19,000 other cells, while the netlist has 11,228 flip-flops and 40,298 other cells.
The resampler and the correlator make about 84% of the lane, and the
multiply-accumulates make a small part of the correlator.

The lane was synthesised alone at 12, 16 and 20 MACs with its own flow settings
(``make lane-sizing`` into ``build/sizing``, commit 25306fe). At each size the two
engines share the MACs in proportion to their products (1,600 coarse and 2,304
fine), which gives 8 and 12 at 20, 5 and 7 at 12, and 7 and 9 at 16. The study
resizes only the engines' dot products. Their sequencers still issue one whole row
of the window a cycle as at 20 MACs, so the variants at 12 and 16 leave terms out
of every row and would not work (the correlator's unit bench fails on both). A
working engine of 5, 7 or 9 MACs would need operand selection and partial sums that
the variants lack, and would keep the row register bytes that synthesis drops from
them (64 flip-flops at 12 and 32 at 16), so their counts are lower bounds. At 20 the
copy gives 51,537 cells with the macros, exactly as the flow's own synthesis of the
lane.

Flip-flops, clock gates and macros are counted by their instance names. Logic is
counted with the nearest flip-flop, clock gate, macro pin or output port that it
feeds. The staging arbiter has no registers, and synthesis merges its address
multiplexers with the BIST multiplexers of the SRAM wrappers, so the two share a
row. Its grants are counted with the fine engine and the resampler, which register
them.

Cells a unit at synthesis, flip-flops in parentheses:

==================================  ===============  ===============  ===============
unit                                MACS = 12        MACS = 16        MACS = 20
==================================  ===============  ===============  ===============
ingress                             501 (198)        501 (198)        501 (198)
decimator                           1,240 (478)      1,236 (478)      1,257 (478)
correlator, coarse engine           6,469 (1,586)    7,119 (1,633)    7,466 (1,645)
correlator, fine engine             8,080 (1,722)    8,919 (1,767)    10,241 (1,826)
correlator, jobs, fit and report    1,613 (357)      1,606 (357)      1,639 (357)
resampler                           23,794 (4,861)   23,697 (4,861)   23,703 (4,861)
stack buffer                        2,514 (1,324)    2,515 (1,324)    2,514 (1,324)
control                             1,497 (385)      1,503 (385)      1,502 (385)
MBIST                               1,523 (48)       1,521 (48)       1,528 (48)
staging arbiter and SRAM wrappers   732 (0)          734 (0)          737 (0)
lane ports and resets               343 (106)        342 (106)        342 (106)
clock gates                         96               96               96
standard cells                      48,402 (11,065)  49,789 (11,157)  51,526 (11,228)
==================================  ===============  ===============  ===============

A plane slot is ``max(256, ceil(4096 / MACS))`` cycles. The engines' dot products
alone take ``ceil(1600 / coarse)`` and ``ceil(2304 / fine)`` cycles, to which line
fills and row changes add about 20 cycles an engine (see Correlation).

====  ==============  ==========  ===================================  =======================
MACS  coarse + fine   plane slot  dot products alone, coarse and fine  lane at synthesis
====  ==============  ==========  ===================================  =======================
12    5 + 7           342         320 and 330                          48,402 (variant)
16    7 + 9           256         229 and 256                          49,789 (variant)
20    8 + 12          256         200 and 192                          51,526
====  ==============  ==========  ===================================  =======================

MACS stays at 20. At 12 a lane takes a plane every 342 cycles against the rate of
one every 256. At 16 the fine engine's products alone fill the 256-cycle slot and
leave nothing for its line fills and row changes. At 20 each engine forms one whole
row of its window a cycle, about 220 and 215 cycles with fills, and the bench's
workload run measures 256.00 cycles a plane. Each MAC removed saves about 400 cells
(434 a MAC from 20 to 16, 347 from 16 to 12), so the lane at 12 is still 48,402
cells, and no value from 12 to 24 brings it near 26,000. Sizes between 16 and 20 and above 20 were not synthesised.

Cells as placed
~~~~~~~~~~~~~~~

Placement, the clock tree and repair add about 11,000 cells to the lane, most of
them hold buffers. The counts below are read from the
signed-off databases (lane eco 6 and top eco 2, ``make lane-sizing``, commit
25306fe). The block is eight lanes and the top.

==========================================  =======  =======  ===========
placed cells                                lane     top      block
==========================================  =======  =======  ===========
flip-flops from synthesis (scan)            11,228   4,685    94,509
clock gates from synthesis                  96       46       814
logic from synthesis                        37,534   15,856   316,128
clock tree buffers, inverters and loads     2,630    1,469    22,509
hold buffers                                8,117    3,147    68,083
slew, wire and timing repair cells          2,276    6,026    24,234
port buffers                                152      1,664    2,880
scan enable and scan-out buffers            492      198      4,134
tie cells                                   74       125      717
other                                       0        1        1
standard cells                              62,599   33,217   534,009
fill                                        35,790   29,039   315,359
decaps                                      67,329   502,164  1,040,796
tap and end cells                           6,923    30,328   85,712
macros                                      11       0        88
==========================================  =======  =======  ===========

The standard cells are every placed cell except fill, decaps, tap and end cells, the
macros and the lane instances. They are the cells of the specification's SLVT share
(534,009 for the block), so that share counts the clock tree, hold and repair
buffers and the tie cells as well as the cells from synthesis. The logic from
synthesis is smaller as placed than in the netlist because the floorplan stage
removes the netlist's 2,666 buffers.

Clocks, resets and modes
------------------------

=====  ========  ========  ========  =====================================================
clock  func      bist      shift     registers
=====  ========  ========  ========  =====================================================
clk    0.943 ns  0.943 ns  10 ns     lanes, drift tracker, core side of crossings
pclk   10 ns     10 ns     10 ns     APB registers
tck    20 ns     20 ns     20 ns     TAP and its data registers
=====  ========  ========  ========  =====================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in every mode.
The three clocks are asynchronous to one another. Every crossing keeps a bound
(``set_max_delay -ignore_clock_latency`` with the hold check cut), so no clock
groups are used.

The resets ``rst_n``, ``presetn`` and ``trst_n`` are active low and asynchronous at
the pins. ``rst_n`` and ``presetn`` are synchronised in their own domains by two
flip-flops and then used as synchronous resets, because the scan flip-flops of
ASAP7 (SDFH) have no asynchronous reset. Each lane registers the top's synchronised
core reset twice more before use. ``trst_n`` resets the TAP asynchronously, so that
the TAP and the MBIST controls it drives are reset while TCK is stopped. In test
mode (``test_mode = 1``) the synchronised resets are bypassed by the pins, so that
scan can control them.

======  ===================================  ===========================================
mode    settings                             what is timed
======  ===================================  ===========================================
func    ``test_mode = 0``, ``scan_en = 0``   stream traffic, APB and TAP
shift   ``test_mode = 1``, ``scan_en = 1``   every chain at 100 MHz on ``clk`` or ``pclk``
bist    ``bist_mode = 1``, ``scan_en = 0``   memory BIST on ``clk`` at 0.943 ns
======  ===================================  ===========================================

``bist_mode`` is a bit of the TAP's MBIST control register, synchronised to
``clk`` at the top and distributed to the lanes.

Data flow in a lane
-------------------

A lane takes one 48-bit beat (four 12-bit pixels) a cycle. A line is eight beats
and a plane is 32 lines, or 256 beats. One plane slot is therefore 256 cycles, and
a stack of eight planes is 2,048 cycles.

===============  ====================================================================  ==============================
unit             function                                                              storage
===============  ====================================================================  ==============================
lane_ingress     skid buffer, beat, line and plane counting, protocol checks, resync   two beats
lane_decimator   packs eight pixels a word into the staging banks, 2x2 box filter,     2 staging banks (256x128),
                 plane mean                                                            1 decimated store (128x64)
lane_correlator  coarse and fine search, subpixel fit, peak report                     line registers
lane_resampler   bilinear resampling of one plane with its parameter set               two source-line registers
lane_stackbuf    writes resampled planes into the plane banks, reads stacks out        8 plane banks (256x128),
                                                                                       8 holding registers
lane_control     plane tokens, staging slots, parameter sets, back-pressure            small
lane_mbist       March C- on all eleven macros in parallel                             none
===============  ====================================================================  ==============================

Each plane passes through the lane as a token that carries its focal-plane number
``k``, its stack tag and a ``missing`` flag. In the slot in which plane ``k``
arrives it is written to staging slot ``k mod 4``. In the next slot the coarse
engine correlates its decimated image against plane ``k-1``, and the fine engine
then refines the estimate at full resolution. The peak is reported to the drift
tracker, which returns the plane's parameters, and the resampler then writes the
aligned plane into plane bank ``k``. When plane 7 of a stack has been written, the
stack is read out. The latency of a plane from its last beat to its last
resampled word is about 650 cycles. Plane ``k+4`` begins 768 cycles after plane
``k`` ends, which is the deadline for that path.

Plane 0 of each stack is the reference. Its peak, taken against plane 7 of the
previous stack, is reported, but the tracker answers it with zero shift and unit
magnification, and it enters no estimate. The first plane 0 after a reset, or
after a stack that ended in an error, has no previous plane and is reported as an
invalid peak.

Memories
~~~~~~~~

============  ==========  ==================================================  ==========================
memory        macro       word                                                address
============  ==========  ==================================================  ==========================
staging E, O  256x128 SP  pixels ``8w`` to ``8w+7`` of one line, 16 bits      ``{k mod 4, line/2, w}``
                          each, pixel ``8w+j`` in bits ``16j+15:16j``
decimated     128x64 2P   decimated pixels ``8h`` to ``8h+7`` of one line,    ``{k mod 4, Y, h}``
                          8 bits each
plane bank k  256x128 SP  eight resampled pixels of plane ``k``               ``{stack buffer, y, w}``
============  ==========  ==================================================  ==========================

Even lines go to staging bank E and odd lines to staging bank O. A pixel is stored
zero-extended to 16 bits. The plane banks hold two stacks, and the stack buffer
bit alternates with every stack that the lane starts.

The kit's fakeram keeps its output only until its next clock edge, so every read
is captured in a register in the cycle after it. Stack read-out captures one word
of each plane bank into a 128-bit holding register beside the bank, from which one
16-bit pixel a beat is selected. The macros' clocks are gated by their chip enable.
The kit's simulation models of both macros are unfit (the fakeram model ORs writes
into the word, and the fakeregfile model is single-port), so the project's own
models in ``tb/models`` follow the Liberty views.

Memory port budget
~~~~~~~~~~~~~~~~~~

Per slot of 256 cycles and per bank:

==================  ======  ==============================================  =======
memory              writes  reads                                           busy
==================  ======  ==============================================  =======
staging E or O      64      about 66 by the resampler, 42 by the fine       172
                            search
decimated store     32      40 by the coarse search                         ports apart
plane bank written  128     32 by read-out                                  160
other plane banks   0       32 by read-out                                  32
==================  ======  ==============================================  =======

Each staging bank has one arbiter. A write from the decimator always wins and
never waits, so ingress is never held up by reads. In any window of 16 cycles a
bank takes at most four writes (two lines pass in 16 beats, one of each parity), so
the fine search and the resampler share at least twelve cycles in every 16. The
fine search wins over the resampler, because its engine has the smaller margin in
the slot. Their demand over a slot (108 of 192 free cycles) leaves margin for the
worst phase of ``floor(sy)`` and for source-line steps of 0, 1 and 2 under
magnification. A bench assertion checks that no write waits.

In a plane bank, a read-out read wins over a resampler write. Read-out needs one
cycle in eight of each bank, so the resampler loses at most 16 cycles a plane,
while a resampler that won would hold read-out off for up to 128 cycles.

Pipeline and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds at most four plane tokens between the first beat at ingress and the
last resampled word. Staging slot ``k mod 4`` is released when plane ``k`` has been
resampled and plane ``k+1`` has been correlated (or will not be, because it is
missing or begins a new stack after an error). ``pix_tready`` is low while the
next plane's slot is not free, so the four parameter sets of the resampler, which
are indexed by ``k mod 4``, can never be overwritten before use.

The resampler starts plane ``k`` of a stack only when that stack buffer's previous
stack has been read out completely. A stall at egress therefore fills the pipeline
and lowers ``pix_tready``, and releases it without loss.

After a protocol error (see the interface document), the lane ends its current
stack: every plane from the one in error to plane 7 becomes a missing token, which
is reported at once as an invalid peak, waits for its parameters and is written as
zeros. The error is counted when the lane checks the beat in error. The lane then
drops beats until the first beat of a plane 0. One bad line costs one stack of one
lane.

Arithmetic
----------

Every value is an integer. ``>>`` is an arithmetic shift to the right (rounding
toward minus infinity), ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit
signed number, and ``clamp(x, lo, hi)`` clamps to the given bounds. Pixel
coordinates ``(y, x)`` run from 0 to 31 within the tile, line ``y`` first.

Decimation and mean
~~~~~~~~~~~~~~~~~~~

For ``Y, X`` in 0 to 15, with ``p`` the 12-bit pixel::

    d(Y, X)  = (p(2Y, 2X) + p(2Y, 2X+1) + p(2Y+1, 2X) + p(2Y+1, 2X+1)) >> 6
    mean     = (sum of d over the plane) >> 8

``d`` and ``mean`` are 8-bit unsigned. Each plane keeps its own mean.

Correlation
~~~~~~~~~~~

The engines correlate the previous plane ``P`` (fixed window) against the current
plane ``C`` (shifted window). A feature that moves by ``+d`` pixels from ``P`` to
``C`` gives a peak at offset ``+d``. The int8 samples are::

    a(Y, X)  = sat_8(d(Y, X) - mean)                 decimated, each plane its own mean
    f(y, x)  = sat_8((p(y, x) >> 4) - mean)          full resolution, each plane its own mean

Coarse search, for ``u`` and ``v`` in -2 to 2 (25 offsets, 1,600 products)::

    S(u, v)  = sum over Y = 4..11, X = 4..11 of aP(Y, X) * aC(Y+v, X+u)

The coarse peak ``(uc, vc)`` is the offset of greatest ``S``. Of equal scores the
one with the smaller ``v``, then the smaller ``u``, wins. The fine search is then
placed on the two full-resolution offsets that bracket the coarse estimate, which
is found without division from the sign of the parabola's offset::

    bx = 2*uc      if S(uc+1, vc) >= S(uc-1, vc), else 2*uc - 1
    by = 2*vc      if S(uc, vc+1) >= S(uc, vc-1), else 2*vc - 1

A score outside the 5x5 range counts as minus infinity, so ``bx`` and ``by`` lie in
-4 to 3. Fine search, for ``i`` and ``j`` in 0 to 3, at offsets ``u = bx - 1 + i``
and ``v = by - 1 + j`` (16 offsets, 2,304 products)::

    F(i, j)  = sum over y = 10..21, x = 10..21 of fP(y, x) * fC(y+v, x+u)

All samples lie inside the tile. The fine peak ``(im, jm)`` is the greatest ``F``,
ties going to the smaller ``j``, then the smaller ``i``. The subpixel terms, with
``a``, ``b`` and ``c`` the scores at ``im-1``, ``im`` and ``im+1`` in row ``jm``
(and likewise in y)::

    D        = 2*b - a - c
    q        = 32                          if |c - a| >= D
             = floor(32*|c - a| / D)       otherwise
    delta    = q if c >= a, else -q        in 1/64 pixel, -32 to 32

The peak is reported as::

    dx       = 64*(bx - 1 + im) + delta_x  in 1/64 pixel, 10-bit signed
    dy       = 64*(by - 1 + jm) + delta_y
    score    = clamp(F(im, jm) >> 13, 0, 255)

The peak is invalid, and reported with ``score = 0`` and ``dx = dy = 0``, when any
of these holds: ``uc`` or ``vc`` is -2 or 2; ``im`` or ``jm`` is 0 or 3; ``D`` is 0
or less in x or in y; the score is below the configured minimum score or below 1;
the previous plane is not available. A blank tile gives equal scores everywhere, so its
peak lies at ``i = j = 0`` and is invalid. A drift of 0.6 pixel gives a coarse peak
at 0 and a bracket of 0 and +1, so the fine peak lies inside its window.

The search measures steps up to about 3.1 pixels a plane. Beyond that the coarse
peak lies on the edge of its range and the peak is invalid, and beyond about 5.3
pixels a false peak can be found, always with a score below 12, which a minimum
score of 12 or more rejects. The parabolic fit pulls each measured step toward a
whole pixel by up to 0.07 pixel, which the reference model shows accumulating to
0.3 to 0.6 pixel at plane 7 for some steps.

Coarse scores need 22 bits and fine scores 23 bits. The coarse engine forms one
8-product dot product a cycle (a row of the window at one offset) and takes 200
cycles. The fine engine forms one 12-product dot product a cycle and takes 192
cycles. Each engine keeps the lines it needs in registers and streams them: the
coarse engine five current lines and one previous line, the fine engine four
current lines and one previous line, each engine with one more line register to
fetch the next line while the current row is in use. An engine's budget is its dot
products plus its line fill and one cycle at each change of row, at the worst
phase of the staging banks: about 220 cycles for the coarse engine and 215 for the
fine engine. The coarse engine of plane ``k+1`` runs while
the fine engine finishes plane ``k``.

Resampling
~~~~~~~~~~

A lane's parameters for a plane are ``dx`` and ``dy`` (12-bit signed, 1/64 pixel)
and ``mag`` (16-bit signed, units of 2^-16, magnification ``1 + mag/65536``).
Output pixel ``(y, x)`` samples the source plane at::

    sx       = 64*x + dx + (((2*x - 31) * mag) >> 11)      in 1/64 pixel
    sy       = 64*y + dy + (((2*y - 31) * mag) >> 11)
    ix, fx   = sx >> 6, sx & 63
    iy, fy   = sy >> 6, sy & 63
    x0, x1   = clamp(ix, 0, 31), clamp(ix + 1, 0, 31)
    y0, y1   = clamp(iy, 0, 31), clamp(iy + 1, 0, 31)
    top      = p(y0, x0)*(64 - fx) + p(y0, x1)*fx
    bottom   = p(y1, x0)*(64 - fx) + p(y1, x1)*fx
    out      = (top*(64 - fy) + bottom*fy + 128) >> 8

The output is unsigned 12.4 fixed point (16 bits). With zero parameters the output
is ``16*p``. Source lines are read whole and each once. The resampler holds four source-line
registers, the two in use and the next two, which are fetched from both banks while
the current output line is formed. Eight output pixels (one plane-bank word) are
formed a cycle, so a plane takes about 128 cycles plus its waits for source lines,
about 180 at the worst phase.

When resampling is disabled by the configuration, parameters are taken as zero.

Drift tracker
~~~~~~~~~~~~~

The tracker keeps four report entries a lane, in arrival order. Each report
carries a sequence number ``seq = 8*stack + plane`` (7 bits, compared modulo 128).
When every lane has a report waiting:

- if all eight agree on ``seq``, the plane is fitted and every lane gets its
  parameters;
- otherwise every lane whose oldest report is older than the newest one is answered
  at once with zero parameters and flagged as misaligned, and the rest wait. The
  newest is the greatest of ``(seq_i - seq_0) mod 128`` taken as a signed 7-bit
  number, where ``seq_0`` is lane 0's oldest report.

A plane-0 fit counts as a fit in FITS and updates the read-back set. A misaligned
answer is not a fit. One fit is in flight at a time: the sums of the next start
only after the state of the last has been written. Answers to one lane leave one at
a time, in sequence order.

The rule assumes that the sources share their stack tags, as the interface
requires. Two cases outside that are not recovered within one stack. A lane whose
tags jump by ``d`` planes is answered as misaligned for up to ``d`` planes (64 at
most), and a source that stops without an error holds every lane once their four
entries are full.

Lanes that were restarted one stack apart therefore lose at most one stack
before they realign. Lane centres are ``X_i = 32*i - 112`` pixels. A fit of plane ``k``, with
the state ``sx`` and ``sy`` (filtered step, 2^-12 pixel, 20-bit signed), ``m``
(filtered magnification step, 2^-24, 20-bit signed), ``Dx`` and ``Dy``
(displacement from plane 0, 2^-12 pixel, 24-bit signed), ``M`` (magnification
from plane 0 less one, 2^-24, 24-bit signed) and the configured gain ``g`` (0 to
256)::

    for each lane i with an invalid peak:
        dx_i = sat_10((sx + ((m * X_i) >> 12) + 32) >> 6)
        dy_i = sat_10((sy + 32) >> 6)
    mx       = 8 * (sum of dx_i)                               2^-12 pixel
    my       = 8 * (sum of dy_i)
    t        = sum of (2*i - 7) * dx_i
    mm       = (t * 3121) >> 5                                 2^-24
    sx       = sx + (((mx - sx) * g) >> 8)
    sy       = sy + (((my - sy) * g) >> 8)
    m        = m  + (((mm - m)  * g) >> 8)
    Dx       = Dx + ((Dx * m) >> 24) + sx
    Dy       = Dy + ((Dy * m) >> 24) + sy
    M        = M + m + ((M * m) >> 24)
    lane i:  dx = sat_12((Dx + ((M * X_i) >> 12) + 32) >> 6)
             dy = sat_12((Dy + 32) >> 6)
             mag = sat_16((M + 128) >> 8)

``mm`` is the least-squares slope ``sum(X_i dx_i) / sum(X_i^2)`` with
``sum(X_i^2) = 43,008``, where ``3121/65536`` stands for ``1/21``. For plane 0 the
tracker sets ``Dx = Dy = M = 0``, leaves ``sx``, ``sy`` and ``m`` as they are, and
sends zero parameters. Every state value saturates at its width. The gain and the
other configuration take effect at a plane-0 fit.

Drift loop
~~~~~~~~~~

The loop runs from the last lane's report at its port register to parameters
registered in all eight lanes. Its stages are one spine register on the way in,
the tracker's input register, the entry write and head check, three cycles of
sums and constant multiplies, the filter update on one shared multiplier (``m``,
then ``sx``, then ``sy``, two cycles each, overlapped), the displacement and
magnification update (``M``, then ``Dx``, then ``Dy``, three cycles each,
overlapped with the filter), the lane parameters, the tracker's output register
and one spine register on the way out. The tracker's unit bench counts 16 cycles
without contention on every fit. The specification's limit is 32 cycles.

Top level
---------

==============  =============================================================================
unit            function
==============  =============================================================================
drift_tracker   report entries, fit, filtered step, displacement, per-lane parameters
apb_regs        APB slave on ``pclk``, configuration copy to the core shadow, status, read-back
jtag_tap        IEEE 1149.1 TAP with BYPASS, IDCODE and the MBIST registers
reset_ctrl      reset synchronisers and test bypass
tfs_spine       a register stage for each lane's report, parameters, configuration, status and reset, and a relay and a half stage for each half of the south strip
==============  =============================================================================

The configuration is held on ``pclk`` and copied to a core-side shadow by a
four-phase handshake after every register write, after every ``presetn`` release
and whenever the core side asks for it after a core reset. The shadow feeds the
tracker and the lanes, which apply it at a stack boundary. Each copy also asks the
core for a copy of the read-back set, so that the read-back registers, which
``presetn`` clears, are filled again within 20 ``pclk`` cycles of its release.

The synchronised core reset, the configuration and the memory test controls reach
the lanes through three spine registers: a relay stage about one lane pitch from the
control, a half stage between the middle lanes of each half, and each lane's own
stage. The memory test results come back through the same three. With the half
stage fed from the control in one cycle, the top's placement (top place 7) missed
setup by 134.5 ps at SS on the 316 um from the reset synchroniser to the half stage,
and the configuration registers' paths to it by 81 ps, so each crossing of two lane
pitches was split in two.

Floorplan
---------

The die is about 1,300 x 400 um. A 30 um strip on the south edge holds the APB
registers, the TAP and the test control. Above it the eight lanes stand in one row
at a pitch of about 160 um, each about 150 x 300 um, with 10 um channels. The spine, 60 um
along the north edge, holds the drift tracker at its centre, one register stage at
each lane's drop point, and the clock trunk.

The lane's outline follows from 53% utilisation (cells, taps and macros over the
core). The eleven macros take 14,325 um2. The lane's storage is about 6,500 scan
flip-flops (2,400 um2) and its logic about 19,000 cells (1,300 um2), and placement
adds scan, the clock tree, timing repair and about five hold buffers at each
fakeram input, about 4,000 to 5,400 um2. The placed lane is therefore about 22,000
to 23,500 um2, and 53% of it needs a core of about 42,000 to 44,000 um2, or about
150 x 295 um at two to one. The outline is set from a placed and repaired run.

Inside a lane the north band (about 90 um) holds ingress, the decimator, the
correlator and the resampler, with the two staging banks as a facing pair beside
them and the decimated store by the correlator. The eight plane banks fill the
south 170 um as two rows of two facing pairs. Each pair turns its signal pins (all
on one edge of a fakeram) into a shared channel about 12 um wide, which holds that
pair's pixel select and write buffers.

The north edge of the top carries 1,529 signal pins, west to east: ``pix0``,
``stk0``, ``pix1``, ``stk1`` and so on to ``stk7``, with ``clk`` between ``stk3``
and ``pix4``. Each lane's pins sit right above that lane.

Timing budgets
--------------

============================  =========================  ==============
ports (top)                   delay                      modes
============================  =========================  ==============
pix*                          377 ps                     func, bist
stk*                          472 ps                     func, bist
APB ports and irq             4.5 ns on ``pclk``         every mode
tms, tdi                      10 ns after rising tck     every mode
tdo                           10 ns before falling tck   every mode
scan_in, scan_out             45% of the period          every mode
============================  =========================  ==============

Port budgets count from the mean clock arrival at the registers, not from the
clock pin, so the clock trunk's delay to a lane takes nothing from them. Every
input is driven by ``BUFx4_ASAP7_75t_R``. ``stk*`` outputs see 10 fF and
every other output 5 fF. The lane's budgets follow from the top's: ``pix*`` 377 ps
plus at most 60 ps of spine wire (437 ps), ``stk*`` 472 ps plus 60 ps (532 ps), and
half a period (472 ps) for ``rpt*``, ``prm*``, ``cfg*``, ``sts*`` and ``bist*``.
Every lane port is registered inside the lane within 20 um of its pin. The top's
core registers are clocked at the lanes' insertion delay, taken from the lane's
Liberty, so that both levels share one clock reference within 30 ps.

Power grid and IR
-----------------

=============================================  =====  ============
rail share at peak workload power              limit  at 1.25 x
=============================================  =====  ============
tfs_top: bumps to lane pins and own cells      1.9%   2.375%
tfs_lane: lane pins to cells and macros        0.5%   0.625%
total, in every lane instance                  2.4%   3.0%
=============================================  =====  ============

Static drop is linear in current, so the target of 3% at 1.25 times the peak
workload power is a limit of 2.4% at the peak workload that sign-off simulates.
Macro power in the analysis is 3.0 mW for each 256x128 and 1.0 mW for the 128x64.
Sign-off adds these figures to the power that the macros' typical views give them
(7.2 mW a lane), so the macros count for 38.2 of a lane's 58.5 mW. Their timing also
rests on typical views. The lane's constraints derate the macros' delays by 10% but not
their 50 ps setup and hold checks, so the slack at the macro pins (+28.8 ps of setup at
SS and +11.4 ps of hold at FF at worst) is an estimate (the record *Timing and power at
the macros*).

A lane has M1 and M2 follow-pin rails, M5 vertical and M6 horizontal straps, and
the macros' M4 rails tied up from M5. M6 carries its supply pins. The top adds M7
vertical straps over the whole die, landing on the lanes' M6 pins, and M8
horizontal and M9 vertical straps. Bumps stand at a fixed 50 um pitch, VDD and VSS
alternating in a checkerboard, and the committed bump map is read by both the grid
script and the IR configuration.

Where a top M7 strap crosses a lane's M6 pin of its own net, the top's repair round
drops a V6 array of three rows at 0.08 um and seven columns at 80 nm across the
0.544 um strap, or five, three or one column where the strap overlaps a pin's end
(``make docs`` on the release build of commit 716253a, the *Integration notes*,
section Lane to top). pdngen draws two columns 0.34 um apart. On lane eco 6 and top eco 2 with pdngen's
arrays, the project's own IR check (``make ir``) read the top's VSS share at 2.402% at
the pins of ``u_lane7`` against 2.375%, while the sum met 3% (2.725%). A trial of psm
on that top eco 2 with the arrays widened met the top's share, at 2.337% on VSS and
2.196% on VDD, summed with the lane 2.660% and 2.526% against 3%. The figures of record
are those of ``make ir`` in the release build's checks stage, not of this trial.

Test
----

Every flip-flop except the TAP's is a scan flip-flop, stitched after placement in
placement order: four chains a lane (``scan_in[4i+3:4i]``) and two at the top
(``scan_in[32]`` on ``clk`` and ``scan_in[33]`` on ``pclk``). No chain mixes clocks
or ends on the first stage of a synchroniser. The memory BIST runs March C- on
every macro of every lane at the core clock. The TAP starts it and reads the done
flag and the 88 fail flags. The TAP takes a copy of the core's done at every TCK edge
until its done synchroniser reads 1, and shows done in MBIST_STAT only while both the
synchroniser and that copy are set. It takes the flags at every edge until it shows done,
and holds them while it does. The copy is needed because a core reset that falls while done crosses the synchroniser clears the flags
before the last edge that takes them. The core clears done one core cycle before the
flags on a core reset. A new run or the end of bist mode clears the flags one core cycle
ahead of done, but eleven core cycles after the TCK edge or the fall of ``trst_n`` that
caused it, so never at an edge that takes both. The copy of done is an ECO on the frozen
RTL (``eco/``), which release 1.2 holds.
