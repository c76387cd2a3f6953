# ============================================================================
# supply_connect.tcl  Copy of a stage with its supply pins on their nets
# ============================================================================

# The route stage leaves the supply pins of the fill cells and of the
# buffers, delay cells and diodes that it inserts on no net, and only the
# post-route stage runs global_connect. The sign-off ir check refuses such
# a database, so a copy is joined by the rules that the database holds.

proc fail {message} {
  puts stderr "supply-connect: $message"
  exit 1
}

proc loose_pins {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend loose $iterm }
    }
  }
  return $loose
}

proc supply_pin_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { incr count [llength [$net getITerms]] }
  }
  return $count
}

foreach name {SUPPLY_CONNECT_IN SUPPLY_CONNECT_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(SUPPLY_CONNECT_IN)]} { fail "missing $::env(SUPPLY_CONNECT_IN)" }

read_db $::env(SUPPLY_CONNECT_IN)
set block [ord::get_db_block]
if {![llength [$block getGlobalConnects]]} { fail "$::env(SUPPLY_CONNECT_IN) holds no global connect rule" }

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
set loose [loose_pins $block]
set instances [dict create]
set masters [dict create]
foreach iterm $loose {
  set inst [$iterm getInst]
  if {[dict exists $instances $inst]} continue
  dict set instances $inst 1
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master]} { dict incr masters $master }
}
set joined_before [supply_pin_count $block]
global_connect

set left [loose_pins $block]
if {[llength $left]} {
  fail "[llength $left] supply pins stay on no net, such as [[[lindex $left 0] getInst] getName]/[[[lindex $left 0] getMTerm] getName]"
}
if {[supply_pin_count $block] != $joined_before + [llength $loose]} {
  fail "global_connect joined more than the loose supply pins"
}
puts "supply-connect: [llength $loose] supply pins of [dict size $instances] instances joined"
puts "supply-connect: other than fill cells [join [lmap {master count} $masters {string cat "$count $master"}] {, }]"

write_db $::env(SUPPLY_CONNECT_OUT)
