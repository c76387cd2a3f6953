# ============================================================================
# window_trim.tcl  Pixel-clock leaf window on the routed post-route stage
# ============================================================================

# The post-route stage balances the pixel clock on the extraction of the
# filled route, before its own edits are routed. Its cells have no wires
# there, and in a run with the placement-stage buffers of
# flow/top/post_global_place.tcl its estimate of the window (3.580 to
# 4.110 ns) was 0.1 ns late: the flat check on the flow's extraction found
# 3.485 to 3.977 ns, and tap_region0's sinks 0.14 ns before the
# partitions'. This stage reads the extraction of the routed stage, where
# the same estimate came within 0.05 ns of the flat check on two layouts,
# puts sg13g2_buf_2 cells in front of early region taps and of the trunk's
# centre buffer, and routes the nets that they touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

set results $::env(RESULTS_DIR)
source flow/top/eco_layout.tcl
source flow/top/clock_arrivals.tcl
remove_fillers
set before [layout_snapshot]

read_spef -corner slow $results/5_4_eco_slow.spef
read_spef -corner fast $results/5_4_eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Sinks at the slow corner before derate, as the leaf window is set: each
# top branch's earliest and latest, and each partition's pix_clk pin plus
# the earliest and latest clock tree path of its slow view. The routing is
# done, so no late error is added.
set bounds [partition_latency_bounds]
proc trim_window {bounds} {
  lassign [partition_sink_bounds $bounds] low high
  dict for {tap range} [tap_arrival_ranges] {
    lassign $range tap_low tap_high
    set low  [expr {min($low, $tap_low)}]
    set high [expr {max($high, $tap_high)}]
  }
  list $low $high
}

# PIX_PAD_DELAY is a sg13g2_buf_2 in front of a tap or trunk buffer, in
# place at the slow corner with its wires (0.10 to 0.14 ns on the routed
# layouts of runs R22 and R24). The window is centred on its middle less
# PIX_SIGNOFF_SHIFT, the shift by which sign-off's extraction is expected to
# read the window later than the flow's (flow/top/config.mk gives the
# shifts seen on earlier layouts).
set delay  $::env(PIX_PAD_DELAY)
set shift  $::env(PIX_SIGNOFF_SHIFT)
set margin $::env(PIX_WINDOW_MARGIN)
set earliest $::env(PIX_SINK_EARLIEST)
set latest   $::env(PIX_SINK_LATEST)

sta::worst_slack_cmd max
lassign [trim_window $bounds] low high
utl::info FLW 118 [format "pix_clk sinks %.3f to %.3f ns at slow on the routed stage, %.3f to %.3f ns with the sign-off shift" \
                     $low $high [expr {$low + $shift}] [expr {$high + $shift}]]

# Region taps whose earliest sink lies more than half a pad before the
# partitions' earliest sink, while their latest sink stays a pad before
# the partitions' latest
lassign [partition_sink_bounds $bounds] part_early part_late
set padded 0
dict for {tap range} [tap_arrival_ranges] {
  if {![string match tap_region* $tap]} continue
  lassign $range tap_low tap_high
  set count 0
  while {$tap_low + $count * $delay + $delay / 2.0 < $part_early
         && $tap_high + ($count + 1) * $delay <= $part_late && $count < 4} {
    pad_in_front pix_$tap sg13g2_buf_2 pix_pad_${tap}_trim_$count
    incr count
  }
  utl::info FLW 119 [format "pix_clk %s: %.3f to %.3f ns, partition sinks %.3f to %.3f ns, %d pads" \
                       $tap $tap_low $tap_high $part_early $part_late $count]
  incr padded $count
}
sta::worst_slack_cmd max
lassign [trim_window $bounds] low high

# Then the trunk's centre, while the middle lies half a pad or more before
# the window's middle less the shift, and only while the latest sink stays
# PIX_WINDOW_MARGIN inside the window's end with the shift
set target [expr {($earliest + $latest) / 2.0 - $shift}]
set count 0
while {$target - ($low + $high) / 2.0 - $count * $delay >= $delay / 2.0
       && $high + $shift + ($count + 1) * $delay <= $latest - $margin && $count < 4} {
  pad_in_front pix_trunk_centre sg13g2_buf_2 pix_pad_trim_$count
  incr count
}
utl::info FLW 120 [format "pix_clk sinks %.3f to %.3f ns after the tap pads, middle %.3f ns against %.3f ns: %d pads at the trunk's centre, %.3f to %.3f ns expected at sign-off" \
                     $low $high [expr {($low + $high) / 2.0}] $target $count \
                     [expr {$low + $shift + $count * $delay}] [expr {$high + $shift + $count * $delay}]]
incr padded $count

if {$padded} {
  place_changed_cells $before
  check_placement -verbose
  set eco_stage 5_5_trim
  set eco_supply_bars 0
  source flow/top/eco_route.tcl
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $results/5_5_trim.odb
}
