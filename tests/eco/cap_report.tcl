# ============================================================================
# cap_report.tcl  Capacitance report reader of the post-route stage
# ============================================================================

# Usage: tclsh tests/eco/cap_report.tcl STAGE_SCRIPT REPORT
# Reads capacitance_violators from the stage script as it stands, feeds it
# the report text in place of the timer's, and prints the pins it returns.
lassign $argv script report

set stream [open $script]
set text [read $stream]
close $stream
set start [string first "proc capacitance_violators" $text]
if {$start < 0} {
  puts "no capacitance_violators in $script"
  exit 2
}
set end [string first "\n\}\n" $text $start]
set body [string range $text $start [expr {$end + 2}]]
if {![info complete $body]} {
  puts "capacitance_violators in $script not read whole"
  exit 2
}

# Timer stand-ins
set stream [open $report]
set ::report_text [read $stream]
close $stream
proc report_check_types {args} {}
proc with_output_to_variable {name script} {
  upvar 1 $name text
  set text $::report_text
}
namespace eval utl {
  proc error {tool id message} {
    puts "ERROR $tool-$id $message"
    exit 1
  }
}

eval $body
set pins [capacitance_violators]
puts "[llength $pins] pins: $pins"
