# A repair round on the routed top. The supply grid's via arrays between M6 and M7 get the deck's
# cut spacing, and those on the lanes' supply pins the width of the top's straps. The round then
# times the layout with the flow's own extraction: cells that drive too much slew, or lie on a
# path too close to its setup limit, take the SLVT cell of the same layout, and a net whose wire
# alone still sets too much slew gets a buffer half way, whose two nets alone are routed again.
# A register on a port path of the core clock that the tree clocks too early gets buffers on its
# clock pin. Every other wire stands as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set db [ord::get_db]

# pdngen's stacks from the M2 rails up to the M7 straps carry V6 arrays of 32 nm cuts 34 nm apart,
# and the deck's V6.S.1-2-3 asks for 45 nm. Each such array keeps its span, and so its
# enclosures, with as many cuts as fit at that spacing.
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

# The V6 arrays where the top's M7 straps cross the lanes' M6 pins hold two cuts 0.34 um apart
# across the strap, and the drop at u_lane7's pins read 2.402% of VSS at 1.25 times the
# workload, over the top's 2.375%. Each array gets as many columns as the strap's width holds at
# an 80 nm pitch (seven on a whole strap), within the same M6 and M7 outline; psm read 2.334%
# with a quarter of the V6 resistance, and the drop is spread over M7, M8 and M9 besides.
set pitch [ord::microns_to_dbu 0.080]
set edge [ord::microns_to_dbu 0.016]
set widened 0
foreach via [$block getVias] {
  if {![$via hasParams] || ![string match via6_7_*_288_3_*_340_80 [$via getName]]} {
    continue
  }
  set params [$via getViaParams]
  set size [$params getXCutSize]
  set columns [$params getNumCutCols]
  set width [expr {$columns * $size + ($columns - 1) * [$params getXCutSpacing] \
    + 2 * [$params getXTopEnclosure]}]
  if {[$params getXBottomEnclosure] != [$params getXTopEnclosure]} {
    utl::error FLW 993 "[$via getName]: its M6 and M7 enclosures differ across the strap"
  }
  set fit [expr {($width - 2 * $edge + $pitch - $size) / $pitch}]
  set enclosure [expr {($width - $fit * $size - ($fit - 1) * ($pitch - $size)) / 2}]
  utl::info FLW 994 "[$via getName]: $columns cuts across $width become $fit, $enclosure from each side"
  $params setNumCutCols $fit
  $params setXCutSpacing [expr {$pitch - $size}]
  $params setXTopEnclosure $enclosure
  $params setXBottomEnclosure $enclosure
  $via setViaParams $params
  incr widened
}
if {$widened == 0} {
  utl::error FLW 995 "no V6 array of the lanes' supply pins was found"
}

# timing with the repaired lane's views and the flow's own extraction of this layout, read for
# each corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach {side scene} {max slow min fast} {
  utl::info FLW 940 [format "round start: worst %s slack at %s %.1f ps" $side $scene \
    [sta::worst_slack -$side -scene $scene]]
}

# Sign-off of route 12 read slews up to 0.368 ns against its limit of 0.32 ns, and setup at
# -1.3 ps, where the flow's own extraction had seen no miss. The round therefore aims under
# sign-off's limits by these margins, and a swap that leaves hold at the fast corner under the
# hold floor is taken back.
set slew_limit 280.0
set setup_margin 10.0
set ::hold_floor 5.0

proc slvt_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster ${stem}_SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]
      || [$faster getHeight] != [$master getHeight]} {
    return NULL
  }
  return $faster
}

# a data driver, not a cell of the clock tree or a lane
proc data_driver {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set ::swapped {}
set ::hold_worst [sta::worst_slack -min -scene fast]
proc swap_to_slvt {inst reason} {
  set faster [slvt_master $inst]
  if {$faster eq "NULL" || [dict exists $::swapped [$inst getName]]} {
    return 0
  }
  set old [$inst getMaster]
  $inst swapMaster $faster
  set hold [sta::worst_slack -min -scene fast]
  if {$hold < $::hold_floor && $hold < $::hold_worst} {
    $inst swapMaster $old
    utl::warn FLW 941 [format "%s: the SLVT cell would take hold at fast to %.1f ps, so it stays %s" \
      [$inst getName] $hold [$old getName]]
    return 0
  }
  dict set ::swapped [$inst getName] [list [$old getName] [$faster getName] $reason]
  utl::info FLW 942 "[$inst getName]: [$old getName] becomes [$faster getName] ($reason)"
  return 1
}

# pins over the round's slew limit, from the checker's own list
proc slew_violators {limit file_name} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file_name
  set pins {}
  set in [open $file_name r]
  foreach line [split [read $in] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $in
  return [lsort -unique $pins]
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return NULL
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set slew_file $::env(REPORTS_DIR)/eco_slew.rpt
set violators [slew_violators $slew_limit $slew_file]
utl::info FLW 943 "[llength $violators] pins over $slew_limit ps of slew at the round's start"
foreach pin_name $violators {
  set inst [driver_of $pin_name]
  if {$inst ne "NULL" && [data_driver $inst]} {
    swap_to_slvt $inst "slew at $pin_name"
  }
}

# cells on the data paths of endpoints within the setup margin at the slow corner. The paths are
# read out before any swap, since a swap updates timing and frees the path objects
set near 0
set candidates {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $setup_margin] {
  incr near
  set endpoint [get_full_name [$path_end pin]]
  # the path's pins run back from the endpoint, and its launch ends at a clock pin
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[get_property $pin direction] ne "output"} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        break
      }
      continue
    }
    lappend candidates $inst $endpoint
  }
}
foreach {inst endpoint} $candidates {
  if {[data_driver $inst]} {
    swap_to_slvt $inst "setup at $endpoint"
  }
}
utl::info FLW 944 "$near endpoints within $setup_margin ps of setup at slow, [dict size $::swapped] cells swapped"
foreach {side scene} {max slow min fast} {
  utl::info FLW 945 [format "after the swaps: worst %s slack at %s %.1f ps" $side $scene \
    [sta::worst_slack -$side -scene $scene]]
}

