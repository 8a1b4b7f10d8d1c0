source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib timing.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# The edits that the first rounds made here on route 5 (chain-end buffers renamed, macro clock
# gates at ICGx2, the port gates' delay cells) are made by the scan and tree stages since. A
# repair round on route 6 with a tighter stk_tready budget stopped in repair_timing (RSZ-0074 on
# a hold buffer's global route) without a move, so the round now makes two edits by hand.

# port budgets follow the mean arrival of the changed tree, and sign-off's parasitics are read
# after the constraints, whose loads they would otherwise miss
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach {corner signoff_corner} {slow SS fast FF} {
  set spef $::env(ECO_PARASITICS)/$signoff_corner.spef
  if {![file exists $spef]} {
    set spef $::env(RESULTS_DIR)/6_final.spef
  }
  read_spef -corner $corner $spef
}
report_corner_slack "eco start"
report_clock_arrivals clk

report_port_spread "eco start"

# The egress clock gate. The top times the lane's setup arc at stk_tready from a launch that shares
# no clock path with the lane, so its derates take 50 to 80 ps more than the lane's own run does,
# and on route 6 that arc is set by the gate u_stackbuf.u_out_gate: it hangs on the macro tree,
# 140 ps before the lane's registers, and its RVT cell asks 75 ps of setup at the enable's 71 ps
# of slew. Two cells take another threshold voltage of the same layout, so that no wire changes:
# - the gate takes the SLVT cell (41 ps of setup at that slew);
# - the clock buffer that drives it goes from LVT to RVT, which clocks the gate about 12 ps later
#   at SS; its other branch is the coarse peak's three gates, whose registers keep 59.6 ps of setup
#   and unchanged hold.
# A what-if in OpenSTA on route 6 with sign-off's parasitics read the enable's setup slack at SS
# as 66.0 ps, from 19.9 (34 ps from the gate, 12 from its clock), and the gated registers' clock
# within 2 ps of where it was. Moving the enable's logic beside the gate, the round tried first,
# left 613 M1 and M2 spacing markers that the router did not clear.
remove_fillers
set gate_name u_stackbuf.u_out_gate.u_icg
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  utl::error FLW 965 "$gate_name is not in the lane"
}
set leaf [[[$gate findITerm CLK] getNet] getFirstOutput]
set leaf_inst [$leaf getInst]
set swaps [list $gate ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL]
set leaf_master [[$leaf_inst getMaster] getName]
if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t)_L$} $leaf_master -> stem]} {
  utl::error FLW 966 "the gate's clock comes from [$leaf_inst getName] ($leaf_master), not an LVT buffer"
}
lappend swaps $leaf_inst $leaf_master ${stem}_R

# The skid buffer's clock gate. Flat timing of both levels on the first rounds read its enable's
# hold at SS as -2.6 ps in u_lane1 (4.0 and 6.2 ps in lanes 3 and 5): the path runs from the
# top's stk_tready port through the lane's input buffer, an OR3 and an SLVT inverter to the
# gate's delay cell. The lane's own run, with its port budget, leaves 63.5 ps of hold there at SS;
# the top's wire brings stk_tready to the lane earlier against the lane's clock than that budget
# assumes. The inverter takes the RVT cell of the same layout. A what-if in OpenSTA on lane eco 5
# with sign-off's parasitics read the enable's hold 18.7 ps easier at SS and 5.4 ps at FF, and its
# setup 27.7 ps harder at SS (58.3 ps left). The setup arc at stk_tready stays set by the egress
# gate (31.7 ps at SS), so the view's setup arc does not move. The delay cell beside the gate
# keeps its LVT cell: as RVT it would take the enable's setup to 37.5 ps, within 6 ps of the
# egress gate's.
set delay_name u_stackbuf.u_skid_gate.u_icg_enable_delay_0
set delay [$block findInst $delay_name]
if {$delay eq "NULL"} {
  utl::error FLW 969 "$delay_name is not in the lane"
}
set enable_inst [[[[$delay findITerm A] getNet] getFirstOutput] getInst]
lappend swaps $enable_inst INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R
foreach {inst from to} $swaps {
  set master [$db findMaster $to]
  if {[[$inst getMaster] getName] ne $from || $master eq "NULL"} {
    utl::error FLW 967 "[$inst getName] is [[$inst getMaster] getName], not the $from that the edit swaps"
  }
  $inst swapMaster $master
  utl::info FLW 968 "[$inst getName]: $from becomes $to"
}
global_route -start_incremental

# new, moved and resized cells are legalised around the others, which keep their places; a cell
# that took a master of the same size in its place (another threshold voltage) keeps it too
proc same_size {old_master inst} {
  set old [[ord::get_db] findMaster $old_master]
  set new [$inst getMaster]
  expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]}
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_size [lindex [dict get $before $name] 0] $inst]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a new, resized or moved cell has every net rerouted, a cell that repair only rewired the nets
# of the changed pins, so that the clock and scan enable nets of rewired flip-flops keep their wires;
# a cell that took another threshold voltage in its place keeps its pins' shapes and its wires
set touched {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {![dict exists $before $name]} {
    set old_pins {}
    set moved 1
  } else {
    lassign [dict get $before $name] old_master old_location old_pins
    set moved [expr {![same_size $old_master $inst] || $old_location ne [$inst getLocation]}]
  }
  if {$moved} {
    lappend placed $inst
  }
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$moved || $old_net ne $new_net} {
      foreach net_name [list $old_net $new_net] {
        if {$net_name ne ""} {
          dict set touched $net_name 1
        }
      }
    }
  }
}
# A routed pin beside a new or moved cell can lose every access point, and the router then
# stops in a later iteration (DRT-1231) on a net that was not touched. The nets of the cells
# within a micron along the row, or in the rows above and below, are routed again too, though
# not the macros, whose pins routed clean only once.
set micron [$block getDbUnitsPerMicron]
set bucket [expr {2 * $micron}]
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend cells [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}] $inst
}
foreach inst $placed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $micron}]
  set x1 [expr {[$box xMax] + $micron}]
  set y0 [expr {[$box yMin] - $micron / 3}]
  set y1 [expr {[$box yMax] + $micron / 3}]
  for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $cells $i,$j]} {
        continue
      }
      foreach other [dict get $cells $i,$j] {
        if {[[$other getMaster] isBlock]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0
            || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set touched [$net getName] 1
          }
        }
      }
    }
  }
}

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 964 "$rerouted nets rerouted"
global_route -end_incremental

orfs_write_db $::env(ECO_RESULTS)/eco_before_route.odb

# A pin whose access points new cells took stops the router in a later iteration (DRT-1231), on
# a net that was not touched. Each such pin's nets lose their wires too, and the router runs
# again, at most three times. A round that changed no wire (threshold-voltage swaps alone) skips
# the router, whose first pass over the lane takes 25 minutes even then.
for {set attempt 1} {$rerouted > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set pin_name [string map {\\ {}} $pin_name]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "router stopped at $pin_name, whose instance is not found: $message"
  }
  utl::info FLW 963 "round $attempt stopped at $pin_name: its cell's nets are routed again"
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
orfs_write_sdc $::env(ECO_RESULTS)/6_final.sdc
