# The TAP's MBIST_STAT repair on the repaired top's routed database. A flip-flop takes the core's
# done beside the fail flags, and the net that carried the done synchroniser's inverted output to
# the capture and hold logic of the flags carries the inverse of done shown instead. The new
# cells stand beside the synchroniser, no other cell moves, and the new and changed nets are
# routed alone (route_alone.tcl), every other wire as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_alone.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 900 "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 901 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# the done synchroniser and the nets around it
set ::sync [find_register {u_tap.u_done_sync.q$*}]
set sync $::sync
set first [find_register {u_tap.u_done_sync.first$*}]
set shown_tree [pin_net $sync QN]
set done_core [pin_net $first D]
set tck_net [pin_net $sync CLK]
set trst_net [pin_net $sync RESETN]
utl::info FLW 902 "synchroniser [$sync getName]: [$shown_tree getName] to\
  [llength [$shown_tree getITerms]] pins, done from [$done_core getName], clock [$tck_net getName],\
  reset [$trst_net getName]"

# the new register keeps the name that synthesis of the patched RTL gives it
set synth [open $::env(ECO_SYNTH) r]
set text [read $synth]
close $synth
if {![regexp {\\(u_tap\.done_held\$\S+)\s} $text -> held_name]} {
  utl::error FLW 903 "no register u_tap.done_held in $::env(ECO_SYNTH)"
}

# cells
set ::placed {}
proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 904 "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$::sync getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::placed $inst
  return $inst
}
set held [new_cell DFFASRHQNx1_ASAP7_75t_L $held_name]
set tie [new_cell TIEHIx1_ASAP7_75t_L ${held_name}_tie]
set shown [new_cell NOR2x1_ASAP7_75t_R u_tap.done_shown_nor]
set shown_inverter [new_cell INVx2_ASAP7_75t_R u_tap.done_shown_inv]
set held_mux [new_cell AO21x1_ASAP7_75t_R u_tap.done_held_mux]

# nets
set sync_n [odb::dbNet_create $block u_tap.done_sync_n]
set held_n [odb::dbNet_create $block u_tap.done_held_n]
set shown_net [odb::dbNet_create $block u_tap.done_shown]
set held_next [odb::dbNet_create $block u_tap.done_held_next]
set tie_net [odb::dbNet_create $block u_tap.done_held_tie]

# the synchroniser's output now feeds the new gates alone, and the old net, with its loads in the
# flags' capture and hold logic, hangs on the inverter of done shown
[$sync findITerm QN] disconnect
[$sync findITerm QN] connect $sync_n
[$shown findITerm A] connect $sync_n
[$shown findITerm B] connect $held_n
[$shown findITerm Y] connect $shown_net
[$shown_inverter findITerm A] connect $shown_net
[$shown_inverter findITerm Y] connect $shown_tree

# done_held takes done while the synchroniser reads 0 and holds while it reads 1
[$held_mux findITerm A1] connect $sync_n
[$held_mux findITerm A2] connect $done_core
[$held_mux findITerm B] connect $shown_net
[$held_mux findITerm Y] connect $held_next
[$held findITerm CLK] connect $tck_net
[$held findITerm D] connect $held_next
[$held findITerm QN] connect $held_n
[$held findITerm RESETN] connect $trst_net
[$held findITerm SETN] connect $tie_net
[$tie findITerm H] connect $tie_net
global_connect

# placement beside the synchroniser, every other cell held
remove_fillers
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::placed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $::placed $inst] < 0 && [dict get $before_places $name] ne [$inst getLocation]} {
    utl::error FLW 905 "$name moved in the legalisation of the new cells"
  }
}
lassign [$sync getLocation] sync_x sync_y
foreach inst $::placed {
  lassign [$inst getLocation] x y
  utl::info FLW 906 [format "%s (%s) at %.3f %.3f um, %.2f um from the synchroniser" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - $sync_x) + abs($y - $sync_y)}]]]
}

# the new nets, and the changed ones without their old wiring, routed alone; the signal nets that
# the router's check then finds against them are routed with them in a further session, three
# sessions at most, as in the repair round (eco.tcl)
foreach net [list $shown_tree $done_core $tck_net $trst_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set pending {}
foreach net [list $sync_n $held_n $shown_net $held_next $tie_net $shown_tree $done_core $tck_net $trst_net] {
  lappend pending [$net getName]
}
set ::env(ROUTE_DEF) $::env(RESULTS_DIR)/tap_alone.def
set ::env(ROUTE_ROUTED_DEF) $::env(RESULTS_DIR)/tap_alone_routed.def
set ::env(ROUTE_DRC) $::env(REPORTS_DIR)/tap_route_drc.rpt
set wiring $::env(RESULTS_DIR)/tap_alone_wiring.txt
set route_nets {}
for {set session 1} {1} {incr session} {
  set ::env(ROUTE_NETS) $pending
  write_def $::env(ROUTE_DEF)
  file delete -force $::env(ROUTE_ROUTED_DEF) $wiring
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] route_alone_session.tcl] \
    >& $::env(LOG_DIR)/tap_route_alone_$session.log
  exec python3 [file join [file dirname [info script]] def_wiring.py] $::env(ROUTE_ROUTED_DEF) \
    {*}$pending > $wiring
  set copied [route_alone::load_wiring $wiring]
  if {$copied != [llength $pending]} {
    utl::error FLW 907 "$copied nets' wiring came back from the route, not [llength $pending]"
  }
  utl::info FLW 908 "session $session: the wiring of $pending copied from the route"
  lappend route_nets {*}$pending
  lassign [route_alone::check $route_nets $::env(REPORTS_DIR)/tap_route_check_$session] stuck extra
  if {$stuck > 0} {
    utl::error FLW 909 "$stuck markers beside the nets routed alone that no route mends\
      ($::env(REPORTS_DIR)/tap_route_check_${session}_*.rpt)"
  }
  if {[llength $extra] == 0} {
    break
  }
  if {$session == 3} {
    utl::error FLW 910 "the router's check still finds markers against [join $extra {, }] after\
      $session sessions"
  }
  set pending [concat $route_nets $extra]
  foreach name $pending {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_nets {}
  utl::info FLW 911 "session $session: [join $extra {, }] routed alone next, with the nets of this session"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file dirname $::env(ECO_START)]/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
