# ============================================================================
# eco.tcl  Background level as an ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set results $::env(RESULTS_DIR)
set db      [ord::get_db]
set block   [ord::get_db_block]
source flow/top/eco_layout.tcl
source flow/top/clock_arrivals.tcl
source flow/common/scan_util.tcl
set before [layout_snapshot]

set fanout_limit 8
set reach        [ord::microns_to_dbu 100.0]
set added        {}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Registers by their RTL name, without the suffix that synthesis appends.
# The database keeps the brackets of bus bits escaped, and new names follow
# it.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$} [$inst getName] -> base] && [scan::is_register $inst]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}
set escaped [expr {[string first "\\\[" [[dict get $registers u_sum.out_pixel\[0\]] getName]] >= 0}]

proc dbname {name} {
  if {!$::escaped} { return $name }
  string map {[ \\[ ] \\]} $name
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 200 "no register $name in the start database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 201 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc clock_gate {name} {
  set inst [$::block findInst $name.u_cell]
  if {$inst eq "NULL"} { utl::error FLW 209 "no clock gate $name" }
  return $inst
}

proc register_net {name} {
  pin_net [register $name] Q
}

# A register's output with a free load slot near the location
proc register_tap {name location} {
  tap [register_net $name] $location
}

# Input pins on the net, antenna diodes aside
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr count
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The nets that buffers on the net drive
proc buffered_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set output [scan::output [$iterm getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
  }
  return $found
}

# True if an output of the instance reaches the D pin of one of the flops
# within the given number of gate levels
proc reaches_data {inst flops depth} {
  set output [scan::output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {$load in $flops && [[$iterm getMTerm] getName] eq "D"} { return 1 }
    if {$depth > 1 && ![scan::is_register $load] && [reaches_data $load $flops [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc add_cell {master name location class} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 202 "no master $master" }
  set inst [odb::dbInst_create $::block $cell [dbname $name]]
  if {$inst eq "NULL"} { utl::error FLW 203 "cannot create $name" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added [list $inst $class]
  return $inst
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

# A new gate and its output net, named after the signal it makes. The
# instance takes a suffix, since a Verilog netlist cannot hold a cell and a
# net of one name.
proc gate {master name inputs location {class logic}} {
  set inst [add_cell $master ${name}_cell $location $class]
  connect $inst $inputs
  set net [odb::dbNet_create $::block [dbname $name]]
  [scan::output $inst] connect $net
  return $net
}

# A net of the buffer tree behind the given net, of the same polarity, with
# a free load slot near the location. A tree net is used only while it keeps
# one slot free, so that a buffer can always be added to it. Otherwise a
# buffer is placed at the location.
proc tap {net location} {
  set root $net
  while 1 {
    set driver [scan::driver $root]
    if {$driver eq "NULL" || ![scan::is_iterm $driver] || ![is_buffer [$driver getInst]]} break
    set root [pin_net [$driver getInst] A]
  }
  set best ""
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set candidate [lindex $nets $i]
    lappend nets {*}[buffered_nets $candidate]
    set count [fanout $candidate]
    if {$count >= $::fanout_limit} continue
    set driver [scan::driver $candidate]
    if {$driver eq "NULL" || ![scan::is_iterm $driver]} continue
    set gap [distance [centre [$driver getInst]] $location]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $candidate $gap $count] }
  }
  # A full net without a buffer tree hands its load nearest to the location
  # over to a new buffer, which then has room for more.
  if {$best eq ""} {
    if {[llength [buffered_nets $root]]} {
      utl::error FLW 204 "no free load slot behind [$net getName]"
    }
    set nearest ""
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      set gap [distance [centre [$iterm getInst]] $location]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $iterm $gap] }
    }
    set name "background_tap_[llength $::added]"
    set split [gate sg13g2_buf_2 $name [list A $root] $location repair]
    set moved [lindex $nearest 0]
    $moved disconnect
    $moved connect $split
    return $split
  }
  lassign $best found gap count
  if {$gap <= $::reach && $count <= $::fanout_limit - 2} { return $found }
  relay $found $location
}

