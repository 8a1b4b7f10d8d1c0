# the tree's upper levels run on M5, at 19 ohm/um, where the platform estimates every clock wire at
# 51 ohm/um, so the placement estimate follows M5
set_wire_rc -clock -layer M5

# The plane, staging and store banks' clock gates drive a macro clock pin each. With one drive
# strength their outputs reached 0.387 ns of slew at SS against the limit of 0.32 ns (route 5,
# 12 gates), so they take the double drive before the tree is built, and are legalised again.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ([string match *u_bank.u_clock_gate.u_icg $name]
      || [string match u_decimator.u_store.u_*_gate.u_icg $name])} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
if {$swapped != 12} {
  utl::error FLW 960 "expected 12 macro clock gates, found $swapped"
}
utl::info FLW 960 "$swapped macro clock gates at ICGx2"
detailed_placement
check_placement -verbose
