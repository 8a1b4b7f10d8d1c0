# A metal-only round on the routed top: the supply grid's via arrays between M6 and M7 get the
# deck's cut spacing, and a few cells take the faster threshold voltage of the same layout. No
# signal wire, cell outline or pin shape changes, so the routing stands as it is.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# pdngen's stacks from the M2 rails up to the M7 straps carry V6 arrays of 32 nm cuts 34 nm apart
# (on route 12, 110,626 of them), and the deck's V6.S.1-2-3 asks for 45 nm. Each such array keeps
# its span, and so its enclosures, with as many cuts as fit at that spacing.
set min_spacing [ord::microns_to_dbu 0.045]
set mended 0
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6"} {
    continue
  }
  set changed 0
  foreach axis {X Y} count_of {Cols Rows} {
    set size [$params get${axis}CutSize]
    set spacing [$params get${axis}CutSpacing]
    set count [$params getNumCut$count_of]
    if {$count < 2 || $spacing >= $min_spacing} {
      continue
    }
    set span [expr {$count * $size + ($count - 1) * $spacing}]
    set fit [expr {($span + $min_spacing) / ($size + $min_spacing)}]
    if {$fit < 1} {
      utl::error FLW 970 "[$via getName]: no cut fits its span of $span at the deck's spacing"
    }
    # the cuts spread over the old span, as far apart as that allows
    set new_spacing [expr {$fit > 1 ? ($span - $fit * $size) / ($fit - 1) : $min_spacing}]
    utl::info FLW 971 [format "%s: %d cuts %d apart become %d cuts %d apart (%s)" [$via getName] \
      $count $spacing $fit $new_spacing [string tolower $axis]]
    $params setNumCut$count_of $fit
    $params set${axis}CutSpacing $new_spacing
    set changed 1
  }
  if {$changed} {
    $via setViaParams $params
    incr mended
  }
}
utl::info FLW 972 "$mended via definitions of V6 mended"

# Cells that sign-off of route 12 found slow, each swapped for the SLVT cell of the same layout:
# - eight scan flip-flops whose QN drives a long wire; it reached 0.32 to 0.333 ns of slew at SS at
#   nine pins, against the limit of 0.32 ns (a what-if in OpenSTA read 0.30 ns at most after the
#   swap, and hold from them at FF 22.3 ps from 38.0);
# - the core reset's relay buffer wire20901, the one RVT cell on the path that misses setup into
#   u_spine.relay_rst_n[1] by 1.3 ps at SS.
# The slew of 0.368 ns at wire17259/A stays: it comes from 170 um of wire behind wire20901, which
# only a new buffer, and so a detailed route of the whole top, would mend.
set swaps {
  u_spine.stage_bist_fail[12]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_spine.stage_bist_fail[17]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_spine.stage_bist_fail[18]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_spine.stage_bist_fail[19]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_spine.bist_fail[16]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_spine.half_bist_fail[23]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
  u_regs.cfg_resample$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_SL
  u_regs.event_pending[4]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_SL
  wire20901 BUFx16f_ASAP7_75t_SL
}
foreach {name master_name} $swaps {
  # the database keeps a bus bit's brackets escaped in a cell's name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 973 "swap of $name to $master_name: the cell or the master is not found"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 974 "$name is [$old getName], whose outline differs from $master_name"
  }
  $inst swapMaster $master
  utl::info FLW 975 "$name: [$old getName] becomes $master_name"
}

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
