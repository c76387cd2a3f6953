# ============================================================================
# eco_image.tcl  Layout and new cells of the background ECO's area
# ============================================================================
# Writes the routed layout over the box that holds every new cell of the
# ECO's report (background_eco.rpt), with a margin, and a table of those
# cells' classes and centres, for eco_image.py to mark them. Cells cannot be
# highlighted outside the GUI, so the marks are drawn afterwards.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Report lines after the counts: class, master, instance name
set report [open $::env(ECO_REPORT)]
set cells {}
while {[gets $report line] >= 0} {
  if {![regexp {^(flop|logic|clock|repair|hold) +(sg13g2_\S+) +(\S+)$} $line -> class master name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name of the report in $::env(IMAGE_ODB)" }
  lappend cells [list $class $inst]
}
close $report
if {![llength $cells]} { error "no new cell listed in $::env(ECO_REPORT)" }

set box {}
foreach item $cells {
  set bbox [[lindex $item 1] getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq ""} {
    set box $corners
    continue
  }
  set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
}
set margin [ord::microns_to_dbu 40.0]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
               [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
set area_um [lmap value $area {ord::dbu_to_microns $value}]

set table [open $::env(IMAGE_CELLS) w]
puts $table "# area_um [join $area_um { }]"
puts $table "class,x_um,y_um"
foreach item $cells {
  lassign $item class inst
  set bbox [$inst getBBox]
  puts $table [format "%s,%.2f,%.2f" $class [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
}
close $table
puts [format "eco_image: %d new cells in %.1f %.1f %.1f %.1f um" [llength $cells] {*}$area_um]

save_image -width 1600 -area $area_um \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
