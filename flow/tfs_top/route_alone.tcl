# Detailed routing of a few nets alone on a routed database. The router rips up and reroutes the
# wires near any net it routes, the clock trunks too, and its first pass covers the whole die
# however small the change (40 minutes on the top). Here every other signal net is held as a
# special net for the time of the route, with each shape of its wiring copied into a special
# wire, so that the router sees those shapes as fixed metal of their nets and routes only the
# nets named; it reads a special net's special wires alone. The route runs in a session of its
# own from a DEF of the database: on a database that already holds the router's access points
# it stops while writing its own (free(): invalid pointer in dbITerm::setAccessPoint). The
# routed nets' wiring comes back from that session's DEF (def_wiring.py) path by path.
namespace eval route_alone {}

# a wire shape as the router reads it back: a segment's rectangle with truncated ends, a via at
# its origin
proc route_alone::hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin $wire
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        # the direction is the enumeration of dbSBox: 1 horizontal, 2 vertical
        set direction [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 STRIPE $direction
      }
      incr count
    }
  }
  return $count
}

proc route_alone::route {net_names drc_report} {
  set block [ord::get_db_block]
  set routed {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 980 "net $name to route alone is not a signal net of the block"
    }
    dict set routed $name 1
  }
  set held {}
  set shapes 0
  set special 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      incr special
      continue
    }
    if {[dict exists $routed [$net getName]]} {
      continue
    }
    incr shapes [route_alone::hold_net $net]
    # the router reads the guides of every net that has them, and those of a held net, from the
    # global route of the whole top, no longer lead to its pins as the router sees them; a routed
    # net needs them no more
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  utl::info FLW 981 "[llength $held] nets held as special, $shapes shapes copied, $special special\
    already; routing [llength $net_names] nets alone"

  global_route -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report r]
    foreach line [split [read $report] "\n"] {
      if {[string match "*violation type*" $line]} {
        incr markers
      }
    }
    close $report
  }
  if {$markers > 0} {
    utl::error FLW 990 "$markers markers of the router remain on the nets routed alone ($drc_report)"
  }

  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  foreach name $net_names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 982 "net $name has no wire after its route"
    }
  }
  utl::info FLW 983 "held nets restored, their own wiring unchanged"
}

# The router holds a routed net to spacing against the held nets' special wires, but two fixed
# shapes, a held wire and the pin of a cell that the round moved, are not checked against each
# other: on route 14 the flip-flop moved two microns brought its scan enable pin's M2 bar within
# 8 nm of a held neighbour's via, which broke M2's Lef58EolKeepOut and spacing in sign-off's
# router check, while the route came back clean. The router's own check therefore runs on the
# round's database, once the routed wiring is copied in, over each routed net's pins, two
# microns around, in a session of its own. A marker between a routed net and another signal
# net names that net, which is routed with the routed nets again in the next session, since a
# held net's pins are fixed shapes too; a marker against a supply net, or among routed nets
# alone, stops the round. Markers on one net alone, or away from the routed nets, are left to
# sign-off. The route session's own DEF holds no wiring of the held nets, so the check cannot
# run there.
# The router's check over boxes of this database, in a session of its own
# (route_check_session.tcl); the report of each box in order
proc route_alone::drc {boxes stem} {
  set db_file ${stem}.odb
  write_db $db_file
  set ::env(CHECK_DB) $db_file
  set ::env(CHECK_BOXES) $boxes
  set ::env(CHECK_STEM) $stem
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] route_check_session.tcl] >& ${stem}.log
  file delete -force $db_file
  set reports {}
  for {set index 0} {$index < [llength $boxes] / 4} {incr index} {
    lappend reports ${stem}_$index.rpt
  }
  return $reports
}

# the nets of each marker in a report of the router's check that names two nets or more
proc route_alone::marker_nets {report} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set in [open $report r]
  set type ""
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} {
      set type [string trim [string range $line 15 end]]
      continue
    }
    set nets [lsort -unique [lmap {match net} [regexp -all -inline {net:(\S+)} $line] {set net}]]
    if {[llength $nets] >= 2} {
      lappend found [list $type $nets]
    }
  }
  close $in
  return $found
}

