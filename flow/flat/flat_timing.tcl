# ============================================================================
# flat_timing.tcl  Setup and hold across both levels
# ============================================================================

set mode   $::env(FLAT_MODE)
set sdc    $::env(FLAT_SDC)
set clocks $::env(FLAT_CLOCKS)
set tool   "flat-timing $mode"

source [file join [file dirname [info script]] flat_design.tcl]

if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
}
set partition_sdc flow/partition/partition.sdc
foreach file [list $sdc $partition_sdc] {
  if {![file exists $file]} { stop "missing SDC $file" }
}

read_flat_design
check_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With a built tree the SDC counts its port budgets from the mean leaf arrival
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source $sdc

# The top's SDC leaves out the partition's own acq_clk to pix_clk exceptions.
# They are taken from the crossing section of the partition's SDC, up to its
# next ruled title, and applied inside each instance, so the flat run holds
# the same exceptions as the partition's sign-off.
set file [open $partition_sdc]
set partition_text [read $file]
close $file
set title [string first "# acq_clk to pix_clk crossings" $partition_text]
if {$title < 0} {
  stop "no acq_clk to pix_clk crossing section in $partition_sdc"
}
set start [string first "\n" $partition_text [expr {[string first "\n" $partition_text $title] + 1}]]
set end   [string first "\n#---" $partition_text $start]
set crossings [string range $partition_text $start [expr {$end < 0 ? "end" : $end}]]
if {![string match "*set_max_delay*" $crossings]} {
  stop "the crossing section of $partition_sdc sets no bound"
}

proc apply_partition_crossings {instance section pix_period acq_period} {
  eval $section
  foreach name [info locals] {
    if {$name ni {instance section pix_period acq_period name} && ![llength [set $name]]} {
      error "the partition SDC's $name matches nothing in $instance"
    }
  }
}

set pix_period [get_property [get_clocks pix_clk] period]
set acq_period [get_property [get_clocks acq_clk] period]
foreach instance $partitions {
  current_instance $instance
  apply_partition_crossings $instance $crossings $pix_period $acq_period
  current_instance
}

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

