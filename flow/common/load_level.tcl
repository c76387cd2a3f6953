# ============================================================================
# load_level.tcl  Routed level with its parasitics per corner
# ============================================================================

# Reads a stage of the level at the given corners with the extracted
# parasitics where they exist, else the global route or placement estimate.
# The final stage is never read without its extraction.
proc load_level {stage {corners {slow fast}}} {
  set results $::env(RESULTS_DIR)
  set database $results/$stage.odb
  if {![file exists $database]} {
    utl::error FLW 90 "missing database $database"
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database

  source $::env(PLATFORM_DIR)/setRC.tcl
  set missing {}
  foreach corner $corners {
    set spef $results/${stage}_$corner.spef
    if {![file exists $spef]} { lappend missing $spef }
  }
  if {![llength $missing]} {
    foreach corner $corners {
      read_spef -corner $corner $results/${stage}_$corner.spef
    }
    puts "parasitics: extracted ($stage)"
  } elseif {$stage eq "6_final"} {
    utl::error FLW 91 "missing extracted parasitics [join $missing {, }]"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics: global route estimate"
  } else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
  }
  set ::clock_tree_built 1
}