proc route_alone::check {net_names report_stem} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set routed {}
  set boxes {}
  foreach name $net_names {
    dict set routed $name 1
    set box [[$block findNet $name] getTermBBox]
    lappend boxes [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  set extra {}
  set stuck 0
  foreach report [route_alone::drc $boxes $report_stem] {
    foreach marker [route_alone::marker_nets $report] {
      lassign $marker type nets
      set ours 0
      set others {}
      set supply 0
      foreach net $nets {
        if {[dict exists $routed $net]} {
          incr ours
          continue
        }
        set found [$block findNet $net]
        if {$found eq "NULL" || [$found isSpecial]} {
          set supply 1
        } else {
          lappend others $net
        }
      }
      if {$ours == 0} {
        continue
      }
      if {$supply || [llength $others] == 0} {
        utl::warn FLW 957 "$type between [join $nets { and }], which a new route of signal nets cannot mend"
        incr stuck
        continue
      }
      foreach net $others {
        if {![dict exists $extra $net]} {
          utl::info FLW 958 "$type between [join $nets { and }]: $net is routed again"
        }
        dict set extra $net 1
      }
    }
  }
  utl::info FLW 959 "checked around [llength $net_names] routed nets: [dict size $extra] more nets to route,\
    $stuck markers that no route mends"
  return [list $stuck [dict keys $extra]]
}

# The encoder's Tcl binding takes no extension at a point. A point with one ends a segment of
# its path beside another point, and is moved back along the segment by the difference from
# the default extension of half the layer's width, which draws the same metal.
proc route_alone::without_extensions {net ops} {
  set tech [[ord::get_db] getTech]
  set name [$net getName]
  set result {}
  set half 0
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    if {[lindex $op 0] eq "path"} {
      set half [expr {[[$tech findLayer [lindex $op 1]] getWidth] / 2}]
    }
    if {[lindex $op 0] ne "point" || [llength $op] != 4} {
      lappend result $op
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      utl::error FLW 992 "net $name: a point with an extension on a net with a non-default rule"
    }
    lassign $op kind x y extension
    set before [lindex [lindex $ops [expr {$index - 1}]] 0]
    set after [lindex [lindex $ops [expr {$index + 1}]] 0]
    if {$before eq "path" && $after eq "point"} {
      set other [lindex $ops [expr {$index + 1}]]
    } elseif {$before eq "point" && ($after eq "path" || $after eq "")} {
      set other [lindex $ops [expr {$index - 1}]]
    } else {
      utl::error FLW 991 "net $name: point $x $y with an extension lies between $before and $after"
    }
    lassign $other other_kind other_x other_y
    set shift [expr {$half - $extension}]
    if {$other_x == $x && abs($other_y - $y) >= $shift} {
      set y [expr {$other_y > $y ? $y + $shift : $y - $shift}]
    } elseif {$other_y == $y && abs($other_x - $x) >= $shift} {
      set x [expr {$other_x > $x ? $x + $shift : $x - $shift}]
    } else {
      utl::error FLW 996 "net $name: point $x $y with an extension ends no straight segment long enough"
    }
    lappend result [list point $x $y]
  }
  return $result
}

# the wiring that def_wiring.py read from the routed DEF, one net a line, on nets of the same
# names that have none
proc route_alone::load_wiring {file_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set in [open $file_name r]
  set count 0
  while {[gets $in line] >= 0} {
    # the name is taken as written, since a bus bit's brackets keep their escapes in the database
    set space [string first " " $line]
    set name [string range $line 0 [expr {$space - 1}]]
    set ops [lindex [string range $line [expr {$space + 1}] end] 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 985 "net $name is not in the database, or already has a wire"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op [route_alone::without_extensions $net $ops] {
      set args [lrange $op 1 end]
      switch [lindex $op 0] {
        path {
          lassign $args layer_name type
          $encoder newPath [$tech findLayer $layer_name] $type
        }
        point {
          if {[llength $args] != 2} {
            utl::error FLW 997 "net $name: point $args is not read"
          }
          $encoder addPoint {*}$args
        }
        via {
          set via_name [lindex $args 0]
          set via [$tech findVia $via_name]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $via_name]
            if {$via eq "NULL"} {
              utl::error FLW 986 "net $name: via $via_name is in neither the technology nor the block"
            }
            $encoder addVia $via
          }
        }
        rect { $encoder addRect {*}$args }
      }
    }
    $encoder end
    incr count
  }
  close $in
  return $count
}
