# ============================================================================
# abstract.tcl  dsc_top LEF and Liberty view of one corner
# ============================================================================

# Run once per corner. With several corners loaded, write_timing_model gives
# every view the slow clock-to-output.
set corner  $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $results/6_final_$corner.spef
if {![file exists $spef]} {
  utl::error FLW 60 "no extracted parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints and views
# ----------------------------------------------------------------------------
read_sdc flow/top/abstract.sdc

write_timing_model -library_name dsc_top_$corner $results/dsc_top_$corner.lib

# The writer leaves the partitions' own clock trees out of the clock tree
# paths wherever a partition pin is a clock's earliest or latest sink
source flow/top/clock_tree_paths.tcl
set changed [correct_clock_tree_paths $results/dsc_top_$corner.lib {acq_clk pix_clk ring_clk}]
utl::info FLW 152 "$changed clock tree path values of the $corner view corrected"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/dsc_top.lef
}
