source [file join [file dirname [info script]] .. lib timing.tcl]

# a lane's registers are clocked the midpoint of its Liberty clock tree arcs after its clk pin.
# The placed lane's views are written with an ideal clock, so their arcs count from the pin and
# their insertion is zero. There the minimum arc is zero, and the maximum (3.4 ns at SS) counts
# the unbuffered clock nets, which the view's data arcs leave out.
proc lane_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> late
  if {$early == 0} {
    return 0.0
  }
  return [expr {($early + $late) / 2.0}]
}

# the lanes' registers against the top's, in ps at each corner, for each lane
proc report_lane_reference {} {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {slow fast} {
    set insertion [lane_insertion $::env(LANE_[string toupper $corner]_LIB)]
    set top [expr {[dict get $means $corner] * 1e12}]
    foreach pin [get_pins u_lane*/clk] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set offset [expr {[dict get $arrivals clk $corner] * 1e12 + $insertion - $top}]
      dict set ::lane_offsets $corner [get_full_name [$pin instance]] $offset
    }
    set offsets [dict values [dict get $::lane_offsets $corner]]
    utl::info FLW 966 [format "%s: top registers %.1f ps, lane insertion %.1f ps, lane registers minus top registers %.1f to %.1f ps" \
      $corner $top $insertion [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# clk arrivals by register, in ps, under names without the database's escapes
proc measure_registers {} {
  lassign [::clock_arrival::measure clk] name pins means
  set ::register_arrival {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set ::register_arrival [string map {\\ {}} [get_full_name [$pin instance]]] $corner \
        [expr {$seconds * 1e12}]
    }
  }
}

# mean arrival of a group's registers at each corner, in ps, a lane's at its pin plus insertion
proc group_mean {kind members} {
  set means {}
  foreach corner {slow fast} {
    if {$kind eq "lane"} {
      set pin [get_pins $members/clk]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict set means $corner [expr {[dict get $arrivals clk $corner] * 1e12 \
        + [lane_insertion $::env(LANE_[string toupper $corner]_LIB)]}]
      continue
    }
    set sum 0.0
    set count 0
    foreach register $members {
      set register [string map {\\ {}} $register]
      if {[dict exists $::register_arrival $register $corner]} {
        set sum [expr {$sum + [dict get $::register_arrival $register $corner]}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 977 "no clk arrival at [llength $members] registers from [lindex $members 0]"
    } elseif {$count < [llength $members]} {
      utl::warn FLW 986 "no clk arrival at [expr {[llength $members] - $count}] of [llength $members] registers from [lindex $members 0]"
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

# cells that take a group to the target, coarse and fine, least worst error over both corners.
# Removal counts are negative, down to what the pin already has.
proc delay_counts {means targets coarse_have fine_have} {
  set best Inf
  for {set coarse [expr {-$coarse_have}]} {$coarse <= 14} {incr coarse} {
    for {set fine [expr {-$fine_have}]} {$fine <= 3} {incr fine} {
      set error 0.0
      foreach corner {slow fast} {
        set delay [expr {$coarse * [dict get $::coarse_delay $corner] + $fine * [dict get $::fine_delay $corner]}]
        set miss [expr {[dict get $means $corner] + $delay - [dict get $targets $corner]}]
        set error [expr {max($error, abs($miss))}]
      }
      if {$error < $best - 0.5} {
        set best $error
        set counts [list $coarse $fine]
      }
    }
  }
  return $counts
}

# the delay cells in front of a pin whose names start with the stem, nearest the pin first
proc delay_chain {inst_name pin_name stem} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${stem}_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# takes every delay cell of the stem out from in front of the pin
proc undelay_pin {inst_name pin_name stem} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  foreach delay [delay_chain $inst_name $pin_name $stem] {
    set output [[$delay findITerm Y] getNet]
    set input [[$delay findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    $iterm connect $input
  }
}

# registers or clock gates under a clock net, through the tree's buffers
proc clock_leaves {net pattern} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $pattern $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# the balance groups: each lane at its buffer's input, each tap of registers at its driver's
# input, and each clock gate at its clock pin
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  for {set index 0} {$index < 8} {incr index} {
    dict set groups u_lane$index [list clk_lane_$index A lane u_lane$index]
  }
  dict for {tap entry} $::clock_taps {
    lassign $entry driver kind
    set net [[[$block findInst $driver] findITerm Y] getNet]
    if {$kind eq "registers"} {
      dict set groups $tap [list $driver A registers [clock_leaves $net {^(DFF|SDF)}]]
      continue
    }
    foreach gate [clock_leaves $net {^ICG}] {
      set registers [clock_leaves [[[$block findInst $gate] findITerm GCLK] getNet] {^(DFF|SDF)}]
      if {[llength $registers]} {
        dict set groups $gate [list $gate CLK registers $registers]
      }
    }
  }
  return $groups
}

# every group to one arrival with delay cells in front of its lane, tap or gate. The first pass
# aims at the latest group at SS, the second, after the new cells have legal places, at the lanes'
# mean arrival.
proc balance_taps {pass} {
  measure_registers
  set groups [clock_groups]
  set means {}
  dict for {group entry} $groups {
    dict set means $group [group_mean {*}[lrange $entry 2 3]]
  }
  if {$pass == 1} {
    set latest -Inf
    dict for {group mean} $means {
      if {[dict get $mean slow] > $latest} {
        set latest [dict get $mean slow]
        set targets $mean
      }
    }
  } else {
    set targets {slow 0.0 fast 0.0}
    foreach corner {slow fast} {
      for {set index 0} {$index < 8} {incr index} {
        dict set targets $corner [expr {[dict get $targets $corner] + [dict get $means u_lane$index $corner] / 8.0}]
      }
    }
  }

  set added 0
  dict for {group entry} $groups {
    lassign $entry inst_name pin_name kind
    set mean [dict get $means $group]
    regsub -all {[^A-Za-z0-9_]+} $inst_name _ stem
    set chain [delay_chain $inst_name $pin_name ${stem}_clock]
    set coarse_have [llength [lsearch -all -glob [lmap cell $chain {$cell getName}] ${stem}_clock_delay_*]]
    set fine_have [expr {[llength $chain] - $coarse_have}]
    lassign [delay_counts $mean $targets $coarse_have $fine_have] coarse fine
    set coarse_all [expr {$coarse_have + $coarse}]
    set fine_all [expr {$fine_have + $fine}]

    # the chain is built again, coarse cells first and fine cells next to the pin
    if {$coarse != 0 || $fine != 0} {
      undelay_pin $inst_name $pin_name ${stem}_clock
      delay_pin $inst_name $pin_name $::coarse_master $coarse_all ${stem}_clock_delay
      delay_pin $inst_name $pin_name $::fine_master $fine_all ${stem}_clock_trim
    }
    incr added [expr {abs($coarse) + abs($fine)}]
    utl::info FLW 979 [format "pass %d, %s: %.1f and %.1f ps against %.1f and %.1f ps, %d coarse and %d fine cells" \
      $pass $group [dict get $mean slow] [dict get $mean fast] [dict get $targets slow] \
      [dict get $targets fast] $coarse_all $fine_all]
  }
  utl::info FLW 980 "pass $pass: $added delay cells changed in [dict size $groups] groups"
}

# top registers' spread about their mean at each corner
proc report_register_spread {stage} {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {slow fast} {
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [list [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}] \
        [get_full_name [$pin instance]]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_name
    lassign [lindex $arrivals end] late late_name
    utl::info FLW 985 [format "%s: clk registers at %s from %+.1f ps (%s) to %+.1f ps (%s)" \
      $stage $corner $early $early_name $late $late_name]
  }
}

# the tree's taps as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrivals clk
report_lane_reference
report_register_spread "taps built"

# delay cells, HB4 about 61 ps and HB1 about 19 ps on a rising edge at SS, 33 and 10 ps at FF
set ::coarse_master HB4xp67_ASAP7_75t_L
set ::fine_master HB1xp67_ASAP7_75t_L
set ::coarse_delay {slow 61.0 fast 33.0}
set ::fine_delay {slow 19.0 fast 10.0}
foreach pass {1 2} {
  balance_taps $pass
  detailed_placement
  estimate_parasitics -placement
}

# port budgets count from the built tree's mean arrival, so the constraints are read again now
# that the tree is balanced, and timing is repaired against them at both corners
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tree as built
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_clock_arrivals clk
report_clock_arrivals pclk
report_clock_arrivals tck
report_lane_reference
report_register_spread "clock tree"
report_corner_slack "clock tree"

# hold repair may use the delay cells, which the platform's *xp* pattern bars
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_lane_reference
report_register_spread "clock tree repaired"
report_corner_slack "clock tree repaired"
