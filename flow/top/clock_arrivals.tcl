# ============================================================================
# clock_arrivals.tcl  Pixel clock sink arrivals by trunk branch
# ============================================================================

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The partition's internal pix_clk latency at the slow corner, in ns: the
# middle of the clock tree path arcs in its slow view, which the top's timing
# uses too. PARTITION_PIX_LATENCY overrides it.
proc partition_latency {} {
  if {[info exists ::env(PARTITION_PIX_LATENCY)]} {
    return $::env(PARTITION_PIX_LATENCY)
  }
  lassign [partition_latency_bounds] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}

# The earliest and latest internal pix_clk latency of the partition at the
# slow corner, in ns: the rising values of the min and max clock tree path
# arcs in its slow view.
proc partition_latency_bounds {} {
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $path] ne "dsc_partition_slow.lib"} continue
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first {pin("pix_clk")} $text]
    set times {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
      if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> time]} {
        utl::error FLW 48 "no ${kind} clock tree path for pix_clk in $path"
      }
      lappend times $time
    }
    return $times
  }
  utl::error FLW 47 "no dsc_partition slow view among ADDITIONAL_SLOW_LIBS"
}

# Latest rising arrival of pix_clk, or the named clock, at a pin, in ns, for
# one corner
proc pix_arrival {pin corner {clock pix_clk}} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# The trunk branch above a clock pin: a region tap or a partition leaf,
# found by walking up through tree buffers and clock gates. Pins behind a
# clock gate get the prefix gated_.
proc pix_branch {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^pix_(tap_region\d|trunk_part\d)$} [$inst getName] -> branch]} {
      return [expr {$gated ? "gated_$branch" : $branch}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gated 1
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Clock pins of the top's pixel clock sinks, grouped by branch, with the
# SRAM pins in groups of their own.
proc pix_sink_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dsc_partition"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {![string match *CLK $pin_name]} continue
      } elseif {$pin_name ne "CLK" || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set branch [pix_branch $iterm]
      if {$branch eq ""} continue
      if {[$master isBlock]} { set branch "sram_$branch" }
      dict lappend groups $branch [get_pins "[$inst getName]/$pin_name"]
    }
  }
  return $groups
}

# min, max and mean arrival of a list of pins
proc arrival_spread {pins corner {clock pix_clk}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [pix_arrival $pin $corner $clock]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {} }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
       [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# The earliest and latest pix_clk sink of all partitions at the slow corner,
# in ns: each partition's pix_clk pin plus the bounds of its internal
# latency ({earliest latest}, as partition_latency_bounds gives them).
proc partition_sink_bounds {bounds} {
  lassign $bounds inside_early inside_late
  set early {}
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dsc_partition"} continue
    set pin_time [pix_arrival [get_pins [$inst getName]/pix_clk] slow]
    lappend early [expr {$pin_time + $inside_early}]
    lappend late  [expr {$pin_time + $inside_late}]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Earliest and latest sink at the slow corner of each trunk branch, as a
# dict {branch {low high}}, gated and SRAM branches counted with their tap
proc tap_arrival_ranges {} {
  set taps {}
  dict for {branch pins} [pix_sink_groups] {
    regsub {^(gated_|sram_)+} $branch {} tap
    lassign [arrival_spread $pins slow] low high
    if {[dict exists $taps $tap]} {
      lassign [dict get $taps $tap] other_low other_high
      set low  [expr {min($low, $other_low)}]
      set high [expr {max($high, $other_high)}]
    }
    dict set taps $tap [list $low $high]
  }
  return $taps
}

# Puts one padding cell in front of the named buffer, on its input net, 4 um
# below it. The caller estimates the new wires where it needs them.
proc pad_in_front {target cell name} {
  set inst  [[ord::get_db_block] findInst $target]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -net [get_nets [[$input getNet] getName]] \
    -load_pins [get_pins $target/A] \
    -location [list [to_um $x] [expr {[to_um $y] - 4.0}]] -buffer_name $name
}

# The largest padding cell of a {cell delay ...} list whose delay is at most
# 1/0.6 times what is needed (ns), or "" if none is.
proc pick_pad_cell {needed pad_cells} {
  foreach {cell delay} $pad_cells {
    if {$needed >= 0.6 * $delay} { return $cell }
  }
  return ""
}
