# ============================================================================
# post_global_place.tcl  Feed-gap registers, then scan stitching
# ============================================================================

# Every partition port is registered on both sides, so the top's request and
# partial capture registers belong below that partition's feed gap. The
# placer pulls them towards the logic in the middle instead, so after global
# placement they are found by connectivity and packed into rows right below
# the gap. Detailed placement then legalises them with the rest.

# The register behind a net, looking back through buffers.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    if {![string match sg13g2_buf_* [$master getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The registers that a net feeds, looking forward through buffers.
proc loaded_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[loaded_registers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   [ord::microns_to_dbu 0.48]
set row    [ord::microns_to_dbu 3.78]
set margin [ord::microns_to_dbu 60.0]

# Registers on each partition's signal ports, and the span of those ports.
# A register that serves more than one partition stays where it is.
set claims [dict create]
set spans  [dict create]
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "dsc_partition"} continue
  set gap_left  [$core xMax]
  set gap_right [$core xMin]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set registers [driving_register $net]
    } else {
      set registers [loaded_registers $net]
    }
    foreach register $registers {
      dict lappend claims $register $part
    }
    set box [$iterm getBBox]
    set gap_left  [expr {min($gap_left, [$box xMin])}]
    set gap_right [expr {max($gap_right, [$box xMax])}]
  }
  dict set spans $part [list $gap_left $gap_right]
}

set orient_of_row [dict create]
foreach placement_row [$block getRows] {
  dict set orient_of_row [lindex [$placement_row getOrigin] 1] [$placement_row getOrient]
}

# Rows below each gap, filled from three rows under the partition downwards
set moved 0
dict for {part span} $spans {
  lassign $span gap_left gap_right
  set left   [expr {$gap_left - $margin - ($gap_left - $margin - [$core xMin]) % $site}]
  set right  [expr {$gap_right + $margin}]
  set bottom [[$part getBBox] yMin]
  set y [expr {$bottom - ($bottom - [$core yMin]) % $row - 3 * $row}]
  set x $left
  dict for {register owners} $claims {
    if {[lsort -unique $owners] ne $part} continue
    set width [[$register getMaster] getWidth]
    if {$x + $width > $right} {
      set x $left
      set y [expr {$y - $row}]
    }
    $register setOrient [dict get $orient_of_row $y]
    $register setLocation $x $y
    set x [expr {$x + $width + $site}]
    incr moved
  }
}
utl::info FLW 30 "$moved registers placed below the partition feed gaps"

source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Ports and partition outputs
# ----------------------------------------------------------------------------
# These buffers were made by the post-route stage until run R22, which
# found them on the extracted wires: 6 output ports, 41 input ports and 26
# partition outputs. Their cause is the placement, so they are made here,
# once the scan chains have their ports, and repair and legalisation treat
# them as every other cell. The post-route stage applies the same rules to
# what is left.
source flow/top/port_buffers.tcl
set outputs [buffer_output_ports portbuf_place]
set inputs  [buffer_input_ports portin_place $::env(ECO_PORT_REACH) 1]

# The port buffers above were made in the database; the estimate is made
# again before the resizer inserts buffers of its own (else EST-0104).
estimate_parasitics -placement

# A net that a partition output drives cannot be repaired by sizing its
# driver. In run R22 the post-route stage buffered 26 partition outputs
# whose slowest load saw more than 1.5 ns on the extracted wires; after
# global placement each of them had a load 325 to 1,005 um from its pin,
# and of the 102 others, 34 had one beyond 300 um. Each partition output
# with a load farther than TOP_PARTITION_REACH (um) from its pin gets a
# buffer 6 um below the pin, which drives all of the net's loads.
set partition_buffers 0
foreach item [partition_output_loads] {
  lassign $item pin net loads
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
  set far 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  if {[port_to_um $far] <= $::env(TOP_PARTITION_REACH)} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -location [list [port_to_um $px] [expr {[port_to_um $py] - 6.0}]] \
    -buffer_name partbuf_place_$partition_buffers
  utl::info FLW 114 [format "partition output %s: farthest load %.0f um away, buffer partbuf_place_%d" \
                      [get_full_name $pin] [port_to_um $far] $partition_buffers]
  incr partition_buffers
}
utl::info FLW 115 "placement buffers: $outputs output ports, $inputs input ports, $partition_buffers partition outputs"