# nets that still carry too much slew, where the wire sets it: a buffer half way along a net
# with one load splits its wire in two, each half about a quarter of the whole's delay
set violators [slew_violators $slew_limit $::env(REPORTS_DIR)/eco_slew_swapped.rpt]
set splits {}
foreach pin_name $violators {
  set inst [driver_of $pin_name]
  if {$inst eq "NULL" || ![data_driver $inst]} {
    utl::warn FLW 946 "$pin_name: over $slew_limit ps of slew on a clock net or without a driver, left"
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::warn FLW 951 "$pin_name: its driver [$inst getName] has no output net, left"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    utl::warn FLW 947 "[$net getName]: over $slew_limit ps of slew at $pin_name with [llength $loads]\
      loads, left for sign-off"
    continue
  }
  dict set splits [$net getName] [list $inst [lindex $loads 0]]
}

# The detailed route's markers. The router keeps a marker where a pin's only access lies
# against a supply via stack: routed again alone, the net beside the one marker of this
# release's route met it at the same place. The cell whose pin of a marked signal net lies
# within a micron of the marker therefore moves two microns along its row, and every
# signal net of that cell, with any other marked net, is routed again alone.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 952 "the detailed route's report $drc_report is missing"
}
set in [open $drc_report r]
set markers {}
set names {}
foreach line [split [read $in] "\n"] {
  if {[string match "violation type:*" $line]} {
    set names {}
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $names [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] \
      [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
  }
}
close $in
set reach [ord::microns_to_dbu 1.0]
set drc_nets {}
set moves {}
foreach marker $markers {
  lassign $marker names x y
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $splits $name]} {
      continue
    }
    dict set drc_nets $name 1
    set nearest NULL
    set nearest_distance $reach
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $nearest_distance && ![[[$iterm getInst] getMaster] isBlock]} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    if {$nearest ne "NULL"} {
      dict set moves [[$nearest getInst] getName] [$nearest getInst]
    }
  }
}
utl::info FLW 953 "[llength $markers] markers of the detailed route, beside [dict size $drc_nets] signal\
  nets; [dict size $moves] cells move"

# registers on the core clock's port paths that the tree clocks too far from the mean arrival get
# buffers on their clock pins (port_clocks.tcl); the nets whose pins change are routed again alone
source [file join [file dirname [info script]] port_clocks.tcl]
set port_result [port_clocks::mend clk]
set port_buffers [dict get $port_result buffers]
foreach name [dict get $port_result nets] {
  dict set drc_nets $name 1
}
utl::info FLW 967 "[llength $port_buffers] buffers on port registers' clock pins, beside\
  [llength [dict get $port_result nets]] clock nets"

