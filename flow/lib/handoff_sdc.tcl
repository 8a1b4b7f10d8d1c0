source [file join [file dirname [info script]] views_load.tcl]
set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_SDC)

namespace eval handoff {
  variable helper /opt/signoff/sdc.tcl
  variable entries {}
  variable queries [dict create]
  variable sources {}
  variable propagated 0
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
    set_max_capacitance set_max_fanout set_sense set_units
  }
  variable lookups {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers
  }
  variable plain_tcl {set source for foreach if expr incr lappend}
}

# where a command was called from, if that is a constraint file
proc handoff::caller {depth} {
  variable helper
  set frame [info frame [expr {[info frame] - $depth}]]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {$file eq $helper} {
    return {}
  }
  return [list $file [dict get $frame line]]
}

proc handoff::names {objects} {
  set type ""
  set names {}
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> kind]} {
      error "$object is no design object"
    }
    if {$type ne "" && $kind ne $type} {
      error "objects of two kinds in one argument: $objects"
    }
    set type $kind
    switch $kind {
      LibertyCell { lappend names "[get_name [$object liberty_library]]/[get_name $object]" }
      Clock { lappend names [get_name $object] }
      default { lappend names [get_full_name $object] }
    }
  }
  set lookup [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells} $type]
  return "\[$lookup [quote $names]\]"
}

# a list of plain names goes in one pair of braces, as a reader would write it
proc handoff::quote {value} {
  if {[llength $value] > 1} {
    foreach name $value {
      if {[regexp {[\s{}\\"]} $name]} {
        return [list $value]
      }
    }
    return "{[join $value { }]}"
  }
  return [list [lindex $value 0]]
}

proc handoff::lookup {command arguments} {
  set words [list $command]
  foreach value $arguments {
    lappend words [quote $value]
  }
  return "\[[join $words { }]\]"
}

proc handoff::word {value} {
  variable queries
  if {[dict exists $queries $value]} {
    return [dict get $queries $value]
  }
  if {[regexp {^(_[0-9a-f]+_p_\w+\s*)+$} $value]} {
    return [names $value]
  }
  return [list $value]
}

proc handoff::record {command arguments} {
  variable entries
  set where [caller 3]
  if {![llength $where]} {
    return
  }
  set words [list $command]
  foreach value $arguments {
    lappend words [word $value]
  }
  lappend entries [list command {*}$where [join $words " "]]
}

# sdc commands are recorded with their arguments resolved, and run as before
foreach command $handoff::commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    uplevel 1 [linsert $args 0 ::handoff::original_COMMAND]
  }]
}

# lookups remember the words that found each set of objects
foreach command $handoff::lookups {
  rename ::$command ::handoff::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::handoff::original_COMMAND]]
    if {$found ne "" && [llength [::handoff::caller 2]]} {
      dict set ::handoff::queries $found [::handoff::lookup COMMAND $args]
    }
    return $found
  }]
}

# every constraint file is read through first, so that no command goes unrecorded
rename ::source ::handoff::original_source
proc ::source {args} {
  set file [file normalize [lindex $args end]]
  if {$file eq $::handoff::helper} {
    uplevel 1 [linsert $args 0 ::handoff::original_source]
    ::handoff::wrap_helper
    return
  }
  lappend ::handoff::sources $file
  set continued 0
  set number 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    incr number
    set text [string trim $line]
    if {!$continued && $text ne "" && ![string match "#*" $text] && ![string match "\}*" $text]} {
      set first [lindex [regexp -inline {^[^\s\[\{]+} $text] 0]
      if {$first ni [concat $::handoff::commands $::handoff::plain_tcl]} {
        error "$file line $number: $first is not carried into the hand-off constraints"
      }
    }
    set continued [string match {*\\} $text]
  }
  close $channel
  uplevel 1 [linsert $args 0 ::handoff::original_source]
}

# the helper's reference registers, and the trees that it propagates, become plain constraints
proc handoff::wrap_helper {} {
  if {[info commands ::handoff::original_at_mean_arrival] ne ""} {
    rename ::handoff::original_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::handoff::original_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::handoff::original_at_mean_arrival $clock]
    ::handoff::reference $clock [lindex $words 3] [::handoff::caller 2]
    return $words
  }
}

proc handoff::reference {clock register where} {
  variable entries
  variable propagated
  if {!$propagated} {
    set propagated 1
    lappend entries [list note {*}$where "built clock trees"]
    lappend entries [list command {*}$where "set_propagated_clock \[all_clocks\]"]
  }
  set means {}
  foreach corner {slow fast typical} {
    lappend means [format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner]
  }
  lappend entries [list note {*}$where "$clock budgets count from [get_full_name $register], the\
    register nearest the mean arrival of $clock at every corner ([join $means {, }])"]
}

proc handoff::comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# commands in the order that they ran, each under the comments of its paragraph above it
proc handoff::write {path} {
  variable entries
  set out [open $path w]
  puts $out "# time in ps, capacitance in fF, as in the ASAP7 views"
  puts $out "set_units -time ps -capacitance fF"
  set texts [dict create]
  set shown [dict create]
  set paragraph ""
  foreach entry $entries {
    lassign $entry kind file line text
    if {![dict exists $texts $file]} {
      set channel [open $file]
      dict set texts $file [split [read $channel] "\n"]
      close $channel
    }
    set lines [dict get $texts $file]
    set start $line
    while {$start > 1 && [string trim [lindex $lines [expr {$start - 2}]]] ne ""} {
      incr start -1
    }
    if {"$file $start" ne $paragraph} {
      puts $out ""
      set paragraph "$file $start"
    }
    for {set number $start} {$number < $line} {incr number} {
      set source_line [string trim [lindex $lines [expr {$number - 1}]]]
      if {[string match "#*" $source_line] && ![dict exists $shown "$file $number"]} {
        puts $out $source_line
        dict set shown "$file $number" 1
      }
    }
    if {$kind eq "note"} {
      puts $out [comment $text]
    } else {
      puts $out $text
    }
  }
  close $out
}

set ::clock_tree_built 1
source constraints/${design}_$mode.sdc
handoff::write $output
puts "wrote $output from constraints/${design}_$mode.sdc and [llength $handoff::sources] files it reads"
