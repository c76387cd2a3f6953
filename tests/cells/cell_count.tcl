# ============================================================================
# cell_count.tcl  Placed cells of one level by class and stage
# ============================================================================

# Classes by instance name, after fill, macros, antenna diodes and ties,
# which go by master. The first matching pattern wins.
set name_classes {
  hold       {hold*}
  clock      {clkbuf* clkload* delaybuf* clkslew* pix_trunk* pix_tap_region* pix_pad*}
  scan       {scan_in_*_buffer scan_out_*_buffer}
  port       {input* output* portbuf* portin*}
  repair     {place* fanout* wire* load_slew* max_cap* max_length* split* rebuffer* partbuf* macrobuf*}
}
set class_order {logic tie port repair hold clock scan antenna}

proc classify {name master} {
  if {[$master isBlock]} { return macro }
  set master_name [$master getName]
  if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} { return fill }
  if {[string match sg13g2_antenna* $master_name]} { return antenna }
  if {[string match sg13g2_tie* $master_name]} { return tie }
  foreach {class patterns} $::name_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $class }
    }
  }

  # Synthesis names: numbered cells, registers and cells under RTL instances
  if {[regexp {^_[0-9]+_$} $name] || [string first "\$" $name] >= 0 || [string first . $name] >= 0} {
    return logic
  }
  return unclassified
}

proc instance_names {path} {
  if {![file readable $path]} { utl::error FLW 130 "missing database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} { utl::error FLW 131 "no design in $path" }
  set names [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  if {![dict size $names]} { utl::error FLW 132 "no instances in $path" }
  return $names
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
if {![file readable $::env(CELL_ODB)]} { utl::error FLW 133 "missing database $::env(CELL_ODB)" }
read_db $::env(CELL_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------------
# CELL_STAGES lists label and database of every earlier stage in order. A
# cell counts in the first stage whose database holds its name, and under
# the final label when none does.
set stages {}
set stage_names {}
foreach {label path} $::env(CELL_STAGES) {
  lappend stages $label
  lappend stage_names [instance_names $path]
}
lappend stages $::env(CELL_FINAL_LABEL)

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set counts [dict create]
set masters [dict create]
set unclassified {}
set tie_macro_pins 0
set scan_flops 0
set plain_flops 0
set latches 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set class  [classify $name $master]
  if {$class eq "unclassified"} {
    lappend unclassified "$name ([$master getName])"
    continue
  }
  if {$class in {fill macro}} {
    dict incr counts "$class,total"
    continue
  }

  set stage [lindex $stages end]
  foreach label [lrange $stages 0 end-1] names $stage_names {
    if {[dict exists $names $name]} {
      set stage $label
      break
    }
  }
  dict incr counts "$class,$stage"
  dict incr counts "$class,total"
  dict incr masters "$class,[$master getName]"

  set master_name [$master getName]
  if {$class eq "tie"} {
    set macro_load 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro_load 1 }
      }
    }
    incr tie_macro_pins $macro_load
  }
  if {[string match sg13g2_sdf* $master_name]} { incr scan_flops }
  if {[string match sg13g2_df* $master_name]} { incr plain_flops }
  if {[string match sg13g2_dl* $master_name] && ![string match sg13g2_dlygate* $master_name]} { incr latches }
}

proc count {class column} {
  if {[dict exists $::counts "$class,$column"]} { return [dict get $::counts "$class,$column"] }
  return 0
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $::env(CELL_REPORT) w]
set columns [concat $stages total]
set rule [string repeat - [expr {12 + 11 * [llength $columns]}]]

puts $out "Cells of [$block getName] in $::env(CELL_ODB), by class and first stage"
puts $out $rule
puts $out [format "%-12s%s" class [join [lmap column $columns {format %11s $column}] ""]]
puts $out $rule
foreach class $class_order {
  puts $out [format "%-12s%s" $class [join [lmap column $columns {format %11d [count $class $column]}] ""]]
}
puts $out $rule
foreach {label classes} {
  {placed}     {logic tie port repair hold clock scan}
  {with diodes} {logic tie port repair hold clock scan antenna}
} {
  set row {}
  foreach column $columns {
    set sum 0
    foreach class $classes { incr sum [count $class $column] }
    lappend row [format %11d $sum]
  }
  puts $out [format "%-12s%s" $label [join $row ""]]
}
puts $out $rule
puts $out [format "%-12s%11d" fill [count fill total]]
puts $out [format "%-12s%11d" macros [count macro total]]
puts $out ""
puts $out "tie cells driving macro pins  [format %6d $tie_macro_pins]"
puts $out "tie cells driving cell pins   [format %6d [expr {[count tie total] - $tie_macro_pins}]]"
puts $out "scan flops                    [format %6d $scan_flops]"
puts $out "flops without scan            [format %6d $plain_flops]"
puts $out "latches                       [format %6d $latches]"
puts $out ""
puts $out "Masters by class"
foreach key [lsort [dict keys $masters]] {
  lassign [split $key ,] class master
  puts $out [format "  %-10s %-36s %7d" $class $master [dict get $masters $key]]
}

if {[llength $unclassified]} {
  puts $out ""
  puts $out "FAIL [llength $unclassified] cells in no class"
  foreach miss [lrange $unclassified 0 19] { puts $out "  $miss" }
}
close $out

if {[llength $unclassified]} {
  utl::error FLW 134 "[llength $unclassified] cells in no class, first [lindex $unclassified 0]"
}
