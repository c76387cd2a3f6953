# ============================================================================
# eco_timing.tcl  Post-route timing ECO of the top on extracted parasitics
# ============================================================================

# The flow repairs hold last on global-route parasitics. This stage reads the
# routed and filled database, extracts it per corner as the final stage does,
# repairs hold on those figures and design rules on the placement estimate,
# and places the new cells.
# flow/top/eco_route.tcl then routes the top again.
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
# Repair
# ----------------------------------------------------------------------------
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
