# Clock arrival at the registers on the core clock's port paths. Sign-off's clocks check holds each
# register on a path with a port budget within 5% of the period of the mean clock arrival at
# every corner. The tree can clock such a register early: route 14's clocked the head of the
# top's own scan chain at scan_in[32] 60.8 ps before the mean at SS, against 47.15 ps. A register
# beyond three quarters of the limit at either corner gets buffers on its clock pin, one at a
# time, until it stands within half the limit at the slow corner, with no new setup or hold miss.
# The flow's extraction gave the same offsets as sign-off's to 0.1 ps on that route.
namespace eval port_clocks {
  variable master BUFx2_ASAP7_75t_R
  variable most 4
}

# {register clock pin {ports}}: registers that launch or capture a path of a port budgeted against
# the clock, not a path under set_max_delay alone (resets, test mode and scan enable in the flow)
proc port_clocks::registers {clock_name} {
  set found {}
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      set start_clock [get_property $path_end startpoint_clock]
      if {[$path_end is_path_delay] || $start_clock eq "" || [get_name $start_clock] ne $clock_name} {
        continue
      }
      if {$side eq "from"} {
        set pin [get_property $path_end endpoint]
        set port_name [get_full_name [get_property $path_end startpoint]]
      } else {
        set pin [get_property $path_end startpoint]
        set port_name [get_full_name [get_property $path_end endpoint]]
      }
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$pin instance]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
        continue
      }
      dict set found [get_full_name $clock_pin] $port_name 1
    }
  }
  return [dict map {pin ports} $found {dict keys $ports}]
}

# {corner ps}: the clock pin's arrival less the clock's mean arrival at each corner
proc port_clocks::offsets {clock_name pin_name means} {
  # the arrivals at a vertex are read as they stand, so the timing is brought up to date first
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock_name]} {
    utl::error FLW 960 "$pin_name has no arrival of $clock_name"
  }
  set offsets {}
  dict for {corner time} [dict get $times $clock_name] {
    dict set offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
  }
  return $offsets
}

proc port_clocks::describe {offsets} {
  set words {}
  dict for {corner offset} $offsets {
    lappend words [format "%+.1f ps at %s" $offset $corner]
  }
  return [join $words ", "]
}

# one buffer between the register's clock pin and its net; {buffer new net old net}
proc port_clocks::insert {flop name} {
  variable master
  set block [ord::get_db_block]
  set iterm [$flop findITerm CLK]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  return [list $buffer $new_net $net]
}

proc port_clocks::remove {flop inserted} {
  lassign $inserted buffer new_net net
  set iterm [$flop findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

# {buffers {names}, nets {names}}: the buffers added and every net whose pins changed
proc port_clocks::mend {clock_name} {
  variable most
  set limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
  set guard [expr {0.75 * $limit}]
  set target [expr {0.5 * $limit}]
  lassign [::clock_arrival::measure $clock_name] name pins means
  set registers [port_clocks::registers $clock_name]
  utl::info FLW 961 [format "%d registers on %s's port paths, limit %.2f ps, guard %.2f ps" \
    [dict size $registers] $clock_name $limit $guard]
  set added {}
  set nets {}
  set index 0
  dict for {pin_name ports} $registers {
    set offsets [port_clocks::offsets $clock_name $pin_name $means]
    utl::info FLW 962 "$pin_name ([join $ports {, }]): [port_clocks::describe $offsets]"
    set worst 0.0
    dict for {corner offset} $offsets {
      set worst [expr {min($worst, $offset)}]
      if {$offset > $guard} {
        utl::warn FLW 963 "$pin_name is [format %.1f $offset] ps late at $corner, which a buffer cannot mend"
      }
    }
    if {$worst >= -$guard} {
      continue
    }
    set flop [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
    set count 0
    while {[dict get $offsets slow] < -$target} {
      if {$count >= $most} {
        utl::warn FLW 964 "$pin_name still [port_clocks::describe $offsets] after $most buffers"
        break
      }
      set setup_before [sta::worst_slack -max -scene slow]
      set hold_before [sta::worst_slack -min -scene fast]
      set inserted [port_clocks::insert $flop port_clock_$index]
      incr index
      set new_offsets [port_clocks::offsets $clock_name $pin_name $means]
      set setup [sta::worst_slack -max -scene slow]
      set hold [sta::worst_slack -min -scene fast]
      if {($setup < $setup_before && $setup < 0) || ($hold < $hold_before && $hold < $::hold_floor)
          || [dict get $new_offsets fast] > $guard} {
        port_clocks::remove $flop $inserted
        utl::warn FLW 965 [format "%s: a further buffer would give %s, setup %.1f ps, hold %.1f ps; not added" \
          $pin_name [port_clocks::describe $new_offsets] $setup $hold]
        break
      }
      lassign $inserted buffer new_net net
      incr count
      dict lappend added $pin_name [$buffer getName]
      dict set nets [$net getName] 1
      dict set nets [$new_net getName] 1
      set offsets $new_offsets
      utl::info FLW 966 "[$buffer getName] on $pin_name: [port_clocks::describe $offsets]"
    }
  }
  set buffers {}
  dict for {pin_name names} $added {
    lappend buffers {*}$names
  }
  return [list buffers $buffers nets [dict keys $nets]]
}
