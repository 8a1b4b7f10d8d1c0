source [file join [file dirname [info script]] views_load.tcl]
set constraints $::env(VIEWS_CONSTRAINTS)

# the project's constraints run the sign-off helper, the hand-off file must read without it
if {$::env(VIEWS_PLAIN)} {
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\M|/opt/signoff} $text]} {
    error "$constraints reads another file"
  }
  read_sdc $constraints
  if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    error "$constraints loaded the sign-off helper"
  }
} else {
  set ::clock_tree_built 1
  source $constraints
}
puts "READ $constraints"

# endpoints without a check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked 0
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne "" && ![string match Warning* $line]} {
    incr unchecked
  }
}
puts "UNCHECKED $unchecked"

# worst path of every group, and the worst of all, at each corner
foreach corner {slow fast typical} {
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      puts [format "GROUP %s %s %s %s %.3f" $corner $check $clock $endpoint $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $check path at $corner"
    }
    puts [format "WORST %s %s %.3f" $corner $check $worst]
  }
}

# worst slack at every endpoint, slow and fast
# the paths are taken a corner at a time, since a pin's slack property is the worst of all corners
proc figure {value} {
  if {$value eq "" || ![string is double -strict $value]} {
    return "-"
  }
  return [format "%.3f" $value]
}

set every [expr {2 * [sta::endpoint_count] + 1000}]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count $every -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
    set slacks($corner,$side) $worst
  }
}
set count 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set line "ENDPOINT $name"
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack ""
      if {[dict exists $slacks($corner,$side) $name]} {
        set slack [dict get $slacks($corner,$side) $name]
      }
      append line " " [figure $slack]
    }
  }
  puts $line
  incr count
}
puts "ENDPOINTS $count"

# worst slack from every input port, slow and fast
# each endpoint's worst path from an input is taken and kept under its start port, because a
# port's own slack property also counts paths that no report shows (prm_plane[2] in the lane)
# and a query a port took 76 s a corner on the top
set inputs [all_inputs]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -from $inputs -scenes $corner -path_delay $side -group_path_count $every -endpoint_path_count 1] {
      set port [get_full_name [get_property $path startpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
        dict set worst $port $slack
      }
    }
    set starts($corner,$side) $worst
  }
}
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  set line "INPUT $name"
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack ""
      if {[dict exists $starts($corner,$side) $name]} {
        set slack [dict get $starts($corner,$side) $name]
      }
      append line " " [figure $slack]
    }
  }
  puts $line
  incr count
}
puts "INPUTS $count"
puts "SESSION DONE"
