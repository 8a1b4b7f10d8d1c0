Gate-level simulations
======================

These runs simulate the lane's final netlist and the top's netlist, with each lane
instance linked to the lane netlist, in Verilator 5.046 on 4 threads. The lane is
``build/tfs_lane/6_final.v``. The top's final netlist did not exist yet, so the top
is the netlist written from its placed database (``build/tfs_top/3_place.odb`` of
14:51) by ``make gate-netlist``. ``GATE_TOP`` selects another netlist, and the
targets take ``build/tfs_top/6_final.v`` by themselves once it exists.

The cells are the kit's combinational models, repeated for the three threshold
voltages, and the project's own models of the scan flip-flop, the TAP's flip-flop
and the clock gate, because the kit's sequential models take their inputs through
the timing checks' delayed copies and use UDPs. The macros are the models of
``tb/models``, and a copy of them in ``tests/gate`` plants a stuck bit by plusarg.
Every state element and every unknown constant starts at a random value, so that a
bit which depends on one does not come out as the pattern says.

Results
-------

============  =========================================  =======================  ========  =====
target        check                                      figure                   build     run
============  =========================================  =======================  ========  =====
scan-sim      lane, 4 chains of 2,807                    11,228 flip-flops        52 s      0.1 s
scan-sim      top, 34 chains (32 through the lanes,      94,269 flip-flops,       310 s     1 s
              4,203 on clk, 242 on pclk)                 4,267 cycles
bist-sim      lane through its ports, clean              2,565 core cycles        80 s      0.1 s
bist-sim      lane, bit 77 of staging O stuck at 1       flag of macro 9 only     81 s      0.1 s
bist-sim      top through the TAP, clean                 2,565 core cycles        333 s     1.4 s
bist-sim      top, bit 77 of lane 5 staging O stuck      flag 64 (lane 5,         363 s     1.6 s
              at 1                                       macro 9) only
tap-sim       IDCODE, BYPASS, an unused code, trst_n     5 checks                 (shared)  1.1 s
              with tck stopped
drift-loop    RTL top with lane stand-ins                16 cycles, 24 fits       6 s       0.0 s
drift-loop    top netlist with lane stand-ins            16 cycles, 24 fits       32 s      0.1 s
============  =========================================  =======================  ========  =====

Each chain's length and inversion come from tracing the netlist from ``scan_in`` to
``scan_out`` through buffers and inverters, and every chain shifts its pattern out
after exactly that many cycles, inverted for an odd count. Both seeds passed. The
memory BIST takes 2,565 core cycles from the start at the lanes' ports to done,
against the specification's 2,700. The drift loop is counted from the last lane's
report register to the last lane's parameter register, and agrees with the
tracker's unit bench.

Checks seen to fail
-------------------

=============================================  ==================================================
bad input                                      result
=============================================  ==================================================
lane netlist with one scan input tied low      the trace stops after 756 flip-flops of chain 3,
                                               and the simulation of chain 3 never matches
chain table one flip-flop long (top chain 17)  chain 17 out after 2,807 cycles, not 2,808
chain table without top chain 33               the chain is not in the table
fault planted, no fail expected                fail flag of lane 2 macro 6 reported
fault in lane 2 macro 6, lane 5 expected       wrong flag reported
fault in plane bank 3, bank 4 expected (lane)  wrong flag reported
TAP not reset (trst_n without a falling edge)  IDCODE read ``adb0c9a0``
loop limit set to 15                           16 cycles above the limit
=============================================  ==================================================

Lane route 6 and top place 9
----------------------------

``make scan-sim bist-sim tap-sim drift-loop GATE_THREADS=2`` ran again on the netlist of
lane route 6 and on the top's netlist written from placement run 9. The netlist
simulations needed a model of ``ICGx2``, which the lane's tree stage now uses for the
macro clock gates::

    PASS scan-sim lane: 4 chains, 11228 flip-flops, every bit out after its chain's length
    PASS scan-sim top: 34 chains, 94391 flip-flops, every bit out after its chain's length
    PASS bist-sim lane: done in 2565 core cycles, fail flags 200 as planted
    PASS bist-sim top: done in 2565 core cycles, fail flags 0000010000000000000000 as planted
    PASS tap-sim: IDCODE, BYPASS and trst_n with tck stopped, tdo moving only on falling tck
    PASS drift-loop gate: 16 cycles at most over 24 fits, limit 32

