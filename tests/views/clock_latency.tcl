# ============================================================================
# clock_latency.tcl  Clock latency of the routed top at one corner
# ============================================================================

# Run once per corner (LATENCY_CORNER) through the top's ORFS 'run', as
# the views are written. Prints OpenSTA's latency report of each clock and
# the arrivals at every macro and partition clock pin, to compare with the
# views' clock tree paths.
set corner  $::env(LATENCY_CORNER)
set results $::env(RESULTS_DIR)

# Libraries and layout, as flow/top/abstract.tcl reads them
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc flow/top/abstract.sdc

# Latency
foreach clock {pix_clk acq_clk} {
  report_clock_latency -clock $clock -digits 3
}

# Macro clock pins
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match RM_* $master] && $master ne "dsc_partition"} { continue }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {![string match -nocase *clk* [get_property $pin lib_pin_name]]} { continue }
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} { continue }
    puts [format "SINK %-45s %-32s %-8s rise_min %.3f fall_min %.3f rise_max %.3f" \
            [get_full_name $pin] $master [get_name $clocks] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
            [get_property $pin arrival_max_rise]]
  }
}
