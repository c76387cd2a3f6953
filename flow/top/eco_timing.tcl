# ============================================================================
# eco_timing.tcl  Post-route timing ECO of the top on extracted parasitics
# ============================================================================

# The flow repairs last on global-route parasitics. This stage reads the
# routed and filled database and extracts it per corner as the final stage
# does. On those figures it moves the pixel clock into its leaf window,
# splits clock buffers over the fanout limit, isolates clock pins with a
# slow edge, and repairs setup and recovery by sizing and then hold. Slew
# and capacitance are repaired on the placement estimate, and the new cells
# are placed. flow/top/eco_route.tcl then routes the top again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics per corner, as flow/common/extract.tcl writes them
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set stem $::env(OBJECTS_DIR)/eco_route
write_spef ${stem}_typ.spef
set file [open ${stem}_typ.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open ${stem}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $corner ${stem}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Fillers come out first, so that new cells can be legalised.
remove_fillers

# ----------------------------------------------------------------------------
# Pixel-clock leaf window on extracted wires
# ----------------------------------------------------------------------------
# The branches were balanced on the global-route estimate, which puts the
# trunk's long wires later than extraction does. Every sink moves by the
# same amount when delay cells go in front of the trunk's centre buffer, so
# the spread stays and the window is met by its middle.
source flow/top/clock_arrivals.tcl

proc pix_sink_range {latency} {
  set times {}
  dict for {branch pins} [pix_sink_groups] {
    lassign [arrival_spread $pins slow] low high
    lappend times $low $high
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dsc_partition"} continue
    lappend times [expr {[pix_arrival [get_pins [$inst getName]/pix_clk] slow] + $latency}]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set latency  [partition_latency]
set earliest $::env(PIX_SINK_EARLIEST)
set latest   $::env(PIX_SINK_LATEST)
set centre   [expr {($earliest + $latest) / 2.0}]
set pad_cells {
  sg13g2_dlygate4sd3_1 1.00
  sg13g2_dlygate4sd1_1 0.45
  sg13g2_buf_2         0.12
}
unset_timing_derate
set count 0
while {$count < 6} {
  lassign [pix_sink_range $latency] low high
  set needed [expr {min($centre - ($low + $high) / 2.0, $latest - $high)}]
  set cell ""
  foreach {candidate delay} $pad_cells {
    if {$needed >= 0.6 * $delay} {
      set cell $candidate
      break
    }
  }
  utl::info FLW 63 [format "pix_clk sinks %.3f to %.3f ns at slow, %.3f ns to the window's middle" \
                      $low $high [expr {$centre - ($low + $high) / 2.0}]]
  if {$cell eq ""} break
  set target [$block findInst pix_trunk_centre]
  lassign [$target getLocation] x y
  set input_net [[$target findITerm A] getNet]
  insert_buffer -buffer_cell $cell -net [get_nets [$input_net getName]] \
    -load_pins [get_pins pix_trunk_centre/A] \
    -location [list [to_um $x] [expr {[to_um $y] - 4.0}]] \
    -buffer_name pix_pad_eco_$count
  incr count
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Clock nets: fanout and slew
# ----------------------------------------------------------------------------
# The tree builder leaves a few buffers with 16 sinks against the Liberty
# fanout limit of 8. Each gets a twin of its own size on the same input,
# which takes the half of the sinks that lies east, so that both halves
# keep the original delay.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}

set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|pix_)} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [clock_loads $net]
  if {[llength $loads] <= 8} continue
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set east [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 1}]
  set name [$inst getName]_twin
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $east {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
  $twin setPlacementStatus PLACED
  $twin setSourceType NETLIST
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $twin_net
  }
  utl::info FLW 68 "clock buffer [$inst getName]: [llength $loads] sinks split, [llength $east] to $name"
  incr split
}

# A register clock pin at the end of a long clock wire is given a buffer of
# its own beside it. The limit is 150 ps at the typical corner, which came
# to about 195 ps at the slow corner on the same pin.
sta::worst_slack_cmd max
set isolated 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::time_sta_ui [$vertex slew rise max]] <= 0.18} continue
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [to_um $x] [to_um $y]] -buffer_name clkslew_$isolated
  utl::info FLW 69 "clock pin $name given a buffer of its own"
  incr isolated
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and recovery are repaired by sizing alone, which keeps every net and
# so every extracted wire. The reset tree's chains of single-strength
# buffers missed recovery by 0.20 ns on the sign-off extraction, while the
# worst setup-type slack read here was +0.26 ns; whether that figure held
# the recovery checks was not established, so the margin is wide.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100

# Hold is repaired on the extracted wires.
set hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Slew and capacitance are repaired on the placement estimate, which covers
# the nets that repair splits; extracted wires left such nets without
# parasitics, and one round on them left 1.8 mm nets on single buffers. The
# long broadcast nets to the partitions and request registers exceed the
# limits by up to 48% on extraction at the slow corner, so the estimate is
# given a margin.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_check_types -max_slew -max_capacitance -max_fanout -violators
detailed_placement
check_placement -verbose

# The edited database, routed by flow/top/eco_route.tcl
orfs_write_db $results/5_4_eco_edit.odb