# A buffer at the location, fed from the net through repeaters placed
# evenly on the line from the net's driver, so that no new wire is longer
# than one step. A single buffer fed across the sum stage had loaded its
# register's output with 301 fF against 300 (run R28, 2.4 mm).
set relay_step [ord::microns_to_dbu 500.0]

proc relay {net location} {
  set from [centre [[scan::driver $net] getInst]]
  set steps [expr {max(1, ([distance $from $location] + $::relay_step - 1) / $::relay_step)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set point [lmap start $from end $location {expr {$start + ($end - $start) * $step / $steps}}]
    set net [gate sg13g2_buf_2 "background_tap_[llength $::added]" [list A $net] $point repair]
  }
  return $net
}

# Nets behind a clock gate that clock registers directly
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[scan::output $inst] getNet]
      } elseif {[scan::is_register $inst]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $current }
  }
  return $leaves
}

# Each flop goes to the nearest leaf of the gate's tree with a free slot
proc hang_on_leaves {gate_inst flops} {
  set leaves [clock_leaves [pin_net $gate_inst GCLK]]
  foreach flop $flops {
    set best ""
    foreach leaf $leaves {
      if {[fanout $leaf] >= $::fanout_limit} continue
      set driver [[scan::driver $leaf] getInst]
      set gap [distance [centre $driver] [centre $flop]]
      if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
    }
    if {$best eq ""} {
      utl::error FLW 205 "no free slot behind [$gate_inst getName] for [$flop getName]"
    }
    connect $flop [list CLK [lindex $best 0]]
    utl::info FLW 206 [format "%s on %s, %.0f um from its driver" [$flop getName] \
                         [[lindex $best 0] getName] [to_um [lindex $best 1]]]
  }
}

# A new scan flop beside a partner register, with the partner's reset
proc add_flop {name partner {class flop}} {
  set flop [add_cell sg13g2_sdfrbpq_1 $name [[register $partner] getLocation] $class]
  connect $flop [list RESET_B [tap [pin_net [register $partner] RESET_B] [centre [register $partner]]]]
  [$flop findITerm Q] connect [odb::dbNet_create $::block [dbname [regsub {\$.*} $name ""]]]
  return $flop
}

