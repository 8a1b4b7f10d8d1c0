# views, layout and parasitics
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# M8 and M9 have no resistance in the kit, and psm stops on them (PSM-0021)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

if {$::env(TOP_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(TOP_SPEF)
}
source constraints/tfs_top_func.sdc

# the top's own cells at the workload's activity, from the bench's dump of the top's nets
source $::env(TOP_ACTIVITY)
set per_second [sta::time_ui_sta 1.0]
set pins 0
set annotated 0
set cells 0
set whole 0
set sample ""
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set signal 0
  set found 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr signal
    set name [string map {\\ {}} [get_full_name [$pin net]]]
    if {![info exists ::ir_activity($name)]} {
      continue
    }
    lassign $::ir_activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
    incr found
    if {$sample eq "" && $density > 0} {
      set sample [list $pin $density]
    }
  }
  if {$signal == 0} {
    continue
  }
  incr cells
  incr pins $signal
  incr annotated $found
  if {$found == $signal} {
    incr whole
  }
}
puts "ACTIVITY top $annotated of $pins pins, $whole of $cells cells whole, from the dump over $::ir_window_ns ns"

# the density read back must be the dump's, in transitions a second
if {$sample eq ""} {
  puts "Error: no pin of the top took an activity from the dump"
  exit 1
}
lassign $sample pin density
set read [lindex [get_property $pin activity] 0]
if {abs($read - $density) > 1e-3 * $density} {
  puts "Error: [get_full_name $pin] reads $read transitions a second, the dump gives $density"
  exit 1
}

set cell_power 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    set cell_power [expr {$cell_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
}

# each lane at the power chosen from the lane's own analysis and its sign-off run
set lane_power $::env(LANE_POWER)
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tfs_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
    incr lanes
  }
}
puts [format "POWER cells %.6e lanes %d at %.6e" $cell_power $lanes $lane_power]

# each rail from the bump sources of the committed map
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/bumps_$net.loc \
    -voltage_file $::env(IR_DIR)/top_$net.csv -error_file $::env(IR_DIR)/top_$net.rpt
}
puts "IR DONE"