The top had no routed netlist then, so those figures are the placed top's.

Lane route 6 and top route 12
-----------------------------

The same simulations on the routed top, whose netlist was written from the global-route
database of tree run 12 while detailed routing ran (``make scan-sim bist-sim tap-sim
drift-loop GATE_DIR=build/gatesim-final GATE_TOP=build/gatesim-final/tfs_top_grt.v
GATE_THREADS=4``). Detailed routing and the final stage change no cell: that netlist and
``build/tfs_top/6_final.v`` differ only in the tap cells, which the final netlist leaves
out (``diff`` with the ``TAPCELL`` lines removed is empty)::

    PASS scan-sim lane: 4 chains, 11228 flip-flops, every bit out after its chain's length
    PASS scan-sim top: 34 chains, 94391 flip-flops, every bit out after its chain's length
    PASS bist-sim lane: done in 2565 core cycles, no fail flag
    PASS bist-sim lane: done in 2565 core cycles, fail flags 200 as planted
    PASS bist-sim top: done in 2565 core cycles, no fail flag
    PASS bist-sim top: done in 2565 core cycles, fail flags 0000010000000000000000 as planted
    PASS tap-sim: IDCODE, BYPASS and trst_n with tck stopped, tdo moving only on falling tck
    PASS drift-loop rtl: 16 cycles at most over 24 fits, limit 32
    PASS drift-loop gate: 16 cycles at most over 24 fits, limit 32

Each scan chain ran with two seeds, and the whole set took 41 minutes on four threads,
most of it in building the top's simulations.

Lane eco 6 and top eco 2
------------------------

The same simulations on the netlists of the repair rounds, which the targets now read by
default (``build/tfs_lane/eco/6_final.v`` and ``build/tfs_top/eco/6_final.v``): the lane
with its three cells of other threshold voltages, the top with its nine and the buffer
``reset_relay_split`` on the core reset's relay wire (``make scan-sim bist-sim tap-sim
drift-loop GATE_THREADS=4 GATE_DIR=build/gatesim14``, 45 minutes)::

    PASS scan-sim lane: 4 chains, 11228 flip-flops, every bit out after its chain's length
    PASS scan-sim top: 34 chains, 94391 flip-flops, every bit out after its chain's length
    PASS bist-sim lane: done in 2565 core cycles, no fail flag
    PASS bist-sim lane: done in 2565 core cycles, fail flags 200 as planted
    PASS bist-sim top: done in 2565 core cycles, no fail flag
    PASS bist-sim top: done in 2565 core cycles, fail flags 0000010000000000000000 as planted
    PASS tap-sim: IDCODE, BYPASS and trst_n with tck stopped, tdo moving only on falling tck
    PASS drift-loop rtl: 16 cycles at most over 24 fits, limit 32
    PASS drift-loop gate: 16 cycles at most over 24 fits, limit 32

A first start in that new folder stopped at once: the rule that writes the chain table
did not make its folder, which only an existing ``build/gatesim`` had hidden. It makes
it now.

Top repairs
-----------

The BIST and TAP simulations ran again on the build of the top repairs (c71117f): the
lane's repair-round netlist and the top's netlist written from its placed database, as
the top's final netlist did not exist yet (``make bist-sim tap-sim GATE_THREADS=4`` with
``GATE_LANE``, ``GATE_TOP_DB`` and ``GATE_DIR`` set to that build and a folder of its own,
16 minutes). Two runs are new. The TAP run now powers up with ``trst_n`` high and
``tck`` stopped, and must find MBIST_CTRL clear and every lane ready after six ``tck``
edges with ``tms`` high, and again after ``bist_mode`` has been set. A third planted run
(lane 7, plane bank 4, bit 5 stuck at 1) repeats the memory BIST and drops ``rst_n``
0 to 39 ns after the edge into Select-DR-Scan in steps of 3 ns, held through the rest
of an MBIST_STAT scan, and takes done 1 only with that run's flag::

    PASS bist-sim lane: done in 2565 core cycles, no fail flag
    PASS bist-sim lane: done in 2565 core cycles, fail flags 200 as planted
    PASS bist-sim top: done in 2565 core cycles, no fail flag
    PASS bist-sim top: done in 2565 core cycles, fail flags 0000010000000000000000 as planted
    PASS bist-sim top: done in 2565 core cycles, fail flags 0200000000000000000000 as planted, and never done with others in 14 core resets before a capture
    PASS tap-sim: IDCODE, BYPASS, trst_n with tck stopped and Test-Logic-Reset by tms clearing MBIST_CTRL, tdo moving only on falling tck