# The flops go into the chain of their clock after the nearest chain flop
# that drives the next one's scan input directly
proc splice_chain {flops clock} {
  set here [centre [lindex $flops 0]]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {![scan::is_register $inst] || ![scan::is_scan $inst] || $inst in $flops} continue
    set gap [distance [centre $inst] $here]
    if {$gap > [ord::microns_to_dbu 300.0]} continue
    lappend candidates [list $inst $gap]
  }
  foreach item [lsort -integer -index 1 $candidates] {
    set first [lindex $item 0]
    if {[scan::clock_of $first] ne $clock} continue
    set next ""
    foreach iterm [[pin_net $first Q] getITerms] {
      set load [$iterm getInst]
      if {[scan::is_register $load] && [scan::is_scan $load] && [[$iterm getMTerm] getName] eq [[[scan::test_pin $load input] getMTerm] getName]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    set previous [pin_net $first Q]
    set enable [[scan::test_pin $first enable] getNet]
    foreach flop $flops {
      [scan::test_pin $flop input] connect $previous
      [scan::test_pin $flop enable] connect [tap $enable [centre $flop]]
      set previous [pin_net $flop Q]
    }
    $next disconnect
    $next connect $previous
    utl::info FLW 207 "[llength $flops] flops on $clock after [$first getName], before [[$next getInst] getName]"
    return
  }
  utl::error FLW 208 "no $clock chain flop near [[lindex $flops 0] getName]"
}

# ----------------------------------------------------------------------------
# Address decode of the transfer and of the ring frame
# ----------------------------------------------------------------------------
# Address 0x15: bits 0, 2 and 4 set, the others clear
proc decode_0x15 {prefix bits location} {
  lassign $bits a0 a1 a2 a3 a4 a5 a6 a7
  set ones_n [gate sg13g2_nand3_1 ${prefix}_ones_n [list A $a0 B $a2 C $a4] $location]
  set zeros  [gate sg13g2_nor4_1  ${prefix}_zeros  [list A $a1 B $a3 C $a5 D $a6] $location]
  set high   [gate sg13g2_nor2_1  ${prefix}_high   [list A $ones_n B $a7] $location]
  gate sg13g2_and2_1 $prefix [list A $high B $zeros] $location
}

set transfer_place [[register u_config_cdc.transfer_addr\[0\]] getLocation]
set transfer_bits [lmap bit {0 1 2 3 4 5 6 7} {
  tap [register_net u_config_cdc.transfer_addr\[$bit\]] $transfer_place
}]
set transfer_0x15 [decode_0x15 background_transfer_addr $transfer_bits $transfer_place]

set frame_place [[register u_ring_node.launch_addr\[0\]] getLocation]
set frame_bits [lmap bit {0 1 2 3 4 5 6 7} {
  tap [register_net u_ring_node.launch_addr\[$bit\]] $frame_place
}]
set frame_0x15 [decode_0x15 background_frame_addr $frame_bits $frame_place]

# The transfer's register kind (2), the same code as a ring write
set kind_write [gate sg13g2_nor2b_1 background_kind_write \
                  [list A [register_tap u_config_cdc.transfer_kind\[0\] $transfer_place] \
                        B_N [register_tap u_config_cdc.transfer_kind\[1\] $transfer_place]] $transfer_place]

# ----------------------------------------------------------------------------
# Ring node: copy register
# ----------------------------------------------------------------------------
# A ring write whose result came back done, as the copy gate's enable
set ring_place [[register u_ring_node.beam_scale_copy\[0\]] getLocation]
set ring_same [gate sg13g2_xnor2_1 background_ring_settled \
                 [list A [register_tap u_config_cdc.transfer_id $ring_place] \
                       B [register_tap u_config_cdc.u_ack_sync.q $ring_place]] $ring_place]
set ring_write [gate sg13g2_and4_1 background_ring_write \
                  [list A [register_tap u_config_cdc.awaiting $ring_place] B $ring_same \
                        C [register_tap u_config_cdc.result_done $ring_place] D $kind_write] $ring_place]
set copy_load [gate sg13g2_and2_1 background_copy_load [list A $ring_write B $transfer_0x15] $ring_place]

set copy_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set partner u_ring_node.beam_scale_copy\[$bit\]
  set flop [add_flop "u_ring_node.background_copy\[$bit\]\$_DFFE_PN0P_" $partner]
  set place [$flop getLocation]
  set data [tap [register_net u_config_cdc.transfer_data\[$bit\]] $place]
  set next [gate sg13g2_mux2_1 u_ring_node.background_copy_next\[$bit\] \
              [list S [tap $copy_load $place] A0 [pin_net $flop Q] A1 $data] $place]
  connect $flop [list D $next]
  lappend copy_flops $flop
}
hang_on_leaves [clock_gate u_ring_node.u_copy_gate] $copy_flops

# ----------------------------------------------------------------------------
# Ring node: address 0x15 decoded as a pixel register
# ----------------------------------------------------------------------------
# Every decode of the frame address, except the launch address into the
# transfer, now sees 0x15 as 0x14: a pixel-domain geometry register that is
# readable and launched. Only bit 0 differs between the two, so the decode's
# loads of that bit move to a copy that is cleared at 0x15. The read data of
# 0x14 is then replaced by the new copy at 0x15 below.
set address_flop  [register u_ring_node.launch_addr\[0\]]
set transfer_flop [register u_config_cdc.transfer_addr\[0\]]
set address_bit   [pin_net $address_flop Q]
set decode_bit_n  [gate sg13g2_nand2b_1 background_frame_addr0_n \
                     [list A_N $frame_0x15 B $address_bit] $frame_place]
