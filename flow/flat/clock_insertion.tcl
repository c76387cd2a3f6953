# ============================================================================
# clock_insertion.tcl  Pixel-clock insertion and skew over every sink
# ============================================================================

set mode $::env(FLAT_MODE)
set tool "clock-insertion $mode"

source [file join [file dirname [info script]] flat_design.tcl]

set targets $::env(FLAT_CLOCK_TARGETS)
set sdc     $::env(FLAT_SDC)
foreach file [list $targets $sdc] {
  if {![file exists $file]} { stop "missing $file" }
}
source $targets

read_flat_design
check_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Every clock gate is taken as open. With mbist_mode held at 0 the timer
# keeps the partition's BIST clock gate shut, even in shift mode, and the
# flops behind it would drop out of the tree.
unset_case_analysis [get_ports {scan_enable test_mode mbist_mode}]

# Pin properties read the timing graph as it stands and crash on one that
# was never searched, so the search is brought up to date before each use.
sta::find_timing

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
proc level_of {name} {
  expr {[regexp {^(u_part\d+)/} $name -> instance] ? $instance : "top"}
}

# Flops on each clock, by level. Every flop that is on neither acq_clk nor
# ring_clk must be a pix_clk sink, so a flop that the tree misses shows up.
set levels [list top {*}$partitions]
foreach level $levels {
  foreach kind {all pix_clk acq_clk ring_clk} { dict set flop_count $level $kind 0 }
}
foreach register [all_registers -edge_triggered] {
  if {![get_property $register is_memory]} {
    dict update flop_count [level_of [get_full_name $register]] counts { dict incr counts all }
  }
}
foreach clock {acq_clk ring_clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {![get_property $register is_memory]} {
      dict update flop_count [level_of [get_full_name $register]] counts { dict incr counts $clock }
    }
  }
}

# name -> {kind pin}
set sinks {}
foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_memory]} continue
  set name  [get_full_name $pin]
  set level [level_of $name]
  dict update flop_count $level counts { dict incr counts pix_clk }
  dict set sinks $name [list [expr {$level eq "top" ? "top flop" : "partition flop"}] $pin]
}

proc on_clock {pin {clock pix_clk}} {
  expr {$clock in [lmap each [get_property $pin clocks] { get_name $each }]}
}

# SRAM clock pins must be exactly the listed ones
set sram_missing {}
foreach {instance pins} $sram_clock_pins {
  foreach name $pins {
    set pin [get_pins -quiet $instance/$name]
    if {$pin eq "" || ![on_clock $pin]} {
      lappend sram_missing $instance/$name
      continue
    }
    dict set sinks $instance/$name [list "SRAM clock pin" $pin]
  }
}
set sram_extra {}
foreach macro [all_registers -clock pix_clk] {
  if {![get_property $macro is_memory]} continue
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *CLK [get_property $pin name]] && ![dict exists $sinks $name] && [on_clock $pin]} {
      lappend sram_extra $name
    }
  }
}

section "Sinks of pix_clk"
emit [format "%-10s %8s %8s %8s %8s %10s" level flops pix_clk acq_clk ring_clk "no clock"]
set partition_pix {}
foreach level $levels {
  set counts [dict get $flop_count $level]
  set unclocked [expr {[dict get $counts all] - [dict get $counts pix_clk] - [dict get $counts acq_clk] - [dict get $counts ring_clk]}]
  emit [format "%-10s %8d %8d %8d %8d %10d" $level {*}[dict values $counts] $unclocked]
  if {$unclocked} {
    fail "$level has $unclocked flops on no clock, or on two"
  }
  if {$level ne "top"} { lappend partition_pix [dict get $counts pix_clk] }
}
if {[llength [lsort -unique $partition_pix]] != 1} {
  fail "the partitions differ in pix_clk flops: $partition_pix"
}

set sram_expected [expr {[llength [concat {*}[dict values $sram_clock_pins]]]}]
set sram_found    [expr {$sram_expected - [llength $sram_missing]}]
set macros        [dict size $sram_clock_pins]
set top_flops       [dict get $flop_count top pix_clk]
set partition_flops [tcl::mathop::+ {*}$partition_pix]
emit
emit [format "%-18s %8s %s" kind sinks expected]
emit [format "%-18s %8d %s" "top flops" $top_flops "every top flop not on acq_clk or ring_clk"]
emit [format "%-18s %8d %s" "partition flops" $partition_flops "4 x [lindex $partition_pix 0], equal in every partition"]
emit [format "%-18s %8d %s" "SRAM clock pins" $sram_found "$sram_expected on $macros macros"]
emit [format "%-18s %8d" "all" [dict size $sinks]]
foreach name $sram_missing { fail "SRAM clock pin $name is missing or not on pix_clk" }
foreach name $sram_extra   { fail "SRAM clock pin $name is on pix_clk but not listed" }

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising arrival at every sink, less any source latency at the clock's port
proc measure {label {clock pix_clk} {sinks ""}} {
  if {$sinks eq ""} { set sinks $::sinks }
  set source_pin [sta::get_port_pin [get_ports $clock]]
  sta::find_timing
  set source [get_property $source_pin arrival_max_rise]
  set arrivals {}
  set unreached {}
  foreach name [dict keys $sinks] {
    set arrival [get_property [lindex [dict get $sinks $name] 1] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals $name [format %.3f [expr {$arrival - $source}]]
    } else {
      lappend unreached "$name ($arrival)"
    }
  }
  if {[llength $unreached]} {
    fail "$label arrival unparsed at [llength $unreached] sinks, first [lindex $unreached 0]"
  }
  return $arrivals
}