section "Mode $mode"
emit "SDC        $sdc"
emit "Crossings  $partition_sdc, from its acq_clk to pix_clk section, in every partition"
emit "Clocks     $clocks"
emit
emit [format "%-10s %10s" clock "period ns"]
foreach clock [all_clocks] {
  emit [format "%-10s %10.3f" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------
# The timer frees the path ends of one search at the start of the next, so
# every figure is taken from them before another search.
proc path_ends {side args} {
  find_timing_paths -path_delay $side -sort_by_slack {*}$args
}

proc worst_slack {ends} {
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc failing_endpoints {side args} {
  set count 0
  foreach end [path_ends $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if {[get_property $end slack] < 0} { incr count }
  }
  return $count
}

# Each clock must capture at least one setup and one hold path, and a path
# that fails outside every clock is named on its own.
section "Worst slack by capturing clock (ns)"
emit [format "%-12s %10s %9s %10s %9s" clock setup failing hold failing]
set clock_setup {}
set clock_hold  {}
set rows [lmap clock [all_clocks] { get_name $clock }]
lappend rows "every path"
foreach row $rows {
  set scope [expr {$row eq "every path" ? {} : [list -to [get_clocks $row]]}]
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack [path_ends $side -group_path_count 1 {*}$scope]]
    if {$worst eq ""} {
      fail "no $check path captured by $row"
      dict set figures $check none
    } else {
      dict set figures $check [figure $worst "$check slack of $row"]
    }
    dict set figures ${check}_failing [failing_endpoints $side {*}$scope]
  }
  emit [format "%-12s %10s %9d %10s %9d" $row {*}[dict values $figures]]
  if {$row eq "every path"} {
    set worst_setup [dict get $figures setup]
    set worst_hold  [dict get $figures hold]
    continue
  }
  foreach check {setup hold} {
    set slack [dict get $figures $check]
    if {[string is double -strict $slack]} {
      lappend clock_$check $slack
      if {$slack < 0} { fail "$check $row $slack ns" }
    }
  }
}
foreach check {setup hold} {
  set worst [set worst_$check]
  set clocked [set clock_$check]
  if {[string is double -strict $worst] && $worst < 0
      && (![llength $clocked] || $worst < [tcl::mathfunc::min {*}$clocked])} {
    fail "$check $worst ns on a path captured by no clock"
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  section "Worst $check path"
  set text [string trimright [captured {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
  }]]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "no $check path reported"
  }
  emit $text
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
# Boundary pins of all four instances, by port name without its bit index
set boundary_pins      {}
set boundary_direction {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    regsub {\[\d+\]$} [get_property $pin name] {} port
    if {$port in {pix_clk acq_clk}} continue
    dict lappend boundary_pins $port $pin
    dict set boundary_direction $port [get_property $pin direction]
  }
}

proc clock_name {end property} {
  set clock [get_property $end $property]
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

proc by_slack {ends} {
  lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends
}

section "Worst slack through each partition port (ns)"
emit [format "%-18s %-6s %9s %9s  %s" port dir setup hold "endpoint of the worst setup path"]
set into_partitions   {}
set out_of_partitions {}
foreach port [lsort [dict keys $boundary_pins]] {
  set pins      [dict get $boundary_pins $port]
  set direction [dict get $boundary_direction $port]
  if {$direction eq "input"} {
    lappend into_partitions {*}$pins
  } else {
    lappend out_of_partitions {*}$pins
  }
  set setup "none"
  set hold  "none"
  set endpoint ""
  set worst [lindex [by_slack [path_ends max -through $pins -group_path_count 1]] 0]
  if {$worst ne ""} {
    set setup    [figure [get_property $worst slack] "setup slack through $port"]
    set endpoint [get_full_name [get_property $worst endpoint]]
  }
  set worst [lindex [by_slack [path_ends min -through $pins -group_path_count 1]] 0]
  if {$worst ne ""} {
    set hold [figure [get_property $worst slack] "hold slack through $port"]
  }
  emit [format "%-18s %-6s %9s %9s  %s" $port $direction $setup $hold $endpoint]
}

proc crossing_paths {title pins side} {
  section "Worst [expr {$side eq "max" ? "setup" : "hold"}] paths $title (ns)"
  set ends [by_slack [path_ends $side -through $pins -group_path_count 10 -endpoint_path_count 1]]
  if {![llength $ends]} {
    fail "no $side path $title"
    return
  }
  emit [format "%9s  %-9s %-9s %-44s %s" slack launch capture startpoint endpoint]
  foreach end [lrange $ends 0 9] {
    set slack [figure [get_property $end slack] "slack of a path $title"]
    emit [format "%9s  %-9s %-9s %-44s %s" $slack \
            [clock_name $end startpoint_clock] [clock_name $end endpoint_clock] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  emit
  emit "Worst path of each path group:"
  emit [string trimright [captured {
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3
  }]]
}

foreach side {max min} {
  crossing_paths "into the partitions"   $into_partitions   $side
  crossing_paths "out of the partitions" $out_of_partitions $side
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Reported, not judged, because case analysis leaves some pins untimed in
# every mode, such as the banks' BIST pins outside BIST mode.
set text  [string trim [captured { check_setup -verbose -unconstrained_endpoints }]]
set lines [split $text \n]
set unconstrained {}
if {$text eq ""} {
  set unconstrained 0
  set endpoints {}
} elseif {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} [lindex $lines 0] -> unconstrained]} {
  set endpoints [lmap line [lrange $lines 1 end] { string trim $line }]
  if {[llength $endpoints] != $unconstrained} {
    fail "unparsed unconstrained endpoint list ($unconstrained counted, [llength $endpoints] listed)"
  }
} else {
  fail "unparsed unconstrained endpoint report: [lindex $lines 0]"
}

section "Unconstrained endpoints"
if {$unconstrained ne ""} {
  set by_pin {}
  foreach endpoint $endpoints {
    set level [expr {[regexp {^(u_part\d+)/} $endpoint -> instance] ? $instance : "top"}]
    regsub {\[\d+\]$} [lindex [split $endpoint /] end] {} pin
    dict incr by_pin "$level $pin"
  }
  emit "$unconstrained endpoints, by level and pin:"
  emit [format "%-10s %-16s %6s" level pin count]
  foreach key [lsort [dict keys $by_pin]] {
    emit [format "%-10s %-16s %6d" {*}$key [dict get $by_pin $key]]
  }
  emit
  foreach endpoint $endpoints { emit "  $endpoint" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set summary [format "setup %s ns, hold %s ns, %s unconstrained endpoints (%s clocks; top %s, partition %s)" \
               $worst_setup $worst_hold $unconstrained $clocks \
               [dict get $top_views rc] [dict get $partition_views rc]]
verdict [expr {![llength $failures]}] $summary