set moved 0
foreach iterm [$address_bit getITerms] {
  if {![$iterm isInputSignal]} continue
  set load [$iterm getInst]
  if {$load eq $address_flop || [scan::is_register $load] || [$load getName] eq "background_frame_addr0_n_cell"
      || [string match background_frame_addr_* [$load getName]] || [is_buffer $load]} continue
  if {[reaches_data $load [list $address_flop] 2]} continue
  if {[[$load getMaster] getName] ne "sg13g2_inv_1"} {
    utl::error FLW 210 "frame address bit 0 drives [$load getName] ([[$load getMaster] getName]) directly"
  }
  foreach decode [[pin_net $load Y] getITerms] {
    if {![$decode isInputSignal]} continue
    set gate_inst [$decode getInst]
    if {[reaches_data $gate_inst [list $transfer_flop $address_flop] 2]} continue
    $decode disconnect
    $decode connect $decode_bit_n
    utl::info FLW 211 "frame address bit 0 (inverted) into [$gate_inst getName]/[[$decode getMTerm] getName] moved to the 0x15 decode"
    incr moved
  }
}
if {!$moved} { utl::error FLW 212 "no decode load of the frame address bit 0 found" }

# Read data at 0x15: the new copy in place of BEAM_SCALE's
for {set bit 0} {$bit < 16} {incr bit} {
  set source_flop [register u_ring_node.beam_scale_copy\[$bit\]]
  set source [pin_net $source_flop Q]
  set copy_flop [lindex $copy_flops $bit]
  set read_loads {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[scan::is_register $load] || [reaches_data $load [list $source_flop] 2]} continue
    lappend read_loads $iterm
  }
  if {![llength $read_loads]} { utl::error FLW 213 "no read load of [$source getName]" }
  set place [[lindex $read_loads 0] getInst]
  set select [gate sg13g2_mux2_1 u_ring_node.background_read\[$bit\] \
                [list S [tap $frame_0x15 [centre $place]] A0 $source A1 [pin_net $copy_flop Q]] [$place getLocation]]
  foreach iterm $read_loads {
    $iterm disconnect
    $iterm connect $select
  }
}

# ----------------------------------------------------------------------------
# Configuration crossing: pending and active registers
# ----------------------------------------------------------------------------
# A register transfer carried out on the pixel side, as the verdict takes it
set pending_place [[register u_config_cdc.pending_beam_scale\[0\]] getLocation]
set request [register_tap u_config_cdc.u_req_sync.q $pending_place]
set perform_new [gate sg13g2_xor2_1 background_perform_new \
                   [list A $request B [register_tap u_config_cdc.ack $pending_place]] $pending_place]
# The tag resets to 1 and the kit's flops reset only to 0, so synthesis
# keeps the tag inverted in its flop: the request is the tag's own when the
# two differ.
set perform_own [gate sg13g2_xor2_1 background_perform_own \
                   [list A $request B [register_tap u_config_cdc.transfer_tag $pending_place]] $pending_place]
set running [tap [[scan::source [pin_net [register u_config_cdc.u_pix_status_sync.stage\[4\]] D]] getNet] $pending_place]
set perform_register [gate sg13g2_and4_1 background_perform_register \
                        [list A $perform_new B $perform_own C $running D $kind_write] $pending_place]
set pending_load [gate sg13g2_and2_1 background_pending_load \
                    [list A $perform_register B $transfer_0x15] $pending_place]

