Timing and power at the macros
==============================

Every lane holds ten ``fakeram_256x128`` and one ``fakeregfile_128x64``. The kit gives
both macros a single typical view, which sign-off reads at every corner, and the lane's
constraints put a 10% derate on the macros' own delays in its place. The slacks at the
macro pins and the macros' power below therefore rest on typical-only views, and every
figure in this record is an estimate.

Run
---

``make macro-paths`` (``estimates.mk``, ``scripts/signoff/macro_paths.tcl``, commit
0730787) timed the repaired lane, eco 6 as rebuilt (``build/tfs_lane/eco/6_final.v``), with
the parasitics of the lane's whole sign-off run in ``build/signoff/tfs_lane`` (``SS.spef``
and ``FF.spef``, the run of commit 27ba67a, SIGNOFF PASS). Each mode (func, bist and shift)
was timed at SS and at FF, one OpenROAD session for each mode and corner, on one thread and
two sessions at a time, in 3 minutes. A session loads the views as sign-off's timing
sessions do. It reads the kit's NLDM Liberty of the corner in RVT, LVT and SLVT, in
sign-off's order, followed by the kit's two macro views. The sequential views are copies
without the ``when`` condition of the clock gates' GCLK arcs, which differ from sign-off's
copies only in lines of blanks. It then reads the SPEF before and after the mode's
constraints (``constraints/tfs_lane_<mode>.sdc``), propagates the clocks and times with
on-chip variation, recovery and removal checks and clock-gating checks.

A path into a macro ends at one of the macros' 1,536 input pins (``-to``). A path out of
one starts at a macro's clock and leaves by one of its 1,344 output pins (``-through``),
and its startpoint is named by that output pin below. Setup is taken at SS and hold at SS
and FF. The results are in ``build/estimates/macro_paths.txt`` and ``macro_paths.csv``,
and each path's full report is in ``build/estimates/paths/<mode>_<corner>/``.

The whole lane's worst slacks from these sessions equal those of sign-off's own reports in
every mode and corner (+1.862 ps of setup at SS and +1.430 ps of hold at FF in func and
bist, +5,150.2 ps of setup in shift, +24.8 ps of hold at SS). The sessions therefore time
the lane as sign-off does.

Worst paths
-----------

Slack is in ps. Func and bist give the same paths at every corner, because the functional
mode does not hold ``bist_mode`` and the memory test's paths are timed in both. Macros are
timed in shift as well.

.. list-table:: Worst path at a macro pin, and the lane's worst path
   :header-rows: 1

   * - mode, check, corner
     - worst macro path
     - slack
     - lane's worst path
     - slack
   * - func and bist, setup, SS
     - ``u_mbist.bist_sel$_SDFF_PN0_/QN`` to ``u_staging.g_bank[1].u_bank.u_macro/wd_in[80]``
     - +28.8
     - ``u_resampler.stage_fy[21]$_DFFE_PP_/QN`` to ``u_resampler.vertical_product[172]$_DFF_P_/D``
     - +1.9
   * - func and bist, hold, SS
     - ``u_decimator.decimated[1][17]$_DFF_P_/QN`` to ``u_decimator.u_store.u_macro/wdata_in[49]``
     - +52.6
     - ``u_resampler.g_lane[6].g_offset.offset_entry[14]$_DFF_P_/QN`` to ``u_resampler.window[108]$_DFF_P_/SI``
     - +24.8
   * - func and bist, hold, FF
     - ``u_decimator.decimated[1][17]$_DFF_P_/QN`` to ``u_decimator.u_store.u_macro/wdata_in[49]``
     - +11.4
     - ``u_stackbuf.g_bank[4].hold_word[67]$_DFF_P_/QN`` to ``u_stackbuf.skid_data[67]$_DFF_P_/D``
     - +1.4
   * - shift, setup, SS
     - ``u_mbist.bist_sel$_SDFF_PN0_/QN`` to ``u_staging.g_bank[1].u_bank.u_macro/wd_in[80]``
     - +9,085.8
     - ``scan_in[2]`` to ``bist_fail[4]$_DFF_P_/SI``
     - +5,150.2
   * - shift, hold, SS
     - as func
     - +52.6
     - as func
     - +24.8
   * - shift, hold, FF
     - as func
     - +11.4
     - as func
     - +1.4

The worst macro path is always one that ends at a macro pin. The worst paths that leave a
macro are:

.. list-table:: Worst path from a macro's output
   :header-rows: 1

   * - check, corner
     - path
     - slack
   * - setup, SS
     - ``u_stackbuf.g_bank[4].u_bank.u_macro/rd_out[120]`` to ``u_mbist.bist_fail[4]$_SDFFE_PP0P_/D``
     - +170.8 (shift +9,227.8)
   * - hold, SS
     - ``u_staging.g_bank[0].u_bank.u_macro/rd_out[48]`` to ``u_resampler.g_fetch[0].fetched[228]$_DFF_P_/D``
     - +53.8
   * - hold, FF
     - the same path
     - +97.5

The derate reaches the macros' delays only. The clock to ``rd_out`` arc of a
``fakeram_256x128`` reads 239.8 ps at SS (late, 1.10) and 196.2 ps at FF (early, 0.90),
both 218 ps before the derate. The macros' setup and hold checks, 50 ps in both views, are
used unchanged at every corner, so the paths that end at a macro pin carry no allowance for
the corner at all. The hold margin of 11.4 ps into the decimated store's write data at FF
would be gone with a fast-corner hold time above about 61 ps, and the setup margin of
28.8 ps into staging bank 1 at SS with a slow-corner setup time above about 79 ps.

Power
-----

Sign-off's power check (``build/signoff/tfs_lane/power``, mode func at TT on the workload)
gives 58.48 mW for the lane. It adds the power that its configuration states for each macro
(3.0 mW for a ``fakeram_256x128`` and 1.0 mW for the ``fakeregfile_128x64``) to the power
that the macros' views give them in the instance table, so the macros are counted with
both parts:

==========================================  =========  =====
part                                        mW         share
==========================================  =========  =====
macros, stated in the configuration         31.00      53.0%
macros, from their views                    7.18       12.3%
macros together                             38.18      65.3%
the rest (clock 5.70, registers 8.13,       20.30      34.7%
logic 6.48)
lane                                        58.48
==========================================  =========  =====

The macros' power is an estimate in both parts. The stated 31 mW is the figure that the
plan sets for the analysis, and the 7.18 mW comes from the typical views. Because the two
are added, sign-off's macro power for a lane is 7.18 mW above the plan's figure.

Checks and what was not run
---------------------------

The target stops on an input that is missing or empty, on a session that does not
finish, on a loaded driver without parasitics, on a macro count other than eleven and on
a query that finds no path. Two bad inputs were tried. A missing netlist stops the
target before any session::

    FAIL unread input /work/main/build/tfs_lane/eco/6_final.missing.v

The top's SPEF given in place of the lane's stops the session::

    FAIL func SS 116010 loaded drivers without parasitics from .../tfs_top-de0d060/parasitics/SS.spef: bist_mode bist_start ...
    MACRO PATHS FAIL

The empty-result stop was not seen to fail on a bad input. The TT corner, setup at FF and
the macro paths of the lanes inside the top's flat timing were not run.
