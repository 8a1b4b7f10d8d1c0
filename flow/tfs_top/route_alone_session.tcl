# The session of route_alone.tcl: the DEF in ROUTE_DEF with the platform's and the lanes' LEFs,
# the nets in ROUTE_NETS routed alone, and the routed design written to ROUTE_ROUTED_DEF.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] route_alone.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ROUTE_DEF)
source_env_var_if_exists FASTROUTE_TCL
route_alone::route $::env(ROUTE_NETS) $::env(ROUTE_DRC)
write_def $::env(ROUTE_ROUTED_DEF)
