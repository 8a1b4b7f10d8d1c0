# Probe of the lane's first repair round (eco 4 in the runs' records): the four cells of the path
# from stk_tready to the egress clock gate's enable are moved beside the gate on the routed lane,
# every other cell is held, and the eight nets of the moved cells lose their wires. The probe
# writes the legalised cells' boxes and a DEF of the result, and with PROBE_ROUTE=1 routes the
# eight nets again and writes the router's markers, so that the markers can be set against the
# wires that were left in place. It changes no result of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out $::env(PROBE_DIR)

# the nets that carry a non-default rule (the clock tree's), as the router's report names them
set rules [open $out/rule_nets.txt w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    puts $rules "[$net getName] [$rule getName]"
  }
}
close $rules

set gate [$block findInst u_stackbuf.u_out_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 992 "the egress clock gate is not in the lane"
}
set gate_box [$gate getBBox]
set row_y [$gate_box yMin]

# the path's cells, in signal order, each with its target left of the gate on the gate's row; with
# PROBE_MOVES=0 nothing moves and no wire is destroyed, as the control of the same steps
set moves {input194 -4.6 _45449_ -3.4 _45450_ -2.6 _45451_ -1.6}
if {!$::env(PROBE_MOVES)} {
  set moves {}
}
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set moved {}
set targets {}
foreach {name dx} $moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 993 "$name is not in the lane"
  }
  set x [expr {[$gate_box xMin] + round($dx * $micron)}]
  dict set targets $name [list $x $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $moved $inst] < 0
      && [dict get $before $name] ne [$inst getLocation]} {
    incr others
  }
}
set boxes [open $out/moved_cells.txt w]
puts $boxes "# cell master x0 y0 x1 y1 (um) distance-from-target (um); other cells moved: $others"
set nets {}
foreach inst $moved {
  set box [$inst getBBox]
  lassign [dict get $targets [$inst getName]] tx ty
  set distance [expr {(abs([$box xMin] - $tx) + abs([$box yMin] - $ty)) / double($micron)}]
  puts $boxes [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] $distance]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
foreach net_name [dict keys $nets] {
  puts $boxes "net $net_name"
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $boxes
utl::info FLW 994 "[llength $moved] cells moved, $others other cells moved, [dict size $nets] nets rerouted"
global_route -end_incremental
write_def $out/placed.def

if {$::env(PROBE_ROUTE)} {
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(PROBE_ITERATIONS) -verbose 1
  write_def $out/routed.def
}