# The pending gate also opens for a write to 0x15
set pending_gate [clock_gate u_config_cdc.u_pending_gate]
set pending_enable [gate sg13g2_or2_1 background_pending_clock_enable \
                      [list A [pin_net $pending_gate GATE] B $pending_load] [$pending_gate getLocation]]
connect $pending_gate [list GATE $pending_enable]

set pending_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [add_flop "u_config_cdc.pending_background\[$bit\]\$_DFFE_PN0P_" u_config_cdc.pending_beam_scale\[$bit\]]
  set place [$flop getLocation]
  set data [tap [register_net u_config_cdc.transfer_data\[$bit\]] $place]
  set next [gate sg13g2_mux2_1 u_config_cdc.pending_background_next\[$bit\] \
              [list S [tap $pending_load $place] A0 [pin_net $flop Q] A1 $data] $place]
  connect $flop [list D $next]
  lappend pending_flops $flop
}
hang_on_leaves $pending_gate $pending_flops

# Active value, loaded when a committed set is applied at a frame start
set active_place [[register u_config_cdc.beam_scale\[0\]] getLocation]
set apply_commit [gate sg13g2_and2_1 background_apply_commit \
                    [list A [tap [$block findNet frame_start] $active_place] \
                          B [register_tap u_config_cdc.commit_pending $active_place]] $active_place]
set active_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [add_flop "u_config_cdc.background\[$bit\]\$_DFFE_PN0P_" u_config_cdc.beam_scale\[$bit\]]
  set place [$flop getLocation]
  set next [gate sg13g2_mux2_1 u_config_cdc.background_next\[$bit\] \
              [list S [tap $apply_commit $place] A0 [pin_net $flop Q] \
                    A1 [tap [pin_net [lindex $pending_flops $bit] Q] $place]] $place]
  connect $flop [list D $next]
  lappend active_flops $flop
}
hang_on_leaves [clock_gate u_config_cdc.u_active_gate] $active_flops

# ----------------------------------------------------------------------------
# Sum stage: frame copy and output select
# ----------------------------------------------------------------------------
# The netlist numbers the marker stages from the output: [1] is the RTL's
# stage 7, where the first pixel of a frame loads the copy, and [0] the
# stage that selects the output.
set sum_place [[register u_sum.out_pixel\[0\]] getLocation]
set frame_load [gate sg13g2_and2_1 background_frame_load \
                  [list A [register_tap u_sum.marker_valid\[1\] $sum_place] B [register_tap u_sum.marker_sof\[1\] $sum_place]] $sum_place]
set in_sector [register_net u_sum.marker_in_sector\[0\]]
set frame_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set output_flop [register u_sum.out_pixel\[$bit\]]
  set flop [add_flop "u_sum.frame_background\[$bit\]\$_DFFE_PN0P_" u_sum.out_pixel\[$bit\]]
  set place [$flop getLocation]
  set next [gate sg13g2_mux2_1 u_sum.frame_background_next\[$bit\] \
              [list S [tap $frame_load $place] A0 [pin_net $flop Q] \
                    A1 [tap [pin_net [lindex $active_flops $bit] Q] $place]] $place]
  connect $flop [list D $next]
  lappend frame_flops $flop

  # An out-of-sector pixel takes the frame's level. The released select
  # gives 0 there, so the new one needs only the in-sector marker.
  set pixel [pin_net $output_flop D]
  set select [gate sg13g2_mux2_1 u_sum.background_select\[$bit\] \
                [list S [tap $in_sector $place] A0 [pin_net $flop Q] A1 $pixel] [$output_flop getLocation]]
  connect $output_flop [list D $select]
}

