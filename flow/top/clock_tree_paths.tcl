# ============================================================================
# clock_tree_paths.tcl  Clock tree paths of the top's timing view
# ============================================================================

# OpenSTA's write_timing_model picks each clock's earliest and latest sink
# by latency, which counts a macro's own clock tree path (the partition
# view's min/max_clock_tree_path), but writes that sink's network delay
# alone. Where a partition's clock pin wins, the view's clock tree path
# lacks the partition's own tree: on run R37's layout the typical and slow
# views gave acq_clk's falling edge 1.168 and 1.727 ns, the partition pin's
# arrival, against 1.79 and 2.68 ns with its tree. The partition's views
# need no correction, since its sinks (flops and the kit's SRAM views) carry
# no clock tree path.
#
# correct_clock_tree_paths reads report_clock_latency -include_internal_latency
# for each clock port under the writer's conditions (no derate, no source
# latency), checks that the view holds the reported network delay of each
# winning sink, and writes the latency, tree included, in its place. Any
# arc, report line or value that it cannot match stops the run.

# Reported latency of one clock: {rise,min rise,max fall,min fall,max} ->
# {network delay, latency}
proc clock_latency_table {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set table {}
  set edge ""
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "min max" || [regexp {^-+$} $line]
        || [regexp {^Clock } $line] || [regexp {^min +max$} $line]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
      set network {}
      continue
    }
    if {$edge eq ""} {
      # Edges that change sense at the sinks are not written as
      # positive-unate arcs; their lines are skipped with their block.
      if {[regexp {latency|skew} $line]} continue
      utl::error FLW 140 "clock_tree_paths: unread line '$line' for $clock"
    }
    if {[regexp "^$number +$number +source latency\$" $line -> low high]} {
      if {$low != 0.0 || $high != 0.0} {
        utl::error FLW 141 "clock_tree_paths: $clock $edge has source latency $low/$high"
      }
    } elseif {[regexp "^$number +network latency " $line -> value]} {
      lappend network $value
    } elseif {[regexp "^$number +$number +internal clock latency\$" $line]} {
      # Counted in the latency line below
    } elseif {[regexp "^$number +$number +latency\$" $line -> low high]} {
      if {[llength $network] != 2} {
        utl::error FLW 142 "clock_tree_paths: $clock $edge without two network latency lines"
      }
      dict set table "$edge,min" [list [lindex $network 0] $low]
      dict set table "$edge,max" [list [lindex $network 1] $high]
    } elseif {[regexp "^$number +skew\$" $line]} {
      # Skew follows from the two latencies
    } else {
      utl::error FLW 143 "clock_tree_paths: unread line '$line' for $clock"
    }
  }
  foreach key {rise,min rise,max fall,min fall,max} {
    if {![dict exists $table $key]} {
      utl::error FLW 144 "clock_tree_paths: no $key latency for $clock"
    }
  }
  return $table
}

# Rewrites the positive-unate clock tree path arcs of each clock port in
# the Liberty file lib_file. Returns the number of values changed.
proc correct_clock_tree_paths {lib_file clocks} {
  # write_timing_model times without derate
  unset_timing_derate
  set handle [open $lib_file]
  set text [read $handle]
  close $handle

  set changed 0
  foreach clock $clocks {
    set table [clock_latency_table $clock]
    set start [string first "pin(\"$clock\") \{" $text]
    if {$start < 0} {
      utl::error FLW 145 "clock_tree_paths: no pin $clock in $lib_file"
    }
    # The pin's group closes at the first brace four spaces in
    set end [string first "\n    \}" $text $start]
    if {$end < 0} {
      utl::error FLW 151 "clock_tree_paths: pin $clock in $lib_file does not close"
    }
    set group [string range $text $start [expr {$end - 1}]]
    set arcs 0
    set offset 0
    while {[regexp -start $offset -indices {timing\(\) \{[^\}]*?timing_type : (min|max)_clock_tree_path;} \
              $group whole kind]} {
      set kind [string range $group {*}$kind]
      # The arc's group ends after its cell_fall table
      set arc_start [lindex $whole 0]
      set arc_end [string first "\n      \}" $group [lindex $whole 1]]
      set arc [string range $group $arc_start $arc_end]
      if {![regexp {timing_sense : positive_unate;} $arc]} {
        utl::error FLW 146 "clock_tree_paths: $clock ${kind}_clock_tree_path is not positive-unate"
      }
      foreach {table_name edge} {cell_rise rise cell_fall fall} {
        set pattern [format {%s\(scalar\) \{\s*values\("([^"]+)"\);} $table_name]
        if {![regexp -indices $pattern $arc -> value_range]} {
          utl::error FLW 147 "clock_tree_paths: $clock ${kind}_clock_tree_path without a scalar $table_name"
        }
        set written [string range $arc {*}$value_range]
        lassign [dict get $table "$edge,$kind"] network latency
        if {abs($written - $network) > 0.0015} {
          utl::error FLW 148 [format "clock_tree_paths: %s %s %s: view %s, reported network delay %s" \
                                $clock $edge $kind $written $network]
        }
        if {abs($latency - $network) > 0.0005} {
          set arc [string replace $arc {*}$value_range [format "%.5f" $latency]]
          utl::info FLW 149 [format "%s %s-edge %s_clock_tree_path: %s ns written, %.5f ns with the sink's own tree" \
                               $clock $edge $kind $written $latency]
          incr changed
        }
      }
      set group [string replace $group $arc_start $arc_end $arc]
      set offset [expr {$arc_start + [string length $arc]}]
      incr arcs
    }
    if {$arcs != 2} {
      utl::error FLW 150 "clock_tree_paths: $clock has $arcs clock tree path arcs, not 2"
    }
    set text [string replace $text $start [expr {$end - 1}] $group]
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  return $changed
}
