# ============================================================================
# ir_geometry.tcl  Die, partitions and supply pins for the IR maps
# ============================================================================

proc fail {message} {
  puts stderr "ir-geometry: $message"
  exit 1
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_json {x1 y1 x2 y2} {
  return "\[[microns $x1], [microns $y1], [microns $x2], [microns $y2]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

foreach name {IR_GEOMETRY_ODB IR_GEOMETRY_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(IR_GEOMETRY_ODB)]} { fail "missing $::env(IR_GEOMETRY_ODB)" }

read_db $::env(IR_GEOMETRY_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox  [$inst getBBox]
  set entry "{\"name\": [quoted [string map {\\ {}} [$inst getName]]], \"master\": [quoted [[$inst getMaster] getName]],\
             \"box\": [box_json [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]}"
  if {[[$inst getMaster] getName] eq "dsc_partition"} {
    lappend partitions $entry
  } else {
    lappend macros $entry
  }
}

# ----------------------------------------------------------------------------
# Supply pins on their top layer
# ----------------------------------------------------------------------------
# Shapes of the net's special wires on that layer within 100 um of the north
# or south edge and shorter than 1 mm are the tap repair's bars. The grid's
# own straps on that layer run the whole die.
set edge_band [ord::microns_to_dbu 100.0]
set bar_limit [ord::microns_to_dbu 1000.0]
set nets {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "[$block getName] has no net $net_name" }

  set boxes {}
  set top_level -1
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        set top_level [expr {max($top_level, $level)}]
        lappend boxes [list $level [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $boxes]} { fail "[$block getName] has no $net_name pin" }

  set pins {}
  set pin_rects {}
  foreach entry [lsort -unique $boxes] {
    lassign $entry level layer_name x1 y1 x2 y2
    if {$level != $top_level} continue
    set top_layer $layer_name
    lappend pins [box_json $x1 $y1 $x2 $y2]
    lappend pin_rects [list $x1 $y1 $x2 $y2]
  }

  set bars {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$rect in $pin_rects} continue
      if {[$box xMax] - [$box xMin] >= $bar_limit} continue
      if {[$box yMin] >= [$die yMin] + $edge_band && [$box yMax] <= [$die yMax] - $edge_band} continue
      lappend bars [box_json {*}$rect]
    }
  }
  lappend nets "[quoted $net_name]: {\"layer\": [quoted $top_layer], \"pins\": \[[join $pins {, }]\],\
                \"bars\": \[[join [lsort -unique $bars] {, }]\]}"
  puts "ir-geometry: $net_name [llength $pins] pins on $top_layer, [llength [lsort -unique $bars]] edge bars"
}

# ----------------------------------------------------------------------------
# JSON
# ----------------------------------------------------------------------------
set handle [open $::env(IR_GEOMETRY_OUT) w]
puts $handle "{\"design\": [quoted [$block getName]], \"database\": [quoted $::env(IR_GEOMETRY_ODB)],"
puts $handle " \"die\": [box_json [$die xMin] [$die yMin] [$die xMax] [$die yMax]],"
puts $handle " \"partitions\": \[[join [lsort $partitions] ",\n  "]\],"
puts $handle " \"macros\": \[[join [lsort $macros] ",\n  "]\],"
puts $handle " \"nets\": {[join $nets ",\n  "]}}"
close $handle
puts "ir-geometry: [$block getName], [llength $partitions] partitions, [llength $macros] other blocks, in $::env(IR_GEOMETRY_OUT)"
