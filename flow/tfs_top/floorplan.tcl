source [file join [file dirname [info script]] .. lib floorplan.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] fences.tcl]

# lanes in one row above the south strip, all R0
set lanes [block_macros tfs_lane u_lane*]
expect_count $lanes 8 lanes
set lane_width [macro_width [lindex $lanes 0]]
set pitch [expr {$lane_width + 10.0}]
set row_width [expr {7 * $pitch + $lane_width}]
set west [expr {([core_width] - $row_width) / 2.0}]
set south_strip 30.0
# Each lane moves east by whole sites until its M5 pins stand on the top's M5 tracks. Off the
# tracks, five lanes' bist_done pins had no access point in the top's router (DRT-0073).
set block [ord::get_db_block]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_offset}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x_dbu [[$block getCoreArea] xMin]
set lane_pin [[[[$block findInst [lindex $lanes 0]] getMaster] findMTerm bist_done] getBBox]
set pin_x [expr {([$lane_pin xMin] + [$lane_pin xMax]) / 2}]
foreach name $lanes index {0 1 2 3 4 5 6 7} {
  set sites [expr {round([ord::microns_to_dbu [expr {$west + $index * $pitch}]] / double($site_width))}]
  while {($core_x_dbu + $sites * $site_width + $pin_x - $m5_offset) % $m5_pitch} {
    incr sites
  }
  place_on_grid $name [ord::dbu_to_microns [expr {$sites * $site_width}]] $south_strip R0
}

check_macros $::env(HALO_UM)

# each stream pin of the top stands straight above the lane's own pin, so that the spine is
# crossed by vertical wires only
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach name $lanes index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![regexp {^(pix|stk)_(.*)$} $lane_pin -> stream field]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin_row [list "$stream${index}_$field"] top $x $x M5
  }
}
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
place_pin_row clk top [expr {$die_width / 2.0}] [expr {$die_width / 2.0}] M5

# lane chains below their lanes, and the other test, APB and TAP pins mid south edge
foreach name $lanes index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[([0-3])\]$} [[$iterm getMTerm] getName] -> way bit]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin_row [list "scan_$way\[[expr {4 * $index + $bit}]\]"] bottom $x $x M5
  }
}
set centre [expr {$die_width / 2.0}]
set south_pins [bus_pins {rst_n test_mode scan_en {scan_in\[32\]} {scan_in\[33\]} {scan_out\[32\]} {scan_out\[33\]}
  pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq tck trst_n tms tdi tdo}]
place_pin_row $south_pins bottom [expr {$centre - 60.0}] [expr {$centre + 60.0}] M5

check_pins_placed

# spine stage of each lane at its pins, the report and parameter registers above the lane and
# the configuration, status and memory test registers, whose lane pins are on its south edge,
# below it in the south strip
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set lane_bottom [um [[[$block findInst [lindex $lanes 0]] getBBox] yMin]]
set lane_top [um [[[$block findInst [lindex $lanes 0]] getBBox] yMax]]
set halo $::env(HALO_UM)
set margin 4.0
set band 12.0
set seeds {}
foreach name $lanes index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst $name]
  lassign [pin_span $inst {^(rpt|prm)_}] lo hi
  set north [fence spine_north_$index [expr {$lo - $margin}] [expr {$lane_top + $halo}] \
    [expr {$hi + $margin}] [expr {$lane_top + $halo + $band}]]
  dict set north_span $index [list [expr {$lo - $margin}] [expr {$hi + $margin}]]
  lassign [pin_span $inst {^(cfg|sts|bist)_}] lo hi
  set south [fence spine_south_$index [expr {$lo - $margin}] $core_bottom \
    [expr {$hi + $margin}] [expr {$lane_bottom - $halo}]]
  dict set south_span $index [list [expr {$lo - $margin}] [expr {$hi + $margin}]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(rpt|prm)_} $pin]} {
      set group $north
    } elseif {[regexp {^(cfg|sts|bist)_} $pin]} {
      set group $south
    } else {
      continue
    }
    foreach register [pin_registers $iterm u_spine.*] {
      dict set seeds [$register getName] $group
    }
  }
}

