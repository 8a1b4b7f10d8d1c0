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
puts "SESSION DONE"
