# ============================================================================
# clock_report.tcl  Pixel clock arrivals at the top by branch
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
source flow/top/clock_arrivals.tcl

set spef_stem $::env(RESULTS_DIR)/$::env(CLOCK_STAGE)
if {[file exists ${spef_stem}_slow.spef] && [file exists ${spef_stem}_fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }
  puts "Wires from the extracted parasitics of $::env(CLOCK_STAGE)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "Wires estimated from the global route"
} else {
  estimate_parasitics -placement
  puts "Wires estimated from placement"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The leaf window is set before derate.
unset_timing_derate

set latency [partition_latency]
set groups  [pix_sink_groups]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dsc_partition"} {
    dict set groups "pin_[$inst getName]" [get_pins [$inst getName]/pix_clk]
  }
}

puts [format "%-22s %-5s %6s %8s %8s %8s" branch corner pins min_ns max_ns mean_ns]
foreach corner {slow fast} {
  set all_low  ""
  set all_high ""
  foreach branch [lsort [dict keys $groups]] {
    lassign [arrival_spread [dict get $groups $branch] $corner] low high mean count
    if {$low eq ""} continue
    puts [format "%-22s %-5s %6d %8.3f %8.3f %8.3f" $branch $corner $count $low $high $mean]
    if {![string match pin_* $branch]} {
      set all_low  [expr {$all_low eq "" ? $low : min($all_low, $low)}]
      set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
    }
  }
  puts [format "top sinks %-5s %.3f to %.3f ns, spread %.3f ns" $corner $all_low $all_high \
          [expr {$all_high - $all_low}]]
  if {$corner eq "slow"} {
    puts [format "partition sinks slow, pin arrival plus %.3f ns internal latency" $latency]
  }
}