The same six lines came from the netlist written from the top's global-route database,
with its clock trees, while detailed routing ran (18 minutes).

The sweep runs on the planted top's build and took 37 s, and the TAP run 2.3 s, with
the clean top's run at 3.9 s on the same loaded machine. ``make bist-rtl`` runs both on
the RTL top with the same bench and fault models (a 41 s build on three threads, 5 s
and 0.4 s of runs). With ``jtag_tap.sv`` and ``apb_regs.sv`` of c0eba5a in a copy of
``rtl``, it fails as the repairs expect:

==========================================  ==========================  ===================
check                                       TAP of c0eba5a              TAP of c71117f
==========================================  ==========================  ===================
MBIST_STAT, ``rst_n`` 0 to 36 ns after      done 1, no flag (13 of 14)  done 1, flag 81
Select-DR-Scan
MBIST_STAT, ``rst_n`` 39 ns after it        done 1, flag 81             done 1, flag 81
Test-Logic-Reset by ``tms`` in bist mode    MBIST_CTRL 01, lanes idle   00, lanes ready
Test-Logic-Reset by ``tms`` at power-up,    fails for seed 2            passes
seeds 1 to 3
==========================================  ==========================  ===================

From an all-ones start (``+verilator+rand+reset+1``) the TAP run fails on the placed
and the global-route top: ``tdo`` stays 0 until the first ``trst_n`` pulse. Synthesis has recoded the TAP
controller into 16 one-hot flip-flops, and the project's model of ``DFFASRHQNx1`` keeps
QN, so every state bit starts at 0, a code outside the sixteen states. Six edges with
``tms`` high do not bring the controller from it to Test-Logic-Reset, nor do the later
scans. The RTL from all ones and the placed top from random starts (seeds 1 to 4) pass,
and so does the bench's TAP run on the synthesised top in sign-off's gate-level check,
whose models keep Q and so start every state bit at 1. A TAP that powers up with every
state flip-flop low would likewise wait for ``trst_n``.

TAP ECO
-------

The checks now read the top's netlist after the TAP's ECO (``build/tfs_top/tap``) and the
RTL with the patches of ``eco/`` (the record *TAP MBIST_STAT ECO and release 1.2*). A
fourth planted run (``+done_sweep``, same stuck bit as the reset sweep) times the release
of ``rst_n`` so that the core's done rises 3, 7, 13 or 17 ns after a rising TCK edge,
drops ``rst_n`` 0 to 39 ns after done in steps of 3 ns, and captures at the third TCK
edge after done. On the ECO's netlist and the patched RTL every one of the 56 polls read
done 1 with flag 81 (17) or done 0 (39). On top eco 4 of release 1.1 and on the frozen
RTL, 26 read done 1 with no flag, the same polls on both::

    FAIL bist-sim top: 26 errors in 56 polls with rst_n falling 0 to 39 ns after done
    PASS bist-sim top: done in 2565 core cycles, fail flags 0200000000000000000000 as planted, and never done with others in 56 polls with rst_n falling 0 to 39 ns after done

The sweep takes about 20 s on the RTL. On the netlist it ran beside sign-off, and the
whole of ``make bist-sim tap-sim bist-rtl`` on four threads took about 25 minutes.

Limits
------

The simulations have no delays, so they show connectivity and function and not
timing. The stuck-at fault is on a whole bit column of one macro. Coupling faults
are planted by the bench on the RTL, not here. A two-state simulator cannot show an X directly, and Icarus stopped
with a segmentation fault on the lane netlist, so an unknown shows only as a bit
that differs from the pattern under random initial values. The drift loop is
measured with stand-ins for the lanes, so it covers the top's path from the lanes'
report registers to their parameter registers and not the lanes themselves.
