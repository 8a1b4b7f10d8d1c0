read_db $::env(PICTURE_DB)
set out [open [file join $::env(PICTURE_DIR) instances.csv] w]
set block [ord::get_db_block]

proc box_row {kind box} {
  return "$kind,[join [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}] ,]"
}

# instance outlines by kind, then the fences and the pins
puts $out [box_row die [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind register
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_row $kind [$inst getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_row fence $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      puts $out [box_row pin [$bpin getBBox]]
    }
  }
}
close $out

# routed wires of the signal nets by layer, for a routed database
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set out [open [file join $::env(PICTURE_DIR) wires.csv] w]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          puts $out "[[$path_shape cget -layer] getName],[join [lmap edge {xMin yMin xMax yMax} \
            {ord::dbu_to_microns [$shape $edge]}] ,]"
        }
      }
    }
  }
  close $out
}
