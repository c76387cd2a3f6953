# ============================================================================
# clock_report.tcl  Clock arrivals at the top by branch and mode
# ============================================================================

source flow/common/load_level.tcl
source flow/top/clock_arrivals.tcl
source flow/flat/clock_targets.tcl

set stage $::env(CLOCK_STAGE)
load_level $stage

# Without CLOCK_MODES the stage's own SDC is read
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : ""}]
if {$modes eq ""} {
  set sdc_files [list $stage $::env(RESULTS_DIR)/$stage.sdc]
} else {
  set sdc_files [concat {*}[lmap mode $modes { list $mode flow/top/$mode.sdc }]]
}

set latency [partition_latency]
lassign [partition_latency_bounds] internal_early internal_late
lassign $leaf_window_ns window_low window_high

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dsc_partition"} {
    lappend partitions [$inst getName]
  }
}

foreach {mode sdc} $sdc_files {
  if {![file exists $sdc]} {
    utl::error FLW 95 "missing SDC $sdc"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The leaf window is set before derate.
  unset_timing_derate

  # --------------------------------------------------------------------------
  # Pixel clock by branch
  # --------------------------------------------------------------------------
  set groups [pix_sink_groups]
  foreach partition $partitions {
    dict set groups "pin_$partition" [get_pins $partition/pix_clk]
  }

  puts "\nMode $mode, $sdc"
  puts [format "%-22s %-5s %6s %8s %8s %8s" branch corner pins min_ns max_ns mean_ns]
  foreach corner {slow fast} {
    set all_low  ""
    set all_high ""
    set pin_low  ""
    set pin_high ""
    foreach branch [lsort [dict keys $groups]] {
      lassign [arrival_spread [dict get $groups $branch] $corner] low high mean count
      if {$low eq ""} continue
      puts [format "%-22s %-5s %6d %8.3f %8.3f %8.3f" $branch $corner $count $low $high $mean]
      if {[string match pin_* $branch]} {
        set pin_low  [expr {$pin_low eq "" ? $low : min($pin_low, $low)}]
        set pin_high [expr {$pin_high eq "" ? $high : max($pin_high, $high)}]
      } else {
        set all_low  [expr {$all_low eq "" ? $low : min($all_low, $low)}]
        set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
      }
    }
    if {$all_low eq "" || $pin_low eq ""} {
      utl::error FLW 96 "no pix_clk arrival at the top's sinks or partition pins at $corner in $mode"
    }
    puts [format "top sinks %-5s %.3f to %.3f ns, spread %.3f ns" $corner $all_low $all_high \
            [expr {$all_high - $all_low}]]
    if {$corner eq "slow"} {
      puts [format "partition sinks slow, pin arrival plus %.3f ns internal latency" $latency]

      # Partition sinks count as pin arrival plus the earliest and latest
      # clock tree path of the slow view, so the window is an estimate.
      set low  [expr {min($all_low, $pin_low + $internal_early)}]
      set high [expr {max($all_high, $pin_high + $internal_late)}]
      puts [format "leaf window slow, no derate, %.3f to %.3f ns (plan %.1f to %.1f ns, judged flat)" \
              $low $high $window_low $window_high]
    }
  }

  # --------------------------------------------------------------------------
  # Insertion and skew of each tree
  # --------------------------------------------------------------------------
  # The top's register and SRAM clock pins, and the partitions' clock pins
  # apart, since a partition's leaves add its own latency to the pin. The
  # timer counts a partition's view as a register, so its pins are taken
  # out, and pix_clk takes the top's sinks from the branch groups.
  puts ""
  puts [format "%-8s %-10s %-5s %-7s %6s %8s %8s %8s %8s" \
          clock sinks corner derate pins min_ns max_ns mean_ns skew_ns]
  foreach clock {pix_clk acq_clk ring_clk} {
    set top_pins {}
    if {$clock eq "pix_clk"} {
      dict for {branch pins} $groups {
        if {![string match pin_* $branch]} { lappend top_pins {*}$pins }
      }
    } else {
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "dsc_partition"} {
          lappend top_pins $pin
        }
      }
    }
    set trees [list top $top_pins]
    if {$clock ne "ring_clk"} {
      lappend trees partition [lmap partition $partitions { get_pins $partition/$clock }]
    }
    foreach derate [list 1.0 $late_derate] {
      unset_timing_derate
      if {$derate != 1.0} {
        set_timing_derate -late $derate
      }
      foreach {tree pins} $trees {
        foreach corner {slow fast} {
          lassign [arrival_spread $pins $corner $clock] low high mean count
          if {$low eq ""} {
            utl::error FLW 97 "no $clock arrival at the $tree sinks at $corner in $mode"
          }
          puts [format "%-8s %-10s %-5s %-7.2f %6d %8.3f %8.3f %8.3f %8.3f" $clock $tree $corner \
                  $derate $count $low $high $mean [expr {$high - $low}]]
        }
      }
    }
    unset_timing_derate
  }
}
