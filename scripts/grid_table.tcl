read_db $::env(GRID_DB)
set block [ord::get_db_block]
set design [$block getName]
set folder $::env(GRID_DIR)
file mkdir $folder

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc gaps {values} {
  set values [lsort -real -unique $values]
  set found {}
  foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
    lappend found [expr {$b - $a}]
  }
  return $found
}

# cut array of a via definition: rows, columns, cut size and pitch
proc cuts {via} {
  set xs {}
  set ys {}
  set size ""
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      lappend layers [$layer getName]
      continue
    }
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set size [format "%.3fx%.3f" [um [$box getDX]] [um [$box getDY]]]
  }
  if {![llength $xs]} {
    error "via [$via getName] has no cuts"
  }
  set x_gaps [gaps $xs]
  set y_gaps [gaps $ys]
  set x_pitch [expr {[llength $x_gaps] ? [format %.3f [tcl::mathfunc::min {*}$x_gaps]] : "-"}]
  set y_pitch [expr {[llength $y_gaps] ? [format %.3f [tcl::mathfunc::min {*}$y_gaps]] : "-"}]
  return [list [join [lsort -unique $layers] -] [llength [lsort -unique $ys]] \
    [llength [lsort -unique $xs]] $size $x_pitch $y_pitch]
}

# straps and rails of each supply net, by layer, direction and width
set straps [open [file join $folder ${design}_grid.csv] w]
puts $straps "net,layer,shape,direction,width_um,count,first_centre_um,last_centre_um,pitch_min_um,pitch_max_um,span_from_um,span_to_um"
set via_table [open [file join $folder ${design}_grid_vias.csv] w]
puts $via_table "net,via,layers,count,rows,columns,cut_um,cut_pitch_x_um,cut_pitch_y_um"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$design has no net $net_name"
  }
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        dict lappend vias [$via getName] $via
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getDX] >= [$sbox getDY]} {
        set key [list $layer [$sbox getWireShapeType] horizontal [um [$sbox getDY]]]
        dict lappend wires $key [list [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] \
          [um [$sbox xMin]] [um [$sbox xMax]]]
      } else {
        set key [list $layer [$sbox getWireShapeType] vertical [um [$sbox getDX]]]
        dict lappend wires $key [list [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]] \
          [um [$sbox yMin]] [um [$sbox yMax]]]
      }
    }
  }
  if {![dict size $wires]} {
    error "$net_name of $design has no special wiring"
  }

  foreach key [lsort -index 0 [dict keys $wires]] {
    lassign $key layer shape direction width
    set pieces [dict get $wires $key]
    set centres [lsort -real -unique [lmap piece $pieces {lindex $piece 0}]]
    set from [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
    set to [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
    set pitches [gaps $centres]
    set low [expr {[llength $pitches] ? [tcl::mathfunc::min {*}$pitches] : 0.0}]
    set high [expr {[llength $pitches] ? [tcl::mathfunc::max {*}$pitches] : 0.0}]
    set text [format "%s,%s,%s,%s,%.3f,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $net_name $layer $shape \
      $direction $width [llength $pieces] [lindex $centres 0] [lindex $centres end] $low $high $from $to]
    puts $straps $text
    puts "STRAP $design $text"
  }

  foreach name [lsort -dictionary [dict keys $vias]] {
    set placed [dict get $vias $name]
    lassign [cuts [lindex $placed 0]] layers rows columns size x_pitch y_pitch
    set text [format "%s,%s,%s,%d,%d,%d,%s,%s,%s" $net_name $name $layers [llength $placed] \
      $rows $columns $size $x_pitch $y_pitch]
    puts $via_table $text
    puts "VIA $design $text"
  }
}
close $straps
close $via_table

# each bump over the own-net M9 strap of its column, where the map's IR sources stand
if {[info exists ::env(GRID_BUMPS)]} {
  set m9 {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          dict lappend m9 $net_name [list [um [$sbox xMin]] [um [$sbox xMax]]]
        }
      }
    }
  }
  set map [open $::env(GRID_BUMPS)]
  set offsets {}
  set bumps 0
  foreach line [split [read $map] "\n"] {
    if {![regexp {^([A-Z][0-9]+),(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> name net x y]} {
      continue
    }
    incr bumps
    set nearest ""
    foreach strap [dict get $m9 $net] {
      lassign $strap west east
      set centre [expr {($west + $east) / 2.0}]
      if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
        set nearest $centre
        set edges $strap
      }
    }
    dict incr offsets [format "%s %+.3f" $net [expr {$nearest - $x}]]
    set source [expr {$x + ($net eq "VDD" ? -4.0 : 4.0)}]
    lassign $edges west east
    if {$source < $west || $source > $east} {
      puts "FAIL bump $name: IR source at x $source um is off its M9 strap ($west to $east um)"
    } elseif {$source == $west || $source == $east} {
      dict incr edge_sources $net
    }
  }
  close $map
  if {!$bumps} {
    error "no bump read from $::env(GRID_BUMPS)"
  }
  dict for {key count} $offsets {
    puts "BUMP $design $key um from the bump centre to its strap's centre: $count bumps"
  }
  if {[info exists edge_sources]} {
    dict for {net count} $edge_sources {
      puts "BUMP $design $net: $count bumps have their IR source on the strap's edge"
    }
  }
  puts "BUMP $design $bumps bumps read"
}
