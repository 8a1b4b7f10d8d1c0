# the fences held the placement, but the tree's buffers and the later repair cells join no group,
# and the legaliser could not move 141 of them out of the fences within its reach
# (DPL-0036), so the fences are lifted before the tree. Each cell's fence is kept by name, since
# the clock taps follow them.
set block [ord::get_db_block]
set ::clock_region {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set ::clock_region [$inst getName] [$group getName]
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# a straight run of repeaters from one point to another, about one every step um, the last at the
# far end, and the net that it drives
proc trunk_run {stem input x0 y0 x1 y1 step} {
  set count [expr {max(1, round((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set part [expr {double($index) / $count}]
    set net [trunk_buffer ${stem}_$index [expr {$x0 + $part * ($x1 - $x0)}] \
      [expr {$y0 + $part * ($y1 - $y0)}] $net]
  }
  return $net
}

# a binary tree over the leaves' x, each level on a row of its own below the one above, so that
# every leaf has the same wire and the same number of repeaters from the root
proc trunk_tree {stem input x y leaves step drop} {
  if {[llength $leaves] == 1} {
    return [list $input]
  }
  set half [expr {[llength $leaves] / 2}]
  set nets {}
  foreach side {w e} part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
    set child [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set net [trunk_run $stem$side $input $x $y $child [expr {$y - $drop}] $step]
    lappend nets {*}[trunk_tree $stem$side $net $child [expr {$y - $drop}] $part $step $drop]
  }
  return $nets
}

# trunk geometry
set step 80.0
set drop 12.0
set core [$block getCoreArea]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {$core_top - 4.0}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfs_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set lane_pins {}
foreach name $lanes {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend lane_pins [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_box [[$block findInst [lindex $lanes 0]] getBBox]
set lane_top [um [$lane_box yMax]]
set strip_y [expr {($core_bottom + [um [$lane_box yMin]]) / 2.0 - 0.5}]

# clk sinks, taken before the trunk joins the port's net
set sinks {}
set lane_iterms {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set lane_iterms [$inst getName] $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set kind [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "gates" : "registers"}]
  lappend sinks [list $iterm [um $x] [um $y] $kind [$inst getName]]
}

# trunk from the clk pin to a leaf above each lane's clock pin
set root_net [trunk_buffer clk_trunk $root_x $root_y $port_net]
set leaf_nets [trunk_tree clk_trunk_ $root_net $root_x $root_y $lane_pins $step $drop]
set leaf_y [expr {$root_y - $drop * log([llength $lanes]) / log(2)}]

# each leaf drops to the south strip through the channel west of its lane, lane 0 along the core
# edge, all by the same wire
set points {}
set index 0
foreach name $lanes x $lane_pins net $leaf_nets {
  set west [expr {[um [[[$block findInst $name] getBBox] xMin]] - 5.0}]
  set side [trunk_run clk_drop_${index}_side $net $x $leaf_y $west $leaf_y $step]
  set junction [trunk_run clk_drop_$index $side $west $leaf_y $west $strip_y $step]
  dict set points leaf_$index [list $net $x $leaf_y]
  dict set points junction_$index [list $junction $west $strip_y]
  incr index
}

# clock sinks by fence, registers and clock gates apart. A fence of over 900 registers is split
# by x into taps of about equal size, and sinks outside every fence join the nearest fence.
set centres {}
foreach sink $sinks {
  lassign $sink iterm x y kind name
  if {[dict exists $::clock_region $name]} {
    dict lappend centres [dict get $::clock_region $name] [list $x $y]
  }
}
dict for {region places} $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  dict set centres $region [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set members {}
set outside 0
foreach sink $sinks {
  lassign $sink iterm x y kind name
  if {[dict exists $::clock_region $name]} {
    set region [dict get $::clock_region $name]
  } else {
    set best Inf
    dict for {candidate centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set region $candidate
      }
    }
    incr outside
  }
  dict lappend members "$region $kind" $sink
}
utl::info FLW 973 "[llength $sinks] clk sinks, $outside outside every fence"

set taps {}
dict for {key group} $members {
  lassign $key region kind
  if {$kind eq "gates"} {
    dict set taps ${region}_gates $group
    continue
  }
  set parts [expr {int(ceil([llength $group] / 900.0))}]
  if {$parts == 1} {
    dict set taps $region $group
    continue
  }
  set group [lsort -real -index 1 $group]
  set size [expr {int(ceil([llength $group] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    dict set taps ${region}_$part [lrange $group [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}

# each tap is driven from its sinks' centre, off the nearest leaf or junction, and a spine stage
# below a lane off that lane's own junction, whose drop is as long as every other
set ::clock_taps {}
dict for {tap group} $taps {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  if {[regexp {^spine_south_(\d+)$} $tap -> index]} {
    set point junction_$index
  } else {
    set best Inf
    dict for {candidate place} $points {
      set distance [expr {abs($x - [lindex $place 1]) + abs($y - [lindex $place 2])}]
      if {$distance < $best} {
        set best $distance
        set point $candidate
      }
    }
  }
  set net [trunk_buffer clk_tap_$tap $x $y [lindex [dict get $points $point] 0]]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::clock_taps $tap [list clk_tap_$tap [expr {[string match *_gates $tap] ? "gates" : "registers"}]]
  utl::info FLW 974 [format "tap %s: %d sinks at %.1f, %.1f um, off %s" $tap [llength $group] $x $y $point]
}

# the lanes hang on their leaves through a buffer of their own, beside the clock pin
set index 0
foreach name $lanes x $lane_pins net $leaf_nets {
  set iterm [dict get $lane_iterms $name]
  $iterm disconnect
  $iterm connect [trunk_buffer clk_lane_$index $x [expr {$lane_top + 2.0}] $net]
  incr index
}
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 975 "clk still drives [expr {[llength [$port_net getITerms]] - 1}] pins beside the trunk"
}

# the tree builder buffers only the nets that it is given, so the list names every tap, every
# clock gate's output, and the roots of pclk and tck, whose trees are built as before. The stage
# reads CTS_ARGS after this script, in place of its own arguments.
set names {}
dict for {tap entry} $::clock_taps {
  lappend names [lindex $entry 0]_net
}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend names [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach clock {pclk tck} {
  lappend names [[[$block findBTerm $clock] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $names] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 976 "[llength $names] clock roots for the tree builder"

# the tree's upper levels run on M5, at 19 ohm/um, where the platform estimates every clock wire at
# 51 ohm/um, so the placement estimate follows M5
set_wire_rc -clock -layer M5
