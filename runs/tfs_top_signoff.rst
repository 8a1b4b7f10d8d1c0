Top level sign-off on route 12
==============================

The top of tree run 12, routed (``make top-route``) and finished to GDS (``make
top-final``, 6 minutes), with the lanes of route 6 by their views in
``build/tfs_lane/views`` and their GDS merged. The finish report of the flow, with its
own extraction, read -39.1 ps of setup (``reports/6_finish.rpt``).

The run
-------

::

    signoff run signoff/tfs_top.toml -j 7 --out build/signoff/tfs_top --only \
      lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,
      routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
      exceptions,rebuilt,levels,goals,faults,record

Every check but ``drc``, ``coverage`` and ``mutants``; the last two run on the same RTL in
``make check`` (``make coverage`` and ``make mutants``). ``drc`` ran in a run of its own
(``--only drc --out build/signoff/top-drc -j 4``): the deck cut the top into 1,040
windows, of which the first eight took about two minutes each, so the whole deck would
have needed about nine hours on four cores. It was stopped after those eight windows and
gives no result.

=============  ========  ===================================================================
check          result    what it found
=============  ========  ===================================================================
lock           pass
size           pass      cells inside tfs_lane not counted
design         pass
bench          pass      15 of 15
gatesim        pass      the bench on the synthesised and the final netlist (the pending row
                         for it is now stale)
equiv          pass      with scan_en = 0 and test_mode = 0 (row stale)
rtl            pass      with scan_en = 0 and test_mode = 0 (row stale)
structure      fail      18 unread inputs not listed: paddr[1:0] and pwdata[31:16]; passes in
                         the second run below
crossings      fail      ``u_regs.copy_ask`` into the APB side's synchroniser not listed, and
                         the reset entry for the shift mode matched nothing; passes in the
                         second run below
placement      pass      (row stale)
power, ir      error     ``power.macro_mw: fakeram_256x128 must be a macro of the layout``;
                         both pass in the second run below
parasitics     pass      (row stale)
corners        pass      one set of RC rules for both corners (row stale)
electrical     fail      10 pins over 0.32 ns of slew at SS, worst ``wire17259/A`` at
                         0.368 ns and ``_30992_/A`` at 0.333 ns; one pin at TT and FF
slack          fail      setup at SS in func and bist, -34.1 ps, nine of 10,246 endpoints;
                         hold met in every mode and corner
grid, macros   pass      (rows stale)
clocks         pass      (row stale)
constrained    pass      the resets are bounded by set_max_delay alone
exceptions     pass
sdc            pass
lvs            pass      metal and vias traced to the cells' pins, the lanes not inside
routing        error     5 of 6 items pass (opens, shorts, inside); the rules item stopped
                         when the kernel killed one of its router sessions for memory, while
                         flat timing and IR ran beside it (56 minutes in); it passes in a
                         run of its own (``--only routing --out build/signoff/top-routing
                         -j 2``, 66 minutes)
levels         pass      the lane's own run passes on this GDS and RTL (row stale)
goals          pass
record         error     runs/signoff.csv has no row for the top
=============  ========  ===================================================================

The setup misses at SS (``timing/func/SS/sta.tsv``)::

    u_lane4/stk_tready  -34.1    u_lane2  -30.2    u_lane0  -29.4    u_lane6  -27.0
    u_lane7             -25.0    u_lane5  -20.1    u_lane3  -18.5    u_lane1  -11.9
    u_spine.relay_rst_n[1]/D from u_reset.u_core_sync.q   -1.3

The lanes' misses are the path of tree run 12's global route (-85.5 ps there), 51 ps
better on the routed wires; the record *Top level clock tree* gives its cause. The slew misses
are on the long wires of the core reset's distribution (``wire17259`` drives the
relay stages of the spine), which the repair after global routing left at 0.37 ns.

Corrections and the second run
------------------------------

The three configuration faults were mended in ``signoff/tfs_top.toml``: the unread inputs
are listed under ``[[allow]]`` with their reasons, ``u_regs.copy_ask`` joins the
synchroniser entry from the core into the APB side, the shift-mode reset entry goes
(sign-off does not search the shift mode), and ``[power]`` no longer gives the
memories a power, since they lie inside the lanes, each of which counts with its own
run's power. Those four checks then ran again::

    signoff run signoff/tfs_top.toml -j 4 --only structure,crossings,power,ir \
      --out build/signoff/top-fix

structure, crossings, power and ir fail only on their stale pending rows now (49
minutes, most of it in ir). Power counts each lane at the 58.48 mW of its own run:
477.7 mW in all, 467.9 mW of it in the lanes. The static drop is 1.8996% (13.3 mV)
against the top's limit of 1.9%, with the supplies at the 520 bump points of each rail,
so it passes with 0.0004 points to spare.

Open
----

- Setup at the lanes' ``stk_tready`` (-11.9 to -34.1 ps). The repair that reaches
  furthest is in the lane: the egress clock gate ``u_stackbuf.u_out_gate`` hangs on
  the macro tree, 140 ps before the lane's registers. At the top, a delay cell in front
  of each lane's clock buffer gives about 19 ps at SS within the 30 ps that the lanes may
  stand from the top's registers, which would close two of the eight (``u_lane1`` and
  ``u_lane3``).
- Slew on the core reset's distribution: a repair round on the routed top.
- ``u_spine.relay_rst_n[1]``, -1.3 ps.
- The DRC deck on the top, about nine hours on four cores.