if {[dict size $splits] > 0 || [dict size $drc_nets] > 0 || [llength $port_buffers] > 0} {
  source [file join [file dirname [info script]] route_alone.tcl]
  remove_fillers
  set route_nets {}
  set before_places {}
  foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [$inst getLocation]
  }
  set buffers {}
  set index 0
  dict for {net_name ends} $splits {
    lassign $ends driver load_pin
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] slew_split_$index]
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$load_pin getInst] getLocation] load_x load_y
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    dict set buffers $net_name $buffer
    incr index
  }
  set step [ord::microns_to_dbu 2.0]
  dict for {name inst} $moves {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_split_* [$inst getName]]
        && ![string match port_clock_* [$inst getName]] && ![dict exists $moves [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]
        && ![dict exists $moves $name] && ![string match port_clock_* $name]} {
      utl::error FLW 948 "$name moved in the legalisation of the round's cells"
    }
  }
  dict for {name inst} $moves {
    if {[dict get $before_places $name] eq [$inst getLocation]} {
      utl::error FLW 956 "$name came back to its place in the legalisation"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set drc_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  # A moved cell's pins can land beside the wiring of a net that it does not touch, which the
  # route of its own nets neither sees nor mends: on route 14 the flip-flop's scan enable pin bar
  # came 8 nm from a via of _10490_ on the same M2 track. With its own nets' wiring taken away,
  # the router's check runs around the cell, and a marker
  # on one of its nets sends the cell to the next place along its row, 2, -2, 4, -4, 6 or -6 um
  # from where it stood, legalised alone.
  set index 0
  dict for {name inst} $moves {
    set own {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set own [$net getName] 1
      }
    }
    lassign [dict get $before_places $name] x0 y0
    set placed 0
    foreach offset {2 -2 4 -4 6 -6} {
      if {$offset != 2} {
        $inst setLocation [expr {$x0 + [ord::microns_to_dbu $offset]}] $y0
        set others {}
        foreach other [$block getInsts] {
          if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend others $other
          }
        }
        detailed_placement
        foreach other $others {
          $other setPlacementStatus PLACED
        }
        if {[$inst getLocation] eq [list $x0 $y0]} {
          continue
        }
      }
      set box [$inst getBBox]
      set margin [ord::microns_to_dbu 1.0]
      set report [lindex [route_alone::drc [list [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
        $::env(REPORTS_DIR)/eco_move_check_$index] 0]
      incr index
      set against 0
      foreach marker [route_alone::marker_nets $report] {
        foreach net [lindex $marker 1] {
          if {[dict exists $own $net]} {
            incr against
            break
          }
        }
      }
      if {$against == 0} {
        set placed 1
        break
      }
      utl::info FLW 932 "$name at [$inst getLocation]: $against markers of the router's check on its\
        pins, so it moves on"
    }
    if {!$placed} {
      utl::error FLW 933 "$name finds no place within 6 um where its pins meet the router's check"
    }
    utl::info FLW 955 "$name moved from [dict get $before_places $name] to [$inst getLocation]"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]
        && ![dict exists $moves $name] && ![string match port_clock_* $name]} {
      utl::error FLW 934 "$name moved in the legalisation of a moved cell"
    }
  }

  dict for {net_name ends} $splits {
    lassign $ends driver load_pin
    set buffer [dict get $buffers $net_name]
    set net [$block findNet $net_name]
    set split_net [odb::dbNet_create $block [$buffer getName]_net]
    $split_net setSigType [$net getSigType]
    $load_pin disconnect
    $load_pin connect $split_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 949 "[$buffer getName] at [$buffer getLocation] splits $net_name from\
      [$driver getName] to [[$load_pin getInst] getName]"
    lappend route_nets $net_name [$split_net getName]
  }
  global_connect
  dict for {net_name value} $drc_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $net_name
  }

  # the nets routed alone in a session of their own from a DEF of this database, without the
  # fill cells, whose outlines hold no metal but the rails, and their wiring copied back. The
  # signal nets that the router's check then finds against them are routed alone with them in a
  # further session, three sessions at most.
  set ::env(ROUTE_DEF) $::env(ECO_RESULTS)/eco_alone.def
  set ::env(ROUTE_ROUTED_DEF) $::env(ECO_RESULTS)/eco_alone_routed.def
  set ::env(ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc.rpt
  set wiring $::env(ECO_RESULTS)/eco_alone_wiring.txt
  set pending $route_nets
  set route_nets {}
  for {set session 1} {1} {incr session} {
    set ::env(ROUTE_NETS) $pending
    write_def $::env(ROUTE_DEF)
    file delete -force $::env(ROUTE_ROUTED_DEF) $wiring
    exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
      [file join [file dirname [info script]] route_alone_session.tcl] \
      >& $::env(LOG_DIR)/eco_route_alone_$session.log
    exec python3 [file join [file dirname [info script]] def_wiring.py] $::env(ROUTE_ROUTED_DEF) \
      {*}$pending > $wiring
    set copied [route_alone::load_wiring $wiring]
    if {$copied != [llength $pending]} {
      utl::error FLW 988 "$copied nets' wiring came back from the route, not [llength $pending]"
    }
    utl::info FLW 989 "session $session: the wiring of $pending copied from the route"
    lappend route_nets {*}$pending
    lassign [route_alone::check $route_nets $::env(REPORTS_DIR)/eco_route_check_$session] stuck extra
    if {$stuck > 0} {
      utl::error FLW 987 "$stuck markers beside the nets routed alone that no route mends\
        ($::env(REPORTS_DIR)/eco_route_check_${session}_*.rpt)"
    }
    if {[llength $extra] == 0} {
      break
    }
    if {$session == 3} {
      utl::error FLW 998 "the router's check still finds markers against [join $extra {, }] after\
        $session sessions"
    }
    # a held net's pins are not checked against a routed wire either, so the next session routes
    # the nets of this one again with those that the check found
    set pending [concat $route_nets $extra]
    foreach name $pending {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 950 "net $name of the router's check is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set route_nets {}
    utl::info FLW 999 "session $session: [join $extra {, }] routed alone next, with the nets of this session"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  utl::info FLW 954 "no net needs a split buffer or a new route"
}

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
