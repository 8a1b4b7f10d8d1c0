read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set level $::env(PLACED_LEVEL)

# cells from synthesis keep yosys's names, cells added by the flow take its prefixes
set inserted {
  clock_tree {^(clkbuf|clkload|delaybuf|clk_)|_clock_(delay|trim)_[0-9]+$}
  hold {^hold[0-9]|_enable_delay_[0-9]+$}
  ports {^(input|output)[0-9]+$}
  repair {^(place|rebuffer|wire|split|clone|max_length|max_cap|load_slew|fanout)([0-9]|$)|_split$}
  scan {^scan_}
}

array set count {}
foreach name {flops clock_gates logic clock_tree hold ports repair scan ties other fill decap taps macros lanes} {
  set count($name) 0
}
set examples {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set type [$master getType]

  if {[$master isBlock]} {
    if {$master_name eq "tfs_lane"} {
      incr count(lanes)
    } else {
      incr count(macros)
    }
    continue
  }
  if {[string match DECAP* $master_name]} {
    incr count(decap)
    continue
  }
  if {[$master isFiller]} {
    incr count(fill)
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    incr count(taps)
    continue
  }
  if {$type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
    incr count(ties)
    continue
  }

  # synthesis
  if {[regexp {^_[0-9]+_$} $name] || [string first "\$" $name] >= 0 || [string match *.u_icg $name]} {
    if {[string match ICG* $master_name]} {
      incr count(clock_gates)
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      incr count(flops)
    } else {
      incr count(logic)
    }
    continue
  }

  # flow
  set found 0
  foreach {group pattern} $inserted {
    if {[regexp $pattern $name]} {
      incr count($group)
      set found 1
      break
    }
  }
  if {!$found} {
    incr count(other)
    if {[llength $examples] < 10} {
      lappend examples "$name $master_name"
    }
  }
}

foreach name [lsort [array names count]] {
  puts "CELLS $level $name $count($name)"
}
foreach example $examples {
  puts "OTHER $level $example"
}
puts "PLACED DONE"
