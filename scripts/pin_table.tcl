read_db $::env(PINS_DB)
set block [ord::get_db_block]
set design [$block getName]
set folder $::env(PINS_DIR)
file mkdir $folder

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc span {values} {
  set values [lsort -real $values]
  set gaps {}
  foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
    lappend gaps [expr {$b - $a}]
  }
  if {![llength $gaps]} {
    return [list [lindex $values 0] [lindex $values end] "" ""]
  }
  return [list [lindex $values 0] [lindex $values end] \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline, core and hard blocks
set outline [open [file join $folder ${design}_outline.csv] w]
puts $outline "kind,name,master,orient,x0_um,y0_um,x1_um,y1_um"
puts $outline [format "die,%s,,,%.3f,%.3f,%.3f,%.3f" $design \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $outline [format "core,%s,,,%.3f,%.3f,%.3f,%.3f" $design \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [$inst getName] $inst
  }
}
foreach name [lsort -dictionary [dict keys $blocks]] {
  set inst [dict get $blocks $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $outline [format "block,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [$master getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $outline
puts [format "OUTLINE %s die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f)" $design \
  [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# signal pins by edge
set pins [open [file join $folder ${design}_pins.csv] w]
puts $pins "pin,direction,side,layer,x_um,y_um,width_um"
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    error "$name lies on no edge of the die"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set along [expr {$side in {north south} ? $x : $y}]
  set width [um [expr {$side in {north south} ? [$box getDX] : [$box getDY]}]]
  set layer [[$box getTechLayer] getName]
  puts $pins [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $name [$bterm getIoType] $side $layer $x $y $width]
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend groups [list $side $group [$bterm getIoType] $layer] $along
  dict lappend rows [list $side $layer] $along
}
close $pins

# one line a bus, in order along each edge
set table [open [file join $folder ${design}_pin_groups.csv] w]
puts $table "side,group,direction,layer,count,first_um,last_um,pitch_min_um,pitch_max_um"
set lines {}
dict for {key positions} $groups {
  lassign $key side group direction layer
  lassign [span $positions] first last low high
  lappend lines [list $side $first $group $direction $layer [llength $positions] $last $low $high]
}
foreach line [lsort -index 0 [lsort -index 1 -real $lines]] {
  lassign $line side first group direction layer count last low high
  if {$low ne ""} {
    set low [format %.3f $low]
    set high [format %.3f $high]
  }
  set text [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s,%s" $side $group $direction $layer $count $first $last \
    $low $high]
  puts $table $text
  puts "GROUP $design $text"
}
close $table
dict for {key positions} $rows {
  lassign $key side layer
  lassign [span $positions] first last low high
  puts [format "ROW %s %s %s: %d pins from %.3f to %.3f um, pitch %.3f to %.3f um" \
    $design $side $layer [llength $positions] $first $last $low $high]
}

# supply pins, each net's shapes by layer and direction
foreach bterm $supplies {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] > [$box getDY]} {
        dict lappend shapes [list $layer horizontal [um [$box getDY]] [um [$box xMin]] [um [$box xMax]]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        dict lappend shapes [list $layer vertical [um [$box getDX]] [um [$box yMin]] [um [$box yMax]]] \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {![dict size $shapes]} {
    error "[$bterm getName] has no pin shapes"
  }
  dict for {key centres} $shapes {
    lassign $key layer direction width from to
    lassign [span $centres] first last low high
    puts [format "SUPPLY %s %s %s %s width %.3f from %.3f to %.3f: %d shapes, centres %.3f to %.3f, pitch %.3f to %.3f um" \
      $design [$bterm getName] $layer $direction $width $from $to [llength $centres] $first $last $low $high]
  }
}
