source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session, with the lanes' view of the same corner
set corner $::env(VIEW_CORNER)
set platform_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($platform_libs) $::env(TOP_LANE_VIEWS)/tfs_lane_$corner.lib] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc [file join [file dirname [info script]] views.sdc]
set out $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

# the first session extracts the parasitics and writes the corner-free views, the others read them
if {$::env(VIEW_FIRST)} {
  if {![design_is_routed]} {
    error "$::env(VIEW_DB) is not routed"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
  write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
read_spef $out/$name.spef

# write_timing_model counts the clocks' source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
report_clock_latency
