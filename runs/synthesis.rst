First synthesis
===============

Both levels were synthesised by ``make lane-synth`` and ``make top-synth`` (Yosys
with ``read_slang``, ``-noabc``, no adder map, LVT, RVT and SLVT, ``DFFHQx4``
barred) on the RTL of commit b60ad6e.

=========  ============  =================  =====================  ===============================
level      cells         cell area (um2)    flip-flops             note
=========  ============  =================  =====================  ===============================
tfs_lane   51,326        7,094 (21,420       11,228                 eleven macros, 14,326 um2
                         with macros)
tfs_top    20,105        2,811              about 4,000            the eight lanes as black boxes
=========  ============  =================  =====================  ===============================

The units' own runs (Yosys, ``synth -flatten`` and ``abc -D 943`` on the SS RVT
library) give the correlator 16,976 cells with 3,821 flip-flops, the resampler
about 19,800 with 4,859, and the top's own logic 14,195 with 4,035, of which the
drift tracker is 11,851.

The lane is about twice the plan's first estimate of 26,000 cells, and within the
specification's planned size of 52,000 (the size check allows 1.5 times that).
Storage sets most of it: the holding registers, the resampler's line and pipeline
registers and the correlator's line registers make 11,228 flip-flops, against
about 6,500 in the estimate, and ASAP7 maps the arithmetic into small cells.

MACS stays at 20, the coarse engine's 8 and the fine engine's 12. The count is set
by the schedule and not by size: 12 MACs on the fine window's rows is one row of the
12x12 window a cycle, and 8 on the coarse window's rows is one row of the 8x8
window, which gives 200 and 192 cycles a plane against the slot of 256. Fewer
would miss one plane every 256 cycles, which the workload run measures at 256.00.
How many cells a smaller MACS would save was measured later (see Lane size against
MACS below).

The outline was then set from the first placed run at 53% (see the record of the
placed lane): 147.96 x 294.84 um.

Lane size against MACS
----------------------

The plan's level table still gave the lane 26,000 cells, and MACS was the parameter
expected to move the size most. The lane was therefore synthesised alone at 12, 16
and 20 MACs by ``make lane-sizing`` (commit 25306fe, ``build/sizing/macs_12``,
``macs_16`` and ``macs_20``), one run at a time on one thread, with the lane's own
flow settings. Each run is the flow's synthesis on a copy of ``rtl/`` made by
``scripts/sizing_rtl.py``, given to the flow as ``VERILOG_FILES``. The RTL has no
MACS parameter, and ``chparam`` on ``lane_corr_dot`` alone would not match the
engines' fixed row ports, so the copy edits three files:

- ``lane_corr_coarse.sv`` and ``lane_corr_fine.sv`` set ``TERMS`` of their dot
  product to the engine's share and pass it the first ``TERMS`` bytes of each row;
- ``lane_corr_dot.sv`` takes an odd ``TERMS``, with one term in its last group,
  which the committed module would drop.

The engines share the MACs in proportion to their products (1,600 coarse and 2,304
fine), which gives 8 and 12 at 20, 5 and 7 at 12, and 7 and 9 at 16. The sequencers,
line registers and score banks are left as they are, so the schedules remain those of
20 MACs. The variants at 12 and 16 leave terms out of every row and do not work.
Synthesis also drops the bytes of the ``fixed`` row registers that no product reads
(64 flip-flops at 12, 32 at 16). A working engine would keep them and would add
operand selection and partial sums, so the counts at 12 and 16 are lower bounds. The
copy at 20 differs from ``rtl/`` only in the form of those edits and gives the flow's
own count exactly.

::

    build/sizing/macs_12/reports/synth_stat.txt:    48413  2.1E+04 cells
    build/sizing/macs_16/reports/synth_stat.txt:    49800 2.12E+04 cells
    build/sizing/macs_20/reports/synth_stat.txt:    51537 2.14E+04 cells

Cells are counted by unit by ``scripts/cells_by_unit.py``, which reads pin directions
from the SS Liberty views. Flip-flops, clock gates and macros go by their instance
names, and every other cell goes with the nearest flip-flop, clock gate, macro pin or
output port that it feeds. Each total must equal the flow's ``synth_stat.txt``. The
table of cells by unit is in the *Kaitaia-TFS design plan*, section Lane size and
MACS.

======================================  =======  =========  =========  =========
figure                                  plan     MACS = 12  MACS = 16  MACS = 20
======================================  =======  =========  =========  =========
lane standard cells at synthesis        26,000   48,402     49,789     51,526
flip-flops                              6,500    11,065     11,157     11,228
coarse and fine engines                 n/a      14,549     16,038     17,707
plane slot, cycles                      256      342        256        256
correlator unit bench                   n/a      fails      fails      passes
======================================  =======  =========  =========  =========

The correlator's unit bench was run on each copy to show which of them work:

::

    MACS 12: FAIL: 217 errors
    MACS 16: FAIL: 211 errors
    MACS 20: PASS
    ERROR job 2: report plane 2 stack 0 dx 7 dy -125 score 15, expected plane 2 stack 0 dx 66 dy -102 score 23

The bench has 395 jobs. The changed dot product was checked apart against the sum of
its products at 5, 7, 8, 9 and 12 terms, 2,000 rows each, and passed every one.

The same make target counts the cells as placed on the signed-off lane eco 6 and top
eco 2 with ``scripts/placed_cells.tcl`` (OpenROAD, one thread). The lane has 62,599
standard cells, the top 33,217 of its own, and the block 534,009, which is the
count of the SLVT share in ``make metrics``. That count leaves out fill, decaps, tap
and end cells, macros and the lane instances, and takes in the clock tree (22,509 in
the block), hold buffers (68,083), repair cells (24,234), port and scan buffers and
tie cells beside the cells from synthesis. The floorplan stage removes the netlist's
buffers (``[INFO RSZ-0026] Removed 2666 buffers.`` on the lane), so the lane's logic
from synthesis drops from 40,202 cells to 37,534 as placed.

MACS stays at 20. At 12 a plane takes 342 cycles against 256, at 16 the fine engine's
products alone take the whole slot of 256 cycles, and each MAC saves only about 400
cells. No value from 12 to 24 brings the lane near 26,000, and the plan now gives the
measured figures.

The counting script was seen to fail on bad inputs: a missing netlist (``FAIL no
netlist build/sizing/bad/missing.v``), an empty one (``FAIL empty netlist``), a
netlist cut short (``FAIL ... no endmodule``), and a netlist checked against another
run's report (``FAIL 12: the netlist has 48413 cells, ... reports 49800``), each with
exit status 1.

Not run: MACS 24 and the sizes between 16 and 20, any layout of the variants, and
working engines at 12 or 16, whose sequencers would have to stream products across
rows. The staging arbiter has no registers and cannot be told apart from the SRAM
wrappers' multiplexers in the flattened netlist, so the two are counted together, and
the arbiter's grants are counted with the fine engine and the resampler. The
attribution of logic by its nearest register is a convention, so cells that feed two
units are counted with one of them.
