# ============================================================================
# clock_pad.tcl  Pad top pixel clock branches to the partition latency
# ============================================================================

source flow/top/clock_arrivals.tcl

set block    [ord::get_db_block]
set corner   slow
set latency  [partition_latency]
set earliest $::env(PIX_SINK_EARLIEST)
set latest   $::env(PIX_SINK_LATEST)
set centre   [expr {($earliest + $latest) / 2.0}]

# Wires are estimated from the global route once there is one.
proc estimate_wires {} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The leaf window is set before derate, so the derates stay off until the
# SDC is read again.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_wires

# Delay of each padding cell at the slow corner in place, in ns
set pad_cells {
  sg13g2_dlygate4sd3_1 1.00
  sg13g2_dlygate4sd1_1 0.45
  sg13g2_buf_2         0.12
}

proc partition_pin_arrival {index corner} {
  sta::worst_slack_cmd max
  pix_arrival [get_pins u_part$index/pix_clk] $corner
}

proc partition_arrivals {corner latency} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dsc_partition"} continue
    lappend times [expr {[pix_arrival [get_pins [$inst getName]/pix_clk] $corner] + $latency}]
  }
  return $times
}

# Puts one padding cell in front of a group of pins on one net, at the
# first pin. The legaliser moves it off the macro later.
proc pad_pins {pins cell name} {
  set pin   [lindex $pins 0]
  set net   [get_nets -of_objects $pin]
  set inst  [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list [to_um $x] [to_um $y]] -buffer_name $name
  estimate_wires
}

# Spread of the top's register branches, {low high}
proc region_spread {corner} {
  set groups [pix_sink_groups]
  set pins {}
  foreach branch [dict keys $groups] {
    if {[string match *tap_region* $branch]} { lappend pins {*}[dict get $groups $branch] }
  }
  lrange [arrival_spread $pins $corner] 0 1
}

proc partition_sink_mean {corner latency} {
  set times [partition_arrivals $corner $latency]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Middles of the top's ungated register branches
proc region_middles {corner} {
  set middles {}
  dict for {branch pins} [pix_sink_groups] {
    if {![string match tap_region* $branch]} continue
    lassign [arrival_spread $pins $corner] low high
    lappend middles [expr {($low + $high) / 2.0}]
  }
  return $middles
}

# ----------------------------------------------------------------------------
# Common padding ahead of the centre
# ----------------------------------------------------------------------------
# Every sink shares it. It moves the whole tree towards the middle of the
# window while the latest register stays inside it.
set count 0
while 1 {
  lassign [region_spread $corner] low high
  set early [tcl::mathfunc::min {*}[region_middles $corner]]
  set cell [pick_pad_cell [expr {min($centre - $early, $latest - $high)}] $pad_cells]
  if {$cell eq ""} break
  pad_in_front pix_trunk_centre $cell pix_pad_centre_$count
  estimate_wires
  incr count
}
lassign [region_spread $corner] top_low top_high

# ----------------------------------------------------------------------------
# Partition leaves
# ----------------------------------------------------------------------------
# The partition's tree is shallower than the top's register trees, so each
# leaf is padded until the partition's sinks meet the middle of the window.
foreach index {0 1 2 3} {
  set count 0
  while 1 {
    set needed [expr {$centre - [partition_pin_arrival $index $corner] - $latency}]
    set cell [pick_pad_cell $needed $pad_cells]
    if {$cell eq ""} break
    pad_in_front pix_trunk_part$index $cell pix_pad_part${index}_$count
    estimate_wires
    incr count
  }
}
set partition_sink [partition_sink_mean $corner $latency]
utl::info FLW 43 [format "pix_clk partition sinks at %.3f ns (internal %.3f ns), top registers %.3f to %.3f ns" \
                    $partition_sink $latency $top_low $top_high]

# ----------------------------------------------------------------------------
# Region padding
# ----------------------------------------------------------------------------
# An early region is padded towards the partitions' sinks while its latest
# ungated register stays inside the window.
foreach tap [lsort [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] pix_tap_region*]] {
  set branch [string range $tap 4 end]
  set count 0
  while 1 {
    set pins [dict get [pix_sink_groups] $branch]
    lassign [arrival_spread $pins $corner] low high mean
    set needed [expr {min($partition_sink - ($low + $high) / 2.0, $latest - $high)}]
    set cell [pick_pad_cell $needed $pad_cells]
    if {$cell eq ""} break
    pad_in_front $tap $cell pix_pad_${branch}_$count
    estimate_wires
    incr count
  }
  utl::info FLW 44 [format "pix_clk %s: %d padding cells, sinks %.3f to %.3f ns" \
                      $branch $count $low $high]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Branches behind a clock gate are not balanced against their region, and
# their smaller trees arrive early, so each gate's clock pin is padded too.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

set gate_index 0
foreach gate [$block getInsts] {
  set clock_pin [$gate findITerm CLK]
  if {[$gate findITerm GCLK] eq "NULL" || $clock_pin eq "NULL" || [pix_branch $clock_pin] eq ""} continue
  incr gate_index
  set registers [gate_registers $gate]
  set count 0
  while 1 {
    lassign [arrival_spread $registers $corner] low high
    set needed [expr {min($partition_sink - ($low + $high) / 2.0, $latest - $high)}]
    set cell [pick_pad_cell $needed $pad_cells]
    if {$cell eq ""} break
    pad_pins [list [get_pins "[$gate getName]/CLK"]] $cell pix_pad_gate${gate_index}_$count
    incr count
  }
  utl::info FLW 48 [format "pix_clk %s: %d padding cells, registers %.3f to %.3f ns" \
                      [$gate getName] $count $low $high]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, which arrives
# early, so each SRAM's clock pins are padded to the partitions' sinks too.
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dsc_partition"} continue
  incr sram_index
  set by_net {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![string match *CLK [[$iterm getMTerm] getName]] || [pix_branch $iterm] eq ""} continue
    dict lappend by_net [[$iterm getNet] getName] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set count 0
  dict for {net pins} $by_net {
    while 1 {
      lassign [arrival_spread $pins $corner] low high
      set needed [expr {$partition_sink - ($low + $high) / 2.0}]
      set cell [pick_pad_cell $needed $pad_cells]
      if {$cell eq ""} break
      pad_pins $pins $cell pix_pad_sram${sram_index}_$count
      incr count
    }
    utl::info FLW 46 [format "pix_clk %s: %d padding cells, pins %.3f to %.3f ns" \
                        [$inst getName] $count $low $high]
  }
}
