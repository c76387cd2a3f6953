# ============================================================================
# clock_groups.tcl  One buffer for each group of far register clock pins
# ============================================================================

# The tree builder drove 29 acquisition registers (u_acq_in, beside the
# acquisition ports) and one request register from tree buffers 336 to
# 1,392 um away, and the post-route stage gave each of those clock pins a
# buffer of its own (run R22). After the tree is built, every register
# clock pin whose driver lies farther than ECO_CLOCK_PIN_REACH (um) away is
# collected here instead; the pins of one driver are grouped from west to
# east, at most 8 to a group (the Liberty fanout limit) and within
# CLOCK_GROUP_SPAN (um, half perimeter) of each other, and each group gets
# one buffer at its centre. clock_pad.tcl and timing repair follow.
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {$::env(ECO_CLOCK_PIN_REACH) * $dbu}]
set span  [expr {$::env(CLOCK_GROUP_SPAN) * $dbu}]
set far [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
  if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
  dict lappend far [get_full_name $net] [list $x $y $pin]
}

set groups 0
set moved 0
dict for {net_name sinks} $far {
  set net [get_nets $net_name]
  set group {}
  set sinks [lsort -real -index 0 $sinks]
  lappend sinks {}
  foreach sink $sinks {
    if {[llength $group] && [llength $sink]} {
      set xs [lmap item [concat $group [list $sink]] {lindex $item 0}]
      set ys [lmap item [concat $group [list $sink]] {lindex $item 1}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] < 8 && $extent <= $span} {
        lappend group $sink
        continue
      }
    }
    if {[llength $group]} {
      set cx [expr {[::tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 0}]] / double([llength $group] * $dbu)}]
      set cy [expr {[::tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 1}]] / double([llength $group] * $dbu)}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -load_pins [lmap item $group {lindex $item 2}] \
        -location [list $cx $cy] \
        -buffer_name clkslew_group_$groups
      utl::info FLW 116 [format "%d clock pins on %s, %.0f um or more from their driver, given buffer clkslew_group_%d" \
                          [llength $group] $net_name $::env(ECO_CLOCK_PIN_REACH) $groups]
      incr groups
      incr moved [llength $group]
    }
    set group [expr {[llength $sink] ? [list $sink] : {}}]
  }
}
utl::info FLW 117 "$moved far register clock pins in $groups groups"
