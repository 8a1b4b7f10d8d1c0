# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump columns from the committed map
set map [open [file join $::env(PROJECT_DIR) bumps tfs_top_bumps.csv]]
set columns {}
foreach line [split [read $map] "\n"] {
  if {[regexp {^[A-Z][0-9]+,VDD,([0-9.]+),} $line -> x]} {
    lappend columns $x
  }
}
close $map
set columns [lsort -real -unique $columns]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

# each bump column carries a VDD strap 4 um west of the bumps and a VSS strap 4 um east, as the
# IR sources of the bump map assume; the offset places the strap's centre line
set m9_width 1.6
set m9_offset [expr {[lindex $columns 0] - $core_x - 4.0}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {8.0 - $m9_width}] \
  -pitch $bump_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# default via arrays break the deck's cut spacing above M6, so these connections get a cut pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the lanes' M6 supply pins, tied up from the M7 straps that cross them
define_pdn_grid -name lanes -macro -cells tfs_lane -voltage_domains CORE -halo $::env(HALO_UM)
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
