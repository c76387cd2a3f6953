# ============================================================================
# timing_report.tcl  Slack per clock, corner and mode of a top stage
# ============================================================================

# Reads the stage's extracted parasitics where they exist, else the global
# route or placement estimate, and prints worst and total slack per clock for
# each of the three sign-off modes (recovery and removal as the group
# 'asynchronous'), then the design rule violators.
set results $::env(RESULTS_DIR)
set stage   $::env(REPORT_STAGE)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/${stage}_slow.spef] && [file exists $results/${stage}_fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $results/${stage}_$corner.spef
  }
  puts "parasitics: extracted ($stage)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: global route estimate"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
set ::clock_tree_built 1

puts [format "%-5s %-12s %-5s %-5s %9s %9s %6s" mode group corner check wns_ns tns_ns failing]
foreach mode {func shift bist} {
  read_sdc flow/top/$mode.sdc
  set_propagated_clock [all_clocks]
  # Recovery and removal checks form the group 'asynchronous'.
  foreach clock {pix_clk acq_clk ring_clk asynchronous} {
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                     -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
          puts [format "%-5s %-12s %-5s %-5s %9s %9s %6s" $mode $clock $corner $check - - -]
          continue
        }
        set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
        set failing [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
        }
        puts [format "%-5s %-12s %-5s %-5s %9.3f %9.3f %6d" $mode $clock $corner $check $wns $tns [llength $failing]]
      }
    }
  }
}

# Worst paths and rule violators in functional mode
read_sdc flow/top/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -fields {slew cap input_pins fanout}
}
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