# ----------------------------------------------------------------------------
# Sum stage: request valid copy of the first marker stage
# ----------------------------------------------------------------------------
# The request stage keeps one valid register for each partition, all loaded
# alike. The first marker stage of the sum reads one of these copies, and
# the patched RTL's synthesis picks another copy than the released netlist
# does. Equivalence pairs registers by name and does not prove two of them
# equal, so the stage's loads of the released copy move to the copy that the
# resynthesised netlist names at the valid marker's D pin.
proc synthesised_d_net {netlist register} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set start [string first "\\$register\$_" $text]
  set end [string first ";" $text $start]
  if {$start < 0 || ![regexp {\.D\(([^)]*)\)} [string range $text $start $end] -> net]} {
    utl::error FLW 223 "no register $register with a D pin in $netlist"
  }
  string trim [string map {\\ {}} $net]
}

set valid_marker  u_sum.marker_valid\[8\]
set sector_marker u_sum.marker_in_sector\[8\]
set valid_source [synthesised_d_net $::env(ECO_SYNTH_NETLIST) $valid_marker]
if {![regexp {^req_valid\[[0-9]+\]$} $valid_source]} {
  utl::error FLW 224 "$valid_marker reads $valid_source in the resynthesised netlist, not a request valid copy"
}
set released_valid [pin_net [register $valid_marker] D]
set released_source [scan::source_inst $released_valid]
set wanted_source [register u_request.$valid_source]
if {$released_source eq $wanted_source} {
  utl::info FLW 225 "$valid_marker already reads u_request.$valid_source"
} else {
  # The loads of the released copy's net within two gate levels of the two
  # marker registers, each on a path that only those registers read
  set moved_loads [list [[register $valid_marker] findITerm D]]
  set gate_term [scan::driver [pin_net [register $sector_marker] D]]
  for {set level 0} {$level < 2 && [scan::is_iterm $gate_term]} {incr level} {
    set gate_inst [$gate_term getInst]
    if {[scan::is_register $gate_inst] || [fanout [$gate_term getNet]] != 1} break
    foreach iterm [$gate_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $released_valid} { lappend moved_loads $iterm }
    }
    set gate_term [scan::driver [[scan::single_input $gate_inst] getNet]]
    if {[llength $moved_loads] > 1} break
  }
  if {[llength $moved_loads] != 2} {
    utl::error FLW 226 "$sector_marker has no gate on [$released_valid getName] within two levels"
  }
  set valid_copy [tap [pin_net $wanted_source Q] [centre [register $valid_marker]]]
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $valid_copy
    utl::info FLW 227 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$released_source getName] to [$wanted_source getName]"
  }
}

# ----------------------------------------------------------------------------
# Sum stage: clock buffers of the frame copy
# ----------------------------------------------------------------------------
# The sum stage's leaves are full, so the copy gets its own buffers, one for
# each group of up to eight flops, each driven from a net of the same branch
# that feeds leaf buffers and has a free slot. The buffer is the leaves' own
# cell, so its sinks land among theirs in the window.
proc feeds_leaf {net} {
  foreach output [buffered_nets $net] {
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [scan::is_register [$load getInst]]} { return 1 }
    }
  }
  return 0
}

set reference [[register u_sum.out_pixel\[0\]] findITerm CLK]
set branch [pix_branch $reference]
set top_net [pin_net [register u_sum.out_pixel\[0\]] CLK]
for {set level 0} {$level < 4} {incr level} {
  set driver [scan::driver $top_net]
  if {$driver eq "NULL" || ![scan::is_iterm $driver] || ![is_buffer [$driver getInst]]} break
  set top_net [pin_net [$driver getInst] A]
}
set branch_nets {}
set nets [list $top_net]
for {set i 0} {$i < [llength $nets]} {incr i} {
  set current [lindex $nets $i]
  lappend nets {*}[buffered_nets $current]
  if {[feeds_leaf $current]} { lappend branch_nets $current }
}