# tracker in the north band and control in the south strip, both between lanes 3 and 4
set gap 2.0
set tracker [fence tracker [expr {[lindex [dict get $north_span 3] 1] + $gap}] [expr {$lane_top + $halo}] \
  [expr {[lindex [dict get $north_span 4] 0] - $gap}] $core_top]
set control [fence control [expr {[lindex [dict get $south_span 3] 1] + $gap}] $core_bottom \
  [expr {[lindex [dict get $south_span 4] 0] - $gap}] [expr {$lane_bottom - $halo}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_tracker.* $name]} {
    dict set seeds $name $tracker
  } elseif {[regexp {^(u_regs|u_tap|u_reset|u_bist_sync)\.|^bist_done_all} $name]} {
    dict set seeds $name $control
  }
}

# a half stage for lanes 0 to 3 between lanes 1 and 2, and one for lanes 4 to 7 between lanes 5
# and 6, in the south strip, so that no wire runs from the control to a far lane in one cycle
set halves {}
foreach half {0 1} west {1 5} east {2 6} {
  lappend halves [fence spine_half_$half [expr {[lindex [dict get $south_span $west] 1] + $gap}] $core_bottom \
    [expr {[lindex [dict get $south_span $east] 0] - $gap}] [expr {$lane_bottom - $halo}]]
}
# and a relay stage for each half between the half stage and the control, between lanes 2 and 3
# and between lanes 4 and 5, since a path from the control to a half stage in one cycle missed
# setup at placement
set relays {}
foreach half {0 1} west {2 4} east {3 5} {
  lappend relays [fence spine_relay_$half [expr {[lindex [dict get $south_span $west] 1] + $gap}] \
    $core_bottom [expr {[lindex [dict get $south_span $east] 0] - $gap}] [expr {$lane_bottom - $halo}]]
}
set per_half {half_rst_n 1 half_cfg_valid 1 half_cfg_resample 1 half_bist_mode 1 half_bist_start 1 \
  half_cfg_min_score 8 half_bist_done 4 half_bist_fail 44}
# the relay's memory test result registers drive the spine's outputs and take their names
set per_relay {relay_rst_n 1 relay_cfg_valid 1 relay_cfg_resample 1 relay_bist_mode 1 \
  relay_bist_start 1 relay_cfg_min_score 8 bist_done 4 bist_fail 44}
set staged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_spine\.([a-z_]+)\\?\[(\d+)\\?\]} $name -> field index]} {
    continue
  }
  if {[dict exists $per_half $field]} {
    dict set seeds $name [lindex $halves [expr {$index / [dict get $per_half $field]}]]
    incr staged
  } elseif {[dict exists $per_relay $field]} {
    dict set seeds $name [lindex $relays [expr {$index / [dict get $per_relay $field]}]]
    incr staged
  }
}
# 2 x (5 + 8) half and relay registers forward, 8 x (1 + 11) at each back
expect_count [lrepeat $staged x] 244 "half and relay stage registers"

# synthesis kept the names of registers only, so each other cell follows the majority of the
# cells it drives, a ring at a time back from the registers, and a cell that drives only ports or
# nets of more than 64 loads stays free
set loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 65} {
    continue
  }
  set driver ""
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
    } else {
      lappend names [$inst getName]
    }
  }
  if {$driver ne ""} {
    dict lappend loads $driver {*}$names
  }
}
for {set ring 0} {$ring < 40} {incr ring} {
  set known $seeds
  set added 0
  dict for {name others} $loads {
    if {[dict exists $known $name]} {
      continue
    }
    set votes {}
    foreach other $others {
      if {[dict exists $known $other]} {
        dict incr votes [dict get $known $other]
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
      dict set seeds $name [lindex $ranked 0]
      incr added
    }
  }
  if {!$added} {
    break
  }
}
dict for {name group} $seeds {
  $group addInst [$block findInst $name]
}
report_fences
