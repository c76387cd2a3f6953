#==============================================================================
# stage_report.tcl : slack and clock insertion per corner
#==============================================================================

source flow/common/load_level.tcl
load_level $::env(REPORT_STAGE)

#------------------------------------------------------------------------------
# Constraints for the sink arrivals
#------------------------------------------------------------------------------

# Insertion counts from the clock pins with an ideal edge, as in the
# abstract views, and the window is specified before derate. No mode holds a
# clock gate here, so the figures cover every sink of every mode.
read_sdc flow/partition/abstract.sdc
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

#------------------------------------------------------------------------------
# Sink arrivals
#------------------------------------------------------------------------------

# Latest rising arrival at a clock pin, per clock and corner, in ns
proc sink_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max

# Bank clock pins are added by name, since not all of them are registers
# to the timer.
set sinks {}
foreach pin [concat [sta::all_registers -clock_pins] [get_pins {u_bank*.u_macro/*CLK}]] {
  dict set sinks [get_full_name $pin] $pin
}

set table {}
dict for {name pin} $sinks {
  set kind [expr {[string match u_bank* $name] ? "bank" : "cell"}]
  dict for {clock corners} [sink_arrivals $pin] {
    dict for {corner time} $corners {
      dict lappend table [list $clock $corner all]   $time
      dict lappend table [list $clock $corner $kind] $time
    }
  }
}

#------------------------------------------------------------------------------
# Insertion and skew
#------------------------------------------------------------------------------

foreach clock {pix_clk acq_clk} {
  foreach corner {slow fast} {
    if {![dict exists $table [list $clock $corner all]]} {
      utl::error FLW 94 "no $clock sink arrival at $corner"
    }
  }
}

# min_ns to max_ns is the leaf window from the partition's clock pins
puts [format "%-8s %-5s %-5s %6s %8s %8s %8s %8s" \
        clock corner group sinks min_ns max_ns mean_ns skew_ns]
foreach key [lsort [dict keys $table]] {
  set times [dict get $table $key]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign $key clock corner kind
  puts [format "%-8s %-5s %-5s %6d %8.3f %8.3f %8.3f %8.3f" \
          $clock $corner $kind [llength $times] $low $high $mean [expr {$high - $low}]]
}

#------------------------------------------------------------------------------
# Slack per clock
#------------------------------------------------------------------------------

# The design's own constraints, with port drivers and derates, on top
read_sdc $::env(PARTITION_SDC)
set_clock_latency -source 0 [all_clocks]

puts [format "%-8s %-5s %-5s %9s %9s %6s" clock corner check wns_ns tns_ns failing]
foreach clock {pix_clk acq_clk} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                   -group_path_count 1 -sort_by_slack]
      if {![llength $worst]} {
        utl::error FLW 93 "no $check path on $clock at $corner with $::env(PARTITION_SDC)"
      }
      set wns [sta::time_sta_ui [[lindex $worst 0] slack]]

      # The timer frees the paths of one search at the next.
      set failing [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
      }
      puts [format "%-8s %-5s %-5s %9.3f %9.3f %6d" $clock $corner $check $wns $tns [llength $failing]]
    }
  }
}
report_worst_slack -max
report_worst_slack -min

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts "\nWorst $check path, $::env(PARTITION_SDC), $corner"
    report_checks -path_delay $delay -scenes $corner -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

#------------------------------------------------------------------------------
# Cell counts
#------------------------------------------------------------------------------

set buffers 0
set holds   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|clkload)} $name]} { incr buffers }
  if {[string match hold* $name]} { incr holds }
}
puts "Clock tree cells: $buffers"
puts "Hold cells: $holds"
report_design_area
