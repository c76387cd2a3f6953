# ============================================================================
# mode_sdc.tcl  Self-contained SDC of one mode of a routed level
# ============================================================================

set source $::env(SDC_SOURCE)
set output $::env(SDC_OUTPUT)
if {![file exists $source]} {
  utl::error FLW 98 "missing SDC $source"
}

# Port budgets count from the mean leaf arrival, so the reference pins are
# chosen on the extracted tree at the slow corner, where sign-off sets up.
source flow/common/load_level.tcl
load_level 6_final slow
read_sdc $source

file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 6 $output.tmp

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
set stream [open $output.tmp]
set text [read $stream]
close $stream

# Ports named by every command of one kind, continued lines joined
proc ports_of {text command} {
  set found {}
  foreach line [split [regsub -all {\\\n} $text " "] \n] {
    if {[lindex [split $line] 0] ne $command} continue
    foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
      lappend found {*}$names
    }
  }
  return [lsort -unique $found]
}

set problems {}
if {[regexp -line {^\s*(source|include)\s} $text]} {
  lappend problems "the written file sources another file"
}
foreach clock [all_clocks] {
  if {![regexp "create_clock -name [get_name $clock] " $text]} {
    lappend problems "no create_clock for [get_name $clock]"
  }
}
foreach side {-early -late} {
  if {![regexp -line "^set_timing_derate $side " $text]} {
    lappend problems "no $side derate"
  }
}

# Every input is a clock, held by case analysis, a reset bounded by a
# maximum delay, or has an input delay. Every output has an output delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
set covered [concat $clock_ports [ports_of $text set_case_analysis] [ports_of $text set_max_delay] \
               [ports_of $text set_input_delay]]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $covered} {
    lappend problems "input [get_full_name $port] is unconstrained"
  }
}
set delayed [ports_of $text set_output_delay]
foreach port [all_outputs] {
  if {[get_full_name $port] ni $delayed} {
    lappend problems "output [get_full_name $port] has no output delay"
  }
}

if {[llength $problems]} {
  utl::error FLW 99 "$output: [join [lrange $problems 0 9] {; }]"
}
file rename -force $output.tmp $output
puts "wrote $output from $source: [llength [split $text \n]] lines, [llength [all_clocks]] clocks"