proc statistics {arrivals} {
  set values [dict values $arrivals]
  if {![llength $values]} { return {} }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [lmap value [list $low $high $mean [expr {$high - $low}]] { format %.3f $value }]
}

proc kind_arrivals {arrivals kind {sinks ""}} {
  if {$sinks eq ""} { set sinks $::sinks }
  dict filter $arrivals script {name arrival} {
    expr {[lindex [dict get $sinks $name] 0] eq $kind}
  }
}

unset_timing_derate
set nominal [statistics [measure nominal]]

set_timing_derate -late $late_derate
set derated_arrivals [measure derated]
set derated [statistics $derated_arrivals]

set tree_summary {}
if {![llength $nominal] || ![llength $derated]} {
  stop "no arrival measured at any sink"
}
lassign $derated low high mean skew

section "Insertion from the pix_clk port (ns)"
emit "Mode $mode from $sdc, with every clock gate taken as open."
emit "Late arrivals with set_timing_derate -late $late_derate on cell and net delays, early derate 1.0."
emit "Arrivals count from the pix_clk edge at the port and include the SDC's port driver (sg13g2_buf_4)."
emit
emit [format "%-18s %8s %8s %8s %8s %8s" kind sinks min max mean spread]
foreach kind {"top flop" "partition flop" "SRAM clock pin"} {
  set part [kind_arrivals $derated_arrivals $kind]
  emit [format "%-18s %8d %8s %8s %8s %8s" $kind [dict size $part] {*}[statistics $part]]
}
emit [format "%-18s %8d %8s %8s %8s %8s" all [dict size $derated_arrivals] {*}$derated]
emit [format "%-18s %8d %8s %8s %8s %8s" "all, no derate" [dict size $derated_arrivals] {*}$nominal]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
proc judge {label measured relation limit} {
  set passed [expr "$measured $relation $limit"]
  emit [format "%-34s %9s %3s %7.3f  %s" $label $measured $relation $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} { lappend ::failures "$label $measured ns against $relation $limit ns" }
}

section "Limits (ns)"
judge "insertion max, derated"  $high <= $insertion_max_ns
judge "skew, derated"           $skew <= $skew_max_ns
lassign $leaf_window_ns window_low window_high
if {$corner eq "slow"} {
  judge "leaf window min, no derate" [lindex $nominal 0] >= $window_low
  judge "leaf window max, no derate" [lindex $nominal 1] <= $window_high
} else {
  emit "Leaf window $window_low to $window_high ns is set at the slow corner and not judged here."
}

# ----------------------------------------------------------------------------
# Acquisition and ring trees
# ----------------------------------------------------------------------------
section "Insertion of acq_clk and ring_clk from their ports (ns)"
emit "Reported, not judged. Late arrivals with the same derate as pix_clk."
emit
emit [format "%-10s %-18s %8s %8s %8s %8s %8s" clock kind sinks min max mean spread]
foreach clock {acq_clk ring_clk} {
  set tree {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![on_clock $pin $clock]} continue
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "SRAM clock pin" : "flop"}]
    dict set tree [get_full_name $pin] [list $kind $pin]
  }
  if {![dict size $tree]} {
    fail "no sink on $clock"
    continue
  }
  unset_timing_derate
  set tree_nominal [statistics [measure "$clock nominal" $clock $tree]]
  set_timing_derate -late $late_derate
  set tree_derated [measure "$clock derated" $clock $tree]
  foreach kind {flop "SRAM clock pin"} {
    set part [kind_arrivals $tree_derated $kind $tree]
    if {![dict size $part]} continue
    emit [format "%-10s %-18s %8d %8s %8s %8s %8s" $clock $kind [dict size $part] {*}[statistics $part]]
  }
  set tree_figures [statistics $tree_derated]
  emit [format "%-10s %-18s %8d %8s %8s %8s %8s" $clock all [dict size $tree_derated] {*}$tree_figures]
  emit [format "%-10s %-18s %8d %8s %8s %8s %8s" $clock "all, no derate" [dict size $tree_derated] {*}$tree_nominal]
  dict set tree_summary $clock [lrange $tree_figures 0 1]
}

# ----------------------------------------------------------------------------
# Earliest and latest sinks
# ----------------------------------------------------------------------------
set earliest [lrange [lsort -real -stride 2 -index 1 $derated_arrivals] 0 19]
set latest   [lrange [lsort -real -stride 2 -index 1 -decreasing $derated_arrivals] 0 19]
foreach {title pairs} [list "Earliest sinks, derated (ns)" $earliest "Latest sinks, derated (ns)" $latest] {
  section $title
  emit [format "%8s  %-16s %s" arrival kind sink]
  foreach {name arrival} $pairs {
    emit [format "%8s  %-16s %s" $arrival [lindex [dict get $sinks $name] 0] $name]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set trees [join [lmap {clock span} $tree_summary { format "%s %s to %s ns" $clock {*}$span }] ", "]
set summary [format "insertion %s to %s ns, mean %s, skew %s ns, %d sinks (%d top flops, %d partition flops, %d SRAM clock pins on %d macros); %s; late derate %s; top %s, partition %s" \
               $low $high $mean $skew [dict size $sinks] $top_flops $partition_flops $sram_found $macros \
               $trees $late_derate [dict get $top_views rc] [dict get $partition_views rc]]
verdict [expr {![llength $failures]}] $summary
