#==============================================================================
# estimate_spef.tcl : global-route parasitic estimate of the top as SPEF
#==============================================================================

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