set ordered [lsort -integer -index 1 [lmap flop $frame_flops {list $flop [lindex [centre $flop] 0]}]]
set groups [expr {([llength $ordered] + 7) / 8}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lmap item [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $item 0}]
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set best ""
  foreach net $branch_nets {
    if {[fanout $net] >= $fanout_limit} continue
    set gap [distance [centre [[scan::driver $net] getInst]] $middle]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
  }
  if {$best eq ""} { utl::error FLW 214 "no free slot in pix_clk branch $branch" }
  set leaf [gate sg13g2_buf_16 clkbuf_background_$group [list A [lindex $best 0]] $middle clock]
  $leaf setSigType CLOCK
  foreach flop $members {
    connect $flop [list CLK $leaf]
  }
  utl::info FLW 215 [format "clkbuf_background_%d: %d flops, driven from %s (%.0f um)" $group \
                       [llength $members] [[lindex $best 0] getName] [to_um [lindex $best 1]]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
splice_chain $copy_flops ring_clk
splice_chain $pending_flops pix_clk
splice_chain $active_flops pix_clk
splice_chain $frame_flops pix_clk

# Chain lengths, walked from each scan input. Hold and repair buffers can
# sit between two chain flops, beside functional ones, so the next scan
# input is searched through up to four buffer levels.
proc next_in_chain {net} {
  set nets [list $net]
  for {set level 0} {$level < 5} {incr level} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[scan::is_register $load] && [scan::is_scan $load]
            && [[$iterm getMTerm] getName] eq [[[scan::test_pin $load input] getMTerm] getName]} {
          return $load
        }
        if {[scan::is_through $load] && [scan::output $load] ne "NULL"} {
          lappend further [[scan::output $load] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

set chain_max 0
foreach {index clock} $::env(SCAN_CHAINS) {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {[set flop [next_in_chain $net]] ne "" && $length < 5000} {
    incr length
    set net [pin_net $flop Q]
  }
  utl::info FLW 216 "scan chain $index on $clock: $length flops"
  set chain_max [expr {max($chain_max, $length)}]
}
if {$chain_max > $::env(SCAN_CHAIN_MAX)} {
  utl::error FLW 217 "a scan chain holds $chain_max flops, over $::env(SCAN_CHAIN_MAX)"
}

# Fanout of every net that the edits touched
foreach net [changed_nets $before] {
  if {[fanout $net] <= $fanout_limit} continue
  utl::error FLW 222 "[$net getName] drives [fanout $net] loads, over the limit of $fanout_limit"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill is taken out only around the new cells, which are then legalised with
# every other cell locked. The filler step after routing closes the gaps.
set clearance [ord::microns_to_dbu 30.0]
set bin [expr {2 * $clearance}]
set areas {}
foreach item $added {
  lassign [[lindex $item 0] getLocation] x y
  set area [list [expr {$x - $clearance}] [expr {$y - $clearance}] [expr {$x + $clearance}] [expr {$y + $clearance}]]
  foreach bx [list [expr {([lindex $area 0]) / $bin}] [expr {([lindex $area 2]) / $bin}]] {
    foreach by [list [expr {([lindex $area 1]) / $bin}] [expr {([lindex $area 3]) / $bin}]] {
      dict lappend areas "$bx,$by" $area
    }
  }
}
set fill_masters $::env(FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {![dict exists $areas $key]} continue
  foreach area [dict get $areas $key] {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
utl::info FLW 218 "$fill_removed fill cells removed around [llength $added] new cells"

# Unlike the post-route stage, no start cell may move, so a failed
# legalisation stops the stage.
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach item $::added {
    [lindex $item 0] setPlacementStatus PLACED
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} { utl::error FLW 221 "the new cells could not be placed: $message" }
  check_placement -verbose
}
place_new_cells

# ----------------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------------
# Checked on the placement estimate at both corners, with the margin of the
# post-route stage. A new flop gets a delay cell in front of its D pin. At
# an output register the delay goes on the copy's side of the select, so
# the released sum path keeps its setup slack.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} { return "" }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffers 0
set marker_flops [list [register $valid_marker] [register $sector_marker]]
foreach flop [concat $copy_flops $pending_flops $active_flops $frame_flops $marker_flops] {
  set name [$flop getName]
  set slack [hold_slack [get_pins $name/D]]
  if {$slack eq "" || $slack >= $hold_margin} continue
  set pin [get_pins $name/D]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name background_hold_$hold_buffers
  lappend added [list [$block findInst background_hold_$hold_buffers] hold]
  utl::info FLW 219 [format "%s/D: hold slack %.3f ns, delay cell background_hold_%d" $name $slack $hold_buffers]
  incr hold_buffers
}
for {set bit 0} {$bit < 16} {incr bit} {
  set name [[register u_sum.out_pixel\[$bit\]] getName]
  set slack [hold_slack [get_pins $name/D]]
  if {$slack eq "" || $slack >= $hold_margin} continue
  set select [[$block findInst [dbname u_sum.background_select\[$bit\]_cell]] getName]
  set pin [get_pins $select/A0]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name background_hold_$hold_buffers
  lappend added [list [$block findInst background_hold_$hold_buffers] hold]
  utl::info FLW 219 [format "%s/D: hold slack %.3f ns, delay cell background_hold_%d" $name $slack $hold_buffers]
  incr hold_buffers
}
if {$hold_buffers} {
  place_new_cells
}

# ----------------------------------------------------------------------------
# Pixel-clock window of the new sinks
# ----------------------------------------------------------------------------
# On the placement estimate only, against the sinks of their own branch. The
# routed layout is measured again on its extraction.
set new_pins [lmap flop [concat $pending_flops $active_flops $frame_flops] {get_pins [$flop getName]/CLK}]
lassign [arrival_spread $new_pins slow] low high
lassign [dict get [tap_arrival_ranges] [regsub {^gated_} $branch {}]] branch_low branch_high
utl::info FLW 220 [format "new pix_clk sinks %.3f to %.3f ns at slow, branch %s %.3f to %.3f ns (placement estimate)" \
                     $low $high $branch $branch_low $branch_high]

# ----------------------------------------------------------------------------
# Routing of the touched nets, fill and supply
# ----------------------------------------------------------------------------
# The supply tap bars of the released post-route stage stay as they are.
# Antenna repair places its diodes anywhere along the rerouted nets, and
# fails where fill is in the way, so the remaining fill goes now. The filler
# step after routing puts it back.
remove_fillers
set eco_stage 6_1_fill
set eco_supply_bars 0

# Only the touched nets lose their wires. The top's post-route stage also
# routes again every net whose wires hold a point with an extension, since
# its detailed router had once read such a point back as a diagonal segment
# (DRT-1010). The ECO keeps those wires as released: routing them again had
# moved untouched nets (run R27: the acquisition clock's feed to the
# partitions came 38 ps later at u_part0, and flat fast hold fell to
# +0.010 ns), and the router ran clean without it (run R28).
proc extended_nets {} {
  return {}
}
source flow/top/eco_route.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set counts {}
foreach item $added {
  dict incr counts [lindex $item 1]
}
set report [open $::env(REPORTS_DIR)/background_eco.rpt w]
puts $report "Background level ECO on 5_route.odb of the released top"
puts $report ""
puts $report [format "%-28s %6s" "cells added" count]
foreach class {flop logic clock repair hold} {
  puts $report [format "%-28s %6d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $report [format "%-28s %6d" total [llength $added]]
puts $report ""
puts $report [format "%-28s %6d" "touched nets routed again" [llength $rerouted]]
puts $report [format "%-28s %6d" "nets with extended points" [llength $extended]]
puts $report [format "%-28s %6d" "fill cells removed" $fill_removed]
puts $report [format "%-28s %6d" "longest scan chain" $chain_max]
puts $report ""
foreach item $added {
  lassign $item inst class
  puts $report [format "%-8s %-24s %s" $class [[$inst getMaster] getName] [$inst getName]]
}
close $report
