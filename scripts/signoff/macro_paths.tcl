set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set reports $::env(MACRO_DIR)/${mode}_$corner
file mkdir $reports

proc fail {text} {
  puts "FAIL $::mode $::corner $text"
  exit 1
}

proc ps {value} {
  return [format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# the worst path of the given selection, as "slack startpoint endpoint", or empty
proc worst {side selection} {
  set found ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

# every input is read, or the session stops
set spef [string map [list CORNER $corner] $::env(MACRO_SPEF)]
set liberty $::env(MACRO_LIBERTY_$corner)
foreach file [concat $::env(MACRO_LEFS) $liberty [list $::env(MACRO_NETLIST) $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "unread input $file"
  }
}

if {[catch {
  # views and netlist
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $liberty {
    read_liberty $lib
  }
  read_verilog $::env(MACRO_NETLIST)
  link_design tfs_lane

  # parasitics, then the mode's constraints from the checkout, then the parasitics again, in
  # sign-off's order, since a constraint that asks for an arrival leaves the reduced nets behind
  read_spef $spef
  set ::clock_tree_built 1
  source constraints/tfs_lane_$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
} message]} {
  fail "session stopped: $message"
}

# parasitics on every driver that has a load
# Clock-tree load cells and the lane's unread inputs drive nets without a load, which the
# parasitics leave out.
set unannotated {}
foreach line [split [captured {report_parasitic_annotation -report_unannotated}] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} {
    continue
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      lappend unannotated $name
      break
    }
  }
}
puts "ANNOTATION [llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics from $spef: [lrange $unannotated 0 4]"
}

# the macros and their pins
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in {fakeram_256x128 fakeregfile_128x64}} {
    lappend macros $cell
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros in the netlist, not 11"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "MACROS [llength $macros], [llength $macro_inputs] input and [llength $macro_outputs] output pins"

# worst paths into the macros, out of them and in the whole lane
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach scope {into from lane} selection [list [list -to $macro_inputs] [list -through $macro_outputs] {}] {
    set found [worst $side $selection]
    if {$found eq ""} {
      fail "no $check path in scope $scope"
    }
    lassign $found slack startpoint endpoint
    puts "RESULT $mode $corner $check $scope [ps $slack] $startpoint $endpoint"
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${check}_$scope.rpt
  }
}
puts "SESSION DONE"
