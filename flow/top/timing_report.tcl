# ============================================================================
# timing_report.tcl  Slack per clock, corner and mode of a top stage
# ============================================================================

source flow/common/load_level.tcl
load_level $::env(REPORT_STAGE)

foreach mode {func shift bist} {
  read_sdc flow/top/$mode.sdc
  set_propagated_clock [all_clocks]

  puts [format "%-5s %-12s %-5s %-5s %9s %9s %6s" mode group corner check wns_ns tns_ns failing]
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

  # Worst setup and hold path of the mode
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      if {![llength [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]]} {
        utl::error FLW 92 "no $check path in $mode mode at $corner"
      }
      puts "\nWorst $check path, $mode mode, $corner"
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end
      report_checks -path_delay $delay -scenes $corner -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3
    }
  }
}

# Rule violators in functional mode
read_sdc flow/top/func.sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
